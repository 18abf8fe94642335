Release 1.1: the release build at 686af68
=========================================

The release run. A fresh clone of commit
``686af68b335e166a96edbb2f2d843daf49372f81``, with ``build`` linked to an
empty cache folder, ran three commands one after the other, each started
under ``taskset -c 0-9``: ``make signoff`` (release 1.0), ``make
eco-signoff`` (release 1.1), and ``signoff run
signoff/nahanni_adp_eco.toml --release -j 4 --out
build/signoff-eco-release``. Nothing was changed between them, or between
them and this record. All three ended in ``SIGNOFF PASS``, and every own
check passed. CI ran on a clean clone of the same commit on CPUs 10-13 and
passed its 17 steps (``runs/ci_layout_gate.rst``).

========================================  ===================  ========
Command                                   Verdict              Time
========================================  ===================  ========
``make signoff``                          14 of 14 steps,      2,926 s
                                          SIGNOFF PASS
``make eco-signoff``                      13 of 13 steps,      3,266 s
                                          SIGNOFF PASS
``signoff run ... --release``             SIGNOFF PASS         1,985 s
========================================  ===================  ========

Release 1.0, rebuilt
--------------------

``make signoff`` rebuilt release 1.0 from the frozen RTL, constraints and
flow. Its ``final.def`` and ``final.v`` equal, byte for byte, those of
release 1.0's own release build at 5ebc738, and its sign-off printed the
same verdict: ``SIGNOFF PASS nahanni_adp: 30 passed; not applicable:
frozen, antenna, levels, faults``, with the record check passing 19 of 19
items. The run took 14 minutes longer than release 1.0's, because the
hand-off now writes and checks the stand-alone constraints (383 s for the
hand-off and 244 s for its check, against 47 s and 5 s). The timer's logs
of release 1.0's sign-off still hold STA-0441 (16 lines, two at each corner
and mode), since its constraints are frozen.

Release 1.1
-----------

Steps of ``make eco-signoff``:

======================================  ======  =======
Step                                    Result  Time
======================================  ======  =======
patched copy (``eco-src``)              passed  0 s
synthesis of the patched copy           passed  9 s
ECO stage and GDS                       passed  24 s
hand-off from the ECO's layout          passed  367 s
equivalence with the patched RTL        passed  32 s
layout gate                             passed  2 s
layout check                            passed  13 s
scan shift through every chain          passed  4 s
four-state checks                       passed  32 s
capture-to-error latency                passed  1 s
ADC DOUT slack                          passed  12 s
hand-off check and its faults           passed  353 s
sign-off, 4 jobs                        passed  2,416 s
======================================  ======  =======

The ECO's sign-off printed:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 49 s
   PASS  size         2 of 2 items passed, 69 s
   PASS  structure    7 of 7 items passed, 80 s
   PASS  design       14 of 14 items passed, 94 s
   PASS  frozen       6 of 6 items passed, 232 s
   PASS  lvs          7 of 7 items passed, 335 s
   PASS  crossings    7 of 7 items passed, 387 s
   PASS  equiv        6 of 6 items passed, 645 s
   PASS  power        5 of 5 items passed, 779 s
   PASS  parasitics   3 of 3 items passed, 822 s
   PASS  electrical   13 of 13 items passed, 822 s
   PASS  slack        36 of 36 items passed, 824 s
   PASS  corners      11 of 11 items passed, 824 s
   PASS  coverage     5 of 5 items passed, 929 s
   PASS  grid         9 of 9 items passed, 1219 s
   PASS  rtl          6 of 6 items passed, 1229 s
   PASS  ir           3 of 3 items passed, 1316 s
   PASS  bench        16 of 16 items passed, 1384 s
   PASS  routing      5 of 5 items passed, 1512 s
   PASS  macros       19 of 19 items passed, 1884 s
   PASS  gatesim      22 of 22 items passed, 1946 s
   PASS  exceptions   3 of 3 items passed, 2066 s
   PASS  constrained  19 of 19 items passed, 2067 s
   PASS  clocks       22 of 22 items passed, 2067 s
   PASS  sdc          22 of 22 items passed, 2068 s
   PASS  drc          3 of 3 items passed, 2176 s
   PASS  mutants      2 of 2 items passed, 2274 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       1 of 1 items passed, 131 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS nahanni_adp_eco: 32 passed; not applicable: antenna, levels

The record check compared the 17 figures that r22 wrote to
``runs/signoff.csv`` for ``nahanni_adp_eco``.

With the release bars, on the same build:

it printed the same 35 lines, in another order, and ended in the same
verdict:

.. code-block:: text

   SIGNOFF PASS nahanni_adp_eco: 32 passed; not applicable: antenna, levels

The three commands took 8,177 s (2 h 16 min) from 23:47 to 02:03 UTC on 10
of the machine's 15 CPUs.

Supplies and drop
-----------------

From the ECO's sign-off (LVS and IR items, and the supply netlist that the
sign-off wrote, ``layout/final.pg.v``):

