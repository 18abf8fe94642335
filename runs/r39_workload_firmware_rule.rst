r39: the bench writes every coefficient set before it reads or selects it
=========================================================================

The interface specification says that firmware writes all N coefficients of
an entry before it first selects it (Coefficient memory), because the
memories are not reset and an unwritten coefficient holds whatever the
memory held at power-up. Two runs of the bench broke that rule, and both
passed in the sign-off only because its two-state simulator gives every
memory bit a known value. We changed the bench so that every run writes
each entry in full before it reads or selects it, and ran the bench, its
gate-level runs, coverage, mutants, the faults and the workload's power
again at 20 and 16 taps. The
figures below come from commit de3ef90 (after) and from commit 1fb402c,
where we started (before). The RTL did not change.

Cause and fix
-------------

``workload`` fills and selects entry 7, and then starts its background
register traffic (``background_traffic`` in ``tb/nahanni_adp_tb.sv``). One
in six of that task's accesses pointed ``COEF_ADDR`` at entry 63 with a
random index and read ``COEF_DATA``. Nothing in the run wrote entry 63, so
in the four-state simulator each of these reads returned unknown bits and
failed the sign-extension check, as run r27 found:

.. code-block:: text

   MISMATCH cycle 5551: coefficient read xxxxxxxx is not sign-extended
   BENCH FAIL workload: 17 mismatches

The background task now writes its entry in full with ``fill_entry`` before
its first access, and the entry has a name (``BACKGROUND_ENTRY``). We put
the write there, rather than ahead of the select, so that the run keeps
its timeline. The update count still decides where the run ends, and at 20
taps both versions accumulate 12,158 pairs in 5 windows and send 6 sets
with the same throughput, drain and AXI figures.

``reset_clk`` was the other run. Its ``mark_entries`` wrote only
coefficients 24 and 25 of each entry, one in each memory, and
``select_every_zone`` then selected all 64 entries, twice. Only entries 3
and 17 were written in full. The run passed in both simulators, because
the model accepts a coefficient that it has never seen, but in the
four-state simulator 62 entries went out on ``eq_coef`` with unknown bits.
``fill_every_entry`` now writes all coefficients of every entry with random
values over the whole 10-bit range, so each entry's two memory words still
differ from every other entry's for the select sweep. The model's
tolerance of unseen coefficients stays as it was, and no check was changed.

The other ten runs already followed the rule. Each fills its entries with
``fill_entry`` (entries 2, 4, 5, 9, 12, 11, 21, 20, 30, 6, 13, 22), or
from its case file's preload line (entry 7 in ``preamble_2t``), before the
first select, and ``axi_stalls`` selects nothing. The register checks of
the ``eq_lag`` runs write the last two coefficients of entry 2 and read back
only those two, and never select that entry.

Four-state runs
---------------

Each run was compiled and run on the RTL with the settings of the project's
own RTL tests (the simulator as ``ERROR_LAG_SIM`` in the tools' make
include gives it, timing checks off, the kit's cell models and the memory
models), with ``+test=NAME +period_ns=0.68965`` and the design file's
defines. A scratch monitor beside the bench, not part of the repository,
counted the ``eq_coef`` beats with an unknown bit and the APB reads with
unknown data.

==============  ==================================  ==================================
Run             20 taps, before / after             16 taps, before / after
==============  ==================================  ==================================
workload        FAIL, 17 unknown reads / PASS       FAIL, 22 unknown reads / PASS
preamble_2t     FAIL, 153 mismatches / the same     FAIL, 153 mismatches / the same
reset_clk       PASS, 1,116 unknown beats / PASS,   PASS, 992 unknown beats / PASS,
                none                                none
the other nine  PASS / PASS, none unknown           PASS / PASS, none unknown
==============  ==================================  ==================================

``preamble_2t`` still fails for the cause that r27 found. The bench ends a
word at ``"\r"``, which this simulator reads as the letter r, so the case
file's ``period``, ``pattern``, ``residue``, ``set`` and ``status`` lines
are cut apart and reported as unreadable (29 of its 30 mismatch lines at
both sizes). It has no unknown read and no unknown beat. The octal form
``"\015"`` would mend it, as r27 showed on a scratch copy, and was not part
of this change.

Sign-off groups
---------------

Each row is ``signoff run signoff/NAME.toml --only GROUP`` with its own
``--out``, three jobs on three CPUs. We ran the bench before and after.
The coverage and mutant figures before are those of release 2.0's run for
the block and of run r36 for the derivative, on the same RTL. The faults
are the two of the sign-off files, each of which the bench must fail.

