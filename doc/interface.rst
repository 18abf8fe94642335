===========================
Nahanni-ADP interface
===========================

Nahanni-ADP takes the ADC samples of both readers, the equalized samples
and the detector's soft decisions, correlates the LLR-weighted error with
the samples over windows of 2,048 pairs, and writes new equalizer and
target coefficients to the equalizer on ``eq_coef``. The SoC's AXI link
between the buffer manager and the host interface crosses the block
through two register-slice stages. This page gives what is seen at the
ports and registers, exactly enough to build a testbench and a reference
model from it. Internal structure is in the plan.

Conventions
===========

Edge *n* is the *n*-th rising edge of ``clk``. Cycle *n* is the clock
period that begins at edge *n*. A register loaded at edge *n* drives its
value during cycle *n*, and an input register takes at edge *n* what was
driven during cycle *n* - 1. The same words are used for ``axi_clk`` and
``apb_clk`` where a statement concerns those domains.

Numbers are two's complement unless a field is called unsigned. Bit 0 is
the least significant bit.

``TAPS`` is the number of equalizer taps per reader, a constant of the
design package. It is 20 in the block (``nahanni_adp``) and 16 in the
derivative (``nahanni_adp_t16``), whose design file sets it through the
define ``ADP_TAPS``. The specification accepts 8 to 20. A coefficient set
holds ``N = 2*TAPS + 5`` coefficients, which are sent in
``B = ceil(N/5)`` beats. The figures below follow ``TAPS``, and the
sections that use them give only the formula.

.. list-table::
   :header-rows: 1

   * - Figure
     - Formula
     - 16 taps
     - 20 taps
   * - coefficients a set, N
     - 2\*\ ``TAPS`` + 5
     - 37
     - 45
   * - highest coefficient index
     - N - 1
     - 36
     - 44
   * - ``eq_coef`` beats a set, B
     - ceil(N/5)
     - 8
     - 9
   * - products added a cycle (two lanes, two readers)
     - 4\*\ ``TAPS``
     - 64
     - 80
   * - update's last beat, cycles after *t0* (see `Windows and drain`_)
     - N + 81 + B
     - 126
     - 135
   * - the same when the normalization floor is hit
     - N + 7 + B
     - 52
     - 61
   * - wait of a ``COEF_DATA`` access behind an update, at most
     - N + B + 128 ``clk`` cycles
     - 173 (119.3 ns)
     - 182 (125.5 ns)
   * - wait states of that access in all, about
     - 3 + the wait in ``apb_clk`` cycles, rounded up
     - 15
     - 16
   * - pairs that a select costs at the reset values (see
       `Head/zone select`_)
     - B + ``COEF_SETTLE`` + ``EQ_LAG`` + 108
     - 134
     - 135

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Logic
     - Reset (active low)
   * - ``clk``
     - 1.45 GHz (689.65 ps)
     - capture, error, correlators, context sums, update, registers, ADC
     - ``rst_n``
   * - ``axi_clk``
     - 600 MHz (1,666.66 ps)
     - AXI pass-through
     - ``axi_rst_n``
   * - ``apb_clk``
     - 100 MHz (10 ns)
     - APB bridge
     - ``apb_rst_n``

The three clocks are mutually asynchronous. In scan shift every clock
runs at 100 MHz. The clocks must run while a reset is asserted.

Each reset pin is asynchronous. Its assertion and its release are both
taken through a two-flop synchronizer in its own domain, and in ``clk``
the synchronized reset is then spread through two further register
levels. A reset pulse must cover at least two rising edges of its clock
to be seen. Shorter pulses may be missed. The reset seen by the logic
therefore starts and ends on a clock edge:

.. list-table::
   :header-rows: 1

   * - Reset
     - Logic reset from (rising edges after the pin falls)
     - Logic released at (rising edges after the pin rises)
   * - ``rst_n``
     - 4th ``clk`` edge, at most 5th
     - 4th ``clk`` edge, at most 5th
   * - ``axi_rst_n``
     - 2nd ``axi_clk`` edge, at most 3rd
     - 2nd ``axi_clk`` edge, at most 3rd
   * - ``apb_rst_n``
     - 2nd ``apb_clk`` edge, at most 3rd
     - 2nd ``apb_clk`` edge, at most 3rd

The extra edge in the bound covers a pin that changes close to an edge.
Every valid, ready and ``apb_pready`` output and every memory write enable
is gated by the synchronized reset, so from the edge at which the logic
reset starts nothing is accepted or sent, and from the edge after it no
memory is written. In test mode
(``test_mode`` = 1) the synchronizers are bypassed and the pins act
directly, so that scan controls reset.

Ports
=====