.. code-block:: text

   lvs     pass shorts          | 0 shorts
   lvs     pass opens           | 0 of 104722 nets open
   final.pg.v:  rx_adc u_adc (.CLK(clknet_macro_41),
                    .VDDA(VDDA),
                    .VDD(VDD),
                    .VSS(VSS),
   ir      pass drop/VDD   | 1.4504 % (at most 2), 10.2 mV at clkbuf_macro_35 (206.874, 149.31)
   ir      pass drop/VDDA  | 0.39614 % (at most 2), 2.77 mV at u_adc (25.08, 71.792)
   ir      pass drop/VSS   | 1.4571 % (at most 2), 10.2 mV at g_tap[12].u_slice.g_lane[0].u_ctx.u_mem (201.382, 8.88)

The drop is release 1.0's, to the last digit, and rests on the same assumed
feed over the ADC (integration notes, Supplies).

Frozen figures
--------------

The counts stated before the ECO (``runs/r21_apb_eco.rst``) are the
configuration's goals, and the sign-off measured them against release
1.0's ``build/pnr/final.def``:

==================  =========  =======
Figure              Goal       Release
==================  =========  =======
cells added         at most 1  1
cells removed       0          0
cells moved         0          0
cells resized       0          0
nets rerouted       at most 3  3
==================  =========  =======

The ECO's ``final.def`` and ``final.v`` equal, byte for byte, those of r22
and of CI's clean clone.

Own checks of release 1.1
-------------------------

.. code-block:: text

   equivalence: build/eco/pnr/final.v equivalent to the patched RTL
   layout gate: PASS, 11 of 11 passed
   scan shift: 24 chains, 88 to 700 flops, every bit returned after its chain length
   xprop: PASS, 98097 samples, none unknown   (patched RTL, its synthesis and the ECO's netlist)
   eq_lag_4: FIGURE error_lag_cycles 113
   eq_lag_10: FIGURE error_lag_cycles 119
   eq_lag_15: FIGURE error_lag_cycles 124
   worst setup SS 308.6 ps at u_adc/DOUT[19]
   worst hold SS 239.1 ps at u_adc/DOUT[23]
   worst setup FF 551.8 ps at u_adc/DOUT[19]
   worst hold FF 53.5 ps at u_adc/DOUT[23]
   handoff_report: PASS
   HANDOFF SDC PASS

The DOUT lines come from ``make eco-adc-dout-slack``: one router session a
corner on ``build/eco/pnr/6_apb_eco.odb`` with ``build/eco/pnr/final.spef``
and the ECO's functional constraints, over the paths that start at
``u_adc/DOUT[0]`` to ``[27]``. The sign-off's own hold lines for the same
paths read +239.6 ps at SS and +53.6 ps at FF (release 1.0's record).

Hand-off
--------

``make eco-handoff`` wrote 22 files with ``MANIFEST.sha256`` into
``build/eco/handoff/``: the GDS, LEF, Liberty and SPEF at SS, TT and FF,
the netlist, six stand-alone SDC files (``nahanni_adp_{func,shift}_{ss,tt,ff}.sdc``),
the ADC's views and the edge pin map. ``make handoff-check`` on it printed:

.. code-block:: text

   abstract size 240.840 x 151.740 um (die 240.840 x 151.740)
   abstract pins 1107 signal, 3 supply (VDD VDDA VSS); layout 1107 signal, 3 supply
   abstract pins whose name, layer or shape differs from the layout's: 0
   nahanni_adp_ss.lib: clock to output (ps): eq_x_valid 640.8, eq_coef_valid 692.0, m_axi_awvalid 560.7, apb_pready 291.2
   nahanni_adp_tt.lib: clock to output (ps): eq_x_valid 488.9, eq_coef_valid 501.9, m_axi_awvalid 390.0, apb_pready 186.5
   nahanni_adp_ff.lib: clock to output (ps): eq_x_valid 366.9, eq_coef_valid 389.9, m_axi_awvalid 257.9, apb_pready 154.3
   nahanni_adp_{ss,tt,ff}.spef: design nahanni_adp, 104602 nets, complete
   pin map faults: 0
   handoff_report: PASS

The stand-alone constraints were each read in a fresh timer session that
held only the hand-off netlist, the hand-off SPEF and the ADC's Liberty of
the corner, with the kit's cell and memory Liberty. No file sources another
file. A second session read the ECO's own constraints, with the sign-off's
helper, on the same files. Every port's worst setup and hold slack agreed:

.. code-block:: text

   mode   corner  ports  setup diff (ps)  hold diff (ps)
   func   ss       1076           0.0000          0.0000
   func   tt       1076           0.0000          0.0000
   func   ff       1076           0.0000          0.0000
   shift  ss       1088           0.0000          0.0000
   shift  tt       1088           0.0000          0.0000
   shift  ff       1088           0.0000          0.0000

The sessions printed two kinds of warning and no other: 30 lines of 1212
(the kit's SIMPLE Liberty holds timing groups on output pins, which the
reader skips) and 22 of 198 (the netlist's fill, decap and tap cells have
no timing view). Three unread APB inputs (``apb_paddr[1:0]`` and
``apb_penable``) reach no register, and the timer gives their port slack
as -4,098.9 ps in both sessions alike; no path starts at them. The check's
faults refused, among the four earlier cases, an equalizer input budget of
275 ps in place of 276 ps (``det_bit[0] setup slack 108.936 ps with the
hand-off, 107.936 ps with the project's``) and a file that sources the
helper (``reads another file``).

Timer warnings in the sign-off
------------------------------

The ECO's sign-off timed both modes at SS, TT and FF. Its timer's logs hold
no STA-0441. They hold STA-1010 (no common period for ``clk`` and
``apb_clk``) on the bounded crossings, which the functional constraints
now explain, and the timer's note that it stopped repeating that message.

Not checked
-----------

The stand-alone constraints' port slacks were compared with the project's
constraints in OpenSTA on the hand-off files, not with the sign-off's own
figures, which come from its own extraction and reference registers.
``make eco-held-restart`` was not run in the release run; it fails on the
design and is listed (``held-select-restart``).
