r32: hand-off checks for a drop-in release
==========================================

Release 2.0 will be a new layout of the same RTL and must drop into release
1.2's place. This run adds three things to the hand-off checks and tries
them on release 1.2: a pin list of release 1.2 that ``make handoff-check``
holds every later hand-off to, a count of unconstrained endpoints and
unclocked registers in the functional files as well as the shift files, and
``make handoff-signoff-compare``, which sets the stand-alone files' port
slacks beside the sign-off's own. Every figure is from release 1.2's routed
layout (``final.def``, sha256 ``f1ae07c22ee0d598...``) and the hand-off views
of a build of it, whose checksums equal those in the pin list's header. The
timer is OpenSTA 3.1.0. All runs were on one CPU with two jobs.

Shift files of the build
------------------------

The build's shift files had no clock gate lines, so they came from the
generator before r23, and ``make handoff-check`` refused them as r23's
fault is refused (6,321 unconstrained endpoints and 10,402 of 15,738 scan
flops clocked in each shift file). The six files were written again with the
current generator. The functional files came out byte for byte the same, and
the shift files gained the 21 gate lines. Everything below uses the files
written again.

Unconstrained endpoints in the functional files
-----------------------------------------------

``check_setup -unconstrained_endpoints`` lists 27 endpoints in each
functional file at SS, TT and FF: the scan input of the first flop of the 24
chains and the ``D`` pin of ``u_rst_clk.stage1``, ``u_rst_axi.stage1`` and
``u_rst_apb.stage1``. Each has one startpoint, its ``scan_in`` port or its
reset pin. Those ports take no input delay in the functional mode, only
``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold``, and
the timer does time that bound:

.. code-block:: text

   Startpoint: rst_n (input port)
   Endpoint: u_rst_clk.stage1$_DFF_P_
   Path Group: path delay
    689.65  689.65   max_delay
    -28.47  661.18   library setup time
           -173.94   data arrival time
            487.25   slack (MET)

OpenSTA's check counts a setup check as constrained only where a clocked
arrival reaches its data pin, and a bound from an unclocked port is not
one. A session that gave ``rst_n`` and ``scan_in[7]`` an input delay on
``clk`` took ``u_rst_clk.stage1`` off the list with the same 487.25 ps. We
kept the files as they are, because the ports would then be clocked without
a hold check, and listed the four kinds of endpoint with their reasons. The
check now requires each listed endpoint to be reached from its named port
alone and to have a setup slack. From ``sdc_report.txt``:

.. code-block:: text

   mode   corner  scan flops  clocked  inputs timed  unconstrained  listed  of them scan  unclocked  no rising edge
   func   ss           15738    15738         15738             27      27            24          0               0
   func   tt           15738    15738         15738             27      27            24          0               0
   func   ff           15738    15738         15738             27      27            24          0               0
   shift  ss           15738    15738         15738              0       0             0          0               0

A first fault file without the input delays of ``eq_y`` and ``det_``
still gave 27. The port flops also see the reset register, a clocked
arrival, so ``check_setup`` does not list them, and only the port
comparison refused that file. The fault kept in ``make
handoff-check-faults`` takes out the output delays of ``eq_x`` and
``eq_coef`` instead, which leaves 91 outputs unconstrained.

Port slacks against the sign-off
--------------------------------

``signoff run signoff/nahanni_adp_eco12.toml --only timing`` on the same
layout passed its eight timing checks (``SIGNOFF PARTIAL``, setup
+9.193 ps and hold +5.986 ps, as at release) in 2,139 s. From its tables,
stand-alone less sign-off:

.. code-block:: text

   parasitics mode   corner  setup   hold unmatched  largest setup difference (ps)  largest hold difference (ps)
   hand-off   func   ss        652   1034         0  -21.786 at scan_in[7]          +16.314 at m_axi_awaddr[20]
   sign-off   func   ss        652   1034         0  +1.006 at eq_coef[50]          +0.424 at m_axi_rdata[89]
   hand-off   shift  ss        663   1085         0  -31.423 at scan_out[9]         +27.243 at scan_out[9]
   sign-off   shift  ss        663   1085         0  +1.006 at eq_coef[47]          +0.424 at m_axi_rdata[89]

   sign-off   func   ss     clk      g_tap[6].u_slice.prod_hi[1][6]$_DFF_P_/CLK, g_tap[18].u_slice.sum_q[1][4]$_DFF_P_/CLK: +1.005, +0.376
   sign-off   func   ss     axi_clk  u_axi.u_w_out.main_data[0]$_DFFE_PP_/CLK, u_axi.u_w_in.skid_data[25]$_DFFE_PP_/CLK: -0.233, +0.423

On the sign-off's SPEF every port differs by the arrival difference
between its clock's two reference registers, within 0.002 ps. The ``clk``
ports differ by 1.005 to 1.006 ps in setup and 0.376 to 0.377 ps in hold
(the inputs lose setup slack and the outputs gain it), the ``axi_clk`` ports
by 0.232 to 0.233 ps and 0.423 to 0.424 ps, and the ``apb_clk`` ports by
0.089 to 0.091 ps and 0.061 to 0.062 ps. The 27 ports under
``set_max_delay`` agree within 0.001 ps. At release 1.1 the largest
difference was 0.44 ps, with other registers on both sides.

On the hand-off's SPEF the largest difference is 31.4 ps. The path from
``g_tap[12].u_slice.g_grad[1].pair_sum[7]`` to ``scan_out[9]`` arrives at
1053.86 ps there and at 1017.74 ps on the sign-off's SPEF, and the
``scan_out_gate_9`` net has 15.02 fF against 13.75 fF. The hand-off's SPEF
holds 115.242 pF of net capacitance, the sign-off's 105.482 pF. The timing
models come from the same session as the hand-off's SPEF, so they carry the
same extraction.

With ``SIGNOFF_COMPARE_CORNERS="ss tt ff"`` the sign-off's SPEF gives at
most 0.897 ps at TT and 0.553 ps at FF, each the ``clk`` registers' arrival
difference. The hand-off's SPEF gives hold up to 11.457 ps more than the
sign-off at FF in the functional mode (``m_axi_awaddr[20]``) and 15.242 ps
in the shift mode (``scan_out[9]``). One hold row at TT, from
``m_axi_bid[2]`` into ``u_axi.u_b_in.skid_data[4]``, had no counterpart on
the hand-off's SPEF, where another input's path into that register is worse.

Runs and times
--------------

=====================================================================  ========================================  ======
Command, with release 1.2's layout and hand-off on the command line    Verdict                                   Time
=====================================================================  ========================================  ======
``make handoff-check``, the build's shift files                        HANDOFF SDC FAIL (shift files)            675 s
``make handoff-sdc``, the six files written again                      done                                      297 s
``signoff run ... --only timing``                                      SIGNOFF PARTIAL, 8 of 8 passed            2,139 s
``make handoff-check``                                                 HANDOFF SDC PASS, report PASS             942 s
``make handoff-check-faults``                                          12 of 12 refused                          265 s
``make handoff-signoff-compare``                                       done                                      156 s
the same with ``SIGNOFF_COMPARE_CORNERS="ss tt ff"``                   done                                      524 s
=====================================================================  ========================================  ======

``scripts/handoff_pin_list.py`` on release 1.1's hand-off views wrote the
same 2,508 records as on release 1.2's. Not run: the hand-off checks on
release 1.0's or 1.1's views with the new check, ``make handoff`` (the views
were not written again, the SDC files aside), CI and a whole sign-off.
