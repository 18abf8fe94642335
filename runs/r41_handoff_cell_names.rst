r41: generated cell names in the hand-off GDS and LEF
=====================================================

Our hand-off GDS comes from the layout's GDS merge, which reads the routed
DEF with the kit's standard-cell GDS and LEF files, and the hand-off step
then renames it. Up to release 3.0 that step renamed the top alone. Every
other cell kept the merge's name: the kit's standard cells, and the cells
that the merge generated for the vias of the routed DEF and of the kit's
technology LEF, each named ``VIA_`` and the router's via name. The
abstract's own vias already carried the layout's top name, and the hand-off
step swapped it for the hand-off name, but its ``FOREIGN`` statement kept
``nahanni_adp`` in the derivative.

Cause
-----

A chip merges our GDS with its other blocks' GDS into one library, where a
cell name stands for one cell. The router names a via after its layers and
cut array, not after the design, and a second via of one layout with the
same cuts and other metal gets a suffix. Release 3.0's block DEF defines::

  - VIA45_1_4_114_114 + RECT M4 ( -450 -48 ) ( 450 48 ) + RECT M5 ( -183 -23 ) ( 183 23 ) + RECT V4 ...
  - VIA45_1_4_114_114_v1 + RECT M4 ( -202 -48 ) ( 202 48 ) + RECT M5 ( -183 -23 ) ( 183 23 ) + RECT V4 ...

Another block with other strap widths can define either name with other
shapes. The merged library then keeps one definition, and the vias of the
other block change shape without a message, which only the chip's DRC or
LVS would show.

Our own two configurations do not clash. The merge check below passes on
release 3.0's two hand-off GDS files: 24 generated names are defined in
both, and each holds the same shapes in both, because both layouts come
from the same grid script and strap widths. So the fault is latent and
shows only beside a block of another design.

While checking this we also found that the GDS defines no SRAM and no ADC.
The merge keeps the memories and the ADC as LEF views, and KLayout writes
them as names placed without a structure (``fakeram7_64x256``,
``fakeregfile_128x64``, ``fakeregfile_32x46``, ``rx_adc``). The integration
notes said that they were merged in. The chip takes them from the
memories' GDS and the analog team's ADC GDS, so their names must stay.

Fix
---

The hand-off step (``scripts/handoff_rename.py gds``) now reads the kit's
cell names from the files that the GDS merge reads: the structures of the
three standard-cell GDS files and the macros of the standard-cell, memory
and ADC LEF files. The top takes the hand-off name, a kit cell keeps its
name, and every other cell takes the hand-off name, an underscore and its
own name (``nahanni_adp_t16_VIA_VIA45_1_4_114_114``). In the LEF, every via
that the abstract defines takes the hand-off name in place of the layout's
top prefix, in its definition and in every reference, and ``FOREIGN`` names
the hand-off top. The block's abstract is unchanged by this, and the
derivative's differs from release 3.0's in that one line.

``make handoff-rename-check`` now applies the rule itself, from the same kit
files, before it compares the GDS structure by structure, and also holds
the hand-off LEF to the router's abstract token by token. ``make
handoff-merge-check`` (``scripts/gds_merge_check.py``) reads two or more
hand-off GDS files with KLayout and fails on a name that two files define
with other shapes by layer or other placed cells. ``make
handoff-merge-check-faults`` runs it on two pairs that it must refuse.

Runs
----

The code is that of commit 6e3a131, and the fault runs started on the same
scripts just before it was committed. The layouts are release 3.0's, read
from its release build, and every hand-off file was written again in our
own folder. The extraction equals release 3.0's below its ``*DATE`` line,
and the abstract, the three Liberty models, the netlist and the six
stand-alone constraint files of each configuration equal release 3.0's
byte for byte.

==================================================  ===============  ===================
Figure                                              Release 3.0      Now
==================================================  ===============  ===================
block, generated cells with the hand-off name       0 of 62          62 of 62
derivative, generated cells with the hand-off name  0 of 52          52 of 52
kit cells kept (block, derivative)                  247, 246         247, 246
generated names defined in both GDS files           24               0
names defined twice in the merged library           250              226
of these with other content                         0                0
derivative's ``FOREIGN`` cell                       ``nahanni_adp``  ``nahanni_adp_t16``
longest cell name (block, derivative)               33, 33           45, 49
==================================================  ===============  ===================

The 226 names that both new files define are all standard cells. The
names over 32 characters are generated vias, 55 in the block and 45 in the
derivative, against 4 and 5 in release 3.0's files.