Read channel (east edge, ``clk``)
---------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Format
   * - ``eq_x``
     - out
     - 28
     - captured ADC pair, 7 bits a sample: [6:0] reader 0 lane 0, [13:7]
       reader 0 lane 1, [20:14] reader 1 lane 0, [27:21] reader 1 lane 1
   * - ``eq_x_valid``
     - out
     - 1
     - high with every pair captured while the ``clk`` logic is out of
       reset, low from the edge where the reset starts, and first high in
       the third cycle after the logic release
   * - ``eq_y``
     - in
     - 16
     - equalized pair, 8 bits a sample: [7:0] lane 0, [15:8] lane 1
   * - ``eq_y_valid``
     - in
     - 1
     - ``eq_y`` holds a valid pair
   * - ``det_bit``
     - in
     - 2
     - decision: [0] lane 0, [1] lane 1 (1 is +1, 0 is -1)
   * - ``det_llr``
     - in
     - 12
     - LLR, 6 bits a lane: [5:0] lane 0, [11:6] lane 1
   * - ``det_valid``
     - in
     - 1
     - ``det_bit`` and ``det_llr`` hold a valid pair
   * - ``eq_coef``
     - out
     - 64
     - coefficient beat (see `Coefficient beats`_)
   * - ``eq_coef_valid``
     - out
     - 1
     - ``eq_coef`` holds a beat

Every east input is taken by a register at the pin and every east output
is driven by a register at the pin. The port budget is 276 ps outside the
block on both inputs and outputs.

AXI pass-through (``axi_clk``)
------------------------------

The ``s_axi_`` port on the south edge is a subordinate (the host interface
is its manager). The ``m_axi_`` port on the north edge is a manager (the
buffer manager is its subordinate). Both have the same signals, listed
below for ``s_axi_``. AW, W and AR flow from ``s_axi_`` to ``m_axi_``, and
B and R flow back. Every payload bit leaves in the bit position in which
it arrived.

.. list-table::
   :header-rows: 1

   * - Channel
     - Signals
     - Count
   * - AW
     - ``awid[3:0]`` ``awaddr[31:0]`` ``awlen[7:0]`` ``awsize[2:0]``
       ``awburst[1:0]`` ``awlock`` ``awcache[3:0]`` ``awprot[2:0]``
       ``awqos[3:0]`` ``awvalid`` ``awready``
     - 63
   * - W
     - ``wdata[127:0]`` ``wstrb[15:0]`` ``wlast`` ``wvalid`` ``wready``
     - 147
   * - B
     - ``bid[3:0]`` ``bresp[1:0]`` ``bvalid`` ``bready``
     - 8
   * - AR
     - ``arid[3:0]`` ``araddr[31:0]`` ``arlen[7:0]`` ``arsize[2:0]``
       ``arburst[1:0]`` ``arlock`` ``arcache[3:0]`` ``arprot[2:0]``
       ``arqos[3:0]`` ``arvalid`` ``arready``
     - 63
   * - R
     - ``rid[3:0]`` ``rdata[127:0]`` ``rresp[1:0]`` ``rlast`` ``rvalid``
       ``rready``
     - 137

Each channel passes through two full register slices, in which valid,
payload and ready are all registered. A beat accepted at edge *a* (valid
and ready both high) is offered on the far side from cycle *a* + 1, so
the first edge at which it can be accepted there is *a* + 2. The latency
is therefore exactly two ``axi_clk`` cycles pin to pin, and each channel
carries one beat every cycle. Beats are never reordered,
duplicated or altered. The budget is 830 ps outside the block on inputs
and outputs.

APB (north edge, ``apb_clk``)
-----------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
   * - ``apb_paddr``
     - in
     - 12
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
   * - ``apb_pwdata``
     - in
     - 32
   * - ``apb_pstrb``
     - in
     - 4
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
   * - ``apb_prdata``
     - out
     - 32

This is an APB4 completer. ``apb_paddr[1:0]`` are ignored, so every access
is a 32-bit word access. ``apb_prdata`` is defined only on a read that
completes without error. ``apb_pslverr`` is high in the ``apb_pready``
cycle of an access that completes with an error, and low in every other
cycle, during any reset too, as the AMBA APB Protocol Specification
recommends in its section on the error response. This holds from release
1.1. In release 1.0 ``apb_pslverr`` keeps the value of the last completion
between accesses, and it is low after an APB reset until the first access
completes. The budget is 4 ns outside the block.

Clocks, resets, test and analog
-------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Edge
     - Use
   * - ``clk``, ``rst_n``
     - in
     - west
     - read-channel clock and its reset
   * - ``axi_clk``, ``axi_rst_n``
     - in
     - north
     - fabric clock and its reset
   * - ``apb_clk``, ``apb_rst_n``
     - in
     - north
     - APB clock and its reset
   * - ``scan_en``, ``test_mode``
     - in
     - north
     - both 0 in functional mode, both 1 in scan shift
   * - ``scan_in[23:0]``, ``scan_out[23:0]``
     - in, out
     - north
     - scan chains, each within one clock domain
   * - ``ain_p[1:0]``, ``ain_n[1:0]``
     - in
     - west
     - analog inputs, wired to the ADC (index is the reader)

Sample numbering and alignment
==============================

Lane 0 carries the even samples of a reader and lane 1 the odd ones. Pair
*n* is the pair that the capture register takes from the ADC at edge *n*.
Sample *m* = 2\ *n* + lane. A test numbers pairs from any origin it likes,
for example the first pair with ``eq_x_valid`` high after a reset.