============================  ===============================  ===========================
Check                         20 taps, before / after          16 taps, before / after
============================  ===============================  ===========================
lock, design, bench           17 of 17 / 17 of 17              17 of 17 / 17 of 17
bench simulation time         3.8 s / 5.4 s                    2.5 s / 4.9 s
coverage, lines, branches     100%, 100% / 100%, 100%          100%, 100% / 100%, 100%
mutants, all                  26 of 30 / 26 of 30              27 of 30 / 27 of 30
mutants, control              18 of 20 / 18 of 20              18 of 20 / 18 of 20
faults caught                 2 of 2 (release 2.0) / 2 of 2    2 of 2 (r36) / 2 of 2
gatesim                       24 of 24 in 718 s / 24 of 24     not run / 24 of 24 in 892 s
                              in 870 s
============================  ===============================  ===========================

.. code-block:: text

   PASS  bench        17 of 17 items passed, 72 s
   pair_sum_early pass caught by bench:run/test=workload: BENCH FAIL workload: 162 mismatches
   held_select_stale_restart pass caught by bench:run/test=held_select: BENCH FAIL held_select: 1873 mismatches

The same mutants survive as before at both sizes: 16, 17, 27, 28, 95 and
108 at 20 taps, and 16, 24, 25, 95 and 107 at 16 taps, where the numbers
differ but the changes are the same. The README gives the reason why no
test tells each of them apart, and no test was added here. At 16 taps the
faults fail the same runs with the same counts as in r36 (129 and 1,460
mismatches). The simulation times are the sign-off's own figure for all
twelve runs. Writing all 64 entries in ``reset_clk`` takes 2,752 more APB
writes at 20 taps (2,240 at 16), about 1.5 s more at 20 taps and well
within the bench's 40 s. The 16-tap run after shared its CPUs with a power
run, so its time reads high.

The gate-level runs (``gatesim``) repeat every run on the synthesized and
the routed netlist from three random starts and from all ones. We ran them
on the routed netlists of the power runs below, and on netlists that
synthesis wrote here at three threads from the same RTL (75,583 and
65,077 cells by its count, as at release 2.0 and r34). They show the
longer ``reset_clk`` most, since it now simulates 277 us at 20 taps
instead of 85 us. On the routed netlist each of its four runs took about
155 s against 50 s before, and the check as a whole took 870 s against
718 s at 20 taps, with the sum of the run times going from 1,042 s to
1,485 s. At 16 taps the check passed in 892 s, with ``reset_clk`` at
240 us and 138 to 151 s a run on the routed netlist. We did not run it
there before the change.

.. code-block:: text

   - Verilator: $finish at 277us; walltime 153.325 s; speed 1.809 us/s
   PASS  gatesim      24 of 24 items passed, 870 s

Power
-----

The sign-off's power check runs the bench's ``workload`` on the routed
netlist with extracted parasitics at TT. We copied the routed layouts into
the build folder: release 2.0's for the block (its final DEF and netlist
equal release 2.0's hashes in ``tests/cases/releases.csv``) and run r36's
for the derivative, with the power sources that the floorplan step wrote,
which equal the committed sources files.

===================  =========================  =========================
Figure               20 taps, before / after    16 taps, before / after
===================  =========================  =========================
power                167.915 / 167.917 mW       148.970 / 148.971 mW
registers            27.718 / 27.719 mW         23.204 / 23.205 mW
clock tree, gates    11.002 / 11.002 mW         10.033 / 10.033 mW
combinational logic  24.627 / 24.628 mW         21.641 / 21.642 mW
macros               104.568 / 104.568 mW       94.091 / 94.091 mW
workload             12,293.7 / 12,293.7 ns     11,733.5 / 11,733.5 ns
energy               2,064.30 / 2,064.32 nJ     1,747.93 / 1,747.94 nJ
===================  =========================  =========================

.. code-block:: text

   PASS  power        5 of 5 items passed, 516 s
   figures: power_mw=167.92

Before and after come from the same layouts and the same command, and agree
with the recorded figures, 167.915 mW for the block (release 2.0) and
148.97 mW for the derivative (r36). The workload's power moves by 2 uW at
20 taps and 1 uW at 16 taps. The run is as long as before, and the
coefficient writes (45 at 20 taps, 37 at 16) take the place of some of the
background traffic's register accesses. The macros' power is the
specification's figure for each memory and the ADC's Liberty leakage,
which do not follow the accesses, so the extra memory writes add nothing
there. The block stays within release 2.0's
goal of at most 172.0 mW.

Open and not checked
--------------------

* ``preamble_2t`` still fails in the four-state simulator, as above.
* The gate-level runs were not repeated before the change at 16 taps.
* The whole sign-off was not run, so its ``record`` check was not judged.
  The figures that it compares moved by far less than its 2%.
