CI through the ECO stage, with a layout gate
============================================

CI used to stop the layout at the routing stage, and no step failed on the
router's final marker count or on the stage's slack. A routed layout such as
r17's, at -4.6 ps of setup after routing, would have passed CI. CI now runs
the layout through the ECO stage, which writes the database, DEF and netlist
that ship, and the equivalence step proves that ECO netlist against the RTL.

What the gate judges
--------------------

The ECO stage (``flow/eco.tcl``) ends by writing
``build/pnr/reports/5_eco.summary``, one figure a line. It counts the markers
that the router's final check left, the signal nets with two or more pins
and no wire, and the wiring faults (opens, dead ends, rings and joints by
metal alone). It also gives the worst setup and hold slack of each scene,
with a setup and a hold report per scene beside it. ``make layout-gate``
runs ``scripts/layout_gate.py`` on that file, right after the layout in
``make ci`` and among the own checks of ``make signoff``. A count above zero
or a negative slack fails unless ``signoff/pending`` lists its item. A
missing file, a missing figure, a value that is not a number or any other
line fails too.

========================  ============================  ===========
Figure                    Pending item                  Passes when
========================  ============================  ===========
``router_markers``        ``layout-router-markers``     0
``unrouted_nets``         ``layout-unrouted-nets``      0
``wiring_faults``         ``layout-wiring-faults``      0
``setup_MODE_CORNER_ps``  ``layout-setup-MODE-CORNER``  at least 0
``hold_MODE_CORNER_ps``   ``layout-hold-MODE-CORNER``   at least 0
========================  ============================  ===========

MODE is ``func`` or ``shift`` and CORNER is ``slow`` (SS) or ``fast`` (FF),
so the gate judges eleven figures. A slack written as -0.000 counts as
negative. A pending item whose figure passes also fails the gate, so that
a closed miss cannot stay listed.

How the ECO stage timed the modes and corners was read before the
summary was added. Its search for violators and its stage report already covered all
four scenes, since a query without a scene searches every one. A query on
``scan_out[0]``, which only the shift scenes time, returned paths from both
of them. The stage report gave only the worst slack over all scenes, so the
per-scene figures are new. The flow has no generated clock and writes no
timing view, so no scene needed a session of its own. The per-scene slacks
after the stage's extraction equal those of a separate session that read
``final.spef`` at each scene.

Figures on r18
--------------

``make eco`` ran again on the copied r18 database at ``PNR_THREADS=8`` on
CPUs 8-11. It wrote ``final.v``, ``final.def``, ``final.spef`` and
``5_eco.odb`` bit for bit as before, and the gate printed:

.. code-block:: text

   pass  router_markers 0
   pass  unrouted_nets 0
   pass  wiring_faults 0
   pass  setup_func_slow_ps 4.419
   pass  hold_func_slow_ps 18.422
   pass  setup_func_fast_ps 149.556
   pass  hold_func_fast_ps 6.340
   pass  setup_shift_slow_ps 464.097
   pass  hold_shift_slow_ps 18.422
   pass  setup_shift_fast_ps 584.270
   pass  hold_shift_fast_ps 6.340
   layout gate: PASS, 11 of 11 passed

The worst hold at SS is the same in both modes (18.422 ps) because it is a
scan-input hold check, which the functional mode times as well.

Bad inputs
----------

``make layout-gate-cases`` runs the gate on the cases in
``tests/cases/layout_gate``, each r18's summary with one change, and on a
summary that does not exist. Every case ended as expected:

=========================  ===============================================  =======
Case                       Change                                           Verdict
=========================  ===============================================  =======
``accept_r18``             none                                             PASS
``accept_pending_setup``   setup -1.200 ps at SS (func), listed as pending  OPEN
``refuse_router_marker``   one router marker                                FAIL
``refuse_unrouted_net``    one unrouted net                                 FAIL
``refuse_wiring_fault``    two wiring faults                                FAIL
``refuse_negative_hold``   hold -0.800 ps at FF (func)                      FAIL
``refuse_rounded_setup``   setup -0.000 ps at SS (shift)                    FAIL
``refuse_missing_figure``  no ``hold_shift_fast_ps`` line                   FAIL
``refuse_no_path``         ``none`` for a slack                             FAIL
``refuse_unparsed_line``   a line of free text                              FAIL
``refuse_stale_pending``   r18's figures, with a hold row still pending     FAIL
``refuse_absent_file``     no summary at all                                FAIL
=========================  ===============================================  =======

