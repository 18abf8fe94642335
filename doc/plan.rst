================
Nahanni-ADP plan
================

Nahanni-ADP is the adaptation engine of the read channel. Every cycle it
takes two ADC samples from each of the two readers, the two equalized
samples and, 104 cycles later, the detector's decisions with their LLRs.
It rebuilds the ideal sample through the 5-tap partial-response target,
weights the error by a table on the LLR magnitude, correlates it with the
samples of 20 taps per reader, and sums the products per decision-pattern
context. Every 2,048 pairs it drains the sums, steps the equalizer and
target coefficients, normalizes the target and sends the new set to the
equalizer. It keeps one set for each of 64 heads and zones. The SoC's AXI
link between the buffer manager and the host interface crosses the block
in two register-slice stages.

The block is one flat level in ASAP7, timed at 1.45 GHz at the slow corner
(SS, 0.63 V, 100 C), with about 80,000 cells, 43 SRAM macros and the ADC
hard macro. What the ports and registers do is specified in the interface
specification. This page explains how the block is built and derives its
sizes and margins. Figures marked as estimates rest on the specification's
macro powers, the kit's typical-only SRAM views or a cell count that is
not yet measured.

Clocks, modes and resets
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Setup uncertainty
     - Logic
   * - ``clk``
     - 689.65 ps (1.45 GHz)
     - 10 ns
     - 20.7 ps
     - capture, error, tap slices, window sequencer, update, registers,
       ADC
   * - ``axi_clk``
     - 1,666.66 ps (600 MHz)
     - 10 ns
     - 50 ps
     - AXI pass-through
   * - ``apb_clk``
     - 10 ns (100 MHz)
     - 10 ns
     - 300 ps
     - APB bridge

The clocks are mutually asynchronous. Setup uncertainty is 3% of each
period and hold uncertainty 8 ps. Timing is derated by 5% early and late,
and by 10% on the SRAMs, whose views are typical only. Setup is closed at
SS and hold at SS and FF.

There are two modes. In ``func`` the three clocks run at their own rates.
In ``shift`` ``scan_en`` and ``test_mode`` are held at 1 and every clock
runs at 100 MHz. The only crossings are the APB request and acknowledge
between ``apb_clk`` and ``clk``, and the reset synchronizers. Both use the
two-flop synchronizer wrapper, and the data that a request carries is held
stable from the request until the acknowledge, so it needs no
synchronizer of its own.

``clk`` enters on the west edge beside the ADC, and its tree balances the
ADC's clock pin as a plain sink together with the capture flops. The ADC's
120 ps of internal insertion is part of its 260 ps arc, so the tree does
not compensate it. ``axi_clk`` enters on the north edge and reaches the
first slice stage at the input edge of each channel and the second at its
output edge, so its tree spans the die from north to south. ``apb_clk`` is
a small tree at the north-west corner.

Each domain has its own active-low reset. The assertion and the release
are both synchronized by two flops in the domain, and in ``clk`` the
synchronized reset is then spread through two register levels of equal
depth, so every ``clk`` unit leaves reset on the same edge. All flops are
reset synchronously, because no ASAP7 scan flop has an asynchronous reset.
The clocks run during reset. What a reset of each domain alone does is
given in the interface specification.

Units
=====

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
     - Storage
   * - Capture
     - ``adp_capture``
     - registers the ADC, forwards x to ``eq_x``, holds x until its y
       arrives and writes both into the delay line, drives the ADC trim
     - delay line, one ``fakeregfile_128x64``
   * - Error
     - ``adp_error``
     - ideal sample, error, weighted error and context per lane, and the
       five target gradients
     - flops
   * - Tap slice
     - ``adp_tap_slice`` (``TAPS`` of them)
     - tap k of both readers: four products a cycle and the
       read-modify-write of both lanes' context sums, then the drain
     - two ``fakeregfile_32x46``, one per lane
   * - Window sequencer
     - ``adp_window``
     - window and drain counts, sweep, restart
     - flops
   * - Update
     - ``adp_update``, ``adp_regs``, ``adp_coef_store``, ``adp_divider``
     - gradient collection, steps, normalization, ``eq_coef`` beats,
       head/zone select and write-through, APB registers
     - two ``fakeram7_64x256``
   * - APB bridge
     - ``adp_apb_bridge``
     - APB4 completer, four-phase request and acknowledge to ``clk``
     - flops
   * - AXI pass-through
     - ``axi_passthrough``, ``axi_register_slice``
     - two full register slices on each of the five channels
     - flops