.. list-table::
   :header-rows: 1

   * - Event for pair *n*
     - Edge or cycle
     - Set by
   * - ADC sample taken by the capture register
     - edge *n*
     - definition
   * - pair on ``eq_x`` (``X_FWD`` = 2)
     - cycle *n* + 2
     - design
   * - ``eq_y`` taken by its input register
     - edge *n* + ``EQ_LAG``
     - equalizer, through the ``EQ_LAG`` register (4 to 15, reset 10)
   * - ``det_bit``, ``det_llr`` taken by their input register
     - edge *n* + ``EQ_LAG`` + 104
     - detector
   * - weighted error e_w of the pair exists
     - edge *n* + ``EQ_LAG`` + 104 + ``ERR_PIPE``
     - design, through the package constant ``ERR_PIPE`` = 5

So the equalizer must drive ``eq_y`` for pair *n* during cycle
*n* + ``EQ_LAG`` - 1, which is ``EQ_LAG`` - 3 cycles after the cycle in
which ``eq_x`` carries the pair, and the detector drives its outputs for
pair *n* during cycle *n* + ``EQ_LAG`` + 103. ``EQ_LAG`` covers the
forwarding pipeline, the equalizer's own latency and both port registers.
``EQ_LAG`` + ``ERR_PIPE`` is at most 20, so every weighted error exists
within 124 cycles of its capture, inside the specification's limit of 24
cycles beyond the detector's 104.

The valid bits of one pair are ``eq_y_valid`` as taken with its ``eq_y``
and ``det_valid`` as taken with its decisions. A pair is *valid* when both
are high. The sample window and the decision history shift once a cycle
whether or not a pair is valid, so an invalid pair still supplies its x
samples and its decisions to the products and contexts of later valid
pairs.

The progress of adaptation is counted in *pair time*. Whether adaptation
runs, and where a window starts and ends, is decided for each pair while
its decisions are in the ``det_`` input register, that is in cycle
*n* + ``EQ_LAG`` + 104. So an event that takes effect in the ``clk``
logic during cycle *c* has pair time *t* = *c* - ``EQ_LAG`` - 104. Pairs
numbered below *t* are handled under the old state and pairs from *t* on
under the new one. A register write takes effect in the first cycle in
which the register holds the new value. A ``ZONE`` write acts from pair
time *t* + 1 (see `Head/zone select`_).

``EQ_LAG`` can only be written while the active set is invalid (see
`Registers`_), so it never changes during a window. Pairs whose y arrives
while ``EQ_LAG`` differs from the equalizer's real latency are
misaligned. They never reach a window, because a window starts only
after a later head/zone select, and firmware must make that select only
once the equalizer runs at the new latency.

Arithmetic
==========

The model and the RTL must agree on every bit. Two functions are used:

* ``rsr(v, s)`` is ``v`` when ``s`` = 0, else ``(v + 2**(s-1)) >> s`` with
  an arithmetic shift (round half up).
* ``sat(v, b)`` clamps ``v`` to the range from -2\ :sup:`b-1` to
  2\ :sup:`b-1` - 1.

Intermediate values are exact. Only the widths named below are stored.

Error and weighting
-------------------

For sample *m* of a valid pair, with decisions a(*m*) = +1 when d(*m*) = 1
and -1 when d(*m*) = 0, the target taps g[0..4] (10 bits each) and the
weight table W[0..15] (8-bit unsigned):

.. list-table::
   :header-rows: 1

   * - Quantity
     - Definition
     - Range
   * - ideal sample
     - ``ideal(m) = sum(a(m-j) * g[j] for j in 0..4)``
     - 13 bits
   * - error
     - ``e(m) = 8*y(m) - ideal(m)``
     - 13 bits
   * - weight index
     - ``i(m) = min(abs(llr(m)), 31) >> 1``
     - 0 to 15
   * - weighted error
     - ``e_w(m) = sat(rsr(e(m) * W[i(m)], 7), 10)``
     - -512 to 511
   * - context
     - ``c(m) = {d(m), d(m-1), d(m-2), d(m-3), d(m-4)}``, d(*m*) in bit 4
     - 0 to 31
   * - product, reader r, tap k
     - ``p(r, k, m) = sat(rsr(e_w(m) * x_r(m-k), 4), 12)``
     - -2,048 to 2,047

The LLR value -32 gives ``abs`` 32 and weight index 15. Note that the
saturation of the product matters: x = -64 with e_w = -512 gives 32,768,
which rounds to 2,048 and saturates to 2,047. The context of a sample
mixes decisions of both lanes, since it runs over consecutive samples.

Before the first pair after a ``clk`` reset the sample window holds zeros
and the decision history holds d = 0. No window can reach back that far,
so these values are never seen at the ports.

Context sums and gradients
--------------------------

For each lane, context c, reader r and tap k a 23-bit sum S[lane][c][r][k]
adds p(r, k, m) for every sample of the lane that is accumulated in the
window and has context c. For each target tap j a 28-bit sum Gt[j] adds
a(*m* - j) * e_w(*m*) over every accumulated sample of both lanes. A window
of 2,048 pairs cannot overflow either sum. Every product is counted
exactly once, whatever the sequence of contexts (see
`Where requests meet`_).

At the end of a window the sums are drained into tap gradients:

``G[r][k] = sum(wgt(c) * S[lane][c][r][k] for lane in 0..1 for c in 0..31)``