The cases check the gate, not the counts. To see that the counts follow the
layout, one flop of r18 (``u_apb_bridge.held_addr[4]``) was moved by 0.54 um
in a scratch session. The router's final check then left 54 markers and the
wiring check found 23 faults, and both were 0 again once the flop was put
back. No layout with a fault has been through the ECO stage itself.

CI on a clean clone
-------------------

``.ci/run`` ran on a clean clone of ``ee42c65`` with ``build`` linked to an
empty cache folder and an empty ``HOME``, started under ``taskset -c 8-11``
(4 of the machine's 15 CPUs). CI passed all 10 steps in 1,699 s (28 min
19 s), with 4,413 s of CPU time, and its largest process peaked at 5.1 GB.

=============  =======  ===================================================
Step           Time     Note
=============  =======  ===================================================
views          1 s
design         135 s    lock, design and bench
mutants        523 s
synthesis      31 s
layout         464 s    floorplan 29 s, place 69 s, clock tree 150 s,
                        routing 162 s, ECO 54 s
layout-gate    2 s      PASS, 11 of 11, the figures above
equivalence    38 s     ``build/pnr/final.v``, equivalent
early          478 s
floorplan      12 s
xcheck         14 s
=============  =======  ===================================================

The ECO stage added 54 s, and the equivalence step took 38 s on the ECO's
netlist. Most of the time goes to the mutants, the early sign-off and the
clock tree and routing stages. The layout rebuilt from the clean clone was
r18 again, bit for bit (``4_route.odb``, ``5_eco.odb``, ``final.def`` and
``final.v``), with eight router threads on four CPUs. The equivalence step
printed the hash of the netlist it proved, and that hash is the one the ECO
stage logged for its ``final.v``.

CI at 5ebc738
-------------

``.ci/run`` ran again on a clean clone of ``5ebc738``, the commit built for
release 1.0, with ``build`` linked to an empty cache folder and started
under ``taskset -c 10-13``. CI now has 12 steps, with the gate's bad cases
and the capture-to-error latency test, and passed all 12 in 598 s (10 min).
This machine is not the one of the run above, and every step was faster.
Its ``final.def`` and ``final.v`` equal, byte for byte, those of r20 and of
the release build, which ran at other CPU sets with the same thread counts.

=================  =======  ===============================================
Step               Time     Note
=================  =======  ===============================================
views              1 s
design             53 s     lock, design and bench
mutants            218 s
synthesis          10 s
layout             148 s    floorplan to ECO
layout-gate        1 s      PASS, 11 of 11, the same figures as above
layout-gate-cases  1 s      12 cases, each accepted or refused as expected
equivalence        12 s     ECO netlist, equivalent
early              146 s
floorplan          4 s
xcheck             3 s
error-lag          1 s      113, 119 and 124 cycles at EQ_LAG 4, 10, 15
=================  =======  ===============================================

CI at 686af68, with release 1.1
-------------------------------

CI now also runs release 1.1's testbench with its mutants on the ECO's
configuration, the ECO stage on the layout that CI has just routed, the
ECO's layout gate and the equivalence of the ECO's netlist with the patched
RTL. ``.ci/run`` ran on a clean clone of ``686af68`` (release 1.1), with
``build`` linked to an empty cache folder and started under ``taskset -c
10-13``, while the release run used CPUs 0-9. It passed all 17 steps in
991 s (17 min). The release 1.0 layout and the ECO's ``final.def`` and
``final.v`` equal, byte for byte, those of r22 and of the release run.

=================  =======  ===============================================
Step               Time     Note
=================  =======  ===============================================
views              0 s
design             60 s     lock, design and bench, release 1.0
mutants            247 s    release 1.0
eco-bench          48 s     lock, design and bench on the patched copy
eco-mutants        223 s    27 of 30 and 18 of 20
synthesis          10 s
layout             161 s    floorplan to ECO
layout-gate        1 s      PASS, 11 of 11
layout-gate-cases  2 s      12 cases, each accepted or refused as expected
equivalence        13 s     ECO netlist, equivalent
eco-layout         20 s     release 1.1's ECO stage on CI's layout
eco-layout-gate    2 s      PASS, 11 of 11
eco-equivalence    34 s     patched synthesis and the ECO's netlist, equivalent
early              161 s
floorplan          5 s
xcheck             3 s
error-lag          1 s
=================  =======  ===============================================