``make handoff-rename-check`` passed on both configurations::

  GDS build/handoff/gds/nahanni_adp.gds against .../pnr/final.gds: 310 structures (62 generated cells
    renamed, 247 kit cells kept), 1043584 shapes and 1344255 placements compared, top nahanni_adp as nahanni_adp
  LEF build/handoff/lef/nahanni_adp.lef against build/handoff/extraction/nahanni_adp.lef: 2553919 tokens,
    55 vias defined and 253568 placed, macro nahanni_adp as nahanni_adp
  GDS build/t16/handoff/gds/nahanni_adp_t16.gds against .../t16/pnr/final.gds: 299 structures (52 generated
    cells renamed, 246 kit cells kept), 935483 shapes and 1169003 placements compared, top nahanni_adp as
    nahanni_adp_t16
  LEF build/t16/handoff/lef/nahanni_adp_t16.lef against build/t16/handoff/extraction/nahanni_adp.lef:
    2172226 tokens, 45 vias defined and 214695 placed, macro nahanni_adp as nahanni_adp_t16

The netlists gave 3,236,527 and 2,764,749 tokens as before. Run by hand
on release 3.0's derivative LEF and abstract, the LEF comparison failed on
the old ``FOREIGN`` line::

  FAULT LEF .../t16/handoff/lef/nahanni_adp_t16.lef differs from .../t16/handoff/extraction/nahanni_adp.lef
    in 1 places beyond the hand-off's names: line 418 'nahanni_adp' against line 418 'nahanni_adp',
    'nahanni_adp_t16' expected
  FAULT LEF .../t16/handoff/lef/nahanni_adp_t16.lef still names nahanni_adp

``make handoff-merge-check`` on the new pair, and on release 3.0's pair::

  merged library: 383 cells from 609 definitions, 226 names defined in more than one file, 0 of them
    with different content
  gds_merge_check: PASS

  merged library: 359 cells from 609 definitions, 250 names defined in more than one file, 0 of them
    with different content
  gds_merge_check: PASS

``make handoff-merge-check-faults`` on release 3.0's layouts refused both
pairs. Its second pair, before the via was changed, equals release 3.0's
two hand-off GDS files byte for byte::

  the layouts' own GDS refused: FAULT cell nahanni_adp is defined differently in .../pnr/final.gds and
    .../t16/pnr/final.gds: shapes on layer/datatype 19/0, 3245 only in the first and 2867 only in the second
  a via cell that differs under release 3.0's names refused: FAULT cell VIA_VIA45_1_4_114_114 is defined
    differently in build/merge/faults/first.gds and build/merge/faults/moved_via.gds: shapes on
    layer/datatype 40/0, 1 only in the first and 1 only in the second (for example (-1800,-192;1800,192)
    in database units)

Given a GDS cut off after 5 MB and a path that does not exist, beside the
block's hand-off GDS, the merge check failed on both::

  FAULT .../cut.gds can't be read: Unexpected end-of-file (position=4999998, record number=388111,
    cell=nahanni_adp_t16), in file: .../cut.gds in Layout.read
  FAULT .../missing.gds can't be read: Unable to open file: .../missing.gds (errno=2) in Layout.read

``make handoff-check`` passed on both configurations, with the rename
check, the derivative's new ``FOREIGN`` line against its drop-in pin list
(1,401 abstract records for the block, 1,380 for the derivative, none
differing) and the stand-alone constraints equal to the project's within
0.0000 ps at every port (1,076 functional and 1,100 shift ports of the
block).

``make handoff-check-faults`` refused all 16 damaged inputs on both
configurations, the 15 of release 3.0 and the new GDS renamed without the
standard cells' files. The rename check's three, on the block::

  a shape moved by one unit in the GDS refused: FAULT GDS structure nahanni_adp, boundary layer/datatype
    30/0: 1 only in the signed-off file, 1 only in the hand-off's
  standard cells renamed in the GDS refused: FAULT GDS structures of .../pnr/final.gds missing from
    build/handoff/faults/kit_renamed.gds: AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_R AND2x2_ASAP7_75t_SL ...
  an instance renamed in the netlist refused: FAULT netlist build/handoff/faults/renamed_instance.v differs
    from .../pnr/final.v in 1 places beyond the module name: line 522837 'spare_0_flop' against line 522837
    'spare_0_flop_renamed'

The moved shape is on layer 30, which is M3, and the step is one database
unit of 0.25 nm. The integration notes had called it an M2 shape moved by
1 nm, and now give it as it is.

A first version of ``make handoff-merge-check`` listed its GDS files as
inputs. Called without ``LAYOUT_DIR`` in a folder that had no layout, it
built the block's layout from synthesis to GDS (14 minutes on two CPUs).
That layout's ``final.def`` and ``final.v`` equal release 3.0's. The target
now reads the files as they stand and builds nothing, and every figure
above comes from release 3.0's own layout files.

Not run or not checked
----------------------

* No GDS of another block was merged with ours, so the latent clash was
  shown with a changed copy of our own via and not with a real neighbour.
* The renamed GDS was not run through DRC or LVS again. The rename check
  shows the same shapes and placements as in the signed-off ``final.gds``.
* No tool other than KLayout read the names over 32 characters.
* No CI step changed, and ``make release`` does not run the merge check.