where ``wgt(c)`` is 0, 1, 2 or 4 for the code 0, 1, 2 or 3 of context c in
``CTX_WEIGHT``. G and Gt are 28 bits. The drain leaves every S and Gt at
zero for the next window.

Update
------

Update *k* follows window *k*. It starts from the active set C\ :sub:`k-1`
(coefficients c[r][k] and target g[j], all 10 bits) and uses the step
sizes and target settings of window *k*:

.. list-table::
   :header-rows: 1

   * - Step
     - Definition
   * - equalizer taps
     - ``c'[r][k] = sat(c[r][k] - rsr(G[r][k], MU_E), 10)``
   * - stepped target
     - ``gs[j] = sat(g[j] + rsr(Gt[j], MU_T), 10)``
   * - floor test
     - with M = ``TARGET_MAIN`` and R = ``TARGET_REF``: if ``4*gs[M] < R``
       then ``g' = g`` (the previous target, not stepped) and
       ``STATUS.NORM_FLOOR`` is set
   * - normalization
     - otherwise ``q = floor(R * 4096 / gs[M])`` (unsigned) and
       ``g'[j] = sat(rsr(gs[j] * q, 12), 10)``

The floor keeps a single bad window from inverting the target. Because R
is at least 1, the division only runs with gs[M] of at least 1, so q is at
most 16,384. The new set C\ :sub:`k` = (c', g') becomes the active set, is
sent on ``eq_coef`` and is written through to the coefficient memory
entry of the active head/zone.

Example: with R = 256, M = 2 and gs = (10, -40, 300, 60, -5) the test
passes (1,200 >= 256), q = 3,495, and g' = (9, -34, 256, 51, -4).

Windows and drain
=================

Adaptation runs only while the active set is valid. It starts with a
*fresh window* at a restart pair *s*, which a head/zone select fixes (see
`Head/zone select`_). From there the pairs are cut into periods of 2,096:

.. list-table::
   :header-rows: 1

   * - Pairs
     - Use
   * - *s* + 2,096\ *k* to *s* + 2,096\ *k* + 2,047
     - window *k*: every valid pair is accumulated
   * - *s* + 2,096\ *k* + 2,048 to *s* + 2,096\ *k* + 2,095
     - drain of window *k*: nothing is accumulated, and every valid pair
       adds one to ``LOST_PAIRS``

The drain costs 48 pairs, within the specification's limit of 64 cycles.
Outside the drains the block takes two samples per reader every cycle.
Window *k* counts as completed at the end of its drain, cycle *t0*, and
``WINDOWS`` holds the new count from cycle *t0* + 2. Cycle *t0* is pair
time *s* + 2,096\ *k* + 2,091. Update *k* then runs in the background while
window *k* + 1 accumulates. It writes its set through at the edge that
launches beat 0, and its last beat is on ``eq_coef`` in cycle
*t0* + N + 81 + B, or *t0* + N + 7 + B when the normalization floor is
hit (see `Conventions`_ for both sizes).

The window settings are copied into shadow registers at the start of each
window and hold for all pairs of that window and its update. A write to
them acts in window *k* when its pair time is at most the window's first
pair *s*\ :sub:`k`, and from window *k* + 1 on when its pair time is
*s*\ :sub:`k` + 2 or later. A write at pair time *s*\ :sub:`k` + 1 still
acts in window *k* for ``STEP`` and ``TARGET``, which are copied one
cycle later than the others, and from window *k* + 1 on for the rest.

.. list-table::
   :header-rows: 1

   * - Setting
     - Used by
   * - ``WEIGHT0`` to ``WEIGHT3`` (table W)
     - error weighting of the window's pairs
   * - ``CTX_WEIGHT_LO``, ``CTX_WEIGHT_HI``
     - the window's drain
   * - ``STEP`` (``MU_E``, ``MU_T``), ``TARGET`` (``TARGET_REF``,
       ``TARGET_MAIN``)
     - the window's update
   * - target taps g
     - ideal sample of the window's pairs

The target taps of window *k* are those of the set that is active when the
window starts. Update *k* - 1 is still running then, so window *k* uses
the target of C\ :sub:`k-2`, and windows 0 and 1 use the target of the
set loaded by the select. Update *k* always starts from C\ :sub:`k-1`.

Coefficient sets
================

Coefficient list
----------------

.. list-table::
   :header-rows: 1

   * - Index i
     - Coefficient
   * - 0 to ``TAPS`` - 1
     - c[0][i], reader 0 tap i
   * - ``TAPS`` to 2\ ``TAPS`` - 1
     - c[1][i - ``TAPS``], reader 1
   * - 2\ ``TAPS`` to 2\ ``TAPS`` + 4
     - g[i - 2\ ``TAPS``], target tap

Coefficient memory
------------------

Each of the 64 head/zone entries holds one set in two 256-bit words, one
in each of two single-port memories, both at address *entry*. Coefficient
i lies in memory i / 25 (integer division), bits
[10\*(i % 25) + 9 : 10\*(i % 25)]. A write-through or a load touches both
memories in the same cycle, so an entry always holds one whole set. A
write-through writes the unused bits 0, and a ``COEF_DATA`` write changes
only its own coefficient.