Every SRAM sits behind a wrapper with the project's own behavioural model,
and so do the clock gate and the synchronizers.

Sizing
------

``TAPS`` was set after the first synthesis of the whole block, which gave
67,744 logic cells at 16 taps and 80,443 at 20. The specification accepts
8 to 20 taps, and 20 comes nearest the planned 80,000 cells, so the design
package sets ``TAPS`` = 20. That gives 2 x 20 = 40 context macros and
43 SRAMs in all (with the delay line and the two coefficient macros), a
set of 2 x 20 + 5 = 45 coefficients and 9 beats on ``eq_coef``.

.. list-table::
   :header-rows: 1

   * - Memory
     - Cell
     - Count
     - Size (um)
     - Ports
     - Power (estimate)
   * - delay line
     - ``fakeregfile_128x64``
     - 1
     - 8.36 x 33.60
     - 1R 1W
     - 2.5 mW
   * - context sums
     - ``fakeregfile_32x46``
     - 2 x ``TAPS`` (40)
     - 6.08 x 16.80
     - 1R 1W
     - 1.2 mW each
   * - coefficient sets
     - ``fakeram7_64x256``
     - 2
     - 33.25 x 46.80
     - 1RW
     - 4 mW each
   * - ADC
     - ``rx_adc``
     - 1
     - 48 x 36
     -
     - 35 mW VDDA, 5 mW VDD

A context word holds the 23-bit sums of both readers for one context
(46 bits). A set of 45 coefficients at 10 bits takes 450 of the 512 bits
of one address in the two coefficient memories. The SRAM views give
218 ps from clock to output and 50 ps setup and hold, typical only, with
the signal pins on M4 along the west edge.

Data flow and latency
=====================

Pair *n* is captured at edge *n*. The table follows it to its weighted
error. The specification allows the block at most 24 cycles beyond the
detector's 104, so the weighted error of a pair must exist by cycle 128.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - Cycle reached
   * - capture register
     - 0
     - 0
   * - forwarding pipeline to ``eq_x`` (``X_FWD``)
     - 2
     - 2
   * - equalizer and both port registers, to the ``eq_y`` register
     - ``EQ_LAG`` - 2
     - ``EQ_LAG`` (4 to 15)
   * - detector
     - 104
     - ``EQ_LAG`` + 104
   * - error pipeline (``ERR_PIPE``)
     - 5
     - ``EQ_LAG`` + 109

At the largest ``EQ_LAG`` of 15 the weighted error exists at cycle 124,
four cycles inside the limit. ``EQ_LAG`` + ``ERR_PIPE`` is 20 against the
allowed 24.

No port shows the cycle in which e_w is formed. Windows, drains, lost pairs
and the window settings are decided for each pair at the ``det_`` register
and travel down with it, so moving a pair's decisions or a window edge
shows that register's alignment and not the error pipeline. The only port
that e_w reaches is ``eq_coef``, whose beats add the accumulate, drain and
update pipelines to it. The latency is therefore measured on the RTL with
``make error-lag``, which marks one ADC sample, returns it through an
equalizer and a detector at the specification's latencies and reads the
error unit's e_w register. It found the marked pair's e_w at edge 113, 119
and 124 after its capture for ``EQ_LAG`` 4, 10 and 15, as the table gives.

The x samples wait in a hold buffer of flops until their y arrives, for up
to ``EQ_LAG`` + 4 = 19 cycles. Each delay-line word then joins y(n) with
x(n - 5), and the read runs 102 words behind the write, so the line uses
102 of its 128 words for any ``EQ_LAG``. The 5-pair skew is the error
pipeline, so one read gives y to the error unit beside its decisions and
x to the tap window in the cycle it meets its weighted error. The word
also carries the pair's ``eq_y_valid`` and the restart tag. After a
``clk`` reset the words read in the first 102 cycles are stale, so their
tag and valid bit are dropped.

