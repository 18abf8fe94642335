ECO r21 and r22: apb_pslverr gated with apb_pready on release 1.0's layout
==========================================================================

Release 1.1 changes ``apb_pslverr`` so that it is high only in the
``apb_pready`` cycle of an access that completes with an error, and low in
every other cycle, reset included. Release 1.0 kept the last completion's
value between accesses. The change is an ECO on release 1.0's routed
database (the ECO stage's ``5_eco.odb``, at commit 5ebc738), made by
``eco/layout.tcl`` and checked by its own sign-off configuration,
``signoff/nahanni_adp_eco.toml``.

The patch
---------

The frozen ``rtl/``, ``tb/`` and ``constraints/`` are not touched, so that
``make signoff`` still rebuilds release 1.0 byte for byte. ``make eco-src``
applies the patches in ``eco/patches`` to a copy in ``build/eco/src``:

=====================================  ==============================================================
Patch                                  Change
=====================================  ==============================================================
``10_rtl_pslverr_gating.patch``        the top ANDs the bridge's response bit with ``apb_pready``
``20_bench_pslverr_rule.patch``        the testbench checks the new rule in every ``apb_clk`` cycle
``21_bench_held_select.patch``         the testbench times a select held behind an earlier one
``22_bench_held_settle.patch``         the settle time of that case can be set for the listed miss
``30_constraints_apb_ports.patch``     the APB budgets name the data and control ports alone
=====================================  ==============================================================

The register keeps its name (``u_apb_bridge.apb_pslverr``), so the gate is
placed at the top, after the bridge.

Stated count
------------

Release 1.0 drives ``apb_pslverr`` from the response register through the
port's output buffer (``output7256``), and ``apb_pready`` through its own
buffer (``output7255``), whose input net already carries ``ready &
apb_reset_n``. The new function is one two-input AND of those two nets, in
front of the ``apb_pslverr`` buffer. Stated before the run, and set as the
configuration's goals:

==================  =====  ==============================================================
Figure              Count  Derivation
==================  =====  ==============================================================
cells added         1      the AND2
cells removed       0      no start cell goes; the fill under the AND2 is not counted
cells moved         0      the AND2 takes the place of fill cells of its own width
cells resized       0      nothing is resized
nets rerouted       3      the response net (its load moves from the buffer to the AND2),
                           the ``apb_pready`` buffer's input net (it gains the AND2), and
                           the new net from the AND2 to the buffer
==================  =====  ==============================================================

The ECO stage
-------------

The script finds both buffers from their ports, and their input nets and
drivers from the buffers. It places ``AND2x2_ASAP7_75t_R`` (0.324 um wide)
over a run of abutting fill cells in one row whose widths add up to its own,
nearest the mean of the three pins that it joins. It removes only those fill
cells, destroys the wires of the three nets, routes them incrementally, and
then fills, which added nothing. From ``build/eco/pnr/logs/6_apb_eco.log``:

.. code-block:: text

   eco: apb_pslverr buffer output7256, response net net7256 from _116639_/Y
   eco: apb_pready buffer output7255, pready net net7255 from _090278_/Y
   eco: site (46.224, 145.530) MX, 0.5 um from the pins' mean, in place of 1 fill cells:
   eco:   removed FILLER_535_836 (DECAPx2_ASAP7_75t_R)
   eco: 1 cell added, 1 fill cells removed, 3 nets routed: net7256 net7255 eco_apb_pslverr_gated
   eco: 0 fill cells added after routing

The router left no marker, no unrouted net and no wiring fault, and the
layout gate passed 11 of 11. The stage took 17 to 23 s on four to ten CPUs,
and gave the same ``final.def`` in CI's build as in this one.

Sign-off
--------

r21 ran the ECO's whole sign-off before the testbench patches existed, with
release 1.0's testbench on the patched RTL. The bench failed as it had to
(``apb_pslverr is 0 with apb_pready low, the last completion answered 1``
in eq_lag_4, eq_lag_15, zone_change and reset_clk), and so did the checks
that run it (coverage, mutants, gatesim and the planted fault). The frozen
check failed on its own table: the two names under ``except`` matched no
change, because the sign-off counts neither an added cell nor removed fill
as a change to placement. The exceptions were dropped. The record check had
no row for the configuration yet. Every other check passed.

r22 ran ``make eco-signoff`` with the patched testbench and ``--record``.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 38 s
   PASS  size         2 of 2 items passed, 59 s
   PASS  structure    7 of 7 items passed, 70 s
   PASS  design       14 of 14 items passed, 84 s
   PASS  frozen       6 of 6 items passed, 145 s
   PASS  lvs          7 of 7 items passed, 221 s
   PASS  crossings    7 of 7 items passed, 221 s
   PASS  equiv        6 of 6 items passed, 229 s
   PASS  grid         9 of 9 items passed, 453 s
   PASS  power        5 of 5 items passed, 585 s
   PASS  electrical   13 of 13 items passed, 706 s
   PASS  parasitics   3 of 3 items passed, 706 s
   PASS  slack        36 of 36 items passed, 707 s
   PASS  corners      11 of 11 items passed, 707 s
   PASS  bench        16 of 16 items passed, 880 s
   PASS  coverage     5 of 5 items passed, 909 s
   PASS  routing      5 of 5 items passed, 1117 s
   PASS  rtl          6 of 6 items passed, 1178 s
   PASS  ir           3 of 3 items passed, 1261 s
   PASS  macros       19 of 19 items passed, 1490 s
   PASS  exceptions   3 of 3 items passed, 1560 s
   PASS  constrained  19 of 19 items passed, 1561 s
   PASS  clocks       22 of 22 items passed, 1561 s
   PASS  sdc          22 of 22 items passed, 1562 s
   PASS  gatesim      22 of 22 items passed, 1604 s
   PASS  drc          3 of 3 items passed, 1880 s
   PASS  mutants      2 of 2 items passed, 1948 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       1 of 1 items passed, 56 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nahanni_adp_eco: 31 passed; not applicable: antenna, levels, record

Frozen figures and goals:

==================  =========  ===
Figure              Goal       r22
==================  =========  ===
cells added         at most 1  1
cells removed       0          0
cells moved         0          0
cells resized       0          0
nets rerouted       at most 3  3
==================  =========  ===

Before and after
----------------

Release 1.0's figures are those of its release run (record Release 1.0);
release 1.1's are r22's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - setup slack, func SS / TT / FF (ps)
     - +9.2 / +122.3 / +152.3
     - +9.2 / +122.3 / +152.3
   * - hold slack, func SS / TT / FF (ps)
     - +18.1 / +10.1 / +6.0
     - +18.1 / +10.1 / +6.0
   * - setup slack, shift SS (ps)
     - +468.7
     - +468.7
   * - ``apb_pslverr`` in the flow's timing (ps)
     - +5,492 setup at SS, +64.0 hold at FF
     - +5,358 setup at SS, +76.6 hold at FF
   * - power, workload at TT (mW)
     - 179.52
     - 179.52
   * - static IR drop, worst net
     - 1.457%
     - 1.457%
   * - placed cells
     - 97,007
     - 97,008
   * - cell area (um\ :sup:`2`)
     - 14,009.05
     - 14,009.13
   * - wire length (um)
     - 657,155.5
     - 657,157.4

The constraints
---------------

Release 1.0's APB group took ``apb_clk`` and ``apb_rst_n`` into the APB
input budget. The sign-off's timer dropped the two lines on the clock port
with STA-0441 at every corner in both modes, and gave the reset a 4 ns
input delay beside its own bound. The corrected ports file was tried on
release 1.0's flow first: in a clone of 4326af1 with only that file changed,
the floorplan was the same, but placement differed (97,361 cells against
97,469), and the routed layout with it (94,103 cells after the ECO stage
against 95,070, flow setup +2.7 ps against +4.4 ps). Release 1.0 would then
no longer rebuild byte for byte, so the correction is carried by patch 30,
which the ECO's configuration, its layout stage and its hand-off read. In
the ECO's sign-off the timer's logs of both modes hold no STA-0441. What
remains is STA-1010 (no common period for ``clk`` and ``apb_clk``), on the
bounded crossings, which the functional constraints now explain.

Notes
-----

* The patched copy synthesizes to 78,584 cells against release 1.0's
  83,121. Synthesis finds the clock out of reach on the patched copy and aims
  at what it can reach (its FLOW-042 note), which it did not on release
  1.0's RTL with either constraint set. The netlist serves only as the
  equivalence reference and the sign-off's size count; the ECO's layout is
  release 1.0's with one cell added.
* The testbench work for release 1.1 found a miss in logic that release 1.1
  does not change: a select held behind an earlier one whose restart pair
  has already been marked starts its first window from the earlier restart
  pair, 44 pairs early. It shows with ``COEF_SETTLE`` = 1 and is listed
  (``make eco-held-restart``, and ``held-select-restart`` in
  ``signoff/pending``). The sign-off's runs use a settle time of 15, where
  the held write cancels the earlier restart.