The memories are not reset, and a ``clk`` reset leaves their contents as
they are, so a coefficient holds unknown data until it is first written. A
select loads and sends its entry as the memories hold it. A coefficient
that was never written is therefore sent in a valid set with whatever bits
the memory holds (unknown in four-state simulation), and the updates of
that zone start from it. Firmware must write all N coefficients of an entry
before the entry is first selected.

Coefficient beats
-----------------

A set is sent as B beats on consecutive cycles with ``eq_coef_valid``
high. Beat b (0 to B - 1) holds:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [10\*s + 9 : 10\*s], s = 0 to 4
     - coefficient 5\*b + s, or 0 past the end of the list
   * - [55:50]
     - entry (head/zone) of the set
   * - [59:56]
     - beat index b
   * - [60]
     - 1 on the last beat (b = B - 1)
   * - [63:61]
     - 0

Bits [49:0] hold the five coefficients. The equalizer takes a set only
when it has received beats 0 to B - 1 in order on consecutive cycles, so a
set cut off by a reset is discarded there.

Registers
=========

Access rules
------------

Every register is 32 bits at a byte offset. An access to an unmapped
offset, a write to a read-only register and a write that the table marks
as refused complete with ``apb_pslverr`` high and change nothing. Byte
strobes apply to writes: a byte whose ``apb_pstrb`` bit is low keeps its
value, and a field is checked after the strobes are applied. Reserved
bits read 0.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
     - Reset
   * - 0x000
     - ``ID``
     - RO
     - [31:16] block code 0x4E41, [15:8] TAPS, [7:0] layout revision
       (see `ID register`_)
     - 0x4E41_1403 at 20 taps, 0x4E41_1003 at 16 taps
   * - 0x004
     - ``ZONE``
     - RW
     - [5:0] head/zone; a write with ``apb_pstrb[0]`` high starts a select.
       Read: [5:0] last zone written, [8] active set valid
     - 0
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - [0] ``NORM_FLOOR`` (sticky, write 1 clears), [1] ``ACTIVE_VALID``,
       [2] ``UPDATE_BUSY``, [3] ``CHANGE_BUSY``
     - 0
   * - 0x00C
     - ``EQ_LAG``
     - RW
     - [3:0]; a value below 4, or any write while the active set is valid,
       is refused
     - 10
   * - 0x010
     - ``STEP``
     - RW
     - [4:0] ``MU_E``, [12:8] ``MU_T``
     - 0x0000_0C10
   * - 0x014
     - ``TARGET``
     - RW
     - [8:0] ``TARGET_REF`` (1 to 511), [18:16] ``TARGET_MAIN`` (0 to 4);
       ``TARGET_REF`` = 0 or ``TARGET_MAIN`` above 4 is refused
     - 0x0002_0100
   * - 0x018
     - ``COEF_SETTLE``
     - RW
     - [3:0] cycles the equalizer needs to apply a set; 0 is refused
     - 8
   * - 0x01C
     - ``TRIM``
     - RW
     - [15:0] ADC trim, acts within 3 cycles of the write
     - 0
   * - 0x020
     - ``CTX_WEIGHT_LO``
     - RW
     - weight code of context c (0 to 15) at [2c+1:2c]
     - 0x5555_5555
   * - 0x024
     - ``CTX_WEIGHT_HI``
     - RW
     - weight code of context c (16 to 31) at [2(c-16)+1 : 2(c-16)]
     - 0x5555_5555
   * - 0x028
     - ``WINDOWS``
     - RO
     - completed windows, wraps at 32 bits
     - 0
   * - 0x02C
     - ``LOST_PAIRS``
     - RO
     - valid pairs that fell in a drain, wraps at 32 bits
     - 0
   * - 0x040
     - ``WEIGHT0``
     - RW
     - W[0] to W[3], W[i] at [8\*(i%4)+7 : 8\*(i%4)]
     - 0xCFDF_EFFF
   * - 0x044
     - ``WEIGHT1``
     - RW
     - W[4] to W[7]
     - 0x8F9F_AFBF
   * - 0x048
     - ``WEIGHT2``
     - RW
     - W[8] to W[11]
     - 0x4F5F_6F7F
   * - 0x04C
     - ``WEIGHT3``
     - RW
     - W[12] to W[15]
     - 0x0F1F_2F3F
   * - 0x080
     - ``COEF_ADDR``
     - RW
     - [5:0] coefficient index i, [13:8] entry
     - 0
   * - 0x084
     - ``COEF_DATA``
     - RW
     - [9:0] coefficient i of the entry in the coefficient memory; reads
       are sign-extended to 32 bits
     - none

The reset weight table is W[i] = 255 - 16\*i. ``apb_paddr[1:0]`` are
ignored. A ``ZONE`` write with ``apb_pstrb[0]`` low starts no select.
``UPDATE_BUSY`` is high from the first drain pair of a window (pair time)
and falls in the cycle in which its update's last beat is on ``eq_coef``.
``ACTIVE_VALID`` rises in the cycle before the select's beat 0, and
``NORM_FLOOR`` is set in the cycle before the floor update's beat 0.
``CHANGE_BUSY`` rises in the cycle after the ``ZONE`` write takes effect.
``LOST_PAIRS`` holds each count from two cycles after the drain pair's
pair time.
``CHANGE_BUSY`` is high while a select is held or in progress, and falls
in cycle B\ :sub:`last` + ``COEF_SETTLE`` of the last select (see
`Head/zone select`_).

