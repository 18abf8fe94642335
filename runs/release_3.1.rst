Release 3.1: the release build at ab31f72
=========================================

A fresh clone of commit ``ab31f72e3b93467b6f57eb344e912bf2067ac42d``, with
``build`` linked to an empty cache folder, ran ``make release`` on 15 CPUs
from 08:02:30 UTC on 2026-12-23, in 11,229 s. CI ran on CPUs 0-4 at low
priority during the first 52 minutes.

.. code-block:: text

   releases: PASS, 5 of 5 rebuilt with equal files, in 2239 s
   nahanni_adp_t16 inputs: 21 passed, 0 failed (4,109 s)
   SIGNOFF PASS nahanni_adp_t16_eco: 32 passed; not applicable: antenna, levels
   nahanni_adp_t16 sign-off command: 4 passed, 0 failed
   nahanni_adp inputs: 22 passed, 0 failed
   merged library: 383 cells from 609 definitions, 226 names defined in more than one file, 0 of them with different content
   SIGNOFF PASS nahanni_adp_eco: 32 passed; not applicable: antenna, levels
   nahanni_adp sign-off command: 4 passed, 0 failed

Both configurations built release 3.0's layout again and found its final
DEF and netlist equal to release 3.0's. Each ECO's final DEF and netlist
equal trial r44's byte for byte:

===================  ==========================================================
File                 SHA-256
===================  ==========================================================
block DEF            0e4b70084eaca11999c36fc8117184c80d0b418c3cdfc8dd44e5e96259951258
block netlist        4d50de733e727dff20186be894c15da2905436cd6d1df1c2ebda59abfa9a7e1e
derivative DEF       d39e8837ffc2c28a5d94101685a536f64ee7eaa694c18cd9d8568b5c5b6f2be0
derivative netlist   7459410d366f72e6cd404283ddec0e3fc18bf29f8796080df9a16d1ce0cb5320
===================  ==========================================================

==========================  ===================  ===================
Figure                      ``nahanni_adp_eco``  ``nahanni_adp_t16_eco``
==========================  ===================  ===================
setup SS                    +4.80 ps             +7.79 ps
hold FF                     +7.87 ps             +7.04 ps
power at TT                 167.87 mW            148.93 mW
nets rerouted (goal)        47 (47)              42 (42)
cells added, moved          0, 0                 0, 0
==========================  ===================  ===================

The derivative's hand-off rows were within +0.001 ps of the sign-off's, and
its models passed ``make eco-handoff-model-compare`` with the 90% fault
refused. Only the summary lines were read for the block's comparisons,
which passed.
