Runs r29 and r30: spare cells in the placement stage
====================================================

Release 2.0 adds spare cells for later metal-only changes. The placement
stage sources ``flow/spares.tcl`` right after its timing-driven global
placement. The script counts the design's cells, adds groups of a tie-low
cell, NAND2, NOR2, INV, AO21, OA21 and a scan flop with every input tied
low, and leaves their legalization to detailed placement. The integration
notes (Nahanni-ADP integration, Spare cells) give the groups, their places
and how to use one.

Both runs built ``make synth eco`` on two CPUs in an empty build folder, on
the mainline at 1ee7679: r29 without the spares as the reference, and r30
with them. r30 took r29's synthesized netlist unchanged, and its floorplan
ran again only because the flow's make include had changed. Every
difference therefore comes from the spares and from what the later stages
did around them.

What was added
--------------

At the point where the script runs, placement counted 83,366 cells, and
the script made 60 groups of 7 cells:

::

   spares: 60 groups of 7 cells for 83366 design cells (0.50%): 30 over the core, 18 in the tap field, 12 at the update unit
   spares: tap field 87.8 10.3 229.2 136.3 um, update unit 41.0 98.4 74.3 135.7 um

All 420 instances and the 60 tie nets reached ``final.def`` under their
``spare_*`` names, with the masters that the script gave them. In
``final.def`` the cells of each group lie within 3.6 um of each other.

Before and after
----------------

The flow's own figures at each stage (setup and hold at the slow corner in
the functional mode, from the stage reports):

========  ==========================  ==========================  ===============  ===============
Stage     r29 WNS / TNS / hold (ps)   r30 WNS / TNS / hold (ps)   r29 cells, um2   r30 cells, um2
========  ==========================  ==========================  ===============  ===============
place     -6.2 / -6.2 / -4.6          -6.4 / -8.3 / -4.6          87,281, 13,238   87,951, 13,314
cts       -15.9 / -851.6 / +0.9       -22.0 / -1,166.2 / -9.7     93,829, 13,870   94,807, 13,966
groute    -19.3 / -447.6 / +4.4       -1.6 / -2.2 / -20.2         95,829, 14,036   97,549, 14,167
route     -14.2 / -211.8 / +4.2       -6.4 / -26.3 / -5.8         95,829, 14,036   97,549, 14,167
eco       -13.5 / -163.3 / +3.7       -82.7 / -82.7 / +5.3        95,830, 14,037   97,550, 14,168
========  ==========================  ==========================  ===============  ===============

The spares are 420 of the 1,720 extra cells and 49.0 of the 130 extra
um\ :sup:`2`. The rest are buffers and delay cells that the clock tree and
the repairs placed differently once legalization had moved the cells around
the groups.

The layout gate's summary:

=======================  =========  =========
Figure                   r29        r30
=======================  =========  =========
router_markers           0          0
unrouted_nets            0          0
wiring_faults            0          0
setup_func_slow_ps       -13.492    -82.667
hold_func_slow_ps        11.095     10.969
setup_func_fast_ps       153.399    142.924
hold_func_fast_ps        3.680      5.463
setup_shift_slow_ps      463.854    458.787
hold_shift_slow_ps       11.095     10.969
setup_shift_fast_ps      584.678    584.353
hold_shift_fast_ps       3.680      5.335
=======================  =========  =========

``make layout-gate`` fails on both runs, on setup at SS, and no row of
``signoff/pending`` covers it. The mainline misses the clock before the
spares are added.

The -82.7 ps
------------

After routing, r30 was 6.4 ps short of setup and had one hold miss, at a
context macro's data pin:

::

   eco: hold g_tap[3].u_slice.g_lane[0].u_ctx.u_mem/wdata_in[18] -5.8 ps
   eco: g_tap[3].u_slice.g_lane[0].u_ctx.u_mem/wdata_in[18] hold 28.4 ps, setup -91.5 ps

The ECO stage sized the setup misses away and then put a delay cell in
front of that pin. The path is the slice's accumulate add, and the smallest
delay cell costs 101 ps on it at SS:

::

   29.4  949.0 ^ _141290_/Y (INVx1_ASAP7_75t_SL)
  101.3 1050.3 ^ eco_hold_046771/Y (HB1xp67_ASAP7_75t_R)
   2.0 1052.3 ^ g_tap[3].u_slice.g_lane[0].u_ctx.u_mem/wdata_in[18] (fakeregfile_32x46)
        -82.7   slack (VIOLATED)

The nearest spare group lies about 20 um from that macro, so the groups did
not crowd its pins. The miss comes from a different legalization and repair
around the spares, and the ECO stage's hold insertion, which does not look
at the setup slack of the pin, turned it into a setup miss. Nothing was
changed for it here.

Checks on r30
-------------

* Scan chains: ``scan_chains.txt`` is the same file in both runs, since the
  spares come after stitching. Traced through the nets of both
  ``final.def`` files, the 24 chains hold the same 15,738 flops in the same
  order, and no spare flop is on one. ``make scan-shift`` passed.
* ``make equiv`` proved ``final.v`` equivalent to the RTL (exit 0).
  ``make xcheck-routed`` passed.
* ``make check-layout`` failed at first on ``every scan flop is on a chain
  (15738 of 15798)``, since it took the 60 spare flops as scan flops. The
  check now counts ``spare_*`` flops apart and requires their ``D``,
  ``SI``, ``SE`` and ``CLK`` to come from a tie cell. It then passed, and it
  refused two edited copies of r30's ``final.def``: one with
  ``spare_0_flop/SE`` on ``scan_en``, one with ``spare_5_flop/SI`` on the
  net into chain 4's first flop. Both failed on that line alone.
* The early sign-off on the placed DEF, as CI runs it, passed (lock,
  placement, exceptions, constrained and sdc, 69,959 timed endpoints).
* The sign-off command ran the checks that could count the spares, on two
  CPUs (``--only
  structure,equiv,rtl,placement,electrical,power,crossings,constrained,clocks,grid``,
  36 minutes). All ten passed with no entry for the spares.

The sign-off's view of the spares:

=============  ====================================================================
Check          What it saw
=============  ====================================================================
structure      no latch, loop, constant output, unread input, undriven net or
               fighting drivers beyond those listed before
equiv          15,738 of 15,738 registers, the flops on the chains; the spare
               flops drive nothing and are not counted
rtl            15,758 of 15,758 RTL registers proved
placement      99,550 placed cells, spares among them, check_placement clean
grid           every supply pin of the spares on its net
crossings      no register whose clock pin can switch without a clock of the SDC
constrained    no unclocked register clock pin and no unconstrained endpoint, in
               either mode
clocks         15,782 clock pins on the trees in each mode, none of them a spare
electrical     no slew or capacitance miss at any corner
power          180.4 mW at TT on the workload, 100% of 373,986 pins annotated
=============  ====================================================================

Not run: the rest of the sign-off (slack, routing, DRC, LVS, IR, gate-level
simulation among them) and its record check. r29 had no sign-off run, so
the sign-off's figures have no reference here. The release ECO targets
(``make eco-layout``, ``eco12-layout``) stop at their patched copy on this
mainline, whose sources already carry the release patches, so they were not
run on r30's layout.