Let D be the edge at which the ``det_`` register takes pair *n*
(D = *n* + ``EQ_LAG`` + 104). The pair then moves through the block as
follows.

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - D
     - decisions, LLRs, y and the restart tag of pair *n* side by side;
       ``adapt_run`` sampled and the window start decided
   * - D + 1
     - window position counted, window settings copied on a window start
       (``STEP`` and ``TARGET`` one edge later)
   * - D + 5
     - e_w, context and the slot controls registered
   * - D + 6
     - slice input registers, x(*n*) in slice 0's window
   * - D + 7
     - first product stage, context macro read
   * - D + 8
     - product registered, read data registered
   * - D + 9
     - context sum written back

So adaptation is switched at the det-register stage, and an event in
``clk`` cycle *c* acts on pairs from *c* - ``EQ_LAG`` - 104 on, which is
the pair time of the interface specification.

The products follow the weighted error, and each context sum is read and
written back once a cycle. The read data are registered. From that
register the bypass select and the 23-bit add fit one cycle, and the sum
is written straight into the macro. A read that meets the write of the
same context returns the old word, so the loop forwards the sum from two
places: at distance 1 from the sum register and at distance 2 from the
write-data register, with the context compares made a cycle early. A 2T
preamble gives a distance-2 hit on every sample.

Throughput, drain and update
============================

Outside the drains every cycle takes one pair, which is two samples per
reader per cycle (2.9 GS/s). A window holds 2,048 pairs and its drain
costs 48, so on average 2,048 of every 2,096 pairs (97.7%) are
accumulated. The drain reads the 32 contexts of each slice in turn, adds
both lanes with the context's weight into the slice's two tap gradients
and writes zero back. The window sequencer counts positions 0 to 2,095 of
each period at the det-register stage. Drain slot *c* (0 to 31) runs at
position 2,050 + *c*, two positions after the last window pair, so that
its read comes one edge after that pair's write. The two weighted words
of a slot are summed one stage before they are added into the gradient,
so the last slot loads the tap gradients five positions later, the target
gradients are held at position 2,087 and ``window_done`` is raised with
them. The drain of 48 pairs therefore holds with 8 pairs to spare, and the 48 pairs lost are
within the specification's limit of 64 cycles. The sample window keeps
shifting through the drain, so the first pair after it meets x samples of
the right age.

The tap gradients are held in the drain's own accumulators, two in each
slice, which shift out along a chain to the update unit. The target
gradients are copied into separate holding registers at the end of the
drain, and their live sums are cleared for the next window. A
``sweep_start`` from the update unit aborts a window in progress, waits
for a drain in progress to finish and then zeroes every context word and
the target gradients in 32 slots. A restart tag starts a fresh window
only while the sequencer is idle, no sweep is pending and ``adapt_run``
is high.

The update runs in the background during the next window. With
``window_done`` high in cycle *t0* + 1, it collects the N = 45 gradients one a
cycle, steps them through a four-stage pipeline, tests the floor, runs one
sequential division of 15 quotient bits and scales the five target taps
by shift and add in 12 cycles each. It then sends the B = 9 beats and
writes the set through at the edge that launches beat 0. The last beat is
on ``eq_coef`` in cycle *t0* + N + 81 + B = *t0* + 135, or
*t0* + N + 7 + B = *t0* + 61 when the floor is hit. An APB coefficient
access waits from the window's last four pairs, 48 cycles before
``window_done`` and four before the first drain pair. Counted from there,
the update holds the coefficient memories for at most N + B + 128 = 182
cycles, 9% of a window period, and it is done long before the window after next needs
its target. A reset of ``clk`` clears only the target part of the active
set, since the set is invalid until a select reloads all of it.

A head/zone select waits until adaptation has been stopped for three
cycles, so that a window that ended just before the stop has raised its
drain and its update runs first. It then reads the entry, sends it and
counts ``COEF_SETTLE`` cycles before it marks the restart pair. The cost
of a select is the discarded part of the window plus
B + ``COEF_SETTLE`` + ``EQ_LAG`` + 108 = 135 pairs at the reset values, so
it is worth making only at a real head or zone change.

Area and outline
================

.. list-table::
   :header-rows: 1

   * - Item
     - Count
     - Area (um\ :sup:`2`)
   * - context macros, 6.08 x 16.80
     - 40
     - 4,085.8
   * - delay line, 8.36 x 33.60
     - 1
     - 280.9
   * - coefficient macros, 33.25 x 46.80
     - 2
     - 3,112.2
   * - ADC, 48 x 36
     - 1
     - 1,728.0
   * - all macros
     -
     - 9,206.9
   * - standard cells with scan (estimate)
     - 80,443 in the first synthesis
     - about 12,000

