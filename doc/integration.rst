=========================
Nahanni-ADP integration
=========================

Nahanni-ADP reaches the SoC as one flat hard macro (``nahanni_adp``,
``CLASS BLOCK``) with the read-channel ADC inside it. The top places it,
joins its signal pins at the four edges, feeds its three supplies from the
bumps above it and times it through its Liberty models. Everything it needs
comes from ``make handoff``, which writes the views from the routed layout
into ``build/handoff/``. What the ports and registers do is specified in the
interface specification (Nahanni-ADP interface). This page covers what the
top must know to place, wire, clock, time, test and power the block.

Release 1.1 changes one port. ``apb_pslverr`` is high only in the
``apb_pready`` cycle of an access that completes with an error, and low in
every other cycle, reset included. In release 1.0 it kept the last
completion's value between accesses (Nahanni-ADP interface, APB). The change
was made as an ECO on release 1.0's routed layout: one AND2 gates the
bridge's response bit with ``apb_pready`` ahead of the ``apb_pslverr``
output buffer, in the place of one DECAPx2 fill cell, and three nets were
routed again. No other cell moved, and the pins, outline, clock trees and
power grid are those of release 1.0. Release 1.1's hand-off comes from
``make eco-handoff`` in its commit's tree, which writes the same set of
files from the ECO's layout into ``build/eco/handoff/``.

Release 1.2 changes no port. It mends the head/zone select: a select that
followed an earlier one closely could start its first window at the earlier
select's restart pair, 44 pairs early, and now starts it at its own, as the
interface specification gives it (Head/zone select). The change was made as
an ECO on release 1.1's routed layout: one OA21 restarts the capture unit's
fill count at each select, in the place of two fill cells, and four nets
were routed again with every other net held as it was. No cell moved, and
pins, outline, clock trees, scan chains and power grid are those of release
1.0. Release 1.2's hand-off comes from ``make eco12-handoff`` in its
commit's tree and lands in ``build/eco12/handoff/``. Its shift files also hold the clock gates' test
enables at 0, so that OpenSTA clocks every scan register (see Stand-alone
constraints).

Release 2.0 is a new layout of release 1.2's function and changes no port.
The outline and the pins of its abstract equal release 1.2's, and so do the
pins of its Liberty models, which ``make handoff-check`` holds to release
1.2's pin list (see Hand-off files). The timing views are new. The clock
insertion is longer, and the models' arcs change with the new layout. The
``clk`` to ``eq_x_valid`` arc, for one, grows by 21 to 75 ps (see Timing at
the top). The block draws 167.9 mW at the testbench's workload, against
179.5 mW at release 1.2. Synthesis puts clock gates on the register banks
that load under an enable, the tap slices load their pair sums only in drain
cycles, hold repair uses the kit's delay cells, and cells with slack return
to RVT after routing. The netlist therefore holds 157 clock gates, 136 of
them new, and each has its test enable on ``scan_en``. The layout also
carries 57 groups of spare cells (see Spare cells). Release 2.0's hand-off
comes from ``make handoff`` at its commit (0ab9fed) and lands in
``build/handoff/``.

Release 3.0 adds the derivative at 16 taps, a hard macro of its own named
``nahanni_adp_t16`` in every view (see The derivative at 16 taps). The
views of both configurations carry the sign-off's own extraction in place
of the router's, and the timing models are written on it (see Against the
sign-off).

Release 3.1 changes the value of the ``ID`` register in both
configurations and nothing else at the ports. ``ID`` now holds the tap
count in bits [15:8] and the layout revision in bits [7:0], so that
firmware that drives both parts can tell them apart and size a coefficient
set (Nahanni-ADP interface, ID register):

.. list-table::
   :header-rows: 1

   * - Release
     - ``nahanni_adp``
     - ``nahanni_adp_t16``
   * - 1.0 to 2.0
     - 0x4E41_0001
     - not released
   * - 3.0
     - 0x4E41_0001
     - 0x4E41_0001
   * - 3.1
     - 0x4E41_1402
     - 0x4E41_1002
   * - 3.2 and 3.3
     - 0x4E41_1403
     - 0x4E41_1003

The change was made as a metal-only ECO on each configuration's release
3.0 layout. Spare cells that release 2.0 placed build the new read value,
and only the signal wiring changed. Every instance keeps its master and
place, fill and tap cells included, and the power grid, pins and outline
are release 3.0's (see Spare cells). Release 3.1's hand-off comes from
``make eco-handoff`` at its commit (8a202bb) and lands in ``build/eco/handoff/`` for the block and
``build/t16/eco/handoff/`` for the derivative.

Release 3.2 mends three faults in both configurations and is a new layout
of each, on the same outlines and pins. A ``clk`` reset keeps the APB
bridge's raised acknowledge and its response until the request falls, so
an access that the ``clk`` logic has answered completes normally, at its
own ``apb_pready`` edge, where release 3.1 could return an error or, in
silicon, a partly cleared word. A ``COEF_DATA`` access waits from the last
four pairs of a window until the update has been sent, and a ``ZONE`` write
in the cycle in which a held select starts collapses into it (Nahanni-ADP
interface, APB timing and Where requests meet). ``ID`` reads 0x4E41_1403
and 0x4E41_1003. The views are written again from the new layouts, so every
timing arc, the SPEF and the GDS change, and the hand-off comes from
``make handoff`` into ``build/handoff/`` and ``build/t16/handoff/`` as at
release 3.0.

Release 3.3 keeps release 3.2's layouts and writes the timing models again.
The sign-off's timer now gives the model writer the slews at the gates that
the functional mode holds in part (see Timing at the top), so the clock to
output arcs behind the synchronized resets carry the sign-off's delays: at
the block's AXI outputs up to 1.8 ps more at SS and 0.6 ps more at FF than
release 3.2's models. ``ID`` is release 3.2's, since the layout is. The
other views come from the same layouts by the same steps.

The figures on this page are release 2.0's wherever release 2.0 changed
them. They come from the candidate run r33, ``make signoff`` from an empty
build folder at commit 1ba0dd2, with its routed layout, hand-off views,
hand-off check and whole sign-off, which ended in ``SIGNOFF PASS`` (record
r31 in ``runs/``). The commits from there to release 2.0's change the
hand-off checks, the release target and the documents, and leave the
layout's scripts as they were: the release run at 0ab9fed wrote a final
DEF and netlist equal to r33's byte for byte, and its sign-off ended in
``SIGNOFF PASS`` as well (record Release 2.0 in ``runs/``). A figure of an earlier release is named as
such. Those, and the figures that every release shares, such as the
outline and the pins, come from the earlier release builds: ``make
signoff`` on a fresh clone of commit 5ebc738 for release 1.0 (record
Release 1.0 in ``runs/``), and the release runs at commit 686af68 for
release 1.1 and at commit 77dd52f for release 1.2 (records Release 1.1 and
Release 1.2).

Outline and edges
=================

The die is 240.84 x 151.74 um (36,545 um\ :sup:`2`) with the origin at its
lower-left corner, and the core lies 1.08 um inside it. Signals use M1 to M7
inside the block, and the abstract blocks M1 to M9 over the whole die, so
the top routes nothing across it. Every signal pin is a 0.024 um wide shape
reaching 0.084 um into the die from its edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Interfaces, with their span along the edge
   * - north
     - M5
     - 557
     - buffer manager (``m_axi_``, x = 60.5 to 100.6 um), APB (``apb_``
       with ``apb_clk`` and ``apb_rst_n``, 40.7 to 57.2 um), ``axi_rst_n``
       and ``axi_clk`` (57.4 and 57.6 um), scan and ``test_mode`` (31.1 to
       40.5 um)
   * - south
     - M5
     - 418
     - host interface (``s_axi_``, x = 60.5 to 100.6 um)
   * - east
     - M4
     - 126
     - equalizer (``eq_``, y = 40.1 to 112.1 um) and SOVA detector
       (``det_``, 77.6 to 85.6 um, among the ``eq_`` pins)
   * - west
     - M4
     - 6
     - ``clk`` (y = 100.8 um), ``rst_n`` (50.8 um) and the ADC's analog
       inputs ``ain_p[1:0]``, ``ain_n[1:0]`` (73.9 to 78.1 um)

The AXI pass-through is wired straight across. Every bit of a south port
lies at exactly the x of its north twin (``s_axi_awaddr[5]`` under
``m_axi_awaddr[5]``), so the buffer manager and the host interface keep
their own bit order. The analog inputs sit in front of the ADC and must be
routed as the read preamplifier's differential pairs.

The edge pin map (``pins/nahanni_adp_edge_pins.csv``) lists every pin with
its edge, its position along that edge in um (x on north and south, y on
east and west), its direction and its layer. It is written from the routed
DEF, and ``make handoff-check`` holds it to the abstract and to the edges
above.

Clocks
======