ID register
-----------

``ID`` tells firmware which part it drives. Bits [15:8] hold TAPS, so a
coefficient set has N = 2 * TAPS + 5 coefficients (45 at 20 taps, 37 at
16), and bits [7:0] hold the layout revision, which every new layout or
metal-only change raises. Releases up to 3.0 read one value at both sizes, so firmware must
take a revision of 0x01 as a part without the tap count in ``ID``.

.. list-table::
   :header-rows: 1

   * - Release
     - ``nahanni_adp`` (20 taps)
     - ``nahanni_adp_t16`` (16 taps)
   * - 1.0 to 2.0
     - 0x4E41_0001
     - not released
   * - 3.0
     - 0x4E41_0001
     - 0x4E41_0001
   * - 3.1
     - 0x4E41_1402
     - 0x4E41_1002
   * - 3.2 and 3.3
     - 0x4E41_1403
     - 0x4E41_1003

Coefficient access
------------------

``COEF_DATA`` reads or writes coefficient i of the entry in
``COEF_ADDR``. After every ``COEF_DATA`` access that completes without
error the index i in ``COEF_ADDR`` adds one, so a whole set can be written
or read with one ``COEF_ADDR`` write and N data accesses. An access with
i above 2\ ``TAPS`` + 4 is refused at once, also while an update or a
select holds the memories, and leaves the index as it is. A
``COEF_DATA`` write changes bits [7:0] of the coefficient when
``apb_pstrb[0]`` is high and bits [9:8] when ``apb_pstrb[1]`` is high. It
counts as an access (the index moves on, and the active-entry rule below
applies) even with both strobes low.

A ``COEF_DATA`` write to the entry of the active head/zone while the
active set is valid makes the active set invalid. Adaptation stops, the
window in progress is discarded, and nothing more is sent or written
through until a select loads a set. Firmware uses this to put a known set
into the active entry and then select it again.

APB timing
----------

An access is passed to the ``clk`` logic by a four-phase request and
acknowledge through two-flop synchronizers, and completes with
``apb_pready`` once the acknowledge is back. The bridge takes the access
at the edge that ends its setup phase. ``apb_pready`` is low during the
setup phase and for every wait state. After an access completes, both
handshake levels must fall again before the next one is taken, so the
bridge takes the next access no earlier than the end of the third
``apb_clk`` cycle after the ``apb_pready`` cycle. A ``clk`` reset does not
shorten this, because it keeps a raised acknowledge until the request
falls. The ``clk`` logic raises the
acknowledge of a register access at edge 5 after the ``apb_clk`` edge
that passes its request on (edge 6 when the request synchronizer misses
edge 1, counted as in `Head/zone select`_), and that of a ``COEF_DATA``
access at edge 9 (10) when the update unit is idle, later by any wait
behind an update or a select. The wait states below
follow from the two synchronizers and the handshake. Only the wait behind
an update depends on ``TAPS``, and it is given here by its rule.

.. list-table::
   :header-rows: 1

   * - Access
     - Wait states
   * - register, bridge idle
     - 3
   * - ``COEF_DATA``, update unit idle
     - 3
   * - setup phase in the first ``apb_clk`` cycle after the ``apb_pready``
       cycle
     - 5
   * - setup phase in the second cycle after it
     - 4
   * - ``COEF_DATA`` behind an update
     - 3 plus the wait from the window's last four pairs until the
       update's last beat, at most N + B + 128 ``clk`` cycles (see `Conventions`_ for
       both sizes)
   * - access whose request is raised during a ``clk`` reset
     - completes with ``apb_pslverr``, with ``apb_pready`` high from the
       third ``apb_clk`` edge after the ``clk`` logic's release (the
       fourth when that edge falls within one ``clk`` cycle of the
       release)
   * - access pending when the ``clk`` logic reset starts, whose
       acknowledge the ``clk`` logic raised at that edge or earlier
     - completes normally, at the edge it has without the reset, also
       while the reset is still asserted: the reset keeps the acknowledge
       and the response until the request falls
   * - any other access pending when the ``clk`` logic reset starts
     - completes with ``apb_pslverr``, as one whose request is raised
       during the reset

After an APB reset the bridge takes no access before the third
``apb_clk`` edge after its logic release, because its acknowledge
synchronizer restarts at 1 and needs two edges to show the ``clk`` side's
acknowledge low. Take a reset during which the bridge was idle and whose
pin rises away from an edge, so that the logic is released at the second
edge after the rise. An access whose setup phase starts in the first
cycle after the rise is then taken at the fifth edge, and a register
access completes with ``apb_pready`` high in the cycle that begins at the
eighth edge after the rise (the ninth when the pin rises close to an edge
and the release comes at the third).

Head/zone select
================

A write to ``ZONE`` selects head/zone z. It takes effect in the ``clk``
logic during the APB access, between the edge that ends its setup phase
and ``apb_pready``. From then on:

1. No new window starts and the window in progress is discarded. If the
   last pair of a window has a pair time no later than the select's, that
   window's drain and update finish first, with the update's set sent and
   written through.