The outline is fixed at RTL freeze from the measured netlist. The layout
flow's floorplan step reads the synthesized netlist, counts every flop at
the area of its scan twin, adds the macros and divides by the
specification's starting utilization of 62%. The core is then a 1.6:1
rectangle on the ASAP7 grid (0.27 um rows, 0.054 um sites), and it is
never made shorter than the west column's stack of both coefficient
macros, the ADC and its halos. The ratio and the utilization apply to the
core.

RTL freeze
----------

The RTL is frozen, and the outline with it. The frozen netlist has 83,077
cells with 12,865 um\ :sup:`2` of standard cells counted with scan flops,
and with the 9,207 um\ :sup:`2` of macros that fills 62% of the core.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - die
     - 240.84 x 151.74 um (36,545 um\ :sup:`2`)
   * - core
     - 238.68 x 149.58 um, 1.08 um inside the die (35,702 um\ :sup:`2`)
   * - aspect ratio of the core, east-west to north-south
     - 1.60
   * - starting utilization
     - 62%

Later RTL changes need a reason from a report, a review or a failing
test, named in the change.

The ADC's 4 um halo lies on its three inner sides, since it sits on the
west edge, and blocks another 560 um\ :sup:`2` (52 x 44 less the macro).
Each region's density is computed from the synthesized cells of its
units.

Floorplan
=========

The floorplan follows the data rates. The sample-rate path (delay line,
error unit, tap slices) sits in the east, next to the equalizer and
detector ports. The west column holds what runs rarely or is static (the
update unit, the coefficient memories, the APB bridge) beside the ADC and
the capture registers. Only the forwarded x (28 bits at rate), the ADC
trim and the narrow update bus cross the AXI band between them.

::

    north:  scan_, apb_, clocks      m_axi_
           +--------------+---------+------------------------------------+
           | coef SRAM 0  |  AXI    | tap slices 0..9, west to east      |
           | update, APB  |  stage  |                                    |
     west  +--------------+  band   +------------------------------------+ east
     ain_  | ADC, capture | (M5,M7) | delay line, error unit             | eq_, det_
     clk   | (4 um halo)  |         | window sequencer                   |
           +--------------+         +------------------------------------+
           | coef SRAM 1  |         | tap slices 19..10, west to east    |
           | update       |         |                                    |
           +--------------+---------+------------------------------------+
    south:                           s_axi_
           x = 0        24.5%      +42 um                          core width

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - Contents
   * - west column
     - first 24.5% of the core width
     - ADC at mid-height on the west edge with its halo, the two
       coefficient macros north and south of it (mirrored, pins facing the
       update logic), update unit, APB bridge, capture registers
   * - AXI band
     - about 42 um east of it
     - north-south AXI wires on M5 and M7, the first and second slice
       stage of each channel at its input and output edge
   * - tap field
     - the rest, to the east edge
     - delay line and error unit at its west end, tap slices 0 to 9 along
       the north edge from west to east and 10 to 19 back along the south
       edge, so neighbouring taps stay close, each with its two context
       macros facing the slice's adders

The AXI band is 418 M5 wires at every second track (0.096 um) plus
2 um, about 42 um wide. The AXI band is a routing band, not a
keep-out: the slice clusters sit at its ends, and other cells may be
placed under its wires.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Span
   * - north
     - 418 ``m_axi_``, 85 APB, 50 scan and test, 4 clock and reset
     - M5
     - AXI 40.1 um at every second track, the rest about 13 um
   * - south
     - 418 ``s_axi_``
     - M5
     - 40.1 um, at the same x as the north pins of the same bit
   * - east
     - 126 (``eq_`` and ``det_``)
     - M4
     - about 12 um at every second track
   * - west
     - ``clk``, ``rst_n``, 4 analog
     - M4
     - beside the ADC

The AXI pins of one channel lie in the same order and at the same x on
both edges, so each bit runs straight across the die.

Timing budgets
==============

