r47: three faults of release 3.1 mended, and both configurations laid out again
===============================================================================

Release 3.1's RTL had three faults, in both configurations. Each is mended
in ``rtl/``, each has a test in the bench that fails on release 3.1's code,
and both configurations were laid out once from synthesis for all three.
Release 3.1's ``ID`` patch was rolled into ``rtl/`` and ``tb/`` with the
layout revision 0x03.

The faults
----------

*APB response across a ``clk`` reset.* The reset put the bridge's ``clk``
side to idle and dropped its acknowledge. With the request still high and
``stale`` set, the second edge of the reset loaded the unreset response
register with 0 and the error bit, while the APB side could still load it
on the acknowledge that it had already taken. In silicon the 33 flops can
then take a mix. The reset now keeps a raised acknowledge, and the state
that holds it, until the request falls, so the response stays as it was
from the acknowledge's rise until the APB side has taken it. An access that
the ``clk`` logic has answered completes normally, and any other pending
access still completes with ``apb_pslverr`` after the release. The crossing
waivers of ``u_apb_bridge.response_*`` and the comment in the crossing
constraints now give that reason. The interface specification's APB timing
gives both outcomes, and the next access is no longer taken early, since
the reset does not shorten the handshake.

*A ``COEF_DATA`` write in a window's last four pairs.* The update unit takes
a coefficient access while no drain is busy. A write to the active entry
stopped adaptation only when its read-modify-write ended, four cycles later,
so a write taken at window positions 2,043 to 2,046 let the window's last
pair be counted: the window drained and counted, and the update was dropped
because the set was invalid. The window unit now raises ``window_closing``
over the window's last five positions, and the update unit takes no access
then. A write that is taken stops the window before its last pair, and one
that reaches the ``clk`` logic at pair time *s*\ :sub:`k` + 2,044 or later
waits until the update has been sent. The interface specification gives
that pair and the wait bound N + B + 128.

*A ``ZONE`` write in the cycle a held select starts.* The pending flag took
the write over the start, while the start had already loaded the zone from
the register that held the new value. The start now wins, so the write
collapses into the select that takes its zone.

Tests
-----

=========================  ================================================  ==========================================
Fault                      Check                                             On release 3.1's code (sign-off's faults)
=========================  ================================================  ==========================================
response across a reset    ``reset_clk``: ``rst_n`` falling in 0.17 ns       ``BENCH FAIL reset_clk: 509 mismatches``
                           steps across a ``TARGET`` read and a
                           ``COEF_DATA`` read, 212 steps each; ``make
                           bridge-reset``: the bridge alone, 1,410 accesses
                           with the reset stepped by 0.1 ns, the response
                           register watched
coefficient write          ``drain_edges``: the write at each of the last    ``BENCH FAIL drain_edges: 4 mismatches``
                           eight pair times, ``WINDOWS``, ``LOST_PAIRS``
                           and the beats checked
``ZONE`` write at a start  ``zone_change``: the write from u - 2 to u + 2,   ``BENCH FAIL zone_change: 43 mismatches``
                           the sets, their beat 0 and the restart checked
=========================  ================================================  ==========================================

Each patch in ``tests/faults/`` puts one fault back into the head's RTL and
is a ``[[fault]]`` of both sign-off configurations. On the head the
sign-off's design, bench and faults checks passed at both sizes (faults 5 of
5 with the two earlier ones), ``make fourstate`` passed 12 of 12 runs at
both sizes, and ``make bridge-reset`` passed with 1,169 accesses answered
before the reset and 241 with the error. With the bridge's fault patched in,
the stand-alone bench failed with 4,107 errors, among them::

  ERROR bridge reset: response changed at 9450.240 ns from 374ac8b5/0 to 00000000/1 while the request was high

The bench's simulation time rose from 4.4 s to 6.1 s in all.

The layouts
-----------

Trial 1 is ``make final`` for each configuration at db4d8de, whose RTL,
constraints and flow are those of the release commit, side by side on 8 and
7 CPUs (6.5 minutes each). The flow's layout gate read:

==========================  ================  ==================
Flow figure (ps)            ``nahanni_adp``   ``nahanni_adp_t16``
==========================  ================  ==================
setup SS / TT / FF, func    +12.6 / +114.6    +7.5 / +150.3
                            / +144.9          / +211.9
hold SS / TT / FF, func     +17.9 / +11.9     +16.6 / +12.8
                            / +7.5            / +7.6
setup SS, shift             +472.8            +422.7
wiring faults, hold below   0, 0              0, 0
the 5 ps margin
==========================  ================  ==================

The sign-off's groups that the layout decides (equivalence, RTL match,
structure, crossings, placement, macros, grid, routing, power, IR, DRC,
LVS, corners, parasitics, slack, clocks, electrical, SDC, constraints and
exceptions) passed on both trial layouts, run with ``--only``:

==================  ================  ==================
Sign-off figure     ``nahanni_adp``   ``nahanni_adp_t16``
==================  ================  ==================
setup, worst        +12.49 ps         +11.37 ps
hold, worst         +7.26 ps          +7.34 ps
power (workload)    168.15 mW         147.79 mW
synthesized cells   77,342            65,153
cell area           13,618 um2        11,362 um2
wire length         636,600 um        540,250 um
==================  ================  ==================

The derivative's flow reads 4 ps less setup than the sign-off. Its worst
flow path (a tap slice's product, with 41 ps of reconvergence credit) is not
the sign-off's worst, which ends at a context memory's write data. The
record check failed only on the synthesized cells (77,342 against release
3.0's 75,539), which were recorded with ``--record`` from the sign-off's
size check. The own checks passed on both layouts but the four-state bench,
which failed on ``reset_clk`` before the bench took the new rule, and the
roll-in proof, whose premise that only the tap slice differs from release
2.0's rolled-in RTL no longer holds and which left the sign-off's checks.

What the tests leave open
-------------------------

The bench's ``reset_clk`` sweep read 200 normal completions, 12 with
``apb_pslverr`` and 7 where either outcome was correct among 212 ``TARGET``
reads. Either outcome is accepted where the specification's counts of the
reset's start (the fourth or fifth edge) and of the acknowledge disagree. In
one such case the pin fell far from both edges and the RTL kept an
acknowledge that it raised at the very edge at which the reset started. The
specification now says so (at that edge or earlier), while the bench still
accepts either outcome there. The bench's branch that accepts either outcome
for the access after a swept read never ran, because that access always
starts after ``rst_n`` has risen. The bench checks ``apb_prdata`` only on a
read without error, as the specification defines it; the stand-alone bench
checks the error's zero word. In ``drain_edges`` the cases at
*s* + 2,040 to 2,043 behave the same with and without the fault, so only the
four later ones catch it, and in ``zone_change`` the cases at u - 2 and
u - 1 pass with the fault.
