r23: shift-mode hand-off constraints that clock every scan register
===================================================================

The integration notes said that a top which times the shift mode in OpenSTA
with the kit's Liberty leaves the registers behind the clock gates untimed,
and that the sign-off times them, without naming a run. This run finds the
cause, changes the stand-alone shift files so that OpenSTA clocks every scan
register, makes ``make handoff-check`` count it, and reads the sign-off's own
reports of release 1.1 for the gated registers and the port slacks. Every
figure is from release 1.1's routed database (the ECO's ``6_apb_eco.odb``)
unless a line says otherwise. The timer is OpenSTA 3.1.0, the ``sta`` on
this machine.

Cause
-----

The design has 21 clock gates, one in each of the 20 tap slices and one
for the update unit's arithmetic. Synthesis instantiates ``ICGx1_ASAP7_75t_R`` and the
layout sized them to ``ICGx3`` to ``ICGx5`` in LVT and SLVT, which all
describe ``CLK`` to ``GCLK`` alike. From ``ICGx1_ASAP7_75t_R`` in the kit's
RVT SS Liberty (``asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib``):

.. code-block:: text

   10291: clock_gating_integrated_cell : latch_posedge_precontrol;
   10428: statetable ("CLK ENA SE", "IQ") { \
   10429:    table : "L L L : - : L , \
   10430:             L L H : - : H ,\
   10431:             L H L : - : H ,\
   10432:             L H H : - : H ,\
   10433:             H - - : - : N "; }
   10438: pin (GCLK) {
   10444:   state_function : "CLK & IQ";
   10447:   timing () {
   10448:     related_pin : "CLK";
   10449:     sdf_cond : "(ENA) | (~ENA & SE)";
   10451:     timing_type : combinational_fall;
   10452:     when : "(ENA) + (!ENA * SE)";
   10453:     cell_fall (delay_template_7x7) {
   10480:   timing () {
   10481:     related_pin : "CLK";
   10482:     sdf_cond : "(~ENA & ~SE)";
   10484:     timing_type : combinational_fall;
   10485:     when : "(!ENA * !SE)";
   10486:     cell_fall (delay_template_7x7) {
   10513:   timing () {
   10514:     related_pin : "CLK";
   10515:     timing_sense : positive_unate;
   10516:     cell_rise (delay_template_7x7) {

The first two groups have a ``cell_fall`` table only. The third has no
``when`` and holds both ``cell_rise`` and ``cell_fall``.

The function is right: with ``SE`` at 1 the latch holds 1 and ``GCLK``
follows ``CLK``. The timing is split so that only the unconditional group
carries the rising edge. The shift constraints hold ``scan_en``, and with it
every gate's ``SE``, at 1 by case analysis. OpenSTA drops an unconditional
arc set when a conditional one between the same pins evaluates to 1 under
the case values, and ``(ENA) + (!ENA * SE)`` is 1 for either value of
``ENA``. ``report_disabled_edges`` on release 1.1's shift file at SS shows
it for every gate:

.. code-block:: text

   g_tap[0].u_slice.u_gate.u_icg CLK GCLK constant SE=1
   g_tap[0].u_slice.u_gate.u_icg CLK GCLK when: !ENA*!SE constant SE=1
   g_tap[0].u_slice.u_gate.u_icg CLK ENA when: !SE constant SE=1

Only the first conditional arc stays, so only the falling edge reaches the
5,336 registers behind the gates (``sum_q``, ``prod_hi``, ``prod_q``,
``prod_lo`` and ``ew_a`` in each slice, 5,120 in all, and 216 of the update
unit). Nothing launches or captures there, and 6,321 endpoints go
unconstrained. ``check_setup -no_clock`` in 3.1.0 counts those registers as
clocked, because a clock does arrive. The functional mode holds ``SE`` at 0,
where neither condition is certain, and is not affected.

Change
------

``flow/handoff_sdc.tcl`` finds, after reading the project's constraints,
every gate whose ``SE`` the mode holds at 1, sets it to 0 by case analysis
before it finds the reference pins, and writes one line a gate into the file
after the test controls. With ``SE`` at 0 and ``ENA`` free no condition is
certain, so the unconditional arc stays and the rising edge reaches the
registers with that arc's delay. ``scan_en`` and ``test_mode`` keep their
case values at the ports. The timer warns once a gate (warning 1521), which
the check's list of expected warnings now gives with its reason. The
functional files are unchanged byte for byte. The shift files now take the
functional mode's ``clk`` reference pins at every corner (at SS
``g_tap[18].u_slice.ew_a[0][7]`` in place of ``g_tap[0].u_slice.grad[1][4]``),
since the gated registers now count in the mean. Releases 1.0 and 1.1 take
the same pins.

Two other ways were not tried. A generated clock on each ``GCLK``, with
``SE`` left at 1, would have its latency traced through the same dropped
arc, we expect. Taking the case value of ``scan_en`` off the gates alone
would leave their ``SE`` checks with an arrival from a port without an input
delay, which ``check_setup`` counts as unconstrained.

``make handoff-check`` gives each shift file's session ``check_setup
-unconstrained_endpoints -no_clock``, counts the register clock pins that no
rising edge reaches, and counts the scan flops (``SDF*``) that are clocked on
a rising edge and have a setup slack at ``SI``. Both scan flop counts must
equal the netlist's, counted from the netlist file, and the rest must be 0.
The project's session in the same check holds the gates' ``SE`` at 0 before
it reads the constraints, so that both sides time the same registers and the
port comparison stays exact.

Figures
-------

The hand-off files of release 1.1's layout, each in its own session on the
hand-off netlist and SPEF of its corner:

=====  ======  ===================  ==========  ============  =================  ===============
Mode   Corner  File                 Scan flops  Scan inputs   Unconstrained      Clock pins
                                    clocked     timed         (scan) endpoints   without a rise
=====  ======  ===================  ==========  ============  =================  ===============
shift  SS      release 1.1          10,402      8,491         6,321 (5,336)      5,336
shift  TT      release 1.1          10,402      8,491         6,321 (5,336)      5,336
shift  FF      release 1.1          10,402      8,491         6,321 (5,336)      5,336
shift  SS      this change          15,738      15,738        0 (0)              0
shift  TT      this change          15,738      15,738        0 (0)              0
shift  FF      this change          15,738      15,738        0 (0)              0
func   each    both (unchanged)     15,738      15,738        27 (24)            0
=====  ======  ===================  ==========  ============  =================  ===============

The netlist holds 15,738 scan flops. ``check_setup -no_clock`` found no
register in any of these sessions. The 27 unconstrained endpoints of the
functional files are the first flop of each of the 24 chains and the first
stage of the three reset synchronizers, whose only bound is a
``set_max_delay`` from a port without an input delay. The check does not
hold the functional mode to 0, and this run did not look further.

The port comparison with the project's constraints passed at 0.0000 ps in
both modes and at every corner, now over 1,100 constrained ports in the shift
mode against 1,088 before (five ``scan_in`` and seven ``scan_out`` ports whose
chains begin or end on a gated flop):

.. code-block:: text

   mode   corner  ports  setup diff (ps)  at                    hold diff (ps)  at
   shift  ss       1100           0.0000  -                             0.0000  -
   mode   corner  scan flops  clocked  inputs timed  unconstrained  of them scan  unclocked  no rising edge
   shift  ss           15738    15738         15738              0             0          0               0
   HANDOFF SDC PASS

The fault
---------

Release 1.1's shift file at SS is kept in ``tests/cases`` and fed to the
check in ``make handoff-check-faults``, which fails unless the check refuses
it and names the unconstrained endpoints first:

.. code-block:: text

   handoff-check-faults: clock gates held by scan_en refused: FAULT shift ss: 6321 unconstrained endpoints, 5336 of them scan inputs or outputs

Its report goes on with ``5336 register clock pins without a rising clock
edge``, ``10402 of 15738 scan flops clocked on a rising edge`` and ``8491 of
15738 scan flops timed at the scan input``, then the port slacks that differ
from the project's (the ``clk`` budgets count from another register there).

The sign-off's own timing
-------------------------

The release build's ``--release`` sign-off of release 1.1
(``build/signoff-eco-release``, its timing of mode shift) lists a setup and
a hold slack at all 15,738 scan inputs at SS, TT and FF in its table, the
5,336 gated ones included, and lists every gated register as a sink of the
tree (352.4 to 366.2 ps at SS, 254.0 to
264.8 at TT, 197.2 to 207.3 at FF). For ``g_tap[0].u_slice.prod_q[0][0]``,
behind the first slice's gate, at SS:

.. code-block:: text

   slack  max  setup  9.560300  g_tap[0].u_slice.prod_q[0][0]$_DFF_P_/SI  g_tap[0].u_slice.base_q[1][24]$_DFF_P_/QN
   slack  min  hold   0.046897  g_tap[0].u_slice.prod_q[0][0]$_DFF_P_/SI  g_tap[0].u_slice.base_q[1][24]$_DFF_P_/QN
   sink   clk  g_tap[0].u_slice.prod_q[0][0]$_DFF_P_/CLK  0.363035

Its ``clk`` reference register in the shift mode,
``g_tap[9].u_slice.prod_hi[1][12]``, is itself gated. So the sign-off's shift
timing reaches the gated registers, as its notes on the kit say.

Port slacks against the sign-off
--------------------------------

The functional and new shift files at SS were read in OpenSTA with release
1.1's netlist and the SPEF that the sign-off extracted in the same run. The
sign-off's table gives the worst path into each endpoint, one a path group,
so each of its paths that starts at an input or ends at an output was timed
again from the same startpoint to the same endpoint, and each port took the
worst of its paths on both sides. 3,775 paths matched in the functional mode
and 3,899 in the shift mode. One hold path did not, in both modes: into
``u_axi.u_r_out.main_data[63]`` the sign-off's worst starts at
``s_axi_rready`` (116.72 ps) and OpenSTA's at ``skid_data[63]`` (117.00 ps).

=======  =====  ====================  ===========================  ====================  ===========================
Mode     Ports  Largest setup diff    at                           Largest hold diff     at
=======  =====  ====================  ===========================  ====================  ===========================
func     1,076  0.44 ps (651 ports)   ``eq_coef[10]`` and others   0.42 ps (1,034)       ``m_axi_wdata[90]``
shift    1,100  0.44 ps (662 ports)   ``eq_y[13]`` and others      0.42 ps (1,085)       ``m_axi_wdata[90]``
=======  =====  ====================  ===========================  ====================  ===========================

The differences fall in six values, one for each clock and edge, and each is
the difference in arrival between the file's reference register and the
sign-off's, both read on the sign-off's SPEF (the file's register less the
sign-off's, in ps):

========  ======================================  ======================================  ======  ======
Clock     File's register                         Sign-off's register                     Late    Early
========  ======================================  ======================================  ======  ======
clk       ``g_tap[18].u_slice.ew_a[0][7]``        ``g_tap[9].u_slice.prod_hi[1][12]``     -0.438  -0.248
axi_clk   ``u_axi.u_w_out.main_data[0]``          ``u_axi.u_w_in.skid_data[25]``          -0.233  +0.423
apb_clk   ``u_apb_bridge.held_wdata[26]``         ``u_apb_bridge.request``                +0.090  +0.061
========  ======================================  ======================================  ======  ======

With those offsets taken out, no port differs by more than
0.002 ps. The largest difference is therefore 0.44 ps at the ``clk`` ports,
setup, in both modes, and its cause is the reference register: the hand-off
takes the register nearest the mean on the router's SPEF, the sign-off on
its own extraction. In the functional mode the reset ports and ``scan_in``,
whose bounds count from no register, agree exactly. Ports whose worst path
is the worst of no endpoint cannot be compared from the sign-off's table.
This comparison ran once by hand in a scratch folder and is not a make
target; TT and FF were not compared.

Runs and times
--------------

All on CPUs 10 to 13 with four jobs, in a build holding copies of release
1.1's databases and hand-off views. The two plain targets ran with the ECO's
hand-off settings on the command line, as ``make eco-handoff-check`` passes
them:

===================================================  ==============================  =====
Command, on release 1.1's database                   Verdict                         Time
===================================================  ==============================  =====
``make eco-handoff-check``, hand-off views rebuilt   PASS, seven faults refused      681 s
``make handoff-check``, the six files rebuilt        HANDOFF SDC PASS, report PASS   461 s
``make handoff-check-faults``                        seven of seven refused          101 s
===================================================  ==============================  =====

``make handoff-check handoff-check-faults`` on release 1.0's database in the
same build passed as well (656 s), with the same pins and figures. The
rebuilt views of release 1.1 (abstract, timing models, SPEF, netlist, pin
map) and its functional files equal the release build's byte for byte.
Not run: the sign-off, CI and the release 1.2 targets.