The budgets below are recomputed from the specification's figures and the
kit's slow-corner views. A scan flop's clock to output is taken as about
104 ps (the RVT scan flop at SS drives about 3.5 fF in 100 ps, plus the 5%
derate) and its setup as about 37 ps.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - context read-modify-write
     - 689.65 - 20.7 - 104 - 55 (macro setup, 50 ps plus 10%) = 510 ps from
       the read-data register through the bypass select and the 23-bit add
       into the macro
   * - context macro read
     - 689.65 - 20.7 - 240 (218 ps plus 10%) - 37 = 392 ps of wire and
       margin into the read-data register
   * - ADC to capture
     - 689.65 - 20.7 - 273 (260 ps plus 5%) - 37 = 359 ps for the wire to
       the capture flops
   * - ADC hold at FF
     - 66.5 ps (70 ps less 5%) less 8 ps and the capture flop's hold time,
       which must also cover the skew between the ADC's clock pin and the
       capture flops
   * - capture registers to ADC trim
     - 689.65 - 20.7 - 104 - 80 = 485 ps, and 20 ps of hold at FF
   * - east inputs
     - 689.65 - 20.7 - 276 = 393 ps inside, so the input flops sit at the
       pins
   * - east outputs
     - the same 393 ps must hold the clock insertion delay (about 150 ps,
       estimate), 104 ps of clock to output and the wire, so about 140 ps
       of wire and the output flops sit at the pins
   * - AXI pins
     - 1,666.66 - 50 - 830 = 787 ps from the pin to the first stage and
       from the last stage to the pin
   * - AXI stage to stage
     - 1,666.66 - 50 - 104 - 37 = 1,476 ps to cross about 150 um of die
   * - APB pins
     - 10,000 - 300 - 4,000 = 5,700 ps

The read-modify-write is the block's critical loop and the reason the
read data are registered. SLVT cells are kept for this loop first, within
the specification's 28% of cells. Placement timing will show how many it
needs.

Hold margins
------------

Hold is closed with margin on top of the specification's 8 ps of hold
uncertainty, because the memories are timed with their typical view at
every corner. The kit gives them a hold time of 50 ps and no corners. The
kit's own scan flop (SDFHx1, RVT) needs up to 4.7 ps more hold time at FF
than at TT across its table, so we assume the same shift for the memories'
inputs and ask the sign-off to find every hold path at least 5 ps inside
its limit, at SS, TT and FF in both modes. The same figure serves every
endpoint, so that one rule covers the flops and the memories.

The ECO stage times the layout with the router's timer, and that timer
reads hold slightly better than the sign-off even on the same parasitics
(a different path choice and rounding at a few endpoints).
``make hold-compare`` measures it. It takes the 20 worst hold endpoints of
each mode and corner from a sign-off run, times them again on the ECO's
final database and SPEF, and fails when the flow reads any of them more
than 2.5 ps better. On the derivative's layout of run r36 the largest
difference at FF was 2.33 ps (``g_tap[3].u_slice.g_lane[0].u_ctx.u_mem/ren_in``)
and most were under 0.6 ps. The ECO therefore repairs hold to 5 + 2.5 =
7.5 ps in its own timing, at every corner in both modes.

The ECO's repairs used to end on parasitics of the router's own
extraction, which held 9.7% more net capacitance than the sign-off's and
read hold up to 4.3 ps better at the same endpoints. The stage now writes
the layout out after each round and reads it back as the sign-off extracts
it (``flow/extract.tcl``), and it runs up to five rounds until no endpoint
is under the margin.

Power and power grid
====================

.. list-table::
   :header-rows: 1

   * - Load on VDD (estimate, typical corner)
     - mW
   * - 40 context macros
     - 48.0
   * - delay line
     - 2.5
   * - two coefficient macros
     - 8.0
   * - ADC (5 mW real, but the sign-off counts its whole 40 mW on every
       supply net it touches)
     - 40
   * - logic and clock tree at a flat 10% toggle rate, from the routed
       layout (flops 27.6, clock tree 12.6, other logic 13.8)
     - 54
   * - total as counted
     - 153

