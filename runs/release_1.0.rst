Release 1.0: the release build at 5ebc738
=========================================

The release run. A fresh clone of commit
``5ebc738959c96de4800467215442ffa286022168``, with ``build`` linked to an
empty cache folder, ran ``make signoff`` once, started under ``taskset -c
0-9`` so that every step kept to CPUs 0-9 at its fixed thread count. Right after it, on the same build, ``signoff run
signoff/nahanni_adp.toml --release -j 4 --out build/signoff-release`` applied
the release bars. Nothing was changed between the two, or between them and
this record. Both ended in ``SIGNOFF PASS``, and every own check passed.

The layout is r18 again: ``final.def`` and ``final.v`` equal, byte for byte,
those of r20 (the closure run at 47ff123) and of CI's clean clone of the
same commit. ``signoff/pending`` holds one row, ``lock-cells``, which is a
project row on the locked cell count and names no check of the sign-off; it
blocked nothing.

Steps of ``make signoff``
-------------------------

====================================  ======  =======
Step                                  Result  Time
====================================  ======  =======
views                                 passed  1 s
synthesis                             passed  10 s
layout, floorplan to ECO and GDS      passed  121 s
equivalence of the ECO netlist        passed  12 s
hand-off views                        passed  47 s
floorplan and layout check            passed  12 s
scan shift through every chain        passed  3 s
layout gate                           passed  1 s
four-state check, RTL and synthesis   passed  2 s
four-state check, routed netlist      passed  4 s
capture-to-error latency              passed  1 s
hand-off check                        passed  5 s
hand-off check's faults               passed  15 s
sign-off, 4 jobs                      passed  1,884 s
====================================  ======  =======

``make signoff`` took 2,118 s (35 min) from 18:05 to 18:41 UTC, and the
run with the release bars 2,338 s (39 min) from 18:42 to 19:21 UTC, on 10
of the machine's 15 CPUs, 74 minutes in all. In its first ten minutes CPUs
10-13 ran CI on a clean clone of the same commit (``runs/ci_layout_gate.rst``).

Sign-off summary
----------------

Both runs printed the same 35 lines; the second with the release bars.
In the run of ``make signoff`` the record check compared the 17 figures of
``runs/signoff.csv`` and passed 19 of 19 items.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      1 of 1 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    7 of 7 items passed
   PASS  grid         9 of 9 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  rtl          6 of 6 items passed
   PASS  routing      5 of 5 items passed
   PASS  power        5 of 5 items passed
   PASS  bench        16 of 16 items passed
   PASS  ir           3 of 3 items passed
   PASS  coverage     5 of 5 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       22 of 22 items passed
   PASS  sdc          22 of 22 items passed
   PASS  macros       19 of 19 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed
   SIGNOFF PASS nahanni_adp: 30 passed; not applicable: frozen, antenna, levels, faults

Own checks
----------

.. code-block:: text

   scan shift: 24 chains, 88 to 700 flops, every bit returned after its chain length
   layout gate: PASS, 11 of 11 passed  (setup +4.419 ps func SS, hold +6.340 ps FF,
                0 router markers, 0 unrouted nets, 0 wiring faults)
   equivalence: build/pnr/final.v (sha256 1a3c00e89486d30a...) equivalent to the RTL
   xprop: PASS, 98097 samples, none unknown   (RTL, synthesized and routed netlists)
   eq_lag_4: FIGURE error_lag_cycles 113
   eq_lag_10: FIGURE error_lag_cycles 119
   eq_lag_15: FIGURE error_lag_cycles 124
   handoff_report: PASS
   handoff-check-faults: equal corners, pin on the wrong edge, cut-off SPEF and
                         moved abstract pin each refused

The floorplan and layout check passed every line, among them ``SLVT share
16.8% of 97007 cells (at most 28%)``.

Hand-off set
------------

``make handoff`` wrote 20 files with ``MANIFEST.sha256`` into
``build/handoff/``. The hand-off check printed:

.. code-block:: text

   abstract size 240.840 x 151.740 um (die 240.840 x 151.740)
   abstract pins 1107 signal, 3 supply (VDD VDDA VSS); layout 1107 signal, 3 supply
   abstract pins reaching beyond the outline: 0
   abstract pins whose name, layer or shape differs from the layout's: 0
   nahanni_adp_ss.lib: clock to output (ps): eq_x_valid 640.8, eq_coef_valid 692.0, m_axi_awvalid 560.7, apb_pready 288.1
                       setup (ps): det_valid -221.5, eq_y_valid -97.1, s_axi_awvalid 174.9, apb_psel 92.1
   nahanni_adp_tt.lib: clock to output (ps): eq_x_valid 488.9, eq_coef_valid 501.9, m_axi_awvalid 390.0, apb_pready 184.5
                       setup (ps): det_valid -162.1, eq_y_valid -81.3, s_axi_awvalid 110.5, apb_psel 57.6
   nahanni_adp_ff.lib: clock to output (ps): eq_x_valid 366.9, eq_coef_valid 389.9, m_axi_awvalid 257.9, apb_pready 152.9
                       setup (ps): det_valid -122.3, eq_y_valid -67.5, s_axi_awvalid 80.2, apb_psel 40.5
   nahanni_adp_{ss,tt,ff}.spef: design nahanni_adp, 104601 nets, complete
   pin map: ain_* 4 west, eq_* 111 east, det_* 15 east, m_axi_* 418 north,
            s_axi_* 418 south, apb_* 87 north; pin map faults: 0
   handoff_report: PASS