2. Entry z is read and becomes the active set, which is valid from then
   on. It is sent on ``eq_coef`` with entry field z. There is no separate
   save, because every update has already written its set through to the
   entry of its own zone.
3. The context sums and target gradients are cleared.
4. Let B\ :sub:`last` be the cycle in which ``eq_coef`` carries the last
   beat of the set. The restart pair *s* is the pair that ``eq_x`` carries
   in cycle B\ :sub:`last` + ``COEF_SETTLE``, which is pair
   B\ :sub:`last` + ``COEF_SETTLE`` - 2. Window 0 of the new zone starts
   at pair *s*. The select uses the value that ``COEF_SETTLE`` holds in
   cycle B\ :sub:`last` - 1.

So the first window only holds pairs that the equalizer has equalized with
the new set. The select ends (``CHANGE_BUSY`` falls) in cycle
B\ :sub:`last` + ``COEF_SETTLE``.

A select starts once adaptation has been stopped for three cycles and no
drain, update or clearing of an earlier select is in progress. Beat 0
then follows four cycles after the start. Let edge 1 be the first ``clk``
edge after the ``apb_clk`` edge that ends the setup phase of the ``ZONE``
write. The write takes effect in the ``clk`` logic in the cycle that
begins at edge 4, or at edge 5 when the request synchronizer misses edge 1.
With no drain or update in progress, beat 0 is on ``eq_coef`` in the cycle
that begins at edge 12, or at edge 13 when the request synchronizer misses
edge 1. When adaptation was already stopped (an invalid set) it is three
cycles earlier, at edge 9 or 10. So beat 0 starts at most 19 ns (27.5
``clk`` cycles) after the ``apb_clk`` edge that starts the setup phase.
Behind an update, beat 0 is on ``eq_coef`` four cycles after that update's
last beat, or eight cycles after the ``ZONE`` write takes effect if that is
later.

A select clears the context sums and target gradients in the 43 cycles
that follow the cycle in which it starts. For a select whose beat 0 is in
cycle *b*, the start is cycle *b* - 4 and the clearing takes cycles
*b* - 3 to *b* + 39. A select that is held behind it (see the table of
`Where requests meet`_) starts in cycle *b* + 40 at the earliest, the
cycle after that clearing ends. Its beat 0 is therefore on ``eq_coef`` in
cycle *b* + 44, or at the edge that the rules above give for its own
``ZONE`` write if that is later. Collapsed writes are timed from the first
of them. This holds at every ``COEF_SETTLE``
value, because the earlier select ends (``CHANGE_BUSY`` falls) in cycle
*b* + 23 at the latest, before its clearing does.

A select costs the pairs of the discarded partial window plus the pairs
after its pair time up to *s*. With no drain or update in progress that is
B + ``COEF_SETTLE`` + ``EQ_LAG`` + 108 pairs (see `Conventions`_ for the
figure at the reset values).

Selecting the zone that is already active reloads its entry, which equals
the active set, and restarts the windows.

Invalid set
===========

The active set is invalid after a ``clk`` reset and after a ``COEF_DATA``
write to the active entry. While it is invalid no window starts, nothing
is sent on ``eq_coef``, no entry is written through, and ``EQ_LAG`` can be
written. The next select makes it valid.

Resets of one domain
====================

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``rst_n``
     - Every ``clk`` register returns to its reset value, including every
       APB register. The east inputs are ignored. ``eq_x_valid`` and
       ``eq_coef_valid`` are low, so a set in transfer is cut off and
       discarded by the equalizer. The coefficient memories keep their
       contents. The active set is invalid. After the release the context
       sums and target gradients are cleared in 32 cycles, and nothing
       adapts until a select. An APB access that was pending across the
       reset, or started during it, completes as `APB timing`_ gives. The delay
       line refills in its first 102 cycles after the release, and no
       pair read from it in that time can be valid or start a window.
   * - ``apb_rst_n``
     - Only the APB bridge returns to idle, with ``apb_pready`` low. An
       access that was already passed to the ``clk`` logic completes there
       and its response is dropped. Registers and memories keep their
       values. After the release the bridge passes a new access on only
       once the acknowledge of the old one has been withdrawn, so the
       first access after the reset can wait for an old coefficient access
       to finish (within the ``COEF_DATA`` bound).
   * - ``axi_rst_n``
     - Both slice stages of every channel empty, and every valid and
       ready output is low from the edge where the logic reset starts.
       Beats in flight are lost. In the first cycle after the logic
       release the ready outputs are still low. They rise at the next
       edge, and the slices then accept beats.

The ``clk`` reset does not disturb the AXI pass-through or the APB bridge,
and the other two resets do not disturb the ``clk`` logic beyond what the
table says.

Where requests meet
===================

