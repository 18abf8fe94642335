r43: the metal-only check for release 3.1's ECO
===============================================

Release 3.1 changes the ID register of both configurations by a metal-only
ECO on release 3.0's routed layouts. Only connections change. The new logic
comes from the spare groups that the placement stage left
(``spare_N_nand2``, ``_nor2``, ``_inv``, ``_ao21``, ``_oa21`` and ``_flop``
with the tie cell ``spare_N_tie``, see ``flow/spares.tcl``), and the changed
and new nets are routed on M1 to M7. No instance is added, removed, moved,
resized or swapped, fill, tap, decap and delay cells included.
``scripts/metal_only_check.py`` holds the ECO's ``final.def`` and
``final.gds`` to the start's, and ``eco/metal_only.mk`` runs it.

The check was run on release 3.0's layouts of both configurations against
themselves and against five copies with one change each. The ECO's own
layout did not exist yet. Every run was on one CPU (CPU 8) with the check
of commit 31cd992.

What is compared
----------------

Each comparison prints one line, ``PASS`` or ``FAULT`` with its counts, and
the report lists the differing items under the comparison's name. The
check exits 1 on any fault and 2 when it cannot run (a file that cannot be
read, a GDS that is not GDS, a DEF cut short, a section in one DEF and not
the other, a required section missing, a section whose count differs from
its statements, a line it cannot parse, or any exception).

=======================  ===================================================================
Comparison               What it covers
=======================  ===================================================================
def die area, rows,      the ``DIEAREA`` statement and every ``ROW`` and ``TRACKS``
tracks                   statement
def instances            every ``COMPONENTS`` entry of either DEF by name: master,
                         placement status, location, orientation and other attributes
def pins                 every ``PINS`` entry by name, with its shapes and placement
def blockages            every ``BLOCKAGES`` entry
def power grid           every ``SPECIALNETS`` entry, its connections and every wire, via
                         and shape with its routing status, in any order
def grid vias            the ``VIAS`` definitions that the start's grid uses (others may
                         come with new signal routing and are only counted)
def other sections       every other statement and section (``VERSION``, ``GCELLGRID``,
                         ``NONDEFAULTRULES``), entry for entry
def signal layers        every wire and via of the ECO's ``NETS`` lies on M1 to M7 and
                         V1 to V6
def nets                 listed, not judged: nets added, removed or with other pins, and
                         nets whose routing differs
def nets as stated       with ``METAL_NETS``, the nets whose connections differ against
                         the list the ECO stated
gds top, cell kinds      one top cell named as the DEF's design; every other structure is
                         a kit cell or macro of the LEFs or a via cell of the LEFs' or
                         DEFs' vias
gds structures           every kit structure (standard cells, memories, ADC), shape for
                         shape on every layer, with texts and subcells
gds references           every placement of a kit cell or macro in the top: cell, position,
                         orientation, magnification
gds layer L              every layer other than M1 to M7 and V1 to V6, in the top with
                         the via cells flattened into it, shape for shape and text for text
def grid drawn           the grid drawn from each DEF (below), polygon for polygon
gds grid L               M1 to M7 and V1 to V6: the start's grid found exactly in both
                         GDS files, and no other shape touching it that the start lacks
=======================  ===================================================================

The signal layers come from the kit's layer map in ``asap7.lyt``: M1 19/0,
M2 20/0, M3 to M7 30/0 to 70/0, and the cuts V1 21/0, V2 25/0, V3 to V6
35/0 to 65/0. The router's nets of release 3.0 use exactly M1 to M7 and the
six vias ``VIA12`` to ``VIA67``. V7 (75/0), M8, V8 and M9 hold only grid
shapes, which the check shows on every run ("every one a grid shape"): on
the block 83,264 V7, 151,778 M8, 128,703 V8 and 73,440 M9 shapes, on the
derivative 71,260, 128,445, 111,270 and 61,771. So V7 and above are
compared shape for shape like the pin, label, outline and placement
blockage layers (M4.PIN 40/251, M5.LABEL 50/2, 235/0, 31/0).

One site is 0.054 um (``SITE asap7sc7p5t``, 0.054 by 0.270 um, and
``STEP 54`` in every row at 1,000 DEF units a micron). The GDS unit is
0.25 nm, so a move of one site is 216 units there.

The power grid on the signal layers
-----------------------------------

