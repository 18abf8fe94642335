ECO r24 and r25: the held-select restart on release 1.1's layout
================================================================

Release 1.2 mends the miss that release 1.1 listed as
``held-select-restart``. When a ``ZONE`` write reached the ``clk`` logic
after the earlier select's restart pair had been marked, the following
select's first window started at the earlier select's restart pair, 44
pairs early, where the interface specification (Head/zone select, step 4)
starts it at the select's own. The change is an ECO on release 1.1's routed
database (``build/eco/pnr/6_apb_eco.odb``), made by ``eco12/layout.tcl``
and checked by ``signoff/nahanni_adp_eco12.toml``.

The cause
---------

The restart mark does not start a window directly. It tags the pair that
``eq_x`` carries in that cycle, and the tag travels with the pair through
the capture unit's hold buffer and delay line, ``DELAY_WORDS`` + ``EQ_LAG``
+ 1 cycles (104 to 118), to the window sequencer. A tag starts a window if
the run enable is high when it arrives. A later select drops the run enable,
but it cannot take back a tag that is already in the delay line. The later
select then raises the run enable at its own restart, which comes at most 27
cycles after its start, while the earlier tag arrives up to 101 cycles after
that start. The stale tag starts the window, and the select's own tag, 44
pairs later, finds the window running and is ignored.

So the miss is not tied to ``COEF_SETTLE`` = 1. It occurs at every settle
value whenever the second write lands after the earlier restart and the
second select starts before the earlier tag comes out. Release 1.1's bench
reached it only at settle 1, where its second write came after the restart.
A scratch sweep of that case with a delay of 0 to 100 cycles between the
two writes failed 73 of 105 runs on release 1.1's copy, at every settle
value, and passed all 105 with the fix.

The fix
-------

``eco12/patches/40_rtl_held_restart.patch`` restarts the delay line's fill
count at each select's start (``sweep_start``):

.. code-block:: systemverilog

   fill <= sweep_start ? '0 : (fill == 7'(DELAY_WORDS)) ? fill : fill + 7'd1;

The fill count already drops the tag and valid bit of every word read in
the first ``DELAY_WORDS`` cycles after a reset, because those words were
written before it. The same holds for the words written before a select
starts: the only restart tags they can carry belong to earlier selects, and
no window runs on their pairs, since a select starts only after adaptation
has stopped and every drain and update has ended. Margins: an earlier
select's tag is written at least 2 cycles before the next start (mark at
beat 0 + 8 + ``COEF_SETTLE``, at most 27 cycles after its own start, plus
``EQ_LAG`` of at most 15, against 44 cycles between starts), and the
select's own tag at least 14 cycles after it.

This is the smallest form. The tag cannot be withdrawn once it is in the
memory, so the choice is between telling stale tags from current ones when
they arrive and dropping them on the way. Telling them apart needs new
state, a count of tags in flight (two flops, and wrong for good if a tag
is lost to an ``EQ_LAG`` write while one is in flight) or a generation bit
carried through the hold buffer and the memory. Dropping them reuses the
fill count and its compare. No flop is added.

The stated count
----------------

Synthesis of release 1.2's copy (78,098 cells) and of release 1.1's differ
in the fill count's next-state logic: release 1.2 builds one new term,
``rst_n & ~sweep_start``, from an OR2 of the QN outputs of
``u_update.sweep_start_q`` and ``reset_update_n`` and an AND2 with the
capture reset, and uses it where release 1.1 uses the capture reset. An
equivalence run between the two synthesized netlists ended inconclusive on
its time budget, and its diagnosis named the seven ``u_capture.fill``
registers as the only differing points, with the new AND2's net as the one
change that mends all.

Release 1.1's layout builds each fill bit's next value in one gate that
takes the capture reset (``net2628``, after its buffers) as an AND term, at
eight pins on seven gates. The same term there is one OA21, Y = (A1 | A2)
& B with A1 and A2 on the two QN nets and B on ``net2628``. The
saturation compare that ``read_ok`` shares keeps the plain reset, because
``read_ok`` does not restart. Stated before the ECO stage was run, and set
as the configuration's goals:

==================  =====  ==============================================================
Figure              Count  Derivation
==================  =====  ==============================================================
cells added         1      the OA21
cells removed       0      the fill under the OA21 is not counted
cells moved         0      the OA21 takes the place of fill of its own width
cells resized       0      nothing is resized
nets rerouted       4      ``net2628`` (eight loads move to the OA21, which is a new load),
                           the two QN nets (each gains the OA21), and the OA21's own net
==================  =====  ==============================================================

The ECO stage
-------------

The script finds the seven fill registers, the two reset registers and
``sweep_start_q`` by name, and the reset pins from the gates that drive the
fill registers' D pins, following each input back through buffers and
inverters to ``reset_capture_n``. It fails if a register is missing, if a
bit has no reset pin, or if the pins sit on more than one net. From
``build/eco12/pnr/logs/6_held_eco.log``:

.. code-block:: text

   eco: 8 reset pins on net net2628: _143597_/C _134873_/A1 _134873_/B1 _134874_/B _134875_/B _134876_/B _134878_/A _143601_/B
   eco: site (78.138, 73.980) R0, 0.4 um from the reset pins' mean, in place of 2 fill cells:
   eco:   removed FILLER_270_1427 (DECAPx2_ASAP7_75t_R)
   eco:   removed FILLER_270_1433 (FILLERxp5_ASAP7_75t_R)
   eco: 1 cell added, 2 fill cells removed, 4 nets routed: net2628 _015607_ _015253_ eco_fill_restart_n
   eco: held region (47.0, 62.0) to (89.0, 130.0)
   eco: 11706 nets held as fixed metal, 345759 shapes
   eco: 0 fill cells added after routing

The first run of the stage routed the four nets as release 1.1's stage did,
and the router, repairing one M3 spacing fault of the new ``net2628``
route, moved an untouched neighbour (``_078237_``, one M3 segment by 36 nm),
so that the sign-off's frozen check counted 5 nets rerouted. The stage now
makes every other signal net within 10 um of the four nets' pins special
for the routing run, with a copy of its wire as special wire, so that the
router takes it as fixed metal, and removes the copies afterwards without
touching the nets' own wires. The router then cleared the fault in its
second pass by moving only the new route. Its closing check of that run
counts each held via twice and is no verdict; the check after fill, with
the copies gone, found no fault. The stage takes 20 s, and two runs gave
the same ``final.def`` and ``final.v``.

No flop is added, so the scan chains, the clock tree and their lengths are
release 1.0's (24 chains of 88 to 700 flops), and the scan-shift check
passed on every chain.

Timing at the endpoints that the fix touches
--------------------------------------------

The router's timer in the ECO stage, before on release 1.1's database and
parasitics and after on the ECO's extraction (ps; the paths through a net
are the worst through its driver):

========================================  ===============  ===============  ===============  ===============
Endpoint or net                           setup SS         hold SS          setup FF         hold FF
========================================  ===============  ===============  ===============  ===============
``u_capture.fill[0]/D``                   228.0 / 176.8    105.3 / 105.3    460.9 / 437.0    42.3 / 42.3
``u_capture.fill[1]/D``                   203.2 / 160.8    106.5 / 106.5    447.2 / 428.4    41.4 / 41.4
``u_capture.fill[2]/D``                   220.7 / 173.7    132.9 / 132.9    453.2 / 434.7    55.2 / 55.2
``u_capture.fill[3]/D``                   221.4 / 174.4    132.5 / 132.5    453.7 / 435.3    54.5 / 54.5
``u_capture.fill[4]/D``                   210.5 / 163.5    136.7 / 136.7    449.0 / 430.5    56.4 / 56.4
``u_capture.fill[5]/D``                   210.4 / 163.6    115.7 / 115.7    452.5 / 431.1    48.0 / 48.0
``u_capture.fill[6]/D``                   213.3 / 172.0    133.8 / 133.8    451.5 / 433.6    54.3 / 54.3
through ``net2628``                       125.1 / 134.4    270.9 / 271.1    415.8 / 420.8    123.0 / 123.5
through ``_015607_`` (sweep QN)           405.2 / 284.5    83.8 / 106.4     545.1 / 487.1    31.1 / 43.2
through ``_015253_`` (update reset QN)    63.1 / 37.7      84.9 / 112.4     343.0 / 330.3    43.2 / 55.1
through the OA21's net                    new: 160.8       new: 135.6       new: 428.4       new: 64.8
========================================  ===============  ===============  ===============  ===============

The worst path through the new gate runs from ``reset_capture_n`` to
``u_capture.fill[1]``, with 160.8 ps to spare at SS. ``sweep_start_q`` and
``reset_update_n`` sit 45.5 and 42.3 um from the gate, and the paths from
``reset_update_n`` have the least margin of the touched nets (37.7 ps at
SS). The worst slacks of the design did not move.

Sign-off
--------

r25 ran the whole sign-off of ``signoff/nahanni_adp_eco12.toml`` with
``--record`` on this build, 4 jobs on CPUs 0-9, in 1,729 s:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 33 s
   PASS  size         2 of 2 items passed, 36 s
   PASS  structure    7 of 7 items passed, 44 s
   PASS  design       14 of 14 items passed, 58 s
   PASS  frozen       6 of 6 items passed, 115 s
   PASS  equiv        6 of 6 items passed, 192 s
   PASS  lvs          7 of 7 items passed, 206 s
   PASS  coverage     5 of 5 items passed, 342 s
   PASS  grid         9 of 9 items passed, 350 s
   PASS  crossings    7 of 7 items passed, 706 s
   PASS  electrical   13 of 13 items passed, 708 s
   PASS  parasitics   3 of 3 items passed, 708 s
   PASS  slack        36 of 36 items passed, 710 s
   PASS  corners      11 of 11 items passed, 710 s
   PASS  power        5 of 5 items passed, 711 s
   PASS  rtl          6 of 6 items passed, 853 s
   PASS  routing      5 of 5 items passed, 941 s
   PASS  bench        17 of 17 items passed, 942 s
   PASS  ir           3 of 3 items passed, 994 s
   PASS  macros       19 of 19 items passed, 1202 s
   PASS  gatesim      24 of 24 items passed, 1363 s
   PASS  exceptions   3 of 3 items passed, 1370 s
   PASS  clocks       22 of 22 items passed, 1370 s
   PASS  constrained  19 of 19 items passed, 1370 s
   PASS  sdc          22 of 22 items passed, 1370 s
   PASS  drc          3 of 3 items passed, 1519 s
   PASS  mutants      2 of 2 items passed, 1614 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       1 of 1 items passed, 105 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nahanni_adp_eco12: 31 passed; not applicable: antenna, levels, record

