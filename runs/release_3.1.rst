Release 3.1: the release builds at ab31f72 and 8a202bb
=======================================================

A fresh clone of commit ``8a202bb4272a3626cea054b73d32ac7e692253ac``, with
``build`` linked to an empty cache folder, ran ``make release`` on 15 CPUs
with nothing else on the machine, from 14:35:11 UTC on 2026-12-23, in
9,531 s. Releases 1.0 to 3.0 were rebuilt on CPUs 0-4 while the block (CPUs
5-9) and the derivative (CPUs 10-14) built release 3.0's layout, the ECO,
its hand-off views and every own check. The derivative's sign-off then ran
with ``--release``, the merge check of both hand-off GDS files after it,
and the block's sign-off last.

.. code-block:: text

   releases: PASS, 5 of 5 rebuilt with equal files, in 1786 s
   nahanni_adp_t16 inputs: 21 passed, 0 failed (2,394 s)
   SIGNOFF PASS nahanni_adp_t16_eco: 32 passed; not applicable: antenna, levels
   nahanni_adp_t16 sign-off command: 4 passed, 0 failed
   nahanni_adp inputs: 22 passed, 0 failed
   merged library: 383 cells from 609 definitions, 226 names defined in more than one file, 0 of them with different content
   SIGNOFF PASS nahanni_adp_eco: 32 passed; not applicable: antenna, levels
   nahanni_adp sign-off command: 4 passed, 0 failed

Each ECO's equivalence step printed the released netlist's hash and ended
EQUIVALENT, and its refusal of release 3.0's RTL ended NOT-EQUIVALENT:

===================  ==========================================================
File                 SHA-256
===================  ==========================================================
block DEF            0e4b70084eaca11999c36fc8117184c80d0b418c3cdfc8dd44e5e96259951258
block netlist        4d50de733e727dff20186be894c15da2905436cd6d1df1c2ebda59abfa9a7e1e
derivative DEF       d39e8837ffc2c28a5d94101685a536f64ee7eaa694c18cd9d8568b5c5b6f2be0
derivative netlist   7459410d366f72e6cd404283ddec0e3fc18bf29f8796080df9a16d1ce0cb5320
===================  ==========================================================

These are the files of trial r44 and of the first build at ab31f72, byte
for byte. Both configurations also built release 3.0's layout again and
found its final DEF and netlist equal to release 3.0's.

=============================  ==========================  ==========================
Figure                         ``nahanni_adp_eco``         ``nahanni_adp_t16_eco``
=============================  ==========================  ==========================
setup SS / TT / FF             +4.80 / +118.8 / +147.7 ps  +7.79 / +154.6 / +215.8 ps
hold SS / TT / FF, functional  +18.31 / +13.13 / +7.87 ps  +21.97 / +13.17 / +7.04 ps
hold SS / TT / FF, shift       +18.31 / +13.13 / +7.87 ps  +17.49 / +11.47 / +7.04 ps
scan shift setup SS            +485.9 ps                   +455.2 ps
power at TT                    167.87 mW                   148.93 mW
static IR drop, worst net      1.58%                       1.83%
nets rerouted (goal)           47 (47)                     42 (42)
cells added, removed, moved    0, 0, 0                     0, 0, 0
mutants caught, all, control   26 of 30, 18 of 20          27 of 30, 18 of 20
=============================  ==========================  ==========================

No step rebuilt a layout this time, so the derivative's inputs took
2,394 s against 4,109 s in the first build.

The first build at ab31f72
--------------------------

A fresh clone of ``ab31f72e3b93467b6f57eb344e912bf2067ac42d`` ran ``make
release`` from 08:02:30 UTC on 2026-12-23 in 11,229 s, with CI on CPUs 0-4
at low priority during its first 52 minutes. Every step passed and both
ECO configurations ended in ``SIGNOFF PASS`` (32 passed each) with the same
DEFs and netlists as above. Its ECO equivalence step, however, rebuilt
release 3.0's synthesis and layout from the patched RTL and proved the ECO
of that layout (``final.v`` 1d73e6b3... at 20 taps, 38e0ba68... at 16).
The next step put release 3.0's files back, so the sign-off read the
released files, but the release's own proof of the released netlist was
missing (record r45). That build is not a release.