Signals use M1 to M7 and the supply mesh M8 and M9. Below the mesh there
are only the cells' M1 and M2 rails, the memories' own M4 supply strips
and the via stacks that join them to the mesh. The grid is built by
``flow/pdn.tcl`` and looks like this:

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Width (um)
     - Pitch per net (um)
     - Share of the layer per net
     - Sheet per net (ohm/sq)
   * - M1, M2
     - a rail on every row edge, VSS and VDD alternating
     - 0.018
     - 0.54
     -
     -
   * - M8
     - one strap over every rail on the rail's net, from one core edge to
       the other and on across the memories
     - 0.2
     - 0.54
     - 37%
     - 1.08
   * - M9
     - north-south straps, VSS and VDD alternating 1.4 um apart
     - 0.9
     - 2.8
     - 32%
     - 1.24

M8 runs the same way as the rails, so a strap can only sit on the rail of
its own net if it stays clear of the next rail, 0.27 um away, which
belongs to the other net. At 0.2 um the straps leave 0.07 um between
neighbours, above the deck's 43 nm next to a pad, and being wider than
0.12 um they stay out of its 80 nm spacing class. Each stack then meets
its own net on M8 straight above its rail, and M8 carries the east-west
current. The M9 straps stay under 1.0 um, because at 1.0 um the spacing
rule jumps from 0.5 to 1.0 um. At 0.9 um with 0.5 um gaps each net has a
strap every 2.8 um. Every crossing of a rail with an M9 strap of its net
carries a stack of two via columns from M2 to M9, so no cell is more than
1.4 um of rail away from a stack. That distance is what sets the M9 pitch.
The rails (M1 and M2 together, about 28 ohm/um) are the weakest part of
the grid, and a clock leaf buffer is the heaviest load on them. With the
straps 5.4 um apart the worst point of the routed layout was such a
buffer 2.8 um from its stack, at 20.8 mV. Halving the pitch brought the
worst point down to 10.1 mV.

Every M4 supply strip of a memory is joined to each M9 strap of its net
that crosses it, by a stack of up to four columns (V4 to V8, about 12 ohm
a stack). A context macro has 11 VDD strips and at least one VDD strap,
so its 1.71 mA sees at most 1.1 ohm, 1.8 mV. The M8 straps run on across
the memories, where they stop 0.08 um short of every stack pad of the
other net and take four V8 cuts of their own at each M9 strap of their
net. Without them the M9 straps over a memory column, which reach the die
edge, were fed from one end only, and the macros at the edge read 20 to
30 mV. Under an M9 strap that comes within 0.3 um of a memory's pin edge
the stacks on that memory are left out. The delay line's M4 supply strips
end 24 nm from some of its signal pins, and a stack on such a strip end
put supply metal within the M4 spacing of every wire to those pins (433
router markers in an earlier layout). All vias are drawn on a 0.114 um cut
pitch, which leaves more than the 45 nm between V6 cuts and the 57 nm
between V8 cuts that the rules ask.

VDDA has its own straps over the ADC and never joins VDD. Every third M9
strap over the ADC is cut 1 um beyond the ADC's north and south edges, and
the piece over the ADC becomes a VDDA strap. The VDD and VSS straps that
remain over it keep their own pins and run on into the mesh. That gives
11 or 12 straps of each net over the ADC. Each crossing of a strap with an
ADC pin strap of its net (0.9 x 2.0 um) holds 7 x 17 V8 cuts, 0.053 ohm,
and each net has at least 33 such crossings, far more than the 26 cuts
that 57 mA at 0.245 ohm asks for. VSS is shared and joined in metal. The
project's floorplan check fails if any VDDA wire lies more than 1 um
outside the ADC.

Bump sites
----------

The grid assumes VDD and VSS bumps that alternate in a checkerboard of sites 25 um
apart up columns that are 50 um apart, centred on the die, so that each
net has a bump every 50 um on a staggered lattice. A bump has a 16 um pad
and feeds the M9 straps of its net under the pad.

The 25 um step runs north-south because the die is wider than it is tall.
On the 240.84 x 151.74 um die every corner then has a bump of each net
within 44 um. With the step along rows, the south-east corner's nearest
VSS bump was 52 um away, and the sign-off's worst VSS drop (r13) lay at
that corner.

The ADC is fed by a cluster of four bumps over it, 25 um apart, which
replaces the array there: VDDA on one diagonal, VDD and VSS on the other.
The cluster reaches the ADC through a redistribution layer that the block
does not contain. The analysis assumes that this layer joins each of the four bumps
to every M9 strap of its net over the ADC, right above each of the ADC's
own pin straps of that net. The ADC's share of the drop rests on this
assumption (see below), and both it and the array must be confirmed
against the SoC's bump plan.

