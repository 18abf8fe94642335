Run r34: the 16-tap derivative's first layout and its clock tree trials
=======================================================================

The derivative (``CONFIG=nahanni_adp_t16``) was synthesized, floorplanned
and routed from commit 8ebe5b2 with the flow's defaults, on eight threads,
in ``build/t16``. The whole flow from synthesis to the ECO stage took
about four minutes. Its first layout met setup and hold in both modes at
both corners by the flow's timer, with no router marker, so the outline
was frozen from it (f87dbb2) and the flow ran again on the frozen die. The
final DEF and netlist came out the same (sha256 ``348fb076…`` and
``c879d7fb…``).

First synthesis and outline
---------------------------

============================================ =============== ================
Figure                                       20 taps (2.0)   16 taps (r34)
============================================ =============== ================
cells at synthesis (synthesis's count)       75,583          65,077
standard cells (floorplan's count)           75,539          65,041
registers                                    15,738          13,438
context macros / SRAMs                       40 / 43         32 / 35
standard cells with scan flops (um2)         12,317          10,474
macros with the ADC (um2)                    9,207           8,390
die (um)                                     240.84 x 151.74 222.804 x 140.40
utilization at the fixed outline             60.2%           61.8%
============================================ =============== ================

The 20-tap synthesis count is the one the same commit gives for the block,
whose layout equals release 2.0's (``make same-as-release``).

Placement and routing
---------------------

Setup at SS and hold at the stage's own corner, from the flow's timer:

============= ========== ========= ======== =============
Stage         WNS (ps)   Hold (ps) Cells    Area (um2)
============= ========== ========= ======== =============
placement     +3.8       -4.4      69,566   10,813
clock tree    +0.5       +7.1      74,649   11,307
global route  -1.9       +6.6      76,662   11,425
routing       +4.7       +7.0      76,662   11,425
============= ========== ========= ======== =============

After the ECO stage::

  router_markers 0
  unrouted_nets 0
  setup_func_slow_ps 5.624      hold_func_slow_ps 23.080
  setup_func_fast_ps 204.967    hold_func_fast_ps 7.021
  setup_shift_slow_ps 440.889   hold_shift_slow_ps 21.186
  setup_shift_fast_ps 577.367   hold_shift_fast_ps 7.021

``make check-floorplan`` passed on the placement with the side-by-side
column: the ADC at the south end, both coefficient macros north of its
halo with a 10.71 um channel (the west one FN, the east one N), 16 slices
in order, densities of 37.7% (west column), 58.4% (AXI band), 54.5% and
54.3% (tap field north and south), and 63.8% placed utilization.
``make floorplan-refuses-other`` refused each netlist as the other
configuration::

  floorplan: 32 fakeregfile_32x46 in the netlist, where 20 taps need 40
  floorplan: 40 fakeregfile_32x46 in the netlist, where 16 taps need 32

The first floorplan stopped in the supply grid with "only 0 M9 straps over
the ADC": with the ADC on the core's south edge and no rows under it, the
grid builder trimmed each strap at its lowest via, inside the ADC. Ten
rows now stay south of the ADC's halo.

Clock tree trials
-----------------

The leaf size was derived from the clock-pin slew limit (see the plan,
section Derivative at 16 taps) and tried as cluster bounds in separate
build folders from the same placement. Both bounds gave more leaves and
more buffers than the builder's own clustering, because the diameter bound
cut the clusters short of the flop count, and the second missed setup:

============================== ======== ========== ========= ========= ==========
Tree                           Leaves   Mean/max   Buffers   Setup SS  Hold FF
============================== ======== ========== ========= ========= ==========
builder's own (kept)           897      15.0 / 34  1,179     +5.6      +7.0
30 flops within 10 um          1,593    8.5 / 26   1,860     +5.9      +6.3
30 flops within 20 um          1,064    12.7 / 28  1,303     -1.1      +4.5
============================== ======== ========== ========= ========= ==========

Setup and hold are the ECO stage's figures in ``func``. The builder's tree
is kept. Its insertion, skew, slew and power come from the whole sign-off
run of the derivative.

Not checked here: the tree figures at each corner, power, IR and the
sign-off's own checks, which the derivative's whole sign-off run gives.
