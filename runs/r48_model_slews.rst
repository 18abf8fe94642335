r48: the block's SS timing model over its bound, cause and mend
===============================================================

In release 3.2's release run, ``make handoff-model-compare`` refused the
block's SS model: setup at ``s_axi_awready`` read +0.991 ps more than the
sign-off's row (369.837 against 368.846 ps, allowed 0.701) and at
``s_axi_wready`` +0.967 ps (allowed 0.710). Every arc of the derivative
passed. This record takes that run's build folders (the hand-off views, the
sign-off runs and the final DEFs of both configurations, unchanged) and
finds the cause by timing the one path in each session by hand.

Where the 0.99 ps came from
---------------------------

The path is the same in the top session and in the flat session with the
stand-alone file: ``axi_clk`` to ``u_rst_axi.stage2``, through the AXI reset
synchronizer's bypass gate ``u_rst_axi.u_bypass`` (``AO22x2``) and its
buffer tree, to the ``AND2`` that gates ``s_axi_awready`` and its output
buffer (``BUFx3``). Arrival at the port, SS, derated:

=========================================  ============  ===========
Part                                        top (model)   flat
=========================================  ============  ===========
clock port driver (lumped pin against RC)   11.616 ps     12.009 ps
clock pin to the port                       701.772 ps    702.370 ps
data arrival                                713.388 ps    714.379 ps
=========================================  ============  ===========

The model's table was not at fault. With the clock port at an ideal
transition, the flat session in the sign-off's timer read 692.546 ps at
0 ps and 707.712 ps at 40 ps of clock slew. The model's rows at the same
load, derated, lie 1.2 ps below both. The model's writer session, timed in
its own timer at its own settings, read 690.873 ps, 1.673 ps under the
sign-off's timer.

The two timers part at one pin. The bypass gate's output ``Y`` rises with
a slew of 28.751 ps in the writer's timer and 33.321 ps in the sign-off's,
for the same delay of 40.38 ps from ``B2``. ``test_mode`` holds the gate's
``A1`` at 0 and its ``B1`` (the inverted ``test_mode``, one inverter for
all three synchronizers after synthesis) at 1. The sign-off's timer still
computes the arc from ``B1``, whose net is slow (69.6 ps of delay, 33.4 ps
of slew at ``Y``), and counts it into ``Y``'s slew. The writer's timer
leaves out an arc whose input the mode holds. The slower slew costs the
next stages 1.66 ps (416.288 against 417.944 ps from the register's clock
pin to the port, both timers on the stand-alone file), and every clock to
output arc behind the synchronized AXI reset read that much less delay in
the model than in the sign-off. With the model's other small differences
(the lumped clock pin, the tables), 0.99 ps was left at ``s_axi_awready``
and 0.97 ps at ``s_axi_wready``. They are the two outputs behind that reset
with a ``BUFx3`` driver, whose tables give the smallest interpolation
allowance (0.52 ps, against 2.42 ps at ``s_axi_arready``).

Tried and set aside:

* The router's setting that times a gate's inputs that carry one signal one
  by one, in place of together, changed nothing (690.873 ps).
* The port driving cells on every data input in the writer's session
  changed nothing (690.873 ps): the arc's input is a constant, not a port.
* OpenROAD's own model writer, which times as the sign-off does, writes
  scalar checks and tables in load alone, with no axis for the clock pin's
  slew. The top's clock driver moves the clock to output arcs by about
  0.36 ps a ps of clock slew, which such a model cannot follow.

The mend
--------

``flow/handoff.tcl`` has a step ``slews`` that runs in the sign-off's timer
on the same DEF, extraction and constraints. It finds every gate with an
input that the functional mode holds (0 or 1 by the mode's constants) and a
timing arc from that input to an output that still switches, and writes
that output's slew, rise and fall, late and early, as
``set_assigned_transition`` lines. The model's session reads the file
before the model is written, and stops on a line that it does not parse or
a pin that it does not find. Both faults were tried once and stopped the
session (``no single pin no_such_cell/Y``, ``unparsed line: set_load 3
[all_outputs]``).

Each configuration has 61 such outputs: ``Y`` of the three bypass gates and
``QN`` of the 58 spare flops, whose clock is tied low. No other gate has a
held input with an arc to a switching output.

Results on release 3.2's layouts
--------------------------------

With the slews set, the writer's session reads 692.669 ps at the port, now
0.123 ps over the sign-off's timer. The models written through ``make
handoff-lib`` equal those of the session by hand, byte for byte. ``make
handoff-model-compare`` against release 3.2's own sign-off runs:

===============  ====================================  ===========================================
Reading          block                                 derivative
===============  ====================================  ===========================================
SS               PASS, least margin 0.183 ps           PASS, least margin 0.169 ps
                 (setup at ``s_axi_arsize[2]``)        (setup at ``eq_y[14]``)
FF               PASS, least margin 0.044 ps           PASS, least margin 0.025 ps
                 (setup at ``s_axi_araddr[3]``)        (setup at ``eq_y[10]``)
===============  ====================================  ===========================================

Only clock to output setup arcs moved, and only to less slack: 15 ports of
the block at SS (-0.04 to -1.83 ps), 14 at FF (to -0.61 ps), 14 of the
derivative at SS (to -0.98 ps) and 13 at FF (to -0.39 ps). Hold moved by
0.02 ps at most. ``s_axi_awready`` now reads 0.81 ps less setup slack than
the sign-off at SS. The comparison's bounds were not changed.

A fault that writes the models without the slews would be refused on the
block's layout alone: the derivative's models passed without them in
release 3.2. The comparison on release 3.2's models is the failing case,
and none was added.