CI at 77dd52f, with release 1.2
-------------------------------

CI now also runs release 1.2's testbench with its mutants on release 1.2's
configuration, release 1.2's ECO stage on the release 1.1 layout that CI
has just built, its layout gate and the equivalence of its netlist with
release 1.2's patched RTL. ``.ci/run`` ran on a clean clone of ``77dd52f``
(release 1.2), with ``build`` linked to an empty cache folder and started
under ``taskset -c 10-13``, while the release run used CPUs 0-9. It passed
all 22 steps in 1,071 s (18 min). Release 1.1's and release 1.2's
``final.def`` equal, byte for byte, those of the release run.

=================  =======  ===============================================
Step               Time     Note
=================  =======  ===============================================
views              0 s
design             38 s     lock, design and bench, release 1.0
mutants            177 s    release 1.0
eco-bench          38 s     lock, design and bench, release 1.1
eco-mutants        179 s    release 1.1
eco12-bench        39 s     lock, design and bench, release 1.2 (12 runs)
eco12-mutants      182 s    release 1.2, 26 of 30 and 18 of 20
synthesis          7 s
layout             124 s    floorplan to ECO
layout-gate        1 s      PASS, 11 of 11
layout-gate-cases  1 s      12 cases, each accepted or refused as expected
equivalence        13 s     ECO netlist, equivalent
eco-layout         19 s     release 1.1's ECO stage on CI's layout
eco-layout-gate    2 s      PASS, 11 of 11
eco-equivalence    35 s     release 1.1, equivalent
eco12-layout       25 s     release 1.2's ECO stage on release 1.1's layout
eco12-layout-gate  3 s      PASS, 11 of 11
eco12-equivalence  27 s     release 1.2, equivalent
early              154 s
floorplan          3 s
xcheck             4 s
error-lag          0 s
=================  =======  ===============================================

An earlier attempt at the same commit was started by hand with an emptied
environment, which left the kit's path unset, so its first step failed; it
was stopped, and a second start in the same clone ran alongside the first
one's remaining steps until both were stopped. The run above is a third,
on a fresh clone and an empty build folder.

CI on the mainline at 64ea1f1
-----------------------------

Since the roll-in, CI builds the mainline alone: its RTL, testbench and
constraints now hold release 1.1's and release 1.2's changes, and the
release ECO stages, benches and mutants are gone from it (``make releases``
rebuilds the releases, outside CI). It also gained the sign-off's coverage
check, beside the mutants, and the four-state check on the routed netlist.
``.ci/run`` ran once (r28) in the mainline's work tree at ``64ea1f1``,
clean, with a build folder that held only the trees of ``make releases``,
under ``taskset -c 8-10`` (three CPUs, since the fourth was busy). It ran
14 steps in 794 s (13 min 14 s), with 1,860 s of CPU time and 5.5 GB at
most in one process. 13 passed and the layout gate failed.

=================  =======  ===============================================
Step               Time     Note
=================  =======  ===============================================
views              1 s
design             43 s     lock, design and bench, 12 runs
coverage           52 s     lines 100%, branches 100%
mutants            237 s    26 of 30 and 18 of 20
synthesis          9 s      78,098 cells
layout             263 s    floorplan 10 s, place 31 s, clock tree 92 s,
                            routing 100 s, ECO 25 s
layout-gate        1 s      FAIL, 10 of 11
layout-gate-cases  1 s      12 cases, each accepted or refused as expected
equivalence        15 s     ECO netlist, equivalent
early              161 s
floorplan          3 s      SLVT share 18.5% of 89,221 cells
xcheck             3 s      RTL and synthesized netlist
xcheck-routed      4 s      routed netlist
error-lag          1 s      113, 119 and 124 cycles at EQ_LAG 4, 10, 15
=================  =======  ===============================================

The gate printed:

.. code-block:: text

   pass  router_markers 0
   pass  unrouted_nets 0
   pass  wiring_faults 0
   FAIL  setup_func_slow_ps -13.492
   pass  hold_func_slow_ps 11.095
   pass  setup_func_fast_ps 153.399
   pass  hold_func_fast_ps 3.680
   pass  setup_shift_slow_ps 463.854
   pass  hold_shift_slow_ps 11.095
   pass  setup_shift_fast_ps 584.678
   pass  hold_shift_fast_ps 3.680
   layout gate: FAIL, 10 passed, 0 pending, 1 failed

The worst path runs in the error unit's ideal sample, from
``u_error.target_q[0]`` to ``u_error.ideal_s2[1][12]``, through a chain of
full adders. Its data arrive at 995.5 ps against a required time of
982.0 ps, 645 ps after the launching clock edge at the flop. The ECO stage
had taken the routed layout from -14.2 ps and -211.8 ps of TNS to -13.5 ps
and -163.3 ps. The layout differs from release 1.0's, as it must with the changed RTL
and constraints. Release 1.0's figures below come from the flow's reports
of its rebuild by ``make releases``:

=====================================  ======================  ======================
Figure                                 release 1.0 (r18)       mainline, 64ea1f1
=====================================  ======================  ======================
synthesized cells                      83,121                  78,098
worst slack at synthesis               -150.6 ps               -461.1 ps
die                                    240.84 x 151.74 um      238.90 x 150.12 um
cells after the ECO stage              95,070                  95,830
cell area after the ECO stage          13,924.3 um2            14,037.2 um2
setup, func, SS                        +4.4 ps                 -13.5 ps
hold, FF                               +6.3 ps                 +3.7 ps
=====================================  ======================  ======================

Synthesis of the mainline's RTL notes that the clock is out of reach,
with its worst path at -461 ps into a tap slice's gradient
register (``g_tap[1].u_slice.grad[0][27]``), and aims lower, as it did on
release 1.1's and release 1.2's patched copies. Release 1.0's RTL, rebuilt
by ``make releases``, synthesizes at -150.6 ps without that note. The
floorplan sizes the core from the netlist at 62%, so the smaller netlist
also gives a smaller die than the one fixed at RTL freeze (within the
locked area goal of 36,546 um\ :sup:`2`), and none of the 1,107 signal
pins is where release 1.0 has it. Neither was changed here, and the gate
was left as it is.

CPU sets
--------

``CPUS`` now defaults to the CPUs that make was started on, and every other
set follows it, so a machine with fewer than 12 CPUs no longer stops
synthesis, equivalence and the sign-off with a CPU that is absent. Under
``taskset -c 8-9``, as a two-CPU machine, ``make -n ci`` and ``make -n
synth`` ask only for CPUs 8 and 9. ``make synth`` there gave r18's netlist
again (83,121 cells), and the floorplan stage gave r18's
``1_floorplan.def``, with the thread counts unchanged.

Not checked
-----------

The gate judges the flow's own timing, not the sign-off's. r18's ECO
changed nothing, so no netlist with ECO delay cells went through the
equivalence step in this run. ``make signoff`` was not run with the gate
among its checks at ee42c65; it was at 47ff123 (r20) and 5ebc738 (release
1.0), where the gate passed 11 of 11.

CI at release 2.0 (0ab9fed)
---------------------------

``.ci/run`` ran on a clean clone of release 2.0's commit ``0ab9fed`` with an
empty build folder, under ``taskset -c 10-13``, beside the release run on
CPUs 0-9, from 14:16 to 14:50 UTC on 2026-12-22. All 15 steps passed in
2,056 s (34 min). The layout is release 2.0's: the floorplan takes the fixed
outline, synthesis gates the banks that load under an enable, and the ECO
stage returns cells on slack to RVT. An earlier run of the same commit on
another machine of the same kind passed the same 15 steps in 839 s; its log
went with that machine, and the times below are this run's. The release run
beside it held ten CPUs throughout, so the steps that the sign-off command
runs took longer than alone.