``flow/bumps.py`` writes the feed points, 4 um apart along each strap
under a pad, to ``build/pnr/power_sources.toml`` in the floorplan step.
The sign-off configuration includes a committed copy of that file
(``signoff/nahanni_adp.sources.toml``) and fails when the two differ.

Static IR estimate
------------------

The limit is 2% of the 0.7 V typical supply, 14 mV, on every net. The
block is one level, so it holds the whole share that the SoC gives it from
its bump sites down.

A disc model gives the mesh's share. 14 VDD bumps carry 219 mA, so each
feeds about 16 mA into a disc of 28 um radius. With 1.16 ohm/sq per net
and the pad as a source of 8.5 um radius, the mesh drops about 2.1 mV.
The rest is local: the rail to the nearest stacks (a cell midway between
two stacks sees 20 ohm, 2 mV for each 0.1 mA it draws), the stack itself
(about 40 ohm for two columns of V2 to V8) and, at the memories, their
stacks.

``make ir-estimate`` runs the analyzer on the routed DEF at the typical
corner, with the table's loads, M8 and M9 at the sign-off's 0.4 ohm/sq
and the feed points of the bump sites. The figures are estimates: the
logic power rests on a flat 10% toggle rate and the memories' power on the
specification's figures. The table gives them for the r17 layout.

.. list-table::
   :header-rows: 1

   * - Net
     - Worst drop
     - Worst point
   * - VDD
     - 12.3 mV (1.76%)
     - a clock leaf buffer in a short row between two macro columns
   * - VSS
     - 13.5 mV (1.93%)
     - a clock leaf buffer near the north die edge, among the context macros
   * - VDDA
     - 0.75 mV (0.11%)
     - at the ADC's pins

Without the redistribution layer over the ADC, with its bumps feeding only
the straps under their pads, the same layout reads 3.26% on VDD, 3.29% on VSS and 2.65% on VDDA. The
ADC's 57 mA on each net then runs up to 12 um along its M9 straps to the
pin straps that no pad covers.

The sign-off's IR check ran on the r18 layout in the whole run at commit
950d53c, with the testbench's workload on the routed netlist. It takes each
memory's power from the specification's figure, since the memory views
that the sign-off reads are the kit's Liberty without its internal power
tables. Every net is within the 2% limit:

.. list-table::
   :header-rows: 1

   * - Net
     - Sign-off drop (r18)
     - Worst point
   * - VDD
     - 1.45% (10.2 mV)
     - a macro clock buffer (206.9, 149.3) um, at the north die edge
   * - VSS
     - 1.46% (10.2 mV)
     - a context memory of tap 12 (201.4, 8.9) um, at the south die edge
   * - VDDA
     - 0.40% (2.8 mV)
     - at the ADC

These figures rest on the kit's abstract, typical-only memory models and
on the specification's memory power, and they are estimates.

Test and clock gating
=====================

The block has full scan in 24 chains of at most about 800 flops, each
within one clock domain: about 20 in ``clk``, 3 in ``axi_clk`` (the
pass-through holds about 1,650 flops) and 1 in ``apb_clk``. Scan flops are
swapped in after the floorplan and stitched by location after the first
global placement. The clock gates sit behind a wrapper with their test
enable on ``scan_en``. They gate the product and accumulate registers
while no valid pair arrives or a drain runs, and the update unit's
arithmetic while it is idle. The drain path, the sample window, the
gradient registers and the macro controls stay clocked through a drain,
because the drain runs in them and the window must keep shifting.

Flops and clock buffers are RVT. SLVT is kept for the paths that need it,
and the specification allows at most 28% of cells.

Derivative at 16 taps
=====================

The derivative (``nahanni_adp_t16``) is the same RTL, testbench and flow
at ``TAPS`` = 16, the specification's planned size. It has 32 context
macros, so 35 SRAMs with the delay line and the two coefficient macros,
and the ADC. ``make CONFIG=nahanni_adp_t16`` builds it in ``build/t16``
from the design file ``design_t16.json``, which sets ``ADP_TAPS`` for the
RTL and the testbench. Every target of the specification holds for it
unchanged. The RTL top stays ``nahanni_adp``.

