Release 3.3: the release build at b06a0bd
=========================================

A fresh clone of commit ``b06a0bd13ba4790db961c5a15ec348ac32c6cb7f``, with
``build`` linked to an empty cache folder, ran ``make release`` on 15 CPUs
from 10:17:45 UTC on 2026-12-24. Releases 1.0 to 3.2 were rebuilt on CPUs
0-4 while the block (CPUs 5-9) and the derivative (CPUs 10-14) built their
layouts from synthesis, the hand-off views and every own check. The
derivative's sign-off then ran with ``--release``, the merge check of both
hand-off GDS files after it, and the block's sign-off last. For the first
hour, two sign-off runs with ``--only`` and ``--record`` (below) ran beside
it on the same CPUs, which slowed the machine but changed no result.

.. code-block:: text

   releases: PASS, 7 of 7 rebuilt with equal files, in 4733 s
   nahanni_adp_t16 inputs: 18 passed, 0 failed (2,795 s)
   SIGNOFF PASS nahanni_adp_t16: 31 passed; not applicable: frozen, antenna, levels
   nahanni_adp_t16 sign-off command: 6 passed, 0 failed
   nahanni_adp inputs: 18 passed, 0 failed
   merged library: 378 cells from 603 definitions, 225 names defined in more than one file, 0 of them with different content
   SIGNOFF PASS nahanni_adp: 31 passed; not applicable: frozen, antenna, levels
   nahanni_adp sign-off command: 6 passed, 0 failed
   release: in 10639 s (177 minutes), make exited 0

An earlier start of the same run at b717974 was stopped after 58 minutes:
its release target passed ``--release --record`` to the sign-off, which
refuses ``--record`` in a release (``SIGNOFF ERROR: CI and releases compare
figures with the record``). b06a0bd passes ``--release`` alone, as release
3.2 did.

The final DEFs and netlists are release 3.2's, byte for byte:

===================  ==========================================================
File                 SHA-256
===================  ==========================================================
block DEF            c5dfb431de71f3d560044f71e7636e0276e2ce43ee9e9090946efb33343110d2
block netlist        020e2046249f19210bc14dd3c7fc308844ec706e91e6242d00a2c55d0e8a0acf
derivative DEF       5b1fb1af7bbbb920d62c11481947da68ecd48f8e201f4d9afc16ead36b285a85
derivative netlist   f8472e4c58e2fb2c1f7e4aa63d6494990ec4f4d8d5134a438033418742aa5203
===================  ==========================================================

Against release 3.2's release run, the hand-off manifests differ in the
three Liberty models of each configuration, which are new, and in the GDS
and the SPEF files. The SPEF files differ only in their ``*DATE`` line, and
the GDS files only in the dates of the library and structure records
(``BGNLIB``, ``BGNSTR``): 309 records in the block's and 296 in the
derivative's, of 15,059,205 and 13,098,047.

The release rebuilds took 313 s (1.0), 257 s (1.1), 333 s (1.2), 432 s
(2.0), 1,129 s (3.0), 1,276 s (3.1) and 992 s (3.2), each with every file
equal to its release table row.

Every sign-off figure equals release 3.2's release run:

=============================  ===========================  ===========================
Figure                         ``nahanni_adp``              ``nahanni_adp_t16``
=============================  ===========================  ===========================
setup SS / TT / FF             +12.49 / +115.2 / +145.0 ps  +11.37 / +152.7 / +213.8 ps
hold SS / TT / FF, both modes  +17.90 / +11.93 / +7.26 ps   +16.53 / +12.80 / +7.34 ps
scan shift setup SS            +472.8 ps                    +422.7 ps
power at TT                    168.15 mW                    147.79 mW
static IR drop, worst net      1.46%                        1.83%
synthesized, placed cells      77,342, 93,018               65,153, 76,204
mutants caught, all, control   26 of 30, 18 of 20           27 of 30, 18 of 20
faults caught                  5 of 5                       5 of 5
=============================  ===========================  ===========================

The timing models at a top
--------------------------

``make handoff-model-compare`` after each sign-off:

===============  ==========================================  ==========================================
Reading          block                                       derivative
===============  ==========================================  ==========================================
SS               PASS, least margin 0.183 ps                 PASS, least margin 0.169 ps
                 (setup at ``s_axi_arsize[2]``)              (setup at ``eq_y[14]``)
FF               PASS, least margin 0.044 ps                 PASS, least margin 0.025 ps
                 (setup at ``s_axi_araddr[3]``)              (setup at ``eq_y[10]``)
most optimistic  +2.934 ps, FF hold at ``det_valid``         +1.609 ps, FF hold at ``det_valid``
delays at 90%    refused                                     refused
===============  ==========================================  ==========================================

The models equal those that record r48 wrote by hand on release 3.2's
build folders, byte for byte, and so do the comparison's results.

The sign-off record
-------------------

The sign-off refuses ``--record`` in a release run, so ``runs/signoff.csv``
was written by two runs of its own, one a configuration, with ``--only
bench,size,placement,routing,power,slack,constrained,exceptions --record``
(the checks that give the 17 recorded figures), in the clone of b717974,
whose build inputs are those of b06a0bd and whose final DEFs and netlists
are the four above. All eight checks passed in each, in 1,591 s (derivative)
and 1,937 s (block), and each wrote 17 figures, equal to the release run's.