=================  =======  ===============================================
Step               Time     Note
=================  =======  ===============================================
views              2 s
design             164 s    lock 3 of 3, design 14 of 14, bench 17 of 17
coverage           168 s    5 of 5 items
mutants            519 s    2 of 2 items: 26 of 30 and 18 of 20
synthesis          21 s
layout             686 s    floorplan to the ECO stage, 89,857 cells
layout-gate        2 s      11 of 11, setup +1.134 ps at SS, hold +6.390 ps
layout-gate-cases  3 s      12 cases, each accepted or refused as expected
equivalence        56 s     ECO netlist, equivalent
early              385 s    placement, exceptions, constrained, sdc
floorplan          11 s     SLVT share 13.4% of 83,559 cells, placed
xcheck             11 s     RTL and synthesized netlist
xcheck-routed      25 s     routed netlist
error-lag          1 s      113, 119 and 124 cycles at EQ_LAG 4, 10, 15
select-bounds      2 s      6 cases
=================  =======  ===============================================

CI with both configurations (0c75281)
-------------------------------------

Since the derivative, ``make ci`` runs ``make ci-one`` for the block and
for the derivative side by side, each on half of the CPUs. ``.ci/run`` ran
on a clean clone of 0c75281 with an empty build folder, with no other job
on the machine, from 21:59 to 22:18 UTC on 2026-12-22. Both passed their 16
steps, and the whole took 1,120 s (18.7 min) on 15 CPUs: the block on CPUs
0-7 and the derivative on 8-14. The block's final DEF in this run equals
release 2.0's (``d8651dd6…``).

==========================  =========  =========  ============================================
Step                        20 taps    16 taps    Note
==========================  =========  =========  ============================================
views                       1 s        1 s
design                      82 s       82 s       lock, design 14 of 14, bench 17 of 17
coverage                    96 s       92 s       5 of 5 items
mutants                     332 s      278 s      26 of 30 and 18 of 20; 27 of 30 and 18 of 20
synthesis                   13 s       10 s
floorplan-refuses-other     1 s        2 s        each netlist refused as the other's
layout                      331 s      285 s      floorplan to the ECO stage
layout-gate                 2 s        2 s        11 of 11 each
layout-gate-cases           2 s        2 s        12 cases as expected
equivalence                 32 s       25 s       ECO netlist, equivalent
early                       198 s      209 s      placement, exceptions, constrained, sdc
floorplan                   4 s        5 s        floorplan and scan check
xcheck                      4 s        4 s        RTL and synthesized netlist
xcheck-routed               17 s       12 s       routed netlist
error-lag                   2 s        1 s
select-bounds               1 s        1 s        6 cases
==========================  =========  =========  ============================================

The first run of both, at 66d4499, failed five of the derivative's steps
(floorplan-refuses-other, layout, layout-gate, floorplan, xcheck-routed)
while the block's 16 passed in about 18 minutes. The block's make had
exported its ``build/pnr`` folder into the environment, and the derivative's
flow took it from there, so its floorplan step read the block's netlist and
refused it ("40 fakeregfile_32x46 in the netlist, where 16 taps need 32").
The layout folders now follow the configuration's build folder whatever the
environment holds (0c75281).

CI at 92967a0, with the ECO stage in rounds
-------------------------------------------

``.ci/run`` ran on a clean clone of 92967a0 with an empty build folder and
an empty environment beside the tool paths, under ``taskset -c 0-7,12-14``
(11 CPUs, so the block took CPUs 0-5 and the derivative 6, 7 and 12-14),
while a hand-off trial ran on CPUs 8-11. Both configurations passed 16 of 16
steps in 1,153 s (19.2 min). The layout gate now judges 15 figures each
(the typical corner and the count of endpoints under the hold margin among
them), and its case list holds 15 cases.

==========================  =========  =========
Step                        20 taps    16 taps
==========================  =========  =========
design                      78 s       74 s
coverage                    83 s       80 s
mutants                     304 s      248 s
layout                      415 s      442 s
early                       204 s      184 s
the other eleven steps      67 s       54 s
==========================  =========  =========

The hand-off changes that followed (the single extraction, the hand-off
name and the comparison with the sign-off) add no step to ``ci-one``.

CI at 00ccf73, after release 3.0
--------------------------------

``.ci/run`` ran on a clean clone of 00ccf73 (release 3.0's commit with its
records) with an empty build folder on 15 idle CPUs, the block on CPUs 0-7
and the derivative on 8-14. Both configurations passed 16 of 16 steps in
1,221 s (20.4 min).