The three clocks are mutually asynchronous. Every crossing between them is
synchronized inside the block, so the top needs no relation between them.

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Functional period
     - Setup uncertainty
     - Shift period
     - Domain
   * - ``clk``
     - west
     - 689.65 ps (1.45 GHz)
     - 20.7 ps
     - 10 ns
     - capture, error, correlators, accumulators, update, registers, ADC
   * - ``axi_clk``
     - north
     - 1666.66 ps (600 MHz)
     - 50 ps
     - 10 ns
     - AXI pass-through
   * - ``apb_clk``
     - north
     - 10 ns (100 MHz)
     - 300 ps
     - 10 ns
     - APB bridge

Hold uncertainty is 8 ps and the on-chip variation derate is 5% on every
clock. Each clock has its own tree inside the block, from its pin to the
registers and macros, and in release 2.0 each tree passes through clock
gates, 157 in all (see Clock gates in the shift mode). The top must balance
its clock at the block's pin against the block's insertion delay below, the
mean arrival at the block's registers as the sign-off's clocks check
measured it.

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion at SS
     - at TT
     - at FF
   * - ``clk``
     - 378 ps
     - 270 ps
     - 208 ps
   * - ``axi_clk``
     - 230 ps
     - 167 ps
     - 130 ps
   * - ``apb_clk``
     - 155 ps
     - 108 ps
     - 81 ps

The insertion is longer than release 1.2's (358, 205 and 89 ps at SS), so
a top that was balanced for release 1.2 must be balanced again. For
``clk`` record r31 traces the 20 ps to the gated branches, which the tree
builder balances against the rest. The port registers of each clock lie
within 13 ps of its mean in the functional mode at every corner (9 ps at
release 1.2). In the shift mode, where the first flops of the scan chains
are port registers too, they lie within 19 ps. The sign-off measured 29 ps
of clock skew, and 27.7 ps of clock slew at TT, against 21 ps and 28.0 ps
at release 1.2.

Port budgets
============

Each interface gives the neighbour the budget below, as input and output
delay against the mean clock arrival at the block's port registers. For
example, ``eq_x`` leaves a port flop next to the east edge, and the
equalizer may spend 276 ps of the 689.65 ps cycle on the wire and its own
setup.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Input delay
     - Output delay
   * - ``eq_``, ``det_``
     - both
     - ``clk``
     - 276 ps
     - 276 ps
   * - ``m_axi_``, ``s_axi_``
     - both
     - ``axi_clk``
     - 830 ps
     - 830 ps
   * - ``apb_paddr``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_pwdata``, ``apb_pstrb``, ``apb_pready``, ``apb_prdata``,
       ``apb_pslverr``
     - both
     - ``apb_clk``
     - 4 ns
     - 4 ns
   * - ``scan_in[n]``, ``scan_out[n]``
     - shift
     - the clock of chain *n*
     - 4 ns
     - 4 ns
   * - ``rst_n``, ``axi_rst_n``, ``apb_rst_n``
     - shift
     - their own clock
     - 4 ns
     - none

The functional budgets stay the same in the shift mode, where every clock
runs at 10 ns. Every input is assumed to be driven by a ``BUFx2_ASAP7_75t_R``
and every output to see 5 fF.

The APB group names the data and control ports only. The clock port
``apb_clk`` takes no input delay, and ``apb_rst_n`` keeps its own bound in
each mode (a 10 ns maximum delay in the functional mode, the shift budget
above). Release 1.0's constraints still put both into the APB input budget.
The timer left out the two lines on ``apb_clk`` with a warning (STA-0441), and
``apb_rst_n`` took a 4 ns input delay besides its own bound.
Release 1.0's database does not rebuild byte for byte with the corrected file,
so the correction is carried by release 1.1's constraints (the ECO's patched
copy) and by the constraints handed over with it.

Stand-alone constraints
-----------------------

The project's own constraints count each budget from the register nearest
the clock's mean arrival, which the sign-off command's helper finds in the
timing session. The hand-off resolves that reference against the routed
layout, so a top needs no helper. Each file in ``sdc/`` holds one mode at one
corner (``nahanni_adp_func_ss.sdc`` to ``nahanni_adp_shift_ff.sdc``), with the
ports and crossings files inlined and no ``source`` command. It names the
register clock pin as the ``-reference_pin`` of every budget and ends with
``set_propagated_clock [all_clocks]``. The pins are listed at the top of each
file.

The register nearest the mean differs between corners, because the tree's
branches do not scale alike from SS to FF. A file must therefore be read
with the netlist and parasitics of its own corner. Taking another corner's
pin moved the port slacks by up to 2.3 ps at SS on release 1.0. Both modes
take the same pins. Release 2.0's files name:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - ``g_tap[15].u_slice.sum_q[0][26]$_DFF_P_/CLK``
     - ``g_tap[17].u_slice.sum_q[0][29]$_DFF_P_/CLK``
     - ``g_tap[14].u_slice.g_grad[1].pair_sum[2]$_DFFE_PP_/CLK``
   * - ``axi_clk``
     - ``u_axi.u_ar_in.main_data[5]$_DFFE_PP_/CLK``
     - ``u_axi.u_w_in.skid_data[136]$_DFFE_PP_/CLK``
     - ``u_axi.u_aw_in.main_data[33]$_DFFE_PP_/CLK``
   * - ``apb_clk``
     - ``u_apb_bridge.held_wdata[22]$_DFFE_PP_/CLK``
     - ``u_apb_bridge.held_wdata[23]$_DFFE_PP_/CLK``
     - ``u_apb_bridge.held_wdata[23]$_DFFE_PP_/CLK``

Releases 1.0 to 1.2 named other registers of their own layouts, and their
files stay with each release's hand-off. The registers of each build stand
at the top of its files.

The pins are found by the sign-off's own helper in an OpenROAD session that
reads the kit's LEF, the hand-off netlist and the SPEF of the corner, as the
sign-off's timing does. Another timer or another extraction can place a
different register nearest the mean. Up to release 2.0 the pins were found
in OpenSTA's own session on the router's extraction. There the helper
counts the memories' and the ADC's clock pins into a clock's mean, which it
leaves out where the LEF shows them as blocks, so the files named other
registers than the sign-off (see Against the sign-off). With the sign-off's
extraction and OpenROAD both name the same register for every clock at SS
and FF, on release 2.0's layout and on the derivative's (record r38).

