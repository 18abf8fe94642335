Release 1.2: the release build at 77dd52f
=========================================

The release run. A fresh clone of commit
``77dd52f6d1e3544416ca7f41b43ca665a5d000b9``, with ``build`` linked to an
empty cache folder, ran ``make eco12-release`` under ``taskset -c 0-9``. It
built release 1.0's layout and release 1.1's ECO on it, then ran ``make
eco12-signoff``: release 1.2's patched copy, its synthesis, the ECO stage
on release 1.1's routed database, the GDS, the hand-off, the own checks and
the whole sign-off of ``signoff/nahanni_adp_eco12.toml`` with ``--release``.
Every step passed, and the sign-off ended in ``SIGNOFF PASS`` with the
frozen goals met. The run took 2,746 s (46 min), from 03:30 to 04:16 UTC.
Nothing was changed during the run or between it and this record. CI ran on
a clean clone of the same commit on CPUs 10-13 and passed its 22 steps
(``runs/ci_layout_gate.rst``).

The three layouts
-----------------

===========  =======================  ================================================================
Release      File                     SHA-256
===========  =======================  ================================================================
1.0          ``pnr/final.def``        ``810ee00e56a29b6efd039ecb3764dc694c41af5c7ee987290d3c0d077d73ac9a``
1.0          ``pnr/final.v``          ``1a3c00e89486d30a41eabc19bb40188ba41c65198d9d5d941ab2f8dc56780609``
1.1          ``eco/pnr/final.def``    ``d0abe519b0835d907fc4281941b691be7b39cf03d1a68685abe416027ef375a7``
1.1          ``eco/pnr/final.v``      ``f51629c2565d9d7bea2b1cac680f30888202534a7f0a9f137335c36ad0e9f128``
1.2          ``eco12/pnr/final.def``  ``f1ae07c22ee0d598b0dae26239d5f00b88cb663ab6cec5a59c9f2b979138459c``
1.2          ``eco12/pnr/final.v``    ``0e18c75bd4e19313a8262e10d1b0bf1c7ab7dbf97025ec789a7ae592ce8e7e73``
===========  =======================  ================================================================

Release 1.0's and release 1.1's files equal those of release 1.1's release
run at 686af68, byte for byte, so their sign-offs from that run stand and
were not repeated. Release 1.2's equal those of r25 and of CI's clean clone.

Steps
-----

======================================  ======  =======
Step                                    Result  Time
======================================  ======  =======
memory views                            passed  1 s
synthesis (release 1.0)                 passed  8 s
layout, floorplan to GDS (release 1.0)  passed  98 s
patched copy (release 1.1)              passed  0 s
ECO stage and GDS (release 1.1)         passed  19 s
patched copy (release 1.2)              passed  0 s
synthesis of the patched copy           passed  8 s
ECO stage and GDS                       passed  22 s
hand-off from the ECO's layout          passed  347 s
equivalence with the patched RTL        passed  12 s
layout gate                             passed  1 s
layout check                            passed  10 s
scan shift through every chain          passed  3 s
four-state checks                       passed  6 s
capture-to-error latency                passed  1 s
held select at every settle value       passed  6 s
ADC DOUT slack                          passed  8 s
hand-off check and its faults           passed  292 s
sign-off with the release bars, 4 jobs  passed  1,904 s
======================================  ======  =======

The sign-off printed:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 31 s
   PASS  placement    4 of 4 items passed, 32 s
   PASS  structure    7 of 7 items passed, 35 s
   PASS  design       14 of 14 items passed, 70 s
   PASS  frozen       6 of 6 items passed, 122 s
   PASS  equiv        6 of 6 items passed, 153 s
   PASS  crossings    7 of 7 items passed, 162 s
   PASS  lvs          7 of 7 items passed, 171 s
   PASS  grid         9 of 9 items passed, 172 s
   PASS  electrical   13 of 13 items passed, 447 s
   PASS  parasitics   3 of 3 items passed, 448 s
   PASS  slack        36 of 36 items passed, 448 s
   PASS  corners      11 of 11 items passed, 448 s
   PASS  rtl          6 of 6 items passed, 531 s
   PASS  power        5 of 5 items passed, 583 s
   PASS  coverage     5 of 5 items passed, 818 s
   PASS  bench        17 of 17 items passed, 864 s
   PASS  ir           3 of 3 items passed, 906 s
   PASS  macros       19 of 19 items passed, 1122 s
   PASS  routing      5 of 5 items passed, 1180 s
   PASS  exceptions   3 of 3 items passed, 1384 s
   PASS  clocks       22 of 22 items passed, 1384 s
   PASS  constrained  19 of 19 items passed, 1384 s
   PASS  sdc          22 of 22 items passed, 1385 s
   PASS  gatesim      24 of 24 items passed, 1458 s
   PASS  drc          3 of 3 items passed, 1676 s
   PASS  mutants      2 of 2 items passed, 1764 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       1 of 1 items passed, 129 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS nahanni_adp_eco12: 32 passed; not applicable: antenna, levels

