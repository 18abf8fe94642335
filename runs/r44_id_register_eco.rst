Run r44: the ID register's metal-only ECO on release 3.0's layouts
==================================================================

Release 3.1 gives the ``ID`` register the tap count in bits [15:8] and the
layout revision 0x02 in bits [7:0], so the block reads 0x4E41_1402 and the
derivative 0x4E41_1002 in place of 0x4E41_0001. The change is made on each
configuration's release 3.0 database from the spare cells that release 2.0
placed, and only connections change. This record covers the plan, three
trial runs of the ECO stage on the head's build of release 3.0 (whose final
DEF and netlist equal the release run's, ``make eco-start-check``), and the
checks of the third. The trials ran in the work tree before the stage was
first committed (b5865d3). The stage as committed at ab31f72 gave the third
trial's final DEF and netlist again, byte for byte at both sizes, so the
figures below are those of the committed stage.

The logic
---------

The read data register takes ``current`` in a register read. For the ID word
the old value sits on each changed bit's D input, so a bit that turns to 1
needs an OR with the read condition and a bit that turns to 0 an AND with
its complement. The condition is

``reset_update_n & request_pulse & reset_bridge_n & ~reg_write & (reg_addr[11:2] == 0)``

which is the register file's reset, the bridge's request, a read and the ID
word. At 20 taps bits 1, 10 and 12 turn to 1 and bit 0 to 0. At 16 taps
bits 1 and 12 turn to 1 and bit 0 to 0. Twelve gates form the condition in
two halves and its complement (NAND2, NOR2, INV, and AO21 and OA21 as AND2
with one input on the tie net). Where an inverter drives a changed D pin,
a NAND2 of the inverter's input and the condition's complement takes its
place, so that the old path keeps one gate, and the inverter is left
without a load. Otherwise an AO21 or OA21 goes between the old net and the
D pin.

The plan
--------

``make eco-plan`` runs the stage's script without an edit and writes
``reports/eco_plan.txt``. Each register term is taken from the net in the
register's own buffer and inverter tree with the most setup slack, because
a QN net that leads a reset tree must not take the load (trial 2 below).
The plan of the third trial, written before that run:

==========================  ==================  ==================
Figure                      ``nahanni_adp``     ``nahanni_adp_t16``
==========================  ==================  ==================
bits set, cleared           1, 10, 12 / 0       1, 12 / 0
D pins behind an inverter   1, 10, 12           12
spares used                 18 of 285 free      17 of 245 free
spare groups used           7 (27, 51 to 56)    6 (11, 40, 42, 43, 45)
farthest joined cell        20.2 um             16.7 um
nets that change            27, 3 of them       23, 1 of them
                            removed             removed
new nets                    18                  17
free spares left            267                 228
in the update unit region   65 before, 47       55 before, 38
                            after               after
==========================  ==================  ==================

The spares at 20 taps, as the plan gives them:

.. code-block:: text

   gate id_bit_1        spare spare_51_nand2 NAND2x1_ASAP7_75t_R at  49.518 122.580 um, farthest joined cell   8.4 um
   gate id_bit_10       spare spare_55_nand2 NAND2x1_ASAP7_75t_R at  56.754 132.030 um, farthest joined cell  10.6 um
   gate id_bit_12       spare spare_54_nand2 NAND2x1_ASAP7_75t_R at  47.142 131.490 um, farthest joined cell  19.7 um
   gate id_bit_0        spare spare_54_oa21  OA21x2_ASAP7_75t_R  at  49.140 131.490 um, farthest joined cell  17.6 um
   gate id_read_n       spare spare_52_nand2 NAND2x1_ASAP7_75t_R at  57.078 121.770 um, farthest joined cell  19.7 um
   tap update_reset reset_update_n$_DFF_P_ net net5075 setup slack 70.0 ps

The update unit region is the box around the middle 80% of the unit's
cells, as ``flow/spares.tcl`` drew it when it placed the spares.

Trials
------

Each trial is the whole stage: the edit, incremental global routing,
detailed routing of the changed nets, the extraction that the sign-off's
equals, and timing in both modes at SS, TT and FF. The flow's worst setup
at SS and the changed bits' SS setup:

