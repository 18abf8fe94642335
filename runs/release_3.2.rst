Release 3.2: the release build at a64f589
=========================================

A fresh clone of commit ``a64f589dd6bd22dfae709b7506117c806eccf814``, with
``build`` linked to an empty cache folder, ran ``make release`` on 15 CPUs
from 04:11:06 UTC on 2026-12-24, in 10,662 s. Releases 1.0 to 3.1 were
rebuilt on CPUs 0-4 while the block (CPUs 5-9) and the derivative (CPUs
10-14) built their layouts from synthesis, the hand-off views and every own
check. The derivative's sign-off then ran with ``--release``, the merge
check of both hand-off GDS files after it, and the block's sign-off last.
For most of the derivative's sign-off, CI also ran on a separate clone on
CPUs 0-9, which slowed the machine but changed no result.

.. code-block:: text

   releases: PASS, 6 of 6 rebuilt with equal files, in 3495 s
   nahanni_adp_t16 inputs: 18 passed, 0 failed (2,329 s)
   SIGNOFF PASS nahanni_adp_t16: 31 passed; not applicable: frozen, antenna, levels
   nahanni_adp_t16 sign-off command: 6 passed, 0 failed
   nahanni_adp inputs: 18 passed, 0 failed
   merged library: 378 cells from 603 definitions, 225 names defined in more than one file, 0 of them with different content
   SIGNOFF PASS nahanni_adp: 31 passed; not applicable: frozen, antenna, levels
   nahanni_adp sign-off command: 5 passed, 1 failed (handoff-model-compare)

The final DEFs and netlists are those of trial r47, byte for byte:

===================  ==========================================================
File                 SHA-256
===================  ==========================================================
block DEF            c5dfb431de71f3d560044f71e7636e0276e2ce43ee9e9090946efb33343110d2
block netlist        020e2046249f19210bc14dd3c7fc308844ec706e91e6242d00a2c55d0e8a0acf
derivative DEF       5b1fb1af7bbbb920d62c11481947da68ecd48f8e201f4d9afc16ead36b285a85
derivative netlist   f8472e4c58e2fb2c1f7e4aa63d6494990ec4f4d8d5134a438033418742aa5203
===================  ==========================================================

The release rebuilds took 205 s (1.0), 238 s (1.1), 267 s (1.2), 392 s
(2.0), 1,090 s (3.0) and 1,303 s (3.1), each with every file equal to its
release table row.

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
flow hold against sign-off     0.34 ps                      0.27 ps
=============================  ===========================  ===========================

Against release 3.1, the block gains 7.69 ps of setup at SS and the
derivative 3.58 ps. The power moved by +0.28 and -1.14 mW.

The block's model comparison failed
-----------------------------------

``make handoff-model-compare`` on the block's hand-off models, after its
sign-off, reported two SS setup arcs over their bounds, and ``make
release`` ended with an error for that step alone::

  FAULT func ss: setup at s_axi_awready reads +0.991 ps more than the sign-off's (369.837 against 368.846 ps, allowed 0.701)
  FAULT func ss: setup at s_axi_wready reads +0.967 ps more than the sign-off's (369.854 against 368.887 ps, allowed 0.710)
  HANDOFF MODEL COMPARE FAIL

Every other arc at SS and FF lay within its bound, the most optimistic
being +2.93 ps of hold at ``det_valid`` against 7.90 ps at FF. The
derivative's models passed, most optimistic +1.61 ps at ``det_valid``
against 5.29 ps. The check and its bounds are unchanged since release 3.1,
and the failure stands as an open item. Its cause in the models' tables was
not examined in this run.

Other steps and notes
---------------------

The hand-off port rows of both configurations were within +0.001 ps of the
sign-off's, and SPEFs at 90% capacitance were refused. The flow's hold was
within 0.34 ps (block) and 0.27 ps (derivative) of the sign-off's at its
120 endpoints. The merge check passed and refused both of its faults.

``runs/signoff.csv`` holds release 3.0's figures for both configurations
but the synthesized cells, which were recorded from trial r47. The record
check compared every figure within its 2% and passed on both. The
figures were not written again from this run.
