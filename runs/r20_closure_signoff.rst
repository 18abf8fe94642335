Whole sign-off run r20: r18 rebuilt from an empty build under the outline goal
===============================================================================

The closure run. A fresh clone of commit 47ff123 with an empty build folder
ran ``make signoff CPUS=0-9 JOBS=6`` with the sign-off step given
``--record``. The locked limits now hold the die area at most 36,546 um\ :sup:`2`
as a goal. The run rebuilt synthesis, the layout through the ECO stage and
the GDS, the hand-off views and the project's own checks, and then ran the
sign-off command in full. Synthesis and every layout stage gave r18's
figures again, and the run wrote the same 17 figures to ``runs/signoff.csv``
as r18's, so the file did not change. The verdict was SIGNOFF PASS.

Steps
-----

==========================  ==========  ======
Step                        Result      Time
==========================  ==========  ======
views                       passed      1 s
synthesis                   passed      12 s
layout, floorplan to GDS    passed      156 s
equivalence (ECO netlist)   passed      15 s
hand-off views              passed      68 s
floorplan and layout check  passed      15 s
scan shift, 24 chains       passed      3 s
layout gate, 11 figures     passed      1 s
four-state check, RTL       passed      4 s
four-state check, routed    passed      4 s
capture-to-error latency    passed      1 s
hand-off check              passed      6 s
hand-off check's faults     passed      20 s
sign-off, 6 jobs            passed      1,698 s
==========================  ==========  ======

The whole command took 33 minutes on CPUs 0-9.

Sign-off summary
----------------

.. code-block:: text

   PASS  lock         2 of 2 items passed
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      1 of 1 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  grid         9 of 9 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  bench        16 of 16 items passed
   PASS  crossings    7 of 7 items passed
   PASS  coverage     5 of 5 items passed
   PASS  rtl          6 of 6 items passed
   PASS  routing      5 of 5 items passed
   PASS  power        5 of 5 items passed
   PASS  macros       19 of 19 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  ir           3 of 3 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       22 of 22 items passed
   PASS  sdc          22 of 22 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nahanni_adp: 29 passed; not applicable: frozen, antenna, levels, faults, record

The goals check passed 6 of 6, among them ``die_area_um2 | 36545 (at most
36546)``.

Main figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r18 (whole run at 950d53c)
     - r20
   * - setup slack, func, SS / TT / FF
     - +9.2 / +122 / +152 ps
     - +9.2 / +122 / +152 ps
   * - hold slack, SS / TT / FF
     - +18.1 / +10.1 / +6.0 ps
     - +18.1 / +10.1 / +6.0 ps
   * - setup slack, shift, SS
     - +469 ps
     - +469 ps
   * - power (workload, TT)
     - 179.5 mW, of which 104.6 mW macros
     - 179.5 mW, of which 104.6 mW macros
   * - static IR drop, VDD / VSS / VDDA
     - 1.45% / 1.46% / 0.40%
     - 1.45% / 1.46% / 0.40%
   * - clock slew at the registers, TT
     - 28.0 ps
     - 28.0 ps
   * - clock insertion and skew, ``clk``, SS
     - 358 ps and 21 ps
     - 358 ps and 21 ps
   * - die area, goal at most 36,546 um\ :sup:`2`
     - 36,545 um\ :sup:`2` (no goal then)
     - 36,545 um\ :sup:`2`
   * - utilization after routing
     - 65.7%
     - 65.7%
   * - lines and branches covered
     - 100% and 100%
     - 100% and 100%
   * - mutants caught, all and control
     - 26 of 30 and 17 of 20
     - 27 of 30 and 18 of 20
   * - gate-level runs passed
     - 22 of 22
     - 22 of 22

The two mutants more are the APB acknowledge synchronizer's first-stage
reset value and ``apb_pslverr`` held at 1 outside the completing cycle.
The bench now checks ``apb_pslverr`` in every ``apb_clk`` cycle and the
exact edge of the first access after an APB reset, as the interface
specification now fixes them.

Survivors and what was not judged
---------------------------------

Five mutants survive, three in the whole draw and two in the control draw:
the coefficient memory's inverted clock (survivor 16), the reset value of
``sel_base`` (17), a bit of ``ctx_a``'s reset value (28) and two of
``ctx_c``'s reset (95 and 109). The README gives why no port or register
that the interface specification defines can differ for each.

The record check wrote and did not compare, as on every ``--record``
run. The antenna check has no rules for the kit. The memory timing views
are typical only, so paths through the SRAMs are estimates at SS and FF.
The sign-off run reads no hand-off view; ``make handoff-check`` passed on
the same layout in the same command.