======================================  ==========  ==========  ==========  ==========
Trial                                   block       block       derivative  derivative
                                        worst       bit 10      worst       bit 0
======================================  ==========  ==========  ==========  ==========
release 3.0 (start)                     +6.0 ps     +67.8 ps    +7.7 ps     +59.3 ps
1: AO21/OA21 at every bit, QN taps      +0.8 ps     +0.8 ps     not run     not run
2: inverters bypassed, QN taps          +2.8 ps     +2.8 ps     -1.1 ps     +10.2 ps
3: as 2, taps by slack                  +1.2 ps     +1.2 ps     +7.7 ps     +9.9 ps
======================================  ==========  ==========  ==========  ==========

In trial 1 the AO21 after the inverter on bit 10 added 41.0 ps and the
inverter's longer wire 9.6 ps. In trial 2 the derivative's worst path ran
from ``reset_update_n`` to ``u_update.step[2]``. The extra load on the reset
register's QN net gave it a clock to output delay of 111.8 ps:

.. code-block:: text

   111.8  514.9 v reset_update_n$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    30.3  545.2 ^ rebuffer4602/Y (INVx1_ASAP7_75t_SL)
   ...
                -1.1   slack (VIOLATED)

Trial 3 takes that term from ``net3778``, a buffered copy with 167.7 ps of
slack, and the path is back at its release 3.0 slack. At 20 taps the
critical bit stays bit 10, whose gate lies 10.6 um from its flop, since the
one NAND2 within 3 um of the flops went to bit 12. Bit 10's old path now
runs through the OA332 and the spare NAND2:

.. code-block:: text

   81.3  996.0 v _143015_/Y (OA332x1_ASAP7_75t_L)
   38.6 1034.6 ^ spare_55_nand2/Y (NAND2x1_ASAP7_75t_R)
         1.2   slack (MET)

Trial 3 is the ECO of release 3.1. Hold did not move at the worst
endpoints: +7.9 ps and +7.5 ps at FF in the flow, with no endpoint under
the stage's 7.5 ps margin at 20 taps and the derivative's release 3.0
figure at 16.

Checks on trial 3
-----------------

Each sign-off row is ``signoff run signoff/NAME_eco.toml --only GROUPS``
with its own ``--out``.

===================================================  ========================  ========================
Check                                                ``nahanni_adp``           ``nahanni_adp_t16``
===================================================  ========================  ========================
router markers, unrouted nets, wiring faults         0, 0, 0                   0, 0, 0
sign-off frozen: ports, pins, pin order, outline,    7 of 7, 0 changes each    7 of 7, 0 changes each
clock tree, placement, base layers
cells added, removed, resized, moved                 0, 0, 0, 0                0, 0, 0, 0
nets rerouted                                        47                        42
sign-off setup SS                                    +4.796 ps                 +7.794 ps
sign-off hold SS / TT / FF, func                     +18.31 / +13.13 / +7.87   +21.97 / +13.17 / +7.04
equivalence with the patched RTL                     EQUIVALENT                EQUIVALENT
equivalence with release 3.0's RTL                   NOT-EQUIVALENT, as it     not run
                                                     must be
bench on the patched copy                            17 of 17                  not run
four-state bench                                     12 of 12                  not run
structure                                            7 of 7                    not run
layout gate, routed floorplan checks, scan shift     pass, pass, 24 chains     not run
four-state reset check, error lag, select bounds     pass                      not run
ADC data hold at FF                                  +55.0 ps                  not run
===================================================  ========================  ========================

The sign-off's nets rerouted are the plan's nets and two more in each
configuration (``_040377_`` and ``_071865_`` at 20 taps, ``_070530_`` and
``net9477`` at 16), which the detailed router moved beside the new wires.
Their connections did not change. The goal of each ECO configuration is
the plan's count plus these two. The sign-off read 3.6 ps more setup slack
than the flow at 20 taps, on the same extraction.

Not checked here
----------------

The derivative's own checks, the hand-off views of both, the metal-only
check and the whole sign-off were left to the release run. The reference
model's register table (``model/adp_model.py``) still gives release 3.0's
ID value; neither the bench nor the case generator reads it.
