r40: the bench fails a run that breaks the firmware rule, in both simulators
============================================================================

Firmware must write all N coefficients of an entry before it first selects
it (interface specification, Coefficient memory), because the memories are
not reset. Run r39 made every run of the bench follow that rule, but the
bench's model still accepted a coefficient that the run had never written,
so a run that broke the rule again would pass the sign-off's two-state
bench. The four-state simulator would catch it, but the bench's
``preamble_2t`` run could not read its case files there, and the
four-state runs were not part of CI. We changed the bench so that it fails
such a run in every simulator, made it read its case files in both
simulators, and added the twelve runs in four states to CI as ``make
fourstate``. The RTL did not change. The figures after come from commit
cdc3751 and those before from commit c50679b, at 20 and 16 taps.

The firmware rule in the model
------------------------------

The model in ``tb/adp_tb_pkg.sv`` marks each coefficient of its memory
image as known once the run has written all ten bits of it. A select took
the unknown ones into its expected set as "any value", the set seen on
``eq_coef`` was then compared only on the known coefficients, and its
values became the entry's contents from then on. A ``COEF_DATA`` read of
an unknown coefficient was not compared at all. In two states the memory
word holds some value, the block sends it, and the model learns it, so
nothing fails. In four states the unknown bits reach the update and show
up as mismatches, or fail the read's sign-extension check, as r27 found.

The model now reports a select of an entry with any coefficient never
written, and a ``COEF_DATA`` read of a coefficient never written. The
select rule is the specification's. A read of one written coefficient of
an entry that is written only in part is still allowed, since the model
knows what it must return, as in the register checks of the ``eq_lag``
runs, which write and read back the last two coefficients of entry 2 and
never select it. The model's handling of the known words is otherwise as
it was, and no check was relaxed.

We showed the check on two scratch copies of the bench in the build
folder, each run at both sizes in the sign-off's bench (``signoff run
... --only bench``, two-state) and in the four-state simulator (``make
fourstate``). In the first copy ``fill_entry`` writes every coefficient of
its entry but the last, so ten of the twelve runs select an entry that
lacks one coefficient (``reset_clk`` writes every entry in full first, and
``axi_stalls`` selects nothing). The second copy takes the background
traffic's fill of entry 63 out of ``workload``, which was r39's fault.

=============================  ======  =====================  ========================
Copy of the bench              Bench   Sign-off's bench,      Four-state runs,
                                       20 / 16 taps           20 / 16 taps
=============================  ======  =====================  ========================
entries lack one coefficient   before  17 of 17 / 17 of 17    2 of 12 / 2 of 12
entries lack one coefficient   after   7 of 17 / 7 of 17      2 of 12 / 2 of 12
entry 63 read, never written   before  17 of 17 (20 taps)     workload fails (20 taps)
entry 63 read, never written   after   16 of 17 (20 taps)     workload fails (20 taps)
=============================  ======  =====================  ========================

The sign-off's bench counts the twelve runs and five items of its own, so
7 of 17 means that the same ten runs fail as in four states. Before the
change the four-state runs failed the first copy only through the unknown
bits that the update spread (239 mismatches in ``workload`` at 20 taps),
and the two-state bench passed it. Now every failing run starts with the
select:

.. code-block:: text

   fail run/test=workload: BENCH FAIL workload: 1 mismatches, after: MISMATCH cycle 5145: select of entry 7 with 1 of its 45 coefficients never written
   MISMATCH cycle 4333: select of entry 7 with 1 of its 37 coefficients never written
   fail run/test=workload: BENCH FAIL workload: 17 mismatches, after: MISMATCH cycle 5449: read of entry 63 coefficient 31, which was never written

The first and last lines are the sign-off's bench at 20 taps, the second
the four-state ``workload`` at 16 taps.

The case files in four states
-----------------------------

``split_words`` ended a word at a space, a tab, a newline or ``"\r"``. The
four-state simulator reads that escape as the letter r, so every case file
line was cut at each r, and the ``period``, ``pattern``, ``residue``,
``set`` and ``status`` lines were reported as unreadable (153 mismatches
at both sizes). The bench now finds blanks by their character codes (32,
9, 10 and 13), which both simulators read alike. ``preamble_2t`` then
passes in four states with no difference in any of its three cases at
either size:

.. code-block:: text

   NOTE case preamble_2t, residue 1: 4 sets and entry 7 against the reference model, 0 differences
   NOTE case mixed_contexts, residue 7: 4 sets and entry 7 against the reference model, 0 differences
   NOTE case marginal_step, residue 0: 4 sets and entry 7 against the reference model, 0 differences

These are the 20-tap lines; at 16 taps ``mixed_contexts`` restarts at
residue 8.

Four-state runs in CI
---------------------

``make fourstate`` compiles and runs each entry of the design file's
bench plusargs on the RTL, with the design file's defines, the memory
models and the kit's cell models, timing checks off and
``+period_ns=0.68965``, as the project's own RTL tests call the simulator.
A run passes only if the simulator exits with 0, the log has ``BENCH
PASS`` and no ``BENCH FAIL``, and it ends within 600 s. The target fails
if any run fails, and it was seen to fail on the bench before the blank
fix (11 of 12, ``preamble_2t``), with a simulator command that does not
exist (0 of 12, exit 127) and with a time-out of 2 s (10 of 12, exit 124
for ``reset_clk`` and ``held_select``). CI runs it for each configuration
after the mutants, and ``make signoff`` among the project's own checks.