The grid shares M1 to M7 and V1 to V6 with signal metal. The GDS that
``flow/gds.py`` writes does carry each wire's net name as property 1, and
each kit instance's name, but the router's via instances carry none, and
most of the grid's shapes on these layers are via cuts (2,800,227 of
3,276,867 on the block, 2,467,063 of them the V1 cuts under the rails). We therefore take the grid from the DEFs. The
check copies each DEF's header, ``VIAS`` and ``SPECIALNETS`` into a small
DEF beside the report and reads it with the kit's LEFs through KLayout's
LEF/DEF reader, which is the reader that wrote the GDS. That gives the grid
alone, 3,714,052 polygons on 17 layers for the block and 3,104,286 for the
derivative. On each signal layer, every grid polygon must be found exactly
in the start GDS, which proves the method on the start, and in the ECO GDS.
No polygon of the ECO GDS outside the grid may touch or overlap a grid
polygon unless the start had it, so new signal metal cannot join the grid.
Release 3.0 has none on either configuration. The grids drawn from the two
DEFs are also compared with each other, besides the text comparison of
``SPECIALNETS``.

Runs
----

The bad and good inputs come from release 3.0's ``final.def`` through
``scripts/metal_only_faults.py``. Each GDS is then written from the altered
DEF by ``flow/gds.py``, as the flow writes it (11 s). Written from the
unaltered DEF, that step gave a GDS whose records differ from release
3.0's only in the time stamps of the library and of 310 structures.

==========  ==============================================================
Case        Change
==========  ==============================================================
move        ``spare_0_nand2`` placed one site (54 units) further east
add         ``spare_extra_nand2`` (NAND2x1, 0.324 um) in the place of a
            DECAPx2 filler of the same width, which is removed, so the
            instance count is unchanged (``FILLER_0_2014`` on the block)
reroute     one M2 wire of net ``_000001_`` ends 0.036 um further
rewire      ``spare_0_nand2`` input A taken off ``spare_0_low`` onto a new
            net ``spare_0_eco`` (DEF only), with both nets stated
==========  ==============================================================

A fifth case, not part of the target, took one ``VIA23_1_2_114_114`` stack
line of ``VDD`` (at 238.680, 150.390 um on the block) out of ``SPECIALNETS``
to see the grid comparisons refuse it. Times are the check's own figure on
CPU 8, and the check's largest resident set was 2.3 GB on the block.

===========  ====================  =====  ======================================================  =======
Case         Configuration         Exit   Comparisons that failed, or what was listed             Time
===========  ====================  =====  ======================================================  =======
release 3.0  block                 0      none of 38                                              243 s
release 3.0  derivative            0      none of 38                                              184 s
move         block                 1      def instances, gds references (``spare_0_nand2``)        218 s
move         derivative            1      def instances, gds references (``spare_0_nand2``)        235 s
add          block                 1      def instances, gds references (``spare_extra_nand2``,    232 s
                                          ``FILLER_0_2014``)
add          derivative            1      the same (``spare_extra_nand2``, ``FILLER_0_1933``)      220 s
reroute      block                 0      none; routing differs on ``_000001_``, M2 1 new and     210 s
                                          1 gone
reroute      derivative            0      the same                                                195 s
rewire       block                 0      none of 39; nets as stated (2 of 2)                     239 s
rewire       derivative            0      the same                                                151 s
grid         block                 1      def power grid, def grid drawn, gds grid M2, V2, M3     221 s
no ECO yet   block                 2      ``CANNOT RUN``, no ``build/eco/pnr/final.def``           7 s
===========  ====================  =====  ======================================================  =======

``make metal-only-check-faults`` passed on both configurations, in 966 s on
the block and 866 s on the derivative, for its four cases with their GDS
steps. At 120f7cd, which pins those steps to the check's CPUs, it passed
again on the block in 919 s. An earlier run of release 3.0's block against itself, before the
last edits of the check's messages, took 215 s.

Lines from the block's reports, with items from the reports' lists
indented:

.. code-block:: text

   PASS  def instances: 188708 in the start, 188708 in the ECO, 0 added, 0 removed, 0 moved, 0 re-oriented, 0 other master, 0 other status, 0 other attributes
   PASS  def power grid: 3 nets (VDD, VDDA, VSS), 412105 shapes in the start
   PASS  def signal layers: wires on M1 M2 M3 M4 M5 M6 M7, 6 via kinds in the ECO; 0 off the signal layers, 0 unknown vias
   PASS  gds references: 188708 references in the start, 188708 in the ECO, 0 missing, 0 new
   PASS  gds grid V1 21/0: 2467063 grid shapes, 0 not in the start GDS, 0 not in the ECO GDS; 0 other shapes touch the grid (0 in the start); signal shapes 286941 in the start, 286941 in the ECO, 0 new, 0 gone
   PASS  gds V7 75/0: 83264 shapes in the start, 83264 in the ECO, 0 missing, 0 new; every one a grid shape
   metal-only: PASS, 0 of 38 comparisons failed, 243 s

   move:
   FAULT def instances: 188708 in the start, 188708 in the ECO, 0 added, 0 removed, 1 moved, 0 re-oriented, 0 other master, 0 other status, 0 other attributes (spare_0_nand2)
   FAULT gds references: 188708 references in the start, 188708 in the ECO, 1 missing, 1 new (spare_0_nand2)
     moved: spare_0_nand2 (67.554 13.770) to (67.608 13.770) um
     spare_0_nand2: NAND2x1_ASAP7_75t_R m0 *1 67.554,14.04 to NAND2x1_ASAP7_75t_R m0 *1 67.608,14.04

   add:
     added: spare_extra_nand2 NAND2x1_ASAP7_75t_R PLACED (109.836 1.080) N
     removed: FILLER_0_2014 DECAPx2_ASAP7_75t_R PLACED (109.836 1.080) N
     FILLER_0_2014: DECAPx2_ASAP7_75t_R r0 *1 109.836,1.08 to absent
     spare_extra_nand2: absent to NAND2x1_ASAP7_75t_R r0 *1 109.836,1.08

   rewire:
   INFO  def nets: 100887 in the start, 100888 in the ECO; connections differ on 2 (1 added, 0 removed, 1 changed) (spare_0_eco, spare_0_low); routing or attributes differ on 0
   PASS  def nets as stated: 2 nets stated, 2 differ, 0 not stated, 0 stated but unchanged
     added spare_0_eco: (spare_0_nand2 A)
     changed spare_0_low: +none -(spare_0_nand2 A)

   grid:
   FAULT gds grid V2 25/0: 64756 grid shapes, 0 not in the start GDS, 2 not in the ECO GDS; 0 other shapes touch the grid (0 in the start); signal shapes 363752 in the start, 363752 in the ECO, 0 new, 0 gone
     grid shapes missing from the ECO GDS near (238.737 150.390), (238.623 150.390) um

Commands
--------

.. code-block:: sh

   make metal-only-check                          # start build/pnr, ECO build/eco/pnr
   make metal-only-check CONFIG=nahanni_adp_t16   # start build/t16/pnr, ECO build/t16/eco/pnr
   make metal-only-check METAL_NETS=FILE          # also judge the nets that the ECO states
   make metal-only-check-faults

``METAL_START_DIR`` and ``METAL_ECO_DIR`` name other folders that hold a
``final.def`` and ``final.gds``. Our runs gave ``METAL_START_DIR`` the
folder of release 3.0's release run. Until the Makefile includes the
fragment, ``make -f eco/metal_only.mk`` runs the same targets, with
``BUILD=build/t16`` for the derivative. The report is
``$(BUILD)/metal_only/report.txt`` and the cases are in
``$(BUILD)/metal_only/faults/``. The targets name the layouts by folder and
never build them, so that a check cannot start the layout flow, and a
missing layout fails the check. The grid case was made by hand: ``sed``
took line 218,393 out of the block's ``final.def``, ``flow/gds.py`` wrote
its GDS, and ``make metal-only-check`` ran with ``METAL_ECO_DIR`` on that
folder.

What was not checked
--------------------

* The ECO's own layout, which did not exist yet. Run on the default
  ``$(BUILD)/eco/pnr``, the check stopped with ``CANNOT RUN`` and exit 2.
* Signal routing on M1 to M7 is free by design, so the check does not see a
  new signal wire that shorts another signal net or an open. The ECO's DRC
  and LVS in the sign-off cover those, as they cover the changed netlist's
  function and timing.
* The GDS's net and instance properties only name differences. They are
  not compared, so an ECO GDS without them still passes if its geometry is
  equal.
* The check compares DEF with DEF and GDS with GDS. That the ECO's GDS was
  written from the ECO's DEF is seen only through the top name, the
  instances and the grid, not through the signal routing.
* Via definitions that the grid does not use may differ between the DEFs,
  and a via cell's own content is seen only through the flattened layers.
* Each kind of fault was tried once, at one instance or shape. A change of
  orientation, master or status alone, a moved pin and a changed blockage
  were not tried as faults.
* Only the block's grid was altered in the grid case, on M2 to M3 only.
