r27: the bench in the four-state simulator, and two edges of the select
=======================================================================

Release 1.2's record noted that the four-state simulator fails the bench's
``workload`` and ``preamble_2t`` runs. We ran both again on the mainline
RTL, which equals release 1.2's copy, with the settings of ``make
eco-held-restart`` (the kit's cell models, timing checks off, ``clk`` at
0.68965 ns), traced every unknown back to where it starts, and ran the
other ten runs with a monitor on ``eq_coef`` and ``apb_prdata``. The
second half of this record pins two cycles of the head/zone select that
the interface specification left open. Neither the RTL nor the bench was
changed.

The bench's runs
----------------

===============  =======  ===================================  ===============================
Run              Result   Unknown ``COEF_DATA`` reads          Beats with unknown bits
===============  =======  ===================================  ===============================
``workload``     fails    17, all of entry 63                  0
``preamble_2t``  fails    0                                    0
``reset_clk``    passes   0                                    1,116 (62 entries, 18 beats each)
the other nine   pass     0                                    0
===============  =======  ===================================  ===============================

In ``workload`` every mismatch is the same line:

.. code-block:: text

   MISMATCH cycle 5551: coefficient read xxxxxxxx is not sign-extended

The bench's background traffic (``tb/nahanni_adp_tb.sv``, line 767) points
``COEF_ADDR`` at entry 63 and reads ``COEF_DATA``, and the run writes entry
63 nowhere. The model accepts any value for a word that it has never seen,
but the sign-extension check on lines 739 and 740 compares with ``!==`` and
so fails on unknown bits. The unknown goes back through the bridge's
response register, the register file's sign extension, the coefficient
store's read field and the read data of ``u_ram_low`` and ``u_ram_high`` to
word 63 of both memories, which was never written in the run (no write
enable at address 63 from time zero) and was all unknown at its end. The
RTL returns what the entry holds, so the fault is the bench's own. The
sign-off runs the bench in a two-state simulator, where the word holds
known bits, and the run passed there at release 1.2 (r25).

``preamble_2t`` has no unknown read. It fails reading the directed case
files:

.. code-block:: text

   MISMATCH cycle 16884: tests/cases/preamble_2t.txt: unreadable line period 2
   BENCH FAIL preamble_2t: 153 mismatches

``split_words`` (line 977) ends a word at ``"\r"`` among other characters.
The four-state simulator and Icarus Verilog 13 read that literal as the
letter r (code 114), and Verilator as a carriage return (13). So every word
is cut at each r, and the lines that begin with ``period``, ``pattern``,
``residue`` and ``write`` fall through to the unreadable case. The octal
form ``"\015"`` gives 13 in all three. A scratch copy of the bench with it
in place of ``"\r"``, kept in the build folder, passed ``preamble_2t`` in
the four-state simulator with 0 differences in each of its three cases. The
bench is locked, so both runs stay open with these causes.

Unknown coefficients on ``eq_coef``
-----------------------------------

``reset_clk`` passes, but 1,116 of its beats carry unknown bits. Its
``mark_entries`` writes only coefficients 24 and 25 of every entry, so each
word keeps its other fields as the memory held them, and
``select_every_zone`` then sends every entry twice. All entries but 3 and
17, which it writes in full, go out with unknown coefficients, 9 beats a
select. The bench's model takes the words it has never seen from the first
sweep, and its compare does not fail on unknown bits.

So the block sends unknown coefficients to the equalizer whenever a select
loads a coefficient that was never written. None of the other eleven runs
sent a beat with an unknown bit. We left the RTL as it is. The memories are
not reset and keep their contents through a ``clk`` reset, which is what
lets a select restore a zone's adapted set after that reset (Design review
results, R4). A written word can therefore not be told from an unwritten
one by any state that a reset defines, and defining the words at power-up
would need an input or a command that the interface does not have. The
interface specification now gives the rule (Coefficient sets, Coefficient
memory): a select sends its entry as the memories hold it, an unwritten
coefficient goes out with whatever bits the memory holds, and firmware
writes all N coefficients of an entry before its first select.