The table gives the outcome wherever two requests can meet on one
address or resource. Where the outcome depends on the order and the order
is free, every listed outcome is correct and a test must accept each.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - APB ``COEF_DATA`` access and an update, on the coefficient memory
     - The update has priority from the last four pairs of its window,
       pair time *s*\ :sub:`k` + 2,044 on (see `Windows and drain`_), to
       its write-through. An APB access that reaches the ``clk`` logic in
       that time waits, and then reads or writes after the write-through.
       One that reaches it earlier completes first. If it writes the
       active entry, the window is discarded: no update follows, and
       ``WINDOWS`` and ``LOST_PAIRS`` keep their values.
   * - APB ``COEF_DATA`` access and a select, on the coefficient memory
     - The access waits while a select is held or in progress and
       completes after the select has sent its set. A write to the new
       zone's entry then makes the set invalid.
   * - APB write to a window setting during a window
     - The running window keeps its shadow values, and the write acts from
       the next window, with the boundary cases given in
       `Windows and drain`_.
   * - APB write of 1 to ``STATUS.NORM_FLOOR`` in the cycle an update sets
       it
     - The bit stays set.
   * - APB read of ``WINDOWS``, ``LOST_PAIRS`` or ``STATUS`` as it changes
     - The value before or after the change (free).
   * - ``ZONE`` write during a window, a drain or an update
     - As in `Head/zone select`_: a completed window finishes its drain
       and update first, and a partial window is discarded.
   * - ``ZONE`` writes before a held select starts
     - They collapse to the last one. A write that takes effect in the
       cycle in which the held select starts is one of them.
   * - ``ZONE`` write while a select is in progress
     - The write is held. The held select starts once the select in
       progress and its clearing have ended. Both sets are sent, in order,
       and only the last select's windows run. A write that takes effect
       in cycle B\ :sub:`last` + ``COEF_SETTLE`` - 2 or earlier cancels
       the restart of the select in progress (see `Head/zone select`_ for
       B\ :sub:`last` and the cycle in which a write takes effect). The
       restart is made in cycle B\ :sub:`last` + ``COEF_SETTLE`` - 1, so a
       write from then on stops adaptation as it does during a window, and
       the select's window 0 is discarded before any pair is accumulated.
       The ports show the same in both cases.
   * - Back-to-back samples of one lane with the same context (distance 1)
     - Both products are added. The sum is exact.
   * - Samples of one lane two apart with the same context (distance 2),
       for example every sample of a 2T preamble
     - Both products are added. The sum is exact.
   * - Read and write of one address in a context memory at one edge
     - The memory returns the old word, and the forwarding at distance 1
       and 2 supplies the new one, so no port sees it.
   * - Read and write in the delay line
     - The read address trails the write address by a fixed distance
       between 1 and 127 for a given ``EQ_LAG``, so no word is read in
       the cycle it is written.
   * - Update and load on the single-port coefficient memories
     - Never at once: the load waits for the update's write-through.
   * - Drain and the first pairs of the next window
     - The drain has cleared every sum before the first product of the
       next window is added. The sample window keeps shifting through the
       drain, so window *k* + 1 starts with full history.
   * - APB access pending when ``rst_n`` falls. An access is pending
       from the ``apb_clk`` edge at which the bridge passes its request to
       the ``clk`` logic until ``apb_pready``. That edge ends the setup
       phase, or comes later when the access follows closely on the
       previous one (see `APB timing`_).
     - As `APB timing`_ gives: normally when the ``clk`` logic raised its
       acknowledge no later than the edge at which its logic reset
       starts, and otherwise with ``apb_pslverr``. A coefficient write that was served before the
       reset started can have landed (free), so a test reads the word
       back. Register writes are undone by the reset in either case.
   * - ``rst_n`` pulse that falls before the bridge passes the request on
     - The outcome depends on the ``clk`` edge after which the request is
       passed on, counted from the rise of ``rst_n``, because the logic is
       released at the fourth or fifth edge and sees a request at the third
       or fourth edge after it is passed on. A request passed on after the
       fifth edge (for example when a short pulse lies early in the setup
       phase) is seen only after the release, and the access completes
       normally and takes effect. A request passed on before the second
       edge, or while ``rst_n`` is still low (for example when the pulse
       spans the end of the setup phase), is still high at the release.
       That access completes with ``apb_pslverr`` and has no effect on the
       registers, but a coefficient write that the ``clk`` logic served
       before its reset started can land (free). In between, either
       outcome is correct (free).
   * - APB access whose setup phase starts while ``rst_n`` is low, or in
       the first ``apb_clk`` cycle after it rises
     - Free: either ``apb_pslverr`` with no effect, or a normal
       completion. An access whose setup phase starts later completes
       normally.
   * - APB write in progress when ``apb_rst_n`` falls
     - Free: it takes effect if its request had reached the ``clk`` logic,
       otherwise not. A test reads the register back.
   * - APB access in the first cycle after ``apb_rst_n`` rises
     - Completes normally, at the edge that `APB timing`_ gives when the
       bridge was idle as the reset started, and otherwise possibly after
       waiting for the acknowledge of an access cut by the reset.
   * - Update or set transfer in progress when ``rst_n`` falls
     - The transfer is cut off. The entry holds either the old or the new
       set (free), never a mix.
   * - AXI beat offered as ``axi_rst_n`` falls
     - A beat accepted before the logic reset starts is lost or delivered
       (free). No beat is accepted from that edge on.
   * - AXI beat offered in the first cycle after the logic release of
       ``axi_rst_n``
     - Not accepted at the end of that cycle, because ready is still low.
       It is accepted at the next edge.
   * - Write-through of an update and a select of the same zone
     - The update writes its set through first. The select then loads the
       same set.
