Release 2.0: the release build at 0ab9fed
=========================================

The release run. A fresh clone of commit
``0ab9fed3398baf9e227290f46a8a3d66e95b2e3c``, with ``build`` linked to an
empty cache folder, ran ``make release`` under ``taskset -c 0-9``. It
rebuilt releases 1.0, 1.1 and 1.2 from their own commits (``make
releases``), then ran ``make signoff`` with ``SIGNOFF_FLAGS=--release``:
synthesis, the layout from floorplan to GDS, the hand-off, the own checks
and the whole sign-off of ``signoff/nahanni_adp.toml`` with the release
bars. Every step passed, and the sign-off ended in ``SIGNOFF PASS``. The run took 9,508 s (158 min), from
14:13:13 to 16:51:41 UTC on 2026-12-22. Nothing was changed during the run. CI ran on a
clean clone of the same commit on CPUs 10-13 (15 of 15 steps passed in 2,056 s; ``runs/ci_layout_gate.rst``).

The layouts
-----------

===========  ==========================  ================================================================
Release      File                        SHA-256
===========  ==========================  ================================================================
1.0          ``pnr/final.def``           ``810ee00e56a29b6efd039ecb3764dc694c41af5c7ee987290d3c0d077d73ac9a``
1.0          ``pnr/final.v``             ``1a3c00e89486d30a41eabc19bb40188ba41c65198d9d5d941ab2f8dc56780609``
1.1          ``eco/pnr/final.def``       ``d0abe519b0835d907fc4281941b691be7b39cf03d1a68685abe416027ef375a7``
1.1          ``eco/pnr/final.v``         ``f51629c2565d9d7bea2b1cac680f30888202534a7f0a9f137335c36ad0e9f128``
1.2          ``eco12/pnr/final.def``     ``f1ae07c22ee0d598b0dae26239d5f00b88cb663ab6cec5a59c9f2b979138459c``
1.2          ``eco12/pnr/final.v``       ``0e18c75bd4e19313a8262e10d1b0bf1c7ab7dbf97025ec789a7ae592ce8e7e73``
2.0          ``pnr/final.def``           ``d8651dd6720e5f3419f85e98bd706642496f832de6510b8ccf5b3b97ec8c0917``
2.0          ``pnr/final.v``             ``3501a780fc7635b767202a61c8d108258456120d803eaccf0dcf8a438bfe815a``
===========  ==========================  ================================================================

Releases 1.0, 1.1 and 1.2 were built in ``build/releases/NAME`` from their
own trees, and each file equals its release run's, so their sign-offs
stand. Release 2.0's files equal those of the candidate run r33
(``runs/r31_power_measures.rst``), whose figures ``runs/signoff.csv``
holds and the record check compared.

Steps
-----

The make's own step lines, in order; ``signoff`` is the whole of ``make
signoff``, and ``signoff`` inside it the sign-off command alone.

=====================  =======
Step                   Time
=====================  =======
releases               1,244 s (1.0: 457 s, 1.1: 381 s, 1.2: 404 s)
views                  1 s
synthesis              28 s
layout                 565 s
equivalence            52 s
handoff                941 s
check-layout           26 s
scan-shift             6 s
layout-gate            2 s
equiv-rollin           32 s
gate-report            6 s
adc-dout-slack         22 s
xcheck                 9 s
xcheck-routed          25 s
error-lag              2 s
select-bounds          1 s
handoff-check          698 s
handoff-check-faults   635 s
sign-off command       5,211 s
make signoff, in all   8,263 s
=====================  =======

Sign-off
--------

The sign-off command's verdict, as printed at the end of the run:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       2 of 2 items passed, 352 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS nahanni_adp: 31 passed; not applicable: frozen, antenna, levels

Each of the other 28 checks printed ``PASS`` with all its items. An earlier
release run of the same commit on another machine of the same kind gave the
same hashes and verdict; its log went with that machine, so the times and
lines here are this run's.

Before and after
----------------

Release 1.2's figures come from its release run and record r26; release
2.0's from this run.

=========================================  ======================  ======================
Figure                                     Release 1.2             Release 2.0
=========================================  ======================  ======================
Power at TT, workload                      179.52 mW               167.92 mW
Registers                                  34.95 mW                27.72 mW
Clock tree and gates                       12.95 mW                11.00 mW
Combinational logic                        27.01 mW                24.63 mW
Macros (ADC 40 mW, memories 58.5 mW)       104.61 mW               104.57 mW
Leakage at TT (cells and macros)           45.74 mW                45.70 mW
Registers behind a gate                    5,336 of 15,738 (34%)   9,491 of 15,738 (60%)
Clock gates                                21                      157
Clock tree buffers                         832                     1,265
Clock insertion at SS, skew (``clk``)      358 ps, 21 ps           378 ps, 29 ps
Worst setup at SS / TT / FF                +9.2 / +122 / +152 ps   +8.6 / +116 / +145 ps
Worst hold at SS / TT / FF                 +18.1 / +10.1 / +6.0 ps +18.4 / +13.0 / +6.4 ps
Static IR, VDD / VSS / VDDA                1.45 / 1.46 / 0.40%     1.58 / 1.45 / 0.40%
Cells at synthesis (sign-off count)        83,077                  75,539
Placed cells                               97,009                  91,851
Cell area                                  14,009 um2              13,594 um2
SLVT share of cells                        16.8%                   13.4%
Spare cells                                none                    57 groups, 399 cells
Coverage, lines and branches               100%, 100%              100%, 100%
Mutants, all and control                   26 of 30, 18 of 20      26 of 30, 18 of 20
=========================================  ======================  ======================

Release 1.2's figures for timing, IR, cells and SLVT are those of release
1.0's layout, which releases 1.1 and 1.2 kept with one cell each; its
leakage at SS and 100 C is 1.33 mW of cells (r26), not measured again at
release 2.0.

What was not done or stays open is listed in the README (Status).