The ADC's supplies in LVS
-------------------------

The kit has no LVS deck, so the sign-off traced the GDS's metal and vias to
the cells' and macros' pins. Lines of the LVS, grid and macro checks and of
the supply netlist that the sign-off wrote for it (``layout/final.pg.v``),
from the run of ``make signoff``:

.. code-block:: text

   lvs     pass shorts          | 0 shorts
   lvs     pass opens           | 0 of 104721 nets open
   grid    pass ports           | 0 ports have power and ground crossed
   grid    pass connected/VDD   | 0 pins and shapes are cut off
   grid    pass connected/VDDA  | 0 pins and shapes are cut off
   grid    pass connected/VSS   | 0 pins and shapes are cut off
   macros  pass supply/rx_adc   | 0 faults
   final.pg.v:  rx_adc u_adc (.CLK(clknet_macro_41),
                    .VDDA(VDDA),
                    .VDD(VDD),
                    .VSS(VSS),
   ir      pass drop/VDD   | 1.4504 % (at most 2), 10.2 mV at clkbuf_macro_35 (206.874, 149.31)
   ir      pass drop/VDDA  | 0.39614 % (at most 2), 2.77 mV at u_adc (25.08, 71.792)
   ir      pass drop/VSS   | 1.4571 % (at most 2), 10.2 mV at g_tap[12].u_slice.g_lane[0].u_ctx.u_mem (201.382, 8.88)

The drop rests on the assumed feed over the ADC (integration notes,
Supplies); with the pads alone it was 4.26%, 3.37% and 2.93% on r18
(``runs/r19_adc_feed.rst``).

The ADC's DOUT and TRIM paths
-----------------------------

The sign-off's timing table (``timing/func/CORNER/sta.tsv``) gives each
endpoint's worst path. These are the worst lines for the TRIM pins (the
ADC's inputs, launched by ``u_capture.trim_q``), for DOUT hold (the ADC's
outputs into ``u_capture.capture_q[0]`` to ``[27]``), and for setup at
those 28 capture flops, at SS and FF in the functional mode:

.. code-block:: text

   SS  slack  max  setup  0  0.422129  u_adc/TRIM[2]                      u_capture.trim_q[2]$_DFF_P_/QN
   SS  slack  min  hold   0  0.074348  u_adc/TRIM[7]                      u_capture.trim_q[7]$_DFF_P_/QN
   SS  slack  min  hold   0  0.239648  u_capture.capture_q[23]$_DFF_P_/D  u_adc/DOUT[23]
   SS  slack  max  setup  0  0.220334  u_capture.capture_q[10]$_DFF_P_/D  reset_capture_n$_DFF_P_/QN
   FF  slack  max  setup  0  0.511213  u_adc/TRIM[2]                      u_capture.trim_q[2]$_DFF_P_/QN
   FF  slack  min  hold   0  0.021392  u_adc/TRIM[7]                      u_capture.trim_q[7]$_DFF_P_/QN
   FF  slack  min  hold   0  0.053604  u_capture.capture_q[23]$_DFF_P_/D  u_adc/DOUT[23]
   FF  slack  max  setup  0  0.454088  u_capture.capture_q[10]$_DFF_P_/D  reset_capture_n$_DFF_P_/QN

At every one of the 28 capture flops the worst setup path starts at the
capture unit's reset register, not at DOUT, so the table gives no DOUT
setup line of its own: DOUT's setup slack is at least the figure on that
line, +220 ps at SS and +454 ps at FF.

Main figures against the closure run
------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r20 (closure, 47ff123)
     - release 1.0 (5ebc738)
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
   * - clock slew at the registers (TT); ``clk`` insertion and skew (SS)
     - 28.0 ps; 358 ps and 21 ps
     - 28.0 ps; 358 ps and 21 ps
   * - die area (goal at most 36,546 um\ :sup:`2`), utilization
     - 36,545 um\ :sup:`2`, 65.7%
     - 36,545 um\ :sup:`2`, 65.7%
   * - cells, logic and in the floorplan count
     - 82,499 and 83,077
     - 82,499 and 83,077
   * - lines and branches covered
     - 100% and 100%
     - 100% and 100%
   * - mutants caught, all and control
     - 27 of 30 and 18 of 20
     - 27 of 30 and 18 of 20
   * - gate-level runs passed
     - 22 of 22
     - 22 of 22
   * - bench: samples a cycle, drain, AXI latency, AXI beats a cycle
     - 2, 48 cycles, 2 cycles, 1
     - 2, 48 cycles, 2 cycles, 1

Every figure of the two runs' reports is the same, but for the RTL
simulation's run time.

Not judged
----------

The antenna check has no rules for the kit, and there is no frozen part,
hardened level or planted fault. The memory timing views are typical only,
so paths through the SRAMs and the memories' power are estimates at SS and
FF. The DRC deck ran on 80 of the die's 400 windows, as the sign-off draws
them. Only static IR drop was analysed. The ADC is a black box judged by
this project's views.