Frozen figures and goals, and the fault:

==================  =========  ===
Figure              Goal       r25
==================  =========  ===
cells added         at most 1  1
cells removed       0          0
cells moved         0          0
cells resized       0          0
nets rerouted       at most 4  4
==================  =========  ===

.. code-block:: text

   faults | held_select_stale_restart | pass | caught by bench:run/test=held_select:
     BENCH FAIL held_select: 1873 mismatches, after: MISMATCH cycle 21928: update 0 of zone 13:
     last beat in cycle 21928, not in its cycle 21972

Before and after
----------------

Release 1.1's figures are those of its release run (record Release 1.1);
release 1.2's are r25's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - setup slack, func SS / TT / FF (ps)
     - +9.2 / +122.3 / +152.3
     - +9.2 / +122.3 / +152.3
   * - hold slack, func SS / TT / FF (ps)
     - +18.1 / +10.1 / +6.0
     - +18.1 / +10.1 / +6.0
   * - setup slack, shift SS (ps)
     - +468.7
     - +468.7
   * - power, workload at TT (mW)
     - 179.52
     - 179.52
   * - static IR drop, worst net
     - 1.457%
     - 1.457% (VSS), 1.450% (VDD)
   * - cell area (um\ :sup:`2`)
     - 14,009.1
     - 14,009.2
   * - wire length (um)
     - 657,157
     - 657,217

The ECO's netlist is equivalent to release 1.2's patched RTL (the
project's own run and the sign-off's rtl check) and to its synthesized
netlist (the sign-off's equiv check). ``ADC DOUT`` slack in the flow's
timing: +308.7 ps setup at SS and +551.9 ps at FF (``DOUT[19]``), +239.1
and +53.5 ps hold (``DOUT[23]``), against +308.6, +551.8, +239.1 and +53.5
in release 1.1.

The testbench
-------------

``eco12/patches/50_bench_held_every_settle.patch`` adds the test
``held_select``. For each ``COEF_SETTLE`` value from 1 to 15 it issues a
select behind an update and places a second ``ZONE`` write against that
select's beats, so that it acts (a) before the select ends, (b) after its
restart, inside its clearing, and (c) just after its clearing. It fails if
a case did not occur, or if the second zone's first window does not start
at its own restart pair. To hit the narrow cases it stretches one low phase
of ``apb_clk`` while the bridge is idle. All 45 cases pass on release 1.2's
copy, and release 1.1's copy fails (b) and (c) at every settle value (44
and 48 pairs early). ``make eco-held-restart`` runs it once a settle value
and passes 15 of 15 in 7 s. The sign-off's bench runs it as its twelfth
run, and the eleven others print the same results as in release 1.1.

Mutants
-------

The sign-off's mutants on release 1.2's copy catch 26 of 30 and 18 of 20
control mutants, against 27 and 18 at release 1.1. The new survivor is
mutant 27: the clock reset skips one slot of the tag hold buffer
(``u_capture.hold_tag``), which release 1.1's ``reset_clk`` caught. With
``EQ_LAG`` back at 10 after a reset, the uncleared slot is read into the
delay line 4 cycles after the release, and the earliest select starts no
sooner, so its fill restart drops that word. A scratch run that forced a
tag into the slot at the reset and passed a select on 2 to 12 cycles after
``rst_n`` rose gave the same results with and without the mutant, where
release 1.1's RTL with the mutant started the window 32 pairs early. No
legal test was found that tells it apart, so it is listed with that reason
and not answered by a test. The old survivors (16, 17, 28, 95 and 108, which
release 1.1 numbered 109) stay, with the reasons that the README gives.

Notes
-----

* Release 1.1's ``eco-equiv`` and ``eco-xcheck`` call synthesis again
  without the patched constraint files, so their content stamp changes and
  the patched copy is synthesized again with release 1.0's constraints,
  which gives a slightly different netlist. Release 1.2's targets name the
  same files as its synthesis step. Release 1.1's targets are left as they
  were built.
* The four-state simulator fails the bench's ``workload`` and
  ``preamble_2t`` runs on unknown coefficient reads and on reading the test
  case files, with release 1.1's bench as well. The sign-off runs the bench
  in its own simulator, where both pass.