Area and outline
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Count
     - Area (um\ :sup:`2`)
   * - context macros, 6.08 x 16.80
     - 32
     - 3,268.6
   * - delay line, 8.36 x 33.60
     - 1
     - 280.9
   * - coefficient macros, 33.25 x 46.80
     - 2
     - 3,112.2
   * - ADC, 48 x 36
     - 1
     - 1,728.0
   * - all macros
     -
     - 8,389.7
   * - standard cells with scan, first synthesis
     - 65,041
     - 10,473.9

The outline follows the same rule as the block's: the measured cells and
macros fill 62% of a 1.6:1 core. We expected about 9,800 um\ :sup:`2` of
cells from release 1.0's 16-tap figure less 6% fewer cells, but the
measured area is 1% above release 1.0's 10,375 um\ :sup:`2` (fewer but
larger cells, which we have not broken down by unit), so the core came out
at 220.64 x 138.24 um rather than about 216 x 135.5 um. The outline was frozen with that first
synthesis.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - die
     - 222.804 x 140.40 um (31,282 um\ :sup:`2`)
   * - core
     - 220.644 x 138.24 um, 1.08 um inside the die (30,502 um\ :sup:`2`)
   * - aspect ratio of the core
     - 1.596
   * - starting utilization
     - 61.8%

West column
-----------

At 138.24 um the core is too short for the block's column, which stacks
a coefficient macro north and south of a centred ADC and needs
36 + 2 x 4 + 2 x 46.80 = 137.6 um before any channel. The kit's memories
keep their M4 pins on a horizontal layer only in N, S, FN and FS, so they
cannot be turned either. The derivative's column is arranged differently:

* The ADC sits on the west edge at the column's south end, 10 rows and
  its 4 um halo above the core edge (y 7.87 to 43.87 um). The rows south
  of it keep rails there, so the M9 straps over the ADC reach rails at
  both ends and keep their VDD and VSS pieces beyond it.
* Both coefficient macros sit side by side at the north end
  (y 92.35 um up). The west one is mirrored and the east one is not, so
  both pin edges face a 10.71 um channel between them, and their wires
  leave on M4 into the channel and on M5 to M7 over the macros, which
  block only M1 to M4.
* The update unit, the APB bridge and the capture registers fill the
  44 um between the ADC's halo and the macros and the channel itself.

The column takes 35% of the core width (77.2 um) for two macros of
33.25 um and the channel. ``rst_n`` enters 3 um north of the ADC's halo
and ``clk`` at mid-height, between the ADC and the memories. The AXI band
(42.2 um) and the tap field keep the block's order. The eight columns of
slices have a pitch of 12.66 um, slices 0 to 7 along the north edge and 8
to 15 back along the south edge, with the delay line and the error unit
at the field's west end. The pins keep their edges, layers and order, and
their positions follow the outline.

Clock tree
----------

The ``clk`` root enters at mid-height of the west edge, so the two rows
of slices lie at the same distance from it, north and south of the
delay line. The tree builder draws the trunk from there to the west
column, the band and both rows. The macros' clock pins are driven by a
twin of their nearest register leaf's buffer, as in the block, and the
142 clock gates of the derivative are leaves of the tree, each with its
registers placed around it (a median of 1.5 um to their centre).

Leaf size comes from the clock-pin slew limit of 60 ps at the typical
corner. Kept to half of it, a leaf buffer drives about 10 fF (BUFx4) to
20 fF (BUFx8), and a scan flop's clock pin is 0.48 fF, so a leaf can take
about 20 to 40 flops with their wire. Bounding the clusters at 30 flops
within 10 um or 20 um, as the register density suggests, gave more and
smaller leaves than the builder's own clustering and cost setup in one of
the two trials (run r34), so the builder's clustering is kept: 897 leaves
of 15 flops on average and at most 34, with 1,179 buffers.

Estimates and open points
=========================

The cell area, the logic power, the clock insertion delay and the M8 and
M9 sheet resistance are estimates, and so is every figure that rests on
the typical-only SRAM views. The outline is fixed at RTL freeze from the
measured netlist, and the region densities are computed at that point.
``TAPS`` is 20 in the block, as chosen from the first synthesis, and 16
in the derivative.
