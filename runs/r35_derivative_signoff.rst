Runs r35 and r36: the derivative's whole sign-off
=================================================

``make CONFIG=nahanni_adp_t16 signoff`` ran on a fresh clone of c72139d
with an empty build folder, on CPUs 0 to 9, from 20:25 to 21:37 UTC
(4,312 s, of which the sign-off command took 2,701 s). It rebuilt the
derivative from synthesis to GDS, wrote its hand-off and ran the project's
own checks, every one of which passed:

======================== =========== ========================================================
Step                     Time (s)    Result
======================== =========== ========================================================
synthesis                9           65,041 cells
layout                   255         synthesis to GDS, no router marker
equivalence              30          ECO netlist equal to the RTL at 16 taps
handoff                  528         GDS, LEF, Liberty and SPEF at SS, TT, FF, SDC by mode and corner
check-layout             16          passed
scan-shift               4           24 chains shift their length
layout-gate              2           passed, nothing pending
equiv-rollin             20          the changed tap slice equal to the rolled-in one
gate-report              3           142 gates, 8,158 registers behind them
adc-dout-slack           16          passed
xcheck, xcheck-routed    3, 24       RTL, synthesized and routed netlists: 92,221 samples, none unknown
error-lag                2           113, 119 and 124 cycles at EQ_LAG 4, 10, 15
select-bounds            1           6 cases, last beat at 126 cycles
handoff-check            333         against the derivative's own pin list
handoff-check-faults     364         every fault refused
======================== =========== ========================================================

The sign-off's verdict::

  SIGNOFF FAIL nahanni_adp_t16 (not signed off): 29 passed; failed: electrical, record;
  not applicable: frozen, antenna, levels

Misses
------

* ``electrical``: ``slew/func/SS`` and ``slew/shift/SS``, 10 pins over;
  worst ``rebuffer744/A`` 0.3383 ns (at most 0.32). All ten are the loads
  of one ``scan_en`` net driven by an INVx1, 10.8 fF in the sign-off's
  extraction. ``scan_en`` is a constant in both modes, so the flow's timer
  gave its tree no slew at all and no repair saw it. With the functional
  case analysis lifted the flow's timer reads 351 ps on the same pins and
  19 pins over the limit. The ECO stage now lifts it, repairs those pins and
  restores it (66d4499). At 20 taps it finds none, and the block's layout
  stays equal to release 2.0's (``make same-as-release`` at 66d4499).
* ``record``: ``runs/signoff.csv has no row for nahanni_adp_t16``. The
  derivative had no recorded run yet. The next run records one.

Figures
-------

=============================  ====================  ======================
Figure                         20 taps (2.0)         16 taps (r35)
=============================  ====================  ======================
setup SS / TT / FF (ps)        +8.6 / +116 / +145    +8.0 / +155.9 / +215.9
hold SS / TT / FF (ps)         +18.4 / +13.0 / +6.4  +19.0 / +12.3 / +4.4
scan shift setup SS (ps)       +488                  +455.4
cells at synthesis / placed    75,539 / 91,851       65,041 / 78,272
cell area placed (um2)         13,594                11,496
clock insertion SS, skew (ps)  378, 29               363, 27.2
clock slew TT (ps)             27.7                  26.8
IR VDD / VSS / VDDA            1.58 / 1.45 / 0.40%   1.83 / 1.64 / 0.40%
=============================  ====================  ======================

Power at TT on the workload, by the sign-off's groups:

=====================  ===========  ===========
Group                  20 taps      16 taps
=====================  ===========  ===========
registers              27.72 mW     23.20 mW
clock tree and gates   11.00 mW     10.03 mW
combinational logic    24.63 mW     21.64 mW
macros                 104.57 mW    94.09 mW
all                    167.92 mW    148.97 mW
=====================  ===========  ===========

The macros take 63% of the derivative's power (62% at 20 taps). The eight
context macros fewer account for 10.5 mW of the 18.9 mW saved, and the
logic and clock tree for the rest. The worst VDD drop lies at a context
macro of slice 2 in the north row (12.8 mV) and the worst VSS drop at
slice 5 (11.5 mV); the ADC's VDDA drop is 2.77 mV.

Not run here: the release bars, and CI, which ran on its own (see the run
table).

Run r36: the whole sign-off with the slew repair
------------------------------------------------

The same target with ``SIGNOFF_FLAGS=--record`` ran on a fresh clone of
0c75281 (the ECO stage's slew repair and the layout folders fixed for CI),
on CPUs 0 to 14, from 22:20 to 23:21 UTC (3,643 s, of which the sign-off
command took 2,273 s). Every own check passed again, and the ECO stage
reported "19 pins over their slew limit on the scan controls' trees, 0
after repair". The verdict::

  SIGNOFF PASS nahanni_adp_t16: 30 passed; not applicable: frozen, antenna, levels, record

``record`` wrote the derivative's 17 main figures to ``runs/signoff.csv``,
so later runs are compared with them. The electrical check's worst slew at
SS is now 0.2929 ns at ``hold11421/Y`` (at most 0.32). The figures of r35
stand but for these:

============================  ======================  ======================
Figure                        r35 (c72139d)           r36 (0c75281)
============================  ======================  ======================
slew at SS, pins over 320 ps  10 (338 ps)             0 (292.9 ps)
hold FF (ps)                  +4.4                    +0.37
setup SS / TT / FF (ps)       +8.0 / +155.9 / +215.9  +8.0 / +156.2 / +216.1
placed cells                  78,272                  78,281
power at the workload (mW)    148.97                  148.97
============================  ======================  ======================

The least hold slack at FF, +0.37 ps, is the read enable of a context
macro of slice 12 (``g_tap[12].u_slice.g_lane[1].u_ctx.u_mem/ren_in``),
one of three memory enables under 3 ps. The paths into the memories are
timed with their typical view at every corner. The flow's own timer read
+1.6 ps at FF on the same layout. Hold has no margin to spare here, and
it is left to the derivative's closure.
