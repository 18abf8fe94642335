r38: hand-off views on the sign-off's extraction, and the derivative's own name
===============================================================================

Up to here the hand-off session extracted the routed layout with the
router's own extractor. On the derivative's layout of run r36 that gave
94.51 pF of net capacitance against 86.15 pF in the sign-off's extraction,
and at release 2.0 hold into the block read up to 22.1 ps better on the
hand-off's views than in the sign-off. The hand-off now extracts once with
``flow/extract.tcl`` and writes each corner's timing model on that SPEF.
``make handoff-signoff-compare`` now judges, at SS and FF, and the
derivative's views carry the name ``nahanni_adp_t16``.

Both layouts were copied into the build folder and taken as up to date by
make (after the content stamps were refreshed, ``make -n final`` listed only
the edge pin map):

=============  ===================================  ==========================
Configuration  Layout                               ``final.def`` sha256
=============  ===================================  ==========================
block          release 2.0's, rebuilt equal to it   ``d8651dd6720e5f34...``
derivative     run r36's (``SIGNOFF PASS``)         ``a6560cc8a6754aed...``
=============  ===================================  ==========================

The code is that of commits 87d8816 to 62116f9. Every run was on CPUs 8
to 11 beside other work, so the times are long.

Parasitics
----------

================================  ==============  =========  ===========
SPEF                              Net records     Total C    Sign-off's
================================  ==============  =========  ===========
derivative, router (r36's views)  84,621          94.51 pF
derivative, hand-off now          84,618          86.15 pF   equal
block, hand-off now               99,970          99.94 pF   equal
================================  ==============  =========  ===========

"Equal" means that ``cmp`` found the hand-off's SPEF equal to the
``parasitics/SS.spef`` of the sign-off's slack run on the same layout from
the line ``*DIVIDER`` on; only ``*DATE`` differs above it. The sign-off's
``SS.spef`` and ``FF.spef`` are equal byte for byte. The timing model
sessions no longer warn that the LEF gives no resistances (LPN-0085), and
the models' arcs move with the lower capacitance. On the derivative, as the
hand-off check reads them:

=====================  =====================  =====================
Clock to output (ps)   router's SPEF (r36)    hand-off now
=====================  =====================  =====================
``eq_x_valid`` SS      684.8                  672.8
``eq_x_valid`` FF      367.7                  358.2
``apb_pready`` SS      563.6                  553.5
``apb_pready`` FF      243.4                  272.4
=====================  =====================  =====================

The ``apb_pready`` arc at FF grew by 29 ps where every other arc listed
shrank. It was not looked into.

Names and checks
----------------

``make handoff-check`` passed on both configurations, the derivative on its
renamed set against its own pin list (1,380 abstract records, 1,107 of each
model, none differing), with 7 of 7 names agreeing and the stand-alone files
equal to the project's constraints within 0.0000 ps at every port. The
rename check compared:

==========  ===================================================  ================================================
            GDS                                                   netlist
==========  ===================================================  ================================================
block       310 structures, 1,043,554 shapes, 1,344,185 places   3,236,332 tokens, 188,697 instances, 99,770 wires
derivative  299 structures, 935,735 shapes, 1,169,097 places     2,764,399 tokens, 161,495 instances, 83,961 wires
==========  ===================================================  ================================================

``make handoff-check-faults`` refused all 15 damaged inputs on each
configuration, the two new ones included::

  a shape moved by 1 nm in the GDS refused: FAULT GDS structure nahanni_adp, boundary layer/datatype 30/0:
    1 only in the signed-off file, 1 only in the hand-off's
  an instance renamed in the netlist refused: FAULT netlist build/t16/handoff/faults/renamed_instance.v differs
    from build/t16/pnr/final.v in 1 places beyond the module name: line 442804 'spare_0_flop' against
    line 442804 'spare_0_flop_renamed'

The derivative's pin list was written again from r36's renamed views. With
the new name put back, it equals the committed list record for record.

Against the sign-off
--------------------

The sign-off's slack check ran alone into each hand-off folder (423 s for
the block, 444 s for the derivative): setup +8.55 ps and hold +6.35 ps on the
block, +8.02 ps and +0.37 ps on the derivative, as in their sign-off runs.
A first run of the whole timing group on the block was stopped after
1,783 s, by a kill aimed at other sign-off runs on the machine, before it
wrote its report. The slack check alone gives the tables that the
comparison reads, so the target now runs only that.

The first comparison, at 24ebb2a, still wrote and checked the stand-alone
files in OpenSTA's own session:

=================  ======  =====  ====  =========  ===================================
Configuration      Corner  Mode   Rows  Over 1 ps  Most optimistic row
=================  ======  =====  ====  =========  ===================================
block              SS      func   3719  0          +0.214 ps hold from ``det_llr[2]``
block              SS      shift  3922  0          +0.214 ps hold from ``det_llr[2]``
block              FF      func   3729  0          +0.147 ps setup at ``eq_coef[8]``
block              FF      shift  3925  0          +0.147 ps setup at ``eq_x[21]``
derivative         SS      func   3458  182        +1.447 ps setup at ``eq_x[8]``
derivative         SS      shift  3940  222        +1.447 ps setup at ``eq_coef[23]``
derivative         FF      func   3458  0          +0.255 ps setup at ``eq_coef[11]``
derivative         FF      shift  3930  0          +0.256 ps setup at ``eq_coef[16]``
=================  ======  =====  ====  =========  ===================================

The derivative failed at SS. Its ``clk`` files named
``g_tap[2].u_slice.prod_hi[2][7]`` where the sign-off takes
``g_tap[13].u_slice.prod_q[0][9]``, +1.447 ps later on the late edge and
1.279 ps earlier on the early edge, with midway arrivals 0.084 ps apart.
The arrival helper leaves the block masters out of a clock's mean where the
session knows them from the LEF, as OpenROAD does. In OpenSTA's own session
``all_registers -clock_pins`` gives 36 macro clock pins (32 context
memories, the delay line, two coefficient memories and the ADC), so the
mean and the nearest register differ. One OpenROAD session that read the
kit's LEF, the derivative's hand-off netlist and SS SPEF and the project's
functional constraints, and then asked the helper, printed::

  REFERENCE clk: g_tap[13].u_slice.prod_q[0][9]$_DFF_P_/CLK
  REFERENCE axi_clk: u_axi.u_r_in.main_data[122]$_DFFE_PP_/CLK

which are the sign-off's registers. The stand-alone files are now written
and checked in OpenROAD after the kit's LEF. The check's warnings now carry
OpenROAD's codes, and each session gave the same counts as before (22
``ORD-2011`` for the fill, decap and tap cells in place of 22 of
OpenSTA's 198, 30 ``STA-1212``, and 142 ``STA-1521`` in the derivative's
shift files and 157 in the block's). With that, at 62116f9:

=================  ======  =====  ====  =========  =========================================
Configuration      Corner  Mode   Rows  Over 1 ps  Most optimistic row
=================  ======  =====  ====  =========  =========================================
block              SS      func   3719  0          +0.001 ps setup at ``apb_prdata[8]``
block              SS      shift  3922  0          +0.001 ps setup at ``eq_x[23]``
block              FF      func   3729  0          +0.001 ps setup from ``apb_paddr[2]``
block              FF      shift  3925  0          +0.001 ps setup at ``m_axi_araddr[19]``
derivative         SS      func   3458  0          +0.001 ps setup from ``apb_pwdata[6]``
derivative         SS      shift  3940  0          +0.001 ps setup at ``s_axi_rdata[108]``
derivative         FF      func   3458  0          +0.001 ps setup from ``apb_paddr[9]``
derivative         FF      shift  3930  0          +0.001 ps setup at ``eq_x[21]``
=================  ======  =====  ====  =========  =========================================

Every file names the sign-off's register for every clock, and
``make handoff-check`` and ``make handoff-check-faults`` passed again on
both configurations in OpenROAD's sessions (0.0000 ps between the files
and the project's constraints at every port).

Each check was seen to fail on a bad input:

* ``make handoff-signoff-compare-faults``, every capacitance of the SS SPEF
  at 90%, on the block (at 24ebb2a and again at 62116f9, the same line) and
  on the derivative at 62116f9::

    capacitances at 90% refused: FAULT hand-off func ss: setup from scan_in[18] to
      g_tap[4].u_slice.grad[0][27]$_DFFE_PP_/SI reads +26.604 ps more than the sign-off's
    capacitances at 90% refused: FAULT hand-off func ss: setup from scan_in[5] to
      g_tap[10].u_slice.ctx_d[0][2]$_DFF_P_/SI reads +27.218 ps more than the sign-off's

* on the derivative, by hand, r36's router SPEF (renamed) in place of the
  hand-off's, func at SS and FF with the files of 24ebb2a: 1,058 and 612
  rows over the tolerance, the worst ``FAULT hand-off func ss: hold from
  eq_coef[38] to eq_coef[38] reads +18.835 ps more than the sign-off's``
  and +13.254 ps at FF.

Not run or not checked
----------------------

* The timing models were not timed against the sign-off's rows. They rest
  on the same SPEF, and the hand-off check holds their pins and their
  corners apart, nothing more.
* No CI step changed: ``make ci-one`` runs no hand-off target.