Clock gates in the shift mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the shift mode ``scan_en`` holds the test enable (``SE``) of all 157
clock gates at 1, so that the 9,491 registers behind them shift with the
rest. The 21 gates of the RTL hold 5,217 of them (the products, weighted
errors and sums of the tap slices and the update unit's arithmetic). The
136 gates that synthesis added (``clockgate$_1`` to ``clockgate$_136``)
hold the other 4,274, in banks of 4 to 64 registers that load under an
enable. ``make gate-report`` lists every gate with its registers.

The kit's gate cells describe the arc from ``CLK`` to ``GCLK`` in three
timing groups. Two are conditional, on ``ENA + !ENA*SE`` and on
``!ENA*!SE``, and carry only the falling edge. The third has no
condition and carries both edges. OpenSTA 3.1.0 drops an unconditional arc
whenever the case values make a conditional arc between the same pins
certain, and with ``SE`` at 1 the first condition holds whatever ``ENA``
is. Only the falling edge then reaches the gated registers, nothing is
launched or captured there, and their shift paths go untimed. The timer's
own ``check_setup -no_clock`` counts them as clocked, since an edge does
arrive.

The shift files therefore hold each gate's ``SE`` at 0, in one line a gate
after the test controls, for example::

   set_case_analysis 0 [get_pins {g_tap[0].u_slice.u_gate.u_icg/SE}]

With ``SE`` at 0 and ``ENA`` free no condition is certain, the unconditional
arc stays, and the rising edge reaches every gated register with that arc's
delay, as it does through a gate whose ``SE`` is 1 in a timer that keeps the
arc. ``scan_en`` and ``test_mode`` keep their values at the ports, so every
scan flop still takes its scan input. Only the checks on ``ENA`` change, since
the Liberty's checks for ``SE`` low then apply as well. OpenSTA warns once a
gate that the value propagated from ``scan_en`` differs from the case value
(warning 1521). With every register clocked, the shift mode takes the
functional mode's reference pins.

``make handoff-check`` times each file in a session of its own and counts
the endpoints that ``check_setup -unconstrained_endpoints`` finds, the
registers that ``check_setup -no_clock`` finds, the register clock pins that
no rising edge reaches, and the scan flops that are clocked on a rising edge
and have a setup slack at their scan input. Each count of scan flops must
equal the netlist's, and the others must be 0. The spare flops stand on no
chain and have their clocks tied low, so the check counts them apart and
fails if any of them has a clock edge. For the shift files:

.. list-table::
   :header-rows: 1

   * - Shift file
     - Scan flops clocked
     - Scan inputs timed
     - Unconstrained endpoints
     - Clock pins without a rising edge
     - Spare flops
   * - release 2.0's, SS, TT and FF, each
     - 15,738 of 15,738
     - 15,738
     - 0
     - 0
     - 57, none clocked
   * - release 1.1's on its own layout, SS, TT and FF, each
     - 10,402 of 15,738
     - 8,491
     - 6,321 (5,336 scan inputs and outputs)
     - 5,336
     - none in the layout

In release 2.0's files ``check_setup -no_clock`` finds the 57 spare flops
and no other register. It found no register in release 1.1's. Release 1.1's
shift file at SS, which holds no gate at 0, is kept as one of the check's
faults. On release 2.0's netlist it leaves the 9,491 gated registers without
a rising clock edge and clocks 6,247 of the 15,738 scan flops.

The sign-off command times the gated registers itself. Its shift runs of
release 1.1 give a setup and a hold slack at all 15,738 scan inputs at SS,
TT and FF, and list the 5,336 gated registers among the tree's sinks, at 352
to 366 ps of latency at SS. The scan input of
``g_tap[0].u_slice.prod_q[0][0]``, behind the first slice's gate, has
9,560.3 ps of setup slack and 46.9 ps of hold slack at SS, for example, and
the register the sign-off takes for the mean of ``clk`` in the shift mode
(``g_tap[9].u_slice.prod_hi[1][12]``) is a gated one.

Unconstrained endpoints in the functional mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In every functional file OpenSTA's ``check_setup -unconstrained_endpoints``
lists 27 endpoints: the scan input of the first flop of each of the 24
chains, and the ``D`` pin of the first stage of each of the three reset
synchronizers. Each is reached from one port alone, which takes no input
delay in this mode. Its bound is a ``set_max_delay -ignore_clock_latency``
from the port with ``set_false_path -hold``, as for every asynchronous
input. The timer does time that bound (``rst_n`` to ``u_rst_clk.stage1``
has 466.2 ps of setup slack at SS in release 2.0's file, for example), but
``check_setup`` takes a setup check as constrained only where a clocked
arrival reaches it.

The files keep these bounds as they are. An input delay would make the
ports clocked without a hold check, which the project's constraints give no
port, and a top would read the resets as synchronous inputs. The check's
list (``tests/cases/handoff_sdc_unconstrained.txt``) names them instead,
by pattern and with their reasons:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Only startpoint
     - Bound
   * - ``SI`` of the first flop of chain *n*
     - ``scan_in[n]``
     - 4 ns (the chains carry nothing while ``scan_en`` is low)
   * - ``u_rst_clk.stage1``, ``D``
     - ``rst_n``
     - 689.65 ps
   * - ``u_rst_axi.stage1``, ``D``
     - ``axi_rst_n``
     - 1666.66 ps
   * - ``u_rst_apb.stage1``, ``D``
     - ``apb_rst_n``
     - 10 ns

``make handoff-check`` counts the unconstrained endpoints and the unclocked
registers of every file in both modes. Each endpoint that ``check_setup``
lists must match a row, be reached from that row's port alone and have a
setup slack, which only a timed bound gives. A chain head is known by its
port, so a layout with other chains needs no new list. Release 2.0's
functional files give the 27 listed endpoints at SS, TT and FF, as release
1.2's did (record r32 in ``runs/``), and its shift files none. No file of
either mode has an unclocked register besides the 57 spare flops.

Note that ``check_setup`` misses a port budget wherever the port's flop also
sees a clocked arrival, such as the reset register's. With the input delays
of ``eq_y`` and ``det_`` taken out of a functional file it still listed
only the 27. The port slacks against the project's session remain the check
on the budgets.

Against the sign-off
~~~~~~~~~~~~~~~~~~~~

``make handoff-signoff-compare`` sets the hand-off's views beside the
sign-off's own timing of the same layout, at SS and FF in both modes
(``SIGNOFF_COMPARE_CORNERS``, which may add TT). It runs the sign-off's
slack check alone with ``SIGNOFF_COMPARE_CONFIG`` into
``SIGNOFF_COMPARE_RUN``, or reads an earlier run named there, and refuses a
run whose DEF is not ``LAYOUT_DIR``'s. The sign-off's table gives the worst
path into each endpoint for each path group. Each output's worst row is
compared with that output's slack under the stand-alone file, and each row
that starts at an input with the timer's worst path between the same two
points. The files are read twice, on the hand-off's SPEF as ``make
handoff-check`` read them, and on the SPEF that the sign-off extracted.

The target fails when any compared row, setup or hold, reads more slack on
the hand-off's views than in the sign-off's table by more than 1.0 ps
(``SIGNOFF_COMPARE_TOLERANCE``), or when a row of the table that starts at
an input or ends at an output has no path in the session. A row that reads
less slack is pessimistic and passes. It also prints the largest difference
of each reading with its port, the differences by clock, and the arrival at
the file's reference register less that at the sign-off's.

What can still differ
+++++++++++++++++++++

The slack of a port path is made of the port budget, the clock arrival at
the register that the budget counts from, the delays of the cells and wires
on the path and the clock arrival at the register at its other end. The
hand-off and the sign-off read the same routed netlist, the kit's Liberty
and the same derates and uncertainties, so only three things can set them
apart:

* The parasitics. The hand-off's SPEF is written by the sign-off's
  extractor with the same rules and cut resistances from the same DEF, and
  it equals the sign-off's SS parasitics byte for byte below the header
  (checked with ``cmp`` on both configurations, record r38). Every wire and
  cell delay is therefore the same, at both corners, since the kit has one
  RC model.
* The reference register. The sign-off's helper picks the register whose
  arrival, midway between early and late, lies nearest the clock's mean.
  The stand-alone files name the one that the same helper picks in an
  OpenROAD session with the kit's LEF on the hand-off's files. Where the
  two differ, every budget of that clock moves by the difference of their
  arrivals, late for setup and early for hold.
* The timer. The sign-off and the check both time in OpenROAD, with the
  check's own script.

The tolerance of 1.0 ps is set from the reference register's measured
size. At release 2.0 the files' registers, found then in OpenSTA's own
session on the router's extraction, were up to 0.798 ps from the
sign-off's in arrival. With the sign-off's extraction but still in
OpenSTA's session, they were up to 0.213 ps apart on release 2.0's layout
and 1.447 ps on the derivative's, which the comparison refused (see
below). A larger difference means that the views do not time as the
sign-off did, for example on other parasitics.

With every capacitance of the hand-off's SPEF taken to 90%, ``make
handoff-signoff-compare-faults`` must see the comparison fail, and it does
on both configurations (setup up to 27.2 ps better than the sign-off's on
the derivative). Run r36's own router extraction in place of the hand-off's
SPEF read hold up to 18.8 ps better than the sign-off at SS and 13.3 ps at
FF, and was refused as well (record r38).

The Liberty models are written by the router's timing model writer from the
hand-off's SPEF, the routed DEF and the functional constraints without
``set_driving_cell``, one corner a session, so their arcs rest on the same
parasitics as the rows above. What the model adds is its own abstraction:
tables in input slew and load, and the path exceptions with ``-through`` or
``-to``, which the writer leaves out (it warns that the model may then be
too tight). ``make handoff-check`` holds the models' pins to the pin list
and requires their arcs to differ between corners, and ``make
handoff-model-compare`` times the models against the sign-off's rows at a
top (see Timing the models at the top).

Results
+++++++

In the release run of release 3.0, ``make handoff-signoff-compare`` read
each configuration's views against that configuration's own whole sign-off
run, at SS and FF in both modes. Every row was matched, none was over the
tolerance, and the capacitance fault was refused on both (the most
optimistic row of each reading, hand-off slack less the sign-off's):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Corner and mode
     - Rows
     - Most optimistic row
   * - block
     - SS, func
     - 3,719
     - +0.001 ps, setup from ``apb_prdata[15]`` to ``apb_prdata[15]``
   * - block
     - FF, func
     - 3,729
     - +0.001 ps, setup from ``apb_paddr[2]`` to ``u_apb_bridge.held_addr[2]/D``
   * - block
     - SS, shift
     - 3,922
     - +0.001 ps, setup from ``s_axi_bresp[1]`` to ``s_axi_bresp[1]``
   * - block
     - FF, shift
     - 3,925
     - +0.001 ps, setup from ``m_axi_awaddr[26]`` to ``m_axi_awaddr[26]``
   * - derivative
     - SS, func
     - 3,458
     - +0.001 ps, setup from ``apb_pwdata[24]`` to ``u_apb_bridge.held_wdata[24]/D``
   * - derivative
     - FF, func
     - 3,458
     - +0.001 ps, setup from ``apb_pwdata[24]`` to ``u_apb_bridge.held_wdata[24]/D``
   * - derivative
     - SS, shift
     - 3,940
     - +0.001 ps, setup from ``s_axi_rdata[127]`` to ``s_axi_rdata[127]``
   * - derivative
     - FF, shift
     - 3,930
     - +0.001 ps, setup from ``m_axi_wdata[5]`` to ``m_axi_wdata[5]``

On both, the reading on the sign-off's own SPEF gave the same rows. The
figures below are from the earlier readings of record r38.

As hand-off slack less the sign-off's, the most optimistic row of each
reading on the hand-off's parasitics (the reading on the sign-off's own
SPEF gives the same), from commit 62116f9 on release 2.0's layout
(block, ``final.def`` sha256 ``d8651dd6...``) and run r36's layout
(derivative, ``a6560cc8...``):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Corner
     - Mode
     - Rows compared
     - Rows over 1.0 ps
     - Most optimistic row
   * - block
     - SS
     - func
     - 3,719
     - 0
     - +0.001 ps, setup at ``apb_prdata[8]``
   * - block
     - SS
     - shift
     - 3,922
     - 0
     - +0.001 ps, setup at ``eq_x[23]``
   * - block
     - FF
     - func
     - 3,729
     - 0
     - +0.001 ps, setup from ``apb_paddr[2]``
   * - block
     - FF
     - shift
     - 3,925
     - 0
     - +0.001 ps, setup at ``m_axi_araddr[19]``
   * - derivative
     - SS
     - func
     - 3,458
     - 0
     - +0.001 ps, setup from ``apb_pwdata[6]``
   * - derivative
     - SS
     - shift
     - 3,940
     - 0
     - +0.001 ps, setup at ``s_axi_rdata[108]``
   * - derivative
     - FF
     - func
     - 3,458
     - 0
     - +0.001 ps, setup from ``apb_paddr[9]``
   * - derivative
     - FF
     - shift
     - 3,930
     - 0
     - +0.001 ps, setup at ``eq_x[21]``

Both pass. The files name the sign-off's reference register for every
clock, and every row agrees within 0.001 ps, the table's rounding.

At commit 24ebb2a the files were still written and checked in OpenSTA's
own session, with the sign-off's extraction. The block passed then, with
its ``clk`` registers +0.060 ps apart late and +0.213 ps early at SS. The
derivative failed at SS, with 182 functional and 222 shift rows over the
tolerance, the worst +1.447 ps of setup at ``eq_x[8]``. Its ``clk`` files
named ``g_tap[2].u_slice.prod_hi[2][7]$_DFF_P_/CLK`` where the sign-off
takes ``g_tap[13].u_slice.prod_q[0][9]$_DFF_P_/CLK``. The two lie 0.084 ps
apart midway, but the first is reached 1.447 ps later on the late edge and
1.279 ps earlier on the early edge, so the outputs of ``clk`` read that
much more slack. The helper leaves the block masters (the SRAMs and the
ADC) out of a clock's mean only where the session knows them as blocks,
which OpenROAD does from the LEF. In OpenSTA's own session the 36 clock
pins of the SRAMs and the ADC counted among the registers, so the mean and
the nearest register moved. The sessions have run in OpenROAD with the
kit's LEF since.

History. Up to release 2.0 the hand-off session extracted the layout with
the router's own extractor, which read more capacitance than the
sign-off's (115.2 pF against 105.5 pF at release 1.2, 94.5 pF against
86.15 pF on the derivative's layout of run r36). On release 2.0's views
hold into the block then read up to 22.1 ps better than the sign-off's at
SS (``scan_out[6]``, shift mode) and setup up to 26.6 ps worse, and at
release 1.2 hold at FF up to 15.2 ps better. A top that times hold into a
release 2.0 block from its hand-off SPEF or models must keep that margin.

Resets
======

Each domain has its own active-low reset pin, synchronized on both edges
inside the block, and each may be asserted alone. The clocks must run while
a reset is asserted, and a pulse must cover at least two rising edges of its
clock. The logic reset starts and ends on a clock edge:

.. list-table::
   :header-rows: 1

   * - Reset
     - Logic reset from
     - Released at
     - What it does alone
   * - ``rst_n``
     - 4th ``clk`` edge after the pin falls, at most 5th
     - 4th ``clk`` edge after the pin rises, at most 5th
     - every ``clk`` register and APB register returns to its reset value,
       ``eq_x_valid`` and ``eq_coef_valid`` are low, the coefficient
       memories keep their contents and the active set is invalid until a
       head/zone select
   * - ``axi_rst_n``
     - 2nd ``axi_clk`` edge, at most 3rd
     - 2nd ``axi_clk`` edge, at most 3rd
     - both slice stages of every channel empty, every AXI valid and ready
       output is low, beats in flight are lost
   * - ``apb_rst_n``
     - 2nd ``apb_clk`` edge, at most 3rd
     - 2nd ``apb_clk`` edge, at most 3rd
     - only the APB bridge returns to idle with ``apb_pready`` and
       ``apb_pslverr`` low, and registers and memories keep their values;
       the first access after the pin rises is taken at the fifth
       ``apb_clk`` edge at the earliest, and completes at the eighth

No port accepts or offers a transfer from the edge where its domain's logic
reset starts. The outcome of an APB access that straddles a ``clk`` reset,
and of an access in the first cycle after each reset, is given in the
interface specification (sections APB timing and Resets of one domain).
``test_mode`` = 1 bypasses the synchronizers so that scan controls reset,
and must be low in the functional mode.

Scan
====

The block has full scan in 24 chains, each within one clock domain. The
clock gates have their test enable on ``scan_en``. In shift mode
``scan_en`` and ``test_mode`` are 1 and every clock runs at 10 ns from the
tester. The scan ports are on the north edge.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
     - Length
   * - 20 (``scan_in[4]`` to ``scan_in[23]`` and their outputs)
     - ``clk``
     - 13,986
     - 699 or 700
   * - 3 (1 to 3)
     - ``axi_clk``
     - 1,664
     - 554 or 555
   * - 1 (0)
     - ``apb_clk``
     - 88
     - 88

The lengths are those of release 2.0's chain list
(``build/pnr/scan_chains.txt``) and equal release 1.2's, though the chains
were stitched anew on the new placement. A shift of the longest chain takes
700 cycles. The chains invert, since the kit's scan flop has only an
inverted output, so a pattern generator must read the chain order and
polarity from the routed netlist (``netlist/nahanni_adp.v``). ``make
scan-shift`` shifts a pattern through every chain of that netlist in
simulation, and at release 1.2 it returned every bit of every chain after
its length.

Spare cells
===========

The layout carries groups of spare cells for later metal-only changes.
Each group has seven cells, named after the group's number *n* and the
cell's kind:

.. list-table::
   :header-rows: 1

   * - Instance
     - Cell
     - Use
   * - ``spare_n_tie``
     - ``TIELOx1_ASAP7_75t_R``
     - drives the group's tie net ``spare_n_low``
   * - ``spare_n_nand2``
     - ``NAND2x1_ASAP7_75t_R``
     - spare gate
   * - ``spare_n_nor2``
     - ``NOR2x1_ASAP7_75t_R``
     - spare gate
   * - ``spare_n_inv``
     - ``INVx1_ASAP7_75t_R``
     - spare gate, or a constant 1 for the others
   * - ``spare_n_ao21``
     - ``AO21x1_ASAP7_75t_R``
     - spare gate
   * - ``spare_n_oa21``
     - ``OA21x2_ASAP7_75t_R``
     - spare gate
   * - ``spare_n_flop``
     - ``SDFHx1_ASAP7_75t_R``
     - spare register, on no scan chain

The placement stage sizes the spares at 0.5% of the cells it counts, so
their number follows the netlist. In release 2.0 it counted 80,146 cells
and added 57 groups, 399 cells and 46.5 um\ :sup:`2` in all. Every input of
a group is on its tie net, the flop's clock, scan enable and scan input
included, and every output is left open. So the spares never switch and
draw only leakage.

The placement stage adds the groups right after its timing-driven global
placement and finds their places from the cells it has just placed. Half
of the groups lie on an even grid over the whole core, and the rest are
added over the tap field and the update unit, where later fixes are most
likely. The tap field is taken as the box around the middle 90% of the
``g_tap[*]`` cells, and the update unit as the box around the middle 80% of
the ``u_update`` cells. Each grid point moves to the nearest placed cell,
so that no group lands on a macro or in the ADC's keep-out, and detailed
placement then legalizes the spares with the rest. In release 2.0, 28
groups lie on the even grid, 17 over the tap field and 12 at the update
unit. The cells of each group lie within a box of 3.7 x 1.6 um, and the
groups fall into the floorplan's regions as below, each counted in the
region of its centre (the west column ends at x = 59.6 um and the AXI band
at 101.7 um, and the tap field's halves meet at y = 75.9 um):

.. list-table::
   :header-rows: 1

   * - Region
     - Even grid
     - Tap field grid
     - Update unit grid
     - Groups
   * - west column
     - 1
     - 0
     - 8
     - 9
   * - AXI band
     - 11
     - 0
     - 4
     - 15
   * - tap field, north half
     - 8
     - 7
     - 0
     - 15
   * - tap field, south half
     - 8
     - 10
     - 0
     - 18
   * - all
     - 28
     - 17
     - 12
     - 57

The tap field box was x = 92.3 to 231.5 um and y = 12.2 to 136.6 um, and
the update unit box x = 43.1 to 71.0 um and y = 96.9 to 136.9 um. Both
follow the placement, so the routed DEF is the reference for where each
group lies.

The gates, the tie cells and the tie nets are marked dont_touch, so the
repairs after placement neither size nor remove them. The flops are left
free, because a dont_touch flop stops the clock tree builder. In release
2.0 no later step resized or removed a spare cell. The floorplan check
(``make check-layout``) holds the spare flops off the scan chains and
requires their data, scan input, scan enable and clock to come from a tie
cell. Release 2.0's whole sign-off passed with the spares in place, and its
configuration names none of them. The equivalence check counts the 15,738
flops on the chains and leaves the unused spare flops out, and the
placement check counts the spares among its placed cells.

Using a spare
-------------

A metal-only change uses spares in an ECO stage on the routed database, as
releases 1.1 and 1.2 did with new cells:

#. Pick the groups nearest the pins that the change touches, from the
   ``spare_*`` instances of the routed database.
#. Clear the dont_touch of each cell to be used (``unset_dont_touch``).
   Move the inputs that the new logic needs from ``spare_n_low`` to their
   nets and connect the output. An input that the function holds low stays
   on the tie net. One that it holds high (``B`` of the OA21 used as an OR2,
   for example) can take the group's INV output, which is 1 while the
   inverter's input stays tied.
#. For the flop, connect ``CLK`` to the nearest leaf net of its clock and
   ``D``, and keep ``SE`` and ``SI`` on the tie net. The flop then stays off
   the scan chains, and its ``QN`` output is inverted.
#. Route only the touched nets. No cell is added or moved, so the base
   layers stay as they are. The detailed router may move a few nets beside
   the new wires; release 3.1's stage moved two in each configuration,
   which changed their wiring on the signal layers and nothing else.
#. Prove the ECO's netlist equivalent to the patched RTL, and give the
   ECO's sign-off configuration a ``[frozen]`` table that keeps
   ``base_layers``. A flop put into use is a new sink of its clock tree,
   which a ``clock_tree`` keep counts, so name it in the table's
   ``except`` list with a reason.

Release 3.1's ID change (``eco/layout.tcl``) is such a stage. It takes 18
spares from 7 groups at 20 taps and 17 from 6 groups at 16 taps, none of
them a flop, and leaves 267 and 228 free, 47 and 38 of them in the update
unit's box. Its plan (``make eco-plan``) names each spare, how far it lies
from the cells it joins, and the nets that change, before the stage edits
anything. ``make metal-only-check`` then compares the ECO's DEF and GDS
with release 3.0's: every instance, the pins, the power grid and every GDS
layer but the signal layers must be equal, and only the plan's nets may
change their connections.

Timing at the top
=================

The block's Liberty models (one a corner) carry every path from a port to
the first register inside and from the last register to a port, with the
block's clock insertion. An arc from ``clk`` to an output starts at the
clock pin. Release 2.0's models come from the new layout, so a top must
time the block with them rather than with release 1.2's. The ``clk`` to
``eq_x_valid`` arc, for example, is longer at every corner, by more than
the mean insertion grew. The middle entry of release 2.0's tables for it
lies at an 80 ps clock transition and a 46.08 fF load, where the two
releases' models give:

.. list-table::
   :header-rows: 1

   * - Corner
     - Release 2.0
     - Release 1.2
   * - SS
     - 775 ps
     - 700 ps
   * - TT
     - 529 ps
     - 489 ps
   * - FF
     - 388 ps
     - 367 ps

Paths inside the block are signed off and need no timing at the top.

Three things must be timed flat, with the routed netlist and the SPEF of
each corner:

* hold into the block at FF, because hold inside a block read flat has
  come out 4 to 6 ps worse than the block alone on this kit (reported for
  other blocks, not measured on this one), and the block's least hold
  slack at FF is +6.4 ps (release 2.0, at the scan input of
  ``g_tap[1].u_slice.sum_q[0][22]`` from ``g_tap[2].u_slice.ctx_a[0][3]``),
* the shift mode, which the models leave out,
* any path that the top adds between the block's AXI ports, since the
  pass-through is two register slices and its ports are budgeted apart.

The models were written from constraints without ``set_driving_cell``,
because the writer would otherwise count the clock port's driver into every
arc (about 25 ps on ASAP7, reported for the kit and not measured here),
and the top would then read hold from the block as better than it is.
Each corner also has a session of its own, because with several corners
loaded every model took the slow corner's clock-to-output, which hides hold
at the top.

The router's timer and the sign-off's part at gates that the functional
mode holds in part. Where ``test_mode`` or ``scan_en`` holds one input of a
gate while its output still switches, the sign-off's timer counts that
input's arc into the output's slew, and the router's timer leaves it out,
since the input never switches. The reset synchronizers' bypass gates are
such gates: ``test_mode`` holds their functional input, whose net is slow,
and the sign-off reads 33.3 ps of rising slew at the AXI bypass's output
where the router's timer reads 28.8 ps (block, SS). Without the mend
below, each clock to output arc behind a synchronized reset read up to
1.8 ps less delay at a top than with the sign-off's slews (block, SS; 1.0 ps
on the derivative). So before each corner's model, a session in the
sign-off's timer (``HANDOFF_STEP=slews`` of ``flow/handoff.tcl``) writes
the output slews, rise and fall, late and early, of every gate with an
input that the mode holds and an arc from it to a switching output, and the
model's session sets them with ``set_assigned_transition``. On both
configurations that is 61 outputs: the three bypass gates and the 58
spare flops, whose clock is tied low.

Timing the models at the top
----------------------------

The models carry the functional mode only. A top applies the stand-alone
functional file of the model's corner to the block's pins, with three
changes. Every budget names a register inside the block as its
``-reference_pin``, which the top does not hold, so the budget is moved by
that register's clock arrival instead, the late one for ``-max`` and the
early one for ``-min``, on inputs and outputs alike (as the timer does for
a reference pin). The derates stay, because the model's clock to output
arcs are written without them, while its setup and hold arcs already hold
them. The memories' own derate and the four crossing bounds to APB cells
name objects inside the block and are left out. For release 3.0 the
arrivals are (late and early, in ps):

.. list-table::
   :header-rows: 1

   * - Clock
     - Block, SS
     - Block, FF
     - Derivative, SS
     - Derivative, FF
   * - ``clk``
     - 405.52, 349.91
     - 222.22, 193.89
     - 389.69, 336.31
     - 217.65, 188.22
   * - ``axi_clk``
     - 247.33, 211.73
     - 139.58, 120.06
     - 261.03, 223.63
     - 142.06, 122.36
   * - ``apb_clk``
     - 167.53, 142.38
     - 88.54, 75.90
     - 240.59, 207.70
     - 129.74, 112.63

The registers are those named at the top of each file. For example, the
block's ``eq_x`` outputs at SS take an output delay of 276 - 405.52 ps for
setup and 0 - 349.91 ps for hold against ``clk`` at the block's pin. Without
the derates the block's outputs read up to 35.0 ps more setup slack than
the sign-off at SS.

The inputs that the file bounds with ``set_max_delay -ignore_clock_latency``
(``scan_in``, ``rst_n``, ``axi_rst_n`` and ``apb_rst_n``) cannot be timed
that way on the model. The writer turns each bound into a setup arc against
the capture register's clock, which holds that register's insertion, so at
the top the bound reads the insertion as slack (68 to 359 ps on release
3.0). A top must time these pins as clocked inputs or flat.

Applied so, each model arc reads the sign-off's slack within an allowance
made of four terms:

* the interpolation of its tables, bounded by h\ :sup:`2`/8 times the
  second difference on the intervals that hold the top's slews and load
  (0.1 to 0.2 ps for a typical input, 0.7 to 1.4 ps for a typical output at
  5 fF, at most 5.7 ps),
* the Elmore delay of the port's own net and of its clock's port net, since
  the top's driver sees the pin's capacitance as one load while the model's
  arc already holds the wire behind the pin,
* the difference between the file's reference registers and the
  sign-off's, 0 on release 3.0,
* 0.1 ps for the rest, of which 0.065 ps was used on release 3.0.

The detector and equalizer inputs (``det_`` and ``eq_y``) lie at the end of
long port nets, so their hold reads more than the sign-off's by up to
5.4 ps on the block (``det_bit[0]`` at TT, 13.8 ps of Elmore delay) and
1.5 ps on the derivative (``det_llr[5]`` at TT). Every other arc reads at
most 0.44 ps more, and many inputs read less, down to -34.1 ps at AXI
inputs whose worst endpoint the table does not list. A top that times hold
into the east inputs from the model must keep that margin or time them
flat.

``make handoff-model-compare`` runs the top session for SS and FF
(``MODEL_COMPARE_CORNERS``), after a flat session that gives the arrivals,
and holds every arc to the sign-off's worst row from that input or to that
output, in ``SIGNOFF_COMPARE_RUN``. A row without an arc of the model fails,
and an arc without a row (the AXI payload inputs' setup, whose registers'
worst path starts at the channel's valid input) is counted. The bounded
inputs must read more than the sign-off by their capture clock's insertion,
within the model's own clock tree tables. ``make handoff-model-compare-faults``
must see it refuse the FF model with every delay at 90%. In release 3.3's
release run both configurations pass at SS and FF (record Release 3.3 in
``runs/``):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Corner
     - Arcs (setup, hold)
     - Most optimistic arc, model less sign-off
     - Least margin to the bound
   * - block
     - SS
     - 684, 1,041
     - +2.912 ps, hold at ``det_valid``
     - 0.183 ps, setup at ``s_axi_arsize[2]``
   * - block
     - FF
     - 694, 1,041
     - +2.934 ps, hold at ``det_valid``
     - 0.044 ps, setup at ``s_axi_araddr[3]``
   * - derivative
     - SS
     - 831, 1,041
     - +1.549 ps, hold at ``det_valid``
     - 0.169 ps, setup at ``eq_y[14]``
   * - derivative
     - FF
     - 839, 1,041
     - +1.609 ps, hold at ``det_valid``
     - 0.025 ps, setup at ``eq_y[10]``

On release 3.0's layouts, with ``MODEL_COMPARE_CORNERS="ss tt ff"``, both passed at TT as well, the most
optimistic arcs being +5.418 ps (block, ``det_bit[0]``) and +1.479 ps
(derivative, ``det_llr[5]``), both hold. The models of run r36's layout on
the router's own extraction were refused,
with hold up to 18.1 ps better than the sign-off at SS (``eq_coef[38]``).

Supplies
========

.. list-table::
   :header-rows: 1

   * - Net
     - Use
     - Pins in the abstract
   * - ``VDD``
     - all logic, the SRAMs and the ADC's digital part (5 mW)
     - the grid's shapes on M1 to M9, with the M8 and M9 mesh over the whole die
   * - ``VSS``
     - shared ground, joined in metal with the ADC's ground
     - the grid's shapes on M1 to M9, with the M8 and M9 mesh over the whole die
   * - ``VDDA``
     - the ADC's analog supply (35 mW), at the same nominal 0.7 V
     - M9 straps over the ADC only

``VDDA`` never joins ``VDD``, inside the block or at the top. Over the ADC
every third M9 strap is ``VDDA`` (11 straps, 0.9 um wide), and each reaches
the ADC's three ``VDDA`` pin straps on M8 through V8 arrays. It must come
from bumps of its own. The sign-off's LVS found no short and no open among
the 100,880 nets of release 2.0's layout. At release 1.2 it also showed
``VDDA``, ``VDD`` and ``VSS`` of ``u_adc`` each on its own net in the
netlist that it traced.

Bump sites
----------

The drop analysis assumes this bump array over the block. The sign-off's
power sources (``signoff/nahanni_adp.sources.toml``) are the feed points
of these sites, written by the floorplan step from the floorplan DEF, and
the sign-off refuses a copy that differs from what that step writes.

* ``VDD`` and ``VSS`` bumps each on a 50 um pitch, staggered so that the
  two nets alternate every 25 um up a column, with columns 50 um apart,
  centred on the block. Each bump has a 16 um pad that meets the block's M9
  straps of its net right below it, and each strap under a pad is fed at
  points 4 um apart.
* Over the ADC a cluster of four bumps on a 25 um square replaces the array
  (``VDDA`` on one diagonal, ``VDD`` and ``VSS`` on the other).
* The SoC's redistribution layer is assumed to join each bump of the
  cluster to every M9 strap of its net over the ADC, right above each of
  the ADC's own pin straps of that net. The sources over the ADC are those
  points.

The last point is an assumption about the SoC, not part of the block. With
sources under the pads alone, the sign-off's IR check on layout r18 (run
r19) read 4.26% on ``VDD``, 3.37% on ``VSS`` and 2.93% on ``VDDA``, each at the
ADC. The cause is the ADC's own pin straps: each net reaches the ADC
through three 2 um M8 straps across its 48 um width, the pads cover 16 um
of that width and none covers the ADC's centre, and the sign-off counts
the ADC's whole 40 mW on every net it touches, so each net carries 57 mA
along 0.9 um M9 straps and those M8 straps. M8 over the ADC has no room
for more metal. Six redrawn grids over the ADC were tried against pads
alone; the best read 1.99%, 2.33% and 1.17% in the flow's own IR estimate
and 3.03%, 3.33% and 2.59% in the sign-off's solver, so none met 2% on all
three nets, and the block keeps the grid above and the assumption. The
SoC must confirm the redistribution layer or give an equivalent feed to
the ADC's straps.

The block's share
-----------------

The 2% limit on each net counts from the bump sites above. The drop at the
top comes on top of the block's own, so the SoC's budget must leave room
for both. Release 2.0's sign-off gives:

.. list-table::
   :header-rows: 1

   * - Net
     - Block's worst drop
     - Share of the 2% used
     - Left for the top
   * - ``VDD``
     - 1.578% (11.0 mV)
     - 79%
     - 0.422% (3.0 mV)
   * - ``VSS``
     - 1.455% (10.2 mV)
     - 73%
     - 0.545% (3.8 mV)
   * - ``VDDA``
     - 0.396% (2.8 mV)
     - 20%
     - 1.604% (11.2 mV)

The worst ``VDD`` drop lies at ``clkbuf_macro_9`` (192.2, 17.0 um) and the
worst ``VSS`` drop at a context memory of ``g_tap[12]`` (201.4, 8.9 um),
both near the south edge of the tap field, and the worst ``VDDA`` drop at
the ADC. Release 1.2 used 1.45% on ``VDD``, 1.46% on ``VSS`` and 0.40% on
``VDDA``, so a top planned for release 1.2's figures has less room on
``VDD`` now.

The figures are a static analysis at the typical corner with the power
that the sign-off's power check estimated on the testbench's workload. No
dynamic drop was analysed. A top with a coarser array, or without the
cluster over the ADC, must repeat the drop analysis. The power by group:

.. list-table::
   :header-rows: 1

   * - Group
     - Release 2.0
     - Release 1.2
   * - clock tree and clock gates
     - 11.00 mW
     - 12.95 mW
   * - registers
     - 27.72 mW
     - 34.95 mW
   * - combinational logic
     - 24.63 mW
     - 27.01 mW
   * - macros, the ADC's 40 mW included
     - 104.57 mW
     - 104.61 mW
   * - all
     - 167.92 mW
     - 179.52 mW

The macros' power comes from the ADC's views, the memories' typical views
and the specification's memory estimates, so it barely moves. Release 1.2's
groups are those of record r26 in ``runs/``.

ADC views
=========

The ADC (``rx_adc``, instance ``u_adc``) is a black box whose views this
project wrote from the specification's figures. Its LEF, its Liberty at SS, TT
and FF, its behavioural model and the document that gives every figure
and assumption behind them (ADC views) are handed over in ``adc/``. Each
view's header also says which of its figures are the analog team's and
which are this project's assumptions. The assumptions a top must check
against the analog team's real macro are the pin layers and positions, the M8 supply straps, the
pin capacitances and output transitions, and the whole TT view, which
scales the SS timing. The block's own Liberty already contains the ADC's
timing, so the top needs the ADC views only to check the block or to
replace the ADC with the real macro.

Hand-off files
==============

``make handoff`` writes these files under ``build/handoff/`` from the routed
layout in ``build/pnr/`` (``final.def``, ``final.gds`` and ``final.v``),
together with ``MANIFEST.sha256``. Each file also has a target of its own
(for example ``make handoff-lef`` or the file's path). In the table,
``NAME`` is the hand-off name, ``nahanni_adp`` for the block and
``nahanni_adp_t16`` for the derivative (``make CONFIG=nahanni_adp_t16
handoff``, from ``build/t16/pnr/`` into ``build/t16/handoff/``).

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - How it is made
   * - ``gds/NAME.gds``
     - the layout with the kit's standard cells merged in, and the SRAMs
       and the ADC placed by name (see Cell names in the GDS and LEF)
     - the layout flow's GDS merge, with the top and the generated cells
       renamed
   * - ``lef/NAME.lef``
     - abstract with signal pins on their edges, supply pins and
       obstructions over the whole die on every used layer
     - the router's abstract writer on the routed DEF, with the macro, its
       ``FOREIGN`` cell and its own vias renamed
   * - ``lib/NAME_{ss,tt,ff}.lib``
     - one timing model a corner, library ``NAME_ss`` (and so on) with
       the cell ``NAME``
     - the router's timing model writer, one session a corner with only that
       corner's cells, on the hand-off's SPEF and the functional
       constraints without ``set_driving_cell``, with the sign-off timer's
       slews at the gates that the mode holds in part
   * - ``spef/NAME_{ss,tt,ff}.spef``
     - parasitics of every routed net, design ``NAME``
     - one extraction with OpenROAD's extractor, the kit's RC rules and
       cut resistances, as the sign-off extracts
   * - ``netlist/NAME.v``
     - the routed netlist, with the stitched scan chains, module ``NAME``
     - the layout flow's netlist, with the module renamed
   * - ``sdc/NAME_{func,shift}_{ss,tt,ff}.sdc``
     - stand-alone constraints, one file a mode and corner
     - the project's constraints with the reference registers found by the
       timer on the hand-off netlist and SPEF, one session a mode and corner
   * - ``adc/``
     - the ADC's LEF, Liberty, model and its document
     - copied from the committed views
   * - ``pins/NAME_edge_pins.csv``
     - the edge pin map
     - the layout flow's pin map, copied

The kit's RC rules hold a single model, so the three SPEF files carry the
same extraction, and the corners differ in the cells only. The layout and
the RTL keep the top name ``nahanni_adp`` in both configurations, and only
the hand-off step renames (``HANDOFF_NAME`` in ``config/``). The block's
hand-off name is its top name, so its netlist, SPEF and abstract are
copies, and its GDS differs from ``final.gds`` in the generated cells' names
alone.

``make handoff-rename-check``, part of ``make handoff-check``, holds the
hand-off GDS and netlist to the layout's ``final.gds`` and ``final.v``,
which the sign-off checked, and the hand-off LEF to the router's abstract.
With the names of the next section applied to ``final.gds``, the two GDS
files must hold the same structures, each with the same shapes on each
layer and the same placements. The check reads the kit's files and applies
the rule itself, so a kit cell that was renamed, or a generated cell that
was not, is a structure missing from the hand-off's GDS. The netlist must
give the same tokens but for the module's name, so the same instances, pins
and nets, and the LEF the same tokens but for the macro's name and its own
vias' names. On release 3.0's layouts it compared (record r41 in
``runs/``):

.. list-table::
   :header-rows: 1

   * - Configuration
     - GDS
     - Netlist
     - LEF
   * - block
     - 310 structures (62 generated, 247 of the kit), 1,043,584 shapes,
       1,344,255 placements
     - 3,236,527 tokens, 188,708 instances
     - 2,553,919 tokens, 55 own vias
   * - derivative
     - 299 structures (52 generated, 246 of the kit), 935,483 shapes,
       1,169,003 placements
     - 2,764,749 tokens, 161,495 instances
     - 2,172,226 tokens, 45 own vias

The instance counts include the fill and tap cells.

``make handoff-check`` holds the views to the layout they came from: the
abstract's size, and every signal pin's name, layer and shape, against the
DEF, its supply pins, a clock-to-output and a setup arc in each domain that
must differ between every two corners, a whole SPEF at each corner, and the
pin map's edges against the specification's.

A later release must drop into release 1.2's place, so the check also holds
the views to release 1.2's pin list (``tests/cases/``). The list was written
by ``scripts/handoff_pin_list.py`` from release 1.2's hand-off, and its
header names the generator and the checksums of the abstract and timing
models it read. It holds the abstract's class and outline, every signal
pin's name, direction, layer and shape, and each timing model's pins with
their directions, 2,508 records in all. The supply pins are listed with
their direction and use, their M9 straps one by one (where the SoC's bumps
feed them), and their other shapes as a count and a checksum for each layer
and each via. Any record that differs, on either side, fails the check.
Release 1.1's views give the same list (record r32 in ``runs/``). Release
2.0's abstract matches all 1,401 records of the abstract, and each of its
three timing models all 1,107 records of the models.

It also times the stand-alone constraints. For each mode and corner a fresh
OpenROAD session reads the kit's LEF, the hand-off netlist, the SPEF and the
ADC's views from the hand-off with the kit's cell and memory Liberty, and
then one hand-off file alone. A second session reads the project's constraints, with the
helper, on the same files. The worst setup and hold slack at every port must
agree within 0.1 ps. On release 2.0 they differ by 0.0000 ps at each of the
1,076 ports of the functional files and the 1,100 ports of the shift files,
at every corner. No hand-off file may read another file, and neither
session may warn of anything but the warnings listed with their reasons in
the check's list (``tests/cases/``). In every file of both modes it also
counts the unconstrained endpoints and unclocked registers (see Stand-alone
constraints). ``make handoff-check-faults`` shows it refusing damaged copies:
equal corners, a pin on the wrong edge, a cut-off SPEF, a moved abstract pin,
a pin moved by 0.1 um in both the DEF and the abstract, an output that the FF
model turns into an input, a ground strap on M9 moved by 0.1 um, a
hand-off GDS with one M3 shape of the top moved by one database unit
(0.25 nm), a hand-off GDS renamed without the standard cells' files, a
hand-off netlist with one instance renamed, an
equalizer input budget of 275 ps in place of 276 ps, a hand-off file that
sources the helper, a functional file without the bound on ``rst_n``, one
without the output budget of ``eq_x`` and ``eq_coef``, release 1.1's
shift file at SS, and a netlist with one spare flop clocked from ``clk``.
Each of the three pin moves is refused by the pin list alone.

Cell names in the GDS and LEF
-----------------------------

A chip merges our GDS with the GDS of its other blocks into one library,
in which a cell name can stand for one cell only. Our GDS holds four kinds
of cells, and the hand-off step names them as follows:

.. list-table::
   :header-rows: 1

   * - Cells
     - Name in the hand-off GDS
     - Example (derivative)
   * - the top
     - the hand-off name
     - ``nahanni_adp_t16``
   * - the kit's standard cells
     - unchanged
     - ``SDFHx1_ASAP7_75t_R``
   * - the SRAMs and the ADC, placed by name but not defined in our GDS
     - unchanged
     - ``fakeregfile_32x46``, ``rx_adc``
   * - every other cell, which the layout's GDS merge generated from the
       vias of the routed DEF and of the kit's technology LEF
     - the hand-off name, an underscore and the merge's name
     - ``nahanni_adp_t16_VIA_via1_2_43956_18_1_1221_36_36``,
       ``nahanni_adp_t16_VIA_VIA12``

A kit cell is a structure of the kit's standard-cell GDS or a macro of a
LEF file that the GDS merge reads (the standard cells, the three memories
and ``views/rx_adc.lef``), so the rule needs no list of names and follows
the kit. The chip takes the kit's cells and the macros from the same files
as every other block, so those names must stay. The SRAMs and the ADC have
no layout in our GDS, and the chip merges the memories' GDS and the analog
team's ADC GDS under those names.

The generated names must change because the router names a via after its
layers and cut array, not after the design. Where two vias of one layout
share those and differ in their metal, the second gets a suffix. In both
our layouts, ``VIA45_1_4_114_114`` has an M4 plate 0.9 um long and
``VIA45_1_4_114_114_v1`` one of 0.404 um, so another block from the same
router can define either name with other shapes. Our two configurations
happen to define their 24 shared generated names alike, because they share
the grid script (record r41). With the prefix, no generated cell of ours
can meet one of another block, and the two configurations never share one.
The generated names begin with ``VIA`` or ``via``, so no name that starts
``nahanni_adp_`` and goes on with one of them can start
``nahanni_adp_t16_``.

In the LEF, the abstract defines its own vias for the supply pins (55 in
the block, 45 in the derivative). The router names them after the layout's
top (``nahanni_adp_via1_2_...``), and the hand-off step gives each
definition and every reference the hand-off name in place of that prefix
(``nahanni_adp_t16_via1_2_...``). The vias of the kit's technology LEF
(``VIA89`` and others) keep their names. The macro's ``FOREIGN`` statement
names the GDS top cell, that is the hand-off name. Up to release 3.0 the
derivative's abstract still gave ``FOREIGN nahanni_adp``.

Note that many generated names are longer than the 32 characters of the
original stream format (up to 49 characters in the derivative). KLayout
reads them, and a tool held to that limit needs a check.

``make handoff-merge-check`` reads two or more hand-off GDS files into one
library with KLayout (``HANDOFF_MERGE_GDS``, by default the block's and the
derivative's). It fails when a name that more than one file defines holds
other content in one of them, meaning other shapes on some layer (kind,
exact coordinates and properties) or other placed cells (cell,
transformation, array and properties). It also fails when the files' units
differ or a file can't be read. It reads the files as they stand and builds
none of them. Equal kit cells pass, and the cells that every file leaves
undefined (the SRAMs and the ADC) are listed. ``make
handoff-merge-check-faults`` shows it refusing the two layouts' own GDS,
whose tops share the name ``nahanni_adp``, and both layouts named as
release 3.0 named them (the top alone) with one M4 shape of the shared via
``VIA_VIA45_1_4_114_114`` moved by one database unit in the derivative's
file. The results on release 3.0's layouts are:

.. list-table::
   :header-rows: 1

   * - Pair
     - Cells in the merged library
     - Names defined twice
     - With other content
     - Result
   * - hand-off GDS of both configurations, named as here
     - 383
     - 226, all kit cells
     - 0
     - pass
   * - release 3.0's hand-off GDS of both configurations
     - 359
     - 250, of which 24 generated
     - 0
     - pass
   * - the two layouts' ``final.gds``
     - 358
     - 251
     - 1 (``nahanni_adp``)
     - refused
   * - release 3.0's naming, one via shape moved
     - 359
     - 250
     - 1 (``VIA_VIA45_1_4_114_114``)
     - refused

The derivative at 16 taps
=========================

The derivative is the same RTL, testbench and flow at 16 taps per reader
(``TAPS`` = 16), with 32 context macros and 35 SRAMs in all, built beside the
block from one commit (``make CONFIG=nahanni_adp_t16``). It is a hard macro
of its own, ``nahanni_adp_t16``, so that a library can hold both. Its ports,
clocks, modes, port budgets, supplies and ADC views are the block's, and so
is everything above that is not named here. What differs is the outline,
the pin positions, the bump sites, the clock trees, the timing models and
the power.

Its figures come from the release run of release 3.0 (``SIGNOFF PASS
nahanni_adp_t16`` with the release bars, record Release 3.0 in ``runs/``),
and the pin list from its first views (record r38). Run r36 gave the same
outline, pins and bump sites.

Hand-off names
--------------

Every view of the derivative carries its hand-off name, while the RTL, the
layout and the sign-off keep the top module ``nahanni_adp``:

.. list-table::
   :header-rows: 1

   * - Item
     - Block
     - Derivative
   * - make configuration, build folder
     - ``nahanni_adp``, ``build/``
     - ``nahanni_adp_t16``, ``build/t16/``
   * - GDS file and top cell
     - ``gds/nahanni_adp.gds``, ``nahanni_adp``
     - ``gds/nahanni_adp_t16.gds``, ``nahanni_adp_t16``
   * - LEF file and macro
     - ``lef/nahanni_adp.lef``, ``nahanni_adp``
     - ``lef/nahanni_adp_t16.lef``, ``nahanni_adp_t16``
   * - Liberty files, libraries and cell
     - ``lib/nahanni_adp_ss.lib``, library ``nahanni_adp_ss``, cell
       ``nahanni_adp``
     - ``lib/nahanni_adp_t16_ss.lib``, library ``nahanni_adp_t16_ss``, cell
       ``nahanni_adp_t16``
   * - netlist file and module
     - ``netlist/nahanni_adp.v``, ``nahanni_adp``
     - ``netlist/nahanni_adp_t16.v``, ``nahanni_adp_t16``
   * - SPEF files and design
     - ``spef/nahanni_adp_ss.spef``, ``nahanni_adp``
     - ``spef/nahanni_adp_t16_ss.spef``, ``nahanni_adp_t16``
   * - stand-alone constraints
     - ``sdc/nahanni_adp_func_ss.sdc``
     - ``sdc/nahanni_adp_t16_func_ss.sdc``
   * - edge pin map
     - ``pins/nahanni_adp_edge_pins.csv``
     - ``pins/nahanni_adp_t16_edge_pins.csv``
   * - drop-in pin list
     - ``tests/cases/nahanni_adp_pins_release_1.2.txt``
     - ``tests/cases/nahanni_adp_t16_pins.txt``

The TT and FF files follow the SS ones. The abstract's own vias and the
GDS cells that the layout's GDS merge generated carry the name too
(``nahanni_adp_t16_via1_2_...`` and ``nahanni_adp_t16_VIA_...``), so that
the two configurations define no via or cell twice (see Cell names in the
GDS and LEF).

Outline and pins
----------------

The die is 222.804 x 140.40 um (31,282 um\ :sup:`2`), and the core lies
1.08 um inside it (220.644 x 138.24 um). Layers, pin shapes and the blocked
layers of the abstract are the block's. The pins keep their edges, layers
and order, and their positions follow the smaller outline. The ADC sits at
the south end of the west edge, with both coefficient memories side by side
north of it, so the analog inputs lie near the south-west corner. In run
r36's layout:

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Interfaces, with their span along the edge
   * - north
     - M5
     - 557
     - buffer manager (``m_axi_``, x = 79.3 to 119.3 um), APB (``apb_``,
       59.4 to 75.9 um), ``axi_rst_n`` and ``axi_clk`` (76.1 and 76.3 um),
       scan (49.8 to 59.2 um) and ``test_mode`` (59.0 um)
   * - south
     - M5
     - 418
     - host interface (``s_axi_``, x = 79.3 to 119.3 um)
   * - east
     - M4
     - 126
     - equalizer (``eq_``, y = 37.5 to 103.5 um) and SOVA detector
       (``det_``, 71.8 to 79.2 um, among the ``eq_`` pins)
   * - west
     - M4
     - 6
     - ``clk`` (y = 70.2 um), ``rst_n`` (50.8 um) and the ADC's analog
       inputs (23.9 to 28.1 um)

Each south AXI pin lies at the x of its north twin, as in the block. The
derivative's pins are held to a list of its own, written by
``scripts/handoff_pin_list.py`` from its views: 1,380 records of the
abstract and 1,107 of each timing model. The list was first written from
the derivative's first layout. It was written again from run r36's views
under the hand-off name, and then differed from the first list only in the
macro's name and in the names of the abstract's vias.

Clocks and timing
-----------------

.. list-table::
   :header-rows: 1

   * - Figure (release 3.0)
     - Block
     - Derivative
   * - ``clk`` insertion at SS
     - 378 ps
     - 363 ps
   * - clock skew
     - 28.7 ps
     - 27.0 ps
   * - clock slew at TT
     - 27.8 ps
     - 26.8 ps
   * - least setup slack at SS
     - +6.05 ps
     - +7.79 ps
   * - least hold slack at FF
     - +7.79 ps
     - +7.04 ps

The top must balance ``clk`` against the derivative's own insertion. The
least hold slack at FF, +7.04 ps, is at an APB input register
(``u_apb_bridge.held_addr[10]``), on a port path. At run r36 it was +0.37 ps
at a context memory's read enable, before the ECO stage repaired hold in
rounds on the sign-off's parasitics (Nahanni-ADP plan, Hold margins). Hold
into the derivative at FF must be timed flat, as for the block (see Timing
at the top).

Supplies and power
------------------

The supplies, the grid and the bump scheme are the block's. The bump sites
are placed by the same floorplan step on the smaller outline, and the
sign-off's power sources for the derivative stand in
``signoff/nahanni_adp_t16.sources.toml``. The ``VDD`` and ``VSS`` pads lie
in columns about 50 um apart (x = 11, 61, 111, 161 and 211 um) and rows
25 um apart (y = 20 to 120 um), the nets alternating along each, and the
sources over the ADC sit above its pin straps at the south end of the west
edge, with the same assumption about the SoC's redistribution layer as for
the block. The release run gives:

.. list-table::
   :header-rows: 1

   * - Net
     - Worst drop
     - Share of the 2% used
     - Left for the top
   * - ``VDD``
     - 1.83% (12.8 mV)
     - 92%
     - 0.17% (1.2 mV)
   * - ``VSS``
     - 1.64% (11.5 mV)
     - 82%
     - 0.36% (2.5 mV)
   * - ``VDDA``
     - 0.40% (2.8 mV)
     - 20%
     - 1.60% (11.2 mV)

The worst ``VDD`` drop lies at a context memory of slice 2 in the north row
and the worst ``VSS`` drop at slice 5. The SoC's budget has less room over
the derivative than over the block, on ``VDD`` above all.

.. list-table::
   :header-rows: 1

   * - Power at TT on the workload (release 3.0)
     - Block
     - Derivative
   * - clock tree and clock gates
     - 11.00 mW
     - 10.03 mW
   * - registers
     - 27.70 mW
     - 23.19 mW
   * - combinational logic
     - 24.60 mW
     - 21.61 mW
   * - macros, the ADC's 40 mW included
     - 104.57 mW
     - 94.09 mW
   * - all
     - 167.87 mW
     - 148.93 mW

What differs from the block
---------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Block
     - Derivative
   * - taps per reader, context macros, SRAMs
     - 20, 40, 43
     - 16, 32, 35
   * - coefficients a set, ``eq_coef`` beats a set
     - 45, 9
     - 37, 8
   * - die
     - 240.84 x 151.74 um
     - 222.804 x 140.40 um
   * - ADC on the west edge
     - at mid-height
     - at the south end
   * - cells at synthesis, placed
     - 75,539, 91,851
     - 65,041, 78,281
   * - hand-off name
     - ``nahanni_adp``
     - ``nahanni_adp_t16``

The coefficient set's size and the update's beat count follow ``TAPS`` as
the interface specification gives them (Nahanni-ADP interface), so the
equalizer must be built for the taps of the macro it meets.