On CPUs 0 to 3, with none of our other runs beside them, the twelve runs
took:

==============  =======  =======
Run             20 taps  16 taps
==============  =======  =======
workload        1 s      1 s
preamble_2t     2 s      1 s
eq_lag_4        1 s      1 s
eq_lag_15       1 s      1 s
zone_change     1 s      1 s
reset_clk       8 s      6 s
reset_apb       2 s      0 s
reset_axi       0 s      1 s
drain_edges     2 s      1 s
marginal_step   1 s      1 s
axi_stalls      0 s      0 s
held_select     4 s      3 s
``fourstate``   25 s     20 s
==============  =======  =======

Each run's time is counted in whole seconds and holds the simulator's own
compile. The last row is the whole target, which passed 12 of 12 at both
sizes.

CI took about 20 minutes at 00ccf73 with both configurations side by side
on 15 CPUs, so the new step adds well under a minute to each
configuration's list. CI as a whole was not run here.

Sign-off groups
---------------

Each row is ``signoff run signoff/NAME.toml --only GROUP -j 4`` on CPUs 0
to 3, with its own ``--out`` in the build folder. The faults are the two
``[[fault]]`` entries of each sign-off file, each of which the bench must
fail.

============================  =========================  =========================
Check                         20 taps, before / after    16 taps, before / after
============================  =========================  =========================
lock, design, bench           17 of 17 / 17 of 17        17 of 17 / 17 of 17
bench simulation time         4.9 s / 8.4 s              3.7 s / 6.1 s
coverage, lines, branches     100%, 100% / 100%, 100%    100%, 100% / 100%, 100%
mutants, all                  26 of 30 / 26 of 30        27 of 30 / 27 of 30
mutants, control              18 of 20 / 18 of 20        18 of 20 / 18 of 20
faults caught                 2 of 2 / 2 of 2            2 of 2 / 2 of 2
============================  =========================  =========================

.. code-block:: text

   PASS  bench        17 of 17 items passed, 94 s
   PASS  coverage     5 of 5 items passed, 125 s
   PASS  mutants      2 of 2 items passed, 460 s
   pair_sum_early pass caught by bench:run/test=workload: BENCH FAIL workload: 162 mismatches
   held_select_stale_restart pass caught by bench:run/test=held_select: BENCH FAIL held_select: 1873 mismatches

These are the 20-tap lines after the change. The same mutants survive as
before: 16, 17, 27, 28, 95 and 108 at 20 taps, and 16, 24, 25, 95 and 107
at 16 taps. The faults fail the same runs with the same counts as before
and as in r39 (162 and 1,873 mismatches at 20 taps, 129 and 1,460 at 16).
The simulation time is the sign-off's own figure for all twelve runs. The
machine carried a load of about 9 during the runs after the change, and
the two bench binaries run in turn on one CPU gave the same times within
that noise (``reset_clk`` 2.4 to 4.3 s of CPU before and 2.5 to 2.6 s
after, ``workload`` 0.12 to 0.13 s in both), so the change costs no
measurable time.

The ID register of release 3.1
------------------------------

From release 3.1 on the ID register reads 0x4E41 in [31:16], ``TAPS`` in
[15:8] and the layout revision 0x02 in [7:0], so 0x4E41_1402 for the block
and 0x4E41_1002 for the derivative. The head stays at release 3.0's
0x4E41_0001. The bench's change is
``eco/patches/20_bench_id_taps_revision.patch``, one line of
``tb/adp_tb_pkg.sv`` that builds ``ID_VALUE`` from ``TAPS``, so one patch
serves both sizes. The model in ``model/`` is not part of it, since
neither the bench nor the case generator reads its ID. In a copy of the
tree the patch applied with ``patch -p1 --fuzz=0``, and with the RTL's
one-line change of ``BLOCK_ID`` in ``rtl/adp_regs.sv`` (which sees
``TAPS`` through its import of the package) the bench passed 17 of 17 in
the sign-off's bench and 12 of 12 in ``make fourstate``, at 20 and at 16
taps. Either change alone fails ``workload`` in four states at its first
ID read, at both sizes. The first line below is the bench's change without
the RTL's at 20 taps, the second the RTL's without the bench's at 16:

.. code-block:: text

   MISMATCH cycle 174: APB read of 000 gave 4e410001, expected 4e411402 (mask ffffffff)
   MISMATCH cycle 174: APB read of 000 gave 4e411002, expected 4e410001 (mask ffffffff)

Open and not checked
--------------------

* CI as a whole was not run, so its time with the new step is an estimate.
* The gate-level runs (``gatesim``) and the power run were not repeated.
  The bench's stimulus and timeline are unchanged, and only the model's
  new reports can add a mismatch.
* The interface specification still gives the ID register's reset value
  as 0x4E41_0001, and the model's register table keeps it. Both change
  with release 3.1.