The four-state reset check now also samples ``eq_coef`` in every cycle with
``eq_coef_valid`` high, since its bench writes entry 5 in full before it
selects it. On a copy of that bench without the entry's load it fails, and
the check as it was passed the same input:

============================================  ======  ============================
Bench                                         Result  Line
============================================  ======  ============================
before, entry 5 written                       PASS    98,097 samples, none unknown
before, entry 5 not written                   PASS    64,122 samples, none unknown
now, entry 5 written (RTL and both netlists)  PASS    98,133 samples, none unknown
now, entry 5 not written                      FAIL    36 unknown of 64,158 samples
============================================  ======  ============================

The netlists were this build's synthesis and the routed netlist that the
layout flow made from it here (``make xcheck-routed``, 9 minutes on one CPU
with the layout). The other three lines are from the RTL.

The select's clearing and the cancelled restart
-----------------------------------------------

``tests/select_bounds_tb.sv`` (``make select-bounds``) places a ``ZONE``
write in a window's drain, so that its select waits for the window's update,
and a second write at a chosen cycle of that select. The ``apb_clk`` edge
that ends the setup phase is moved into the middle of a ``clk`` cycle, and
the write takes effect in the cycle that begins at edge 4. It runs six
cases, at ``COEF_SETTLE`` 1, 8 and 15, with the second write in cycle
B\ :sub:`last` + ``COEF_SETTLE`` - 2 and one cycle later. It reads the
update unit's restart mark, run enable and clearing flag by name, and
checks the beats at the port. With beat 0 of the held select in cycle *b*:

* the select starts in cycle *b* - 4 and clears in the 43 cycles after it,
  *b* - 3 to *b* + 39, and the select held behind it has its beat 0 in
  cycle *b* + 44, in all six cases;
* a write in cycle B\ :sub:`last` + ``COEF_SETTLE`` - 2 cancels the
  restart, so no restart mark is made and adaptation never runs. A write
  one cycle later finds the restart made in cycle
  B\ :sub:`last` + ``COEF_SETTLE`` - 1, and adaptation runs for that one
  cycle.

.. code-block:: text

   NOTE settle 1, write in the last cancelling cycle: beat 0 in cycle 20505, clearing in cycles 1 to 43 after the start, held beat 0 44 cycles later, 0 restarts
   NOTE settle 1, write one cycle later: beat 0 in cycle 22900, clearing in cycles 1 to 43 after the start, held beat 0 44 cycles later, 1 restarts
   SELECT BOUNDS PASS, 6 cases

The interface specification now gives both cycles (Head/zone select, and
its row in Where requests meet). No port shows whether the restart was
cancelled. On a copy of the RTL whose restart ignores a write in its own
cycle, the bench's ``held_select`` and ``zone_change`` runs still pass, so
the test reads the restart mark by name. It failed on each of three
mutated copies of the RTL in the build folder:

====================================================  ====================================================
Copy                                                  Result
====================================================  ====================================================
clearing one cycle longer (``SWEEP_LAST`` + 1)        12 errors: 44 clearing cycles, held beat 0 at *b* + 45
clearing one cycle shorter (``SWEEP_LAST`` - 1)       12 errors: 42 clearing cycles, held beat 0 at *b* + 43
restart not cancelled by a write in its own cycle     3 errors, one at each settle value
====================================================  ====================================================

The test takes 0.8 s on one CPU, and the four-state check (``make
xcheck``) 4 s on the RTL and the synthesized netlist.

Not done
--------

* The edge-5 case of a write, where the request synchronizer misses edge 1,
  was not run. A simulation without timing cannot miss an edge, so the
  cycle follows from the edge-13 rule for beat 0.
* A ``ZONE`` write that takes effect in the very cycle in which a held
  select starts is taken by that select, which loads the new zone, and is
  held as well, so the same zone is loaded and sent twice, 44 cycles apart.
  A write one cycle earlier collapses into the select, and a write one
  cycle later is held. This came from a scratch run at ``COEF_SETTLE`` 1,
  and the specification's row for writes before a held select starts does
  not cover it yet.
* The bench's twelve runs in the sign-off were not repeated, since neither
  the RTL nor the bench changed.