The record check compared the 17 figures that r25 wrote to
``runs/signoff.csv`` for ``nahanni_adp_eco12``, and every one was equal.

Frozen figures and the fault
----------------------------

Measured against release 1.1's ``build/eco/pnr/final.def``, with the
counts stated in ``runs/r24_held_eco.rst`` as goals:

==================  =========  =======
Figure              Goal       Release
==================  =========  =======
cells added         at most 1  1
cells removed       0          0
cells moved         0          0
cells resized       0          0
nets rerouted       at most 4  4
==================  =========  =======

Ports, pins, pin order, outline, clock tree and placement: 0 changes each.
The fault, release 1.2's copy with the fix taken out, was caught by the
``held_select`` run (``BENCH FAIL held_select: 1873 mismatches``).

Main figures
------------

.. code-block:: text

   slack  setup/func/SS   0.009193 ns, g_tap[13].u_slice.grad[1][1] to g_tap[13].u_slice.grad[1][25]
   slack  hold/func/FF    0.005986 ns, apb_paddr[4] to u_apb_bridge.held_addr[4]
   slack  setup/shift/SS  0.4687 ns
   power  total           179.5 mW on the run test=workload, mode func, corner TT
   ir     drop/VDD        1.4504 %, drop/VSS 1.4571 %, drop/VDDA 0.39614 %
   lvs    shorts 0, opens 0 of 104723 nets
   clocks slew/func/TT    27.981 ps; clk skew 21 ps, insertion 358 ps at SS
   coverage               lines 797 of 797, branches 360 of 360
   mutants                26 of 30 caught, control 18 of 20
   size                   77,537 logic cells (78,054 synthesized), 97,009 placed

Own checks
----------

.. code-block:: text

   equivalence: build/eco12/pnr/final.v equivalent to release 1.2's patched RTL
   layout gate: PASS, 11 of 11 passed
   scan shift: 24 chains, 88 to 700 flops, every bit returned after its chain length
   xprop: PASS, 98097 samples, none unknown   (patched RTL, its synthesis and the ECO's netlist)
   held_select: 15 of 15 settle values, 3 of 3 cases each, first windows at their own restart pairs
   worst setup SS 308.7 ps at u_adc/DOUT[19]      worst hold SS 239.1 ps at u_adc/DOUT[23]
   worst setup FF 551.9 ps at u_adc/DOUT[19]      worst hold FF 53.5 ps at u_adc/DOUT[23]
   handoff_report: PASS
   HANDOFF SDC PASS

Hand-off
--------

``make eco12-handoff`` wrote 22 files with ``MANIFEST.sha256`` into
``build/eco12/handoff/``, from release 1.2's database. ``make
eco12-handoff-check`` read each stand-alone file in a fresh timer session
with only the hand-off netlist, SPEF and ADC view of its corner, and
compared it with the project's own constraints on the same files:

.. code-block:: text

   mode   corner  ports  setup diff (ps)  hold diff (ps)
   func   ss       1076           0.0000          0.0000
   func   tt       1076           0.0000          0.0000
   func   ff       1076           0.0000          0.0000
   shift  ss       1100           0.0000          0.0000
   shift  tt       1100           0.0000          0.0000
   shift  ff       1100           0.0000          0.0000

   mode   corner  scan flops  clocked  inputs timed  unconstrained  of them scan  unclocked  no rising edge
   shift  ss           15738    15738         15738              0             0          0               0
   shift  tt           15738    15738         15738              0             0          0               0
   shift  ff           15738    15738         15738              0             0          0               0

Its faults refused all seven bad inputs, among them release 1.1's shift
file at SS (``6321 unconstrained endpoints, 5336 of them scan inputs or
outputs``). The reference registers for ``axi_clk`` and ``apb_clk`` are
release 1.1's. For ``clk`` the nearest register to the mean arrival is now
``g_tap[6].u_slice.prod_hi[1][6]`` at SS, ``g_tap[12].u_slice.base_q[1][45]``
at TT and ``u_error.ew_s5[0][8]`` at FF, in both modes. The clock tree is
unchanged, so the new routes' coupling to nearby clock wires is the likely
cause of the move among registers whose arrivals lie within a fraction of a
picosecond of each other; this was not measured.

Not checked
-----------

The sign-offs of releases 1.0 and 1.1 were not repeated; their layouts are
byte for byte those that release 1.1's release run signed off. The port
slacks of release 1.2's stand-alone files were not compared with the
sign-off's (release 1.1's were, at SS, in ``runs/r23_shift_handoff.rst``).
