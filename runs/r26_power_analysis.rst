Run r26: where release 1.2's power goes
=======================================

Release 1.2 draws 179.5 mW at the typical corner on the bench's workload
run, as the sign-off's power check counts it, and release 2.0 must come
down to 172.0 mW on the same run. This record splits the 179.5 mW by cell
group and by unit, measures how often each clock gate is open and how
often every other register bank that loads under an enable actually
loads, and from those figures estimates what each measure can save.
Nothing here changes the design or the layout.

The figures come from these runs:

``r26-tt``
   The sign-off's power check alone on release 1.2's routed layout
   (``signoff run signoff/nahanni_adp_eco12.toml --only power``, signoff
   1.6d, final DEF sha256 ``f1ae07c2...``), TT corner, on the bench's
   ``+test=workload`` run of the routed netlist. It reports ``total: 179.5
   mW on the run test=workload, mode func, corner TT`` and annotates 100% of
   370,386 pins. Its instance table (``power/instances.tsv``) gives every
   instance's internal, switching and leakage power.

``r26-enables``
   ``make enable-shares`` at commit 7b7bcdb. The bench's workload run on the
   RTL, with ``scripts/enable_probe.sv`` beside it, which dumps the load
   condition of every register bank that loads under one, and
   ``scripts/enable_shares.py``, which counts the clock cycles in which each
   condition is high. The run ends in ``BENCH PASS`` and covers 12,293.73
   ns, the same span as the sign-off's workload (17,817 ``clk``, 7,379
   ``axi_clk`` and 1,229 ``apb_clk`` rising edges).

The tables by group and unit are the output of ``make power-breakdown``
(``scripts/power_breakdown.py``) on ``r26-tt``'s instance table and
release 1.2's routed netlist.

Power by group
--------------

Cells are grouped by their Liberty cell and name: clock tree buffers are
the tree builder's ``clkbuf_*`` cells, clock gates the ICG cells,
registers the scan flops, and everything else is combinational logic,
hold and repair buffers and port buffers included. Fill, decap and tap
cells draw nothing.

.. list-table:: Release 1.2 at TT on the workload (``r26-tt``), mW
   :header-rows: 1

   * - Group
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
   * - clock tree buffers
     - 832
     - 4.39
     - 8.40
     - 0.00
     - 12.79
   * - clock gates
     - 21
     - 0.06
     - 0.09
     - 0.00
     - 0.15
   * - registers
     - 15,738
     - 29.71
     - 5.19
     - 0.05
     - 34.95
   * - combinational logic
     - 80,418
     - 12.63
     - 14.23
     - 0.14
     - 27.01
   * - macros, as their Liberty states
     - 44
     - 0.00
     - 0.57
     - 45.54
     - 46.11
   * - memories, the specification's figures
     - 43
     -
     -
     -
     - 58.50
   * - total
     - 97,053
     - 46.80
     - 28.48
     - 45.74
     - 179.52

The instance table sums to 121.02 mW. The sign-off adds the
specification's memory figures from the limits (``[power] macro_mw``) to
every memory instance: 40 x 1.2 + 2.5 + 2 x 4.0 = 58.50 mW. Together that
is 179.52 mW, which is ``report.json``'s ``power_mw`` (179.521). The
other figures of the report agree as well. Its ``clock_power_mw`` of
12.95 is the clock tree buffers and the gates (12.94, rounded by group),
``sequential_power_mw`` (34.95) is the registers, ``combinational_power_mw``
(27.01) the combinational logic, and ``macro_power_mw`` (104.61) is the
macros' 46.11 plus the 58.50. Of the macros' Liberty power, 40.00 mW is
the ADC, whose views state its 35 mW on VDDA and 5 mW on VDD as leakage,
and 5.54 mW is the leakage in the kit's typical-only memory views, which
the sign-off counts on top of the specification's memory figures. The
logic and clock tree draw 74.91 mW, of which 0.20 mW is leakage.

Power by unit
-------------

Registers, gates and memories carry their unit in their instance name.
The synthesized cells with generated names (``_012345_``, ``hold*``,
``rebuffer*``, ``input*``, ``output*``) take the unit that most of their
loads belong to, through chains of such cells, and failing that the unit
of their drivers. The clock tree, the reset tree and the scan output gates
count as top level. 42 cells, none drawing power, reach no unit and count
as top level too.

.. list-table:: Release 1.2 at TT on the workload (``r26-tt``), mW
   :header-rows: 1

   * - Unit
     - Cells
     - Logic, dynamic
     - Logic, leakage
     - Memories
     - Total
   * - capture
     - 3,217
     - 2.18
     - 0.00
     - 2.67
     - 4.85
   * - error
     - 4,441
     - 2.77
     - 0.01
     - 0.00
     - 2.79
   * - tap slices (20)
     - 72,507
     - 52.15
     - 0.15
     - 53.68
     - 105.98
   * - window
     - 527
     - 0.31
     - 0.00
     - 0.00
     - 0.31
   * - update
     - 7,503
     - 1.69
     - 0.03
     - 8.26
     - 9.97
   * - APB bridge
     - 696
     - 0.19
     - 0.00
     - 0.00
     - 0.19
   * - AXI pass-through
     - 7,084
     - 2.55
     - 0.00
     - 0.00
     - 2.55
   * - top level and clock tree
     - 1,034
     - 12.87
     - 0.00
     - 0.00
     - 12.87
   * - ADC
     - 0
     -
     -
     - 40.01
     - 40.01
   * - total
     - 97,009
     - 74.71
     - 0.20
     - 104.61
     - 179.52

The memory column holds each unit's memories with the specification's
figures added. The tap slices take 52.3 of the 74.9 mW of logic, and the
clock tree 12.8 mW of the rest. The clock tree splits as follows.

.. list-table:: Clock tree buffers by clock (``r26-tt``)
   :header-rows: 1

   * - Tree
     - Buffers
     - mW
   * - ``clk``, ahead of the gates
     - 411
     - 9.18
   * - ``clk``, behind the 21 gates
     - 328
     - 3.01
   * - ``axi_clk``
     - 80
     - 0.60
   * - ``apb_clk``
     - 13
     - 0.01

Of the 642 leaf buffers, 470 are BUFx12 and take 8.02 mW (2.91 mW inside
the cells and 5.11 mW switching their leaf nets), 95 are BUFx8 (0.74 mW),
76 are BUFx6f (0.63 mW) and one is a BUFx4.

Clock gates
-----------

The gates stand ahead of 5,336 of the 15,738 registers. The registers
behind each gate are counted in the routed netlist by following its GCLK
net through the tree's buffers. The open share is the share of the 17,817
``clk`` cycles of ``r26-enables`` in which the gate's enable is high. The
sign-off's own activity on the routed netlist (``r26-tt``) gives the
gates' ENA pins a duty of 0.6826 in the slices and 0.0348 in the update
unit, the same within four cycles, which the two runs' random start
states account for.

.. list-table:: The 21 gates on the workload (``r26-tt``, ``r26-enables``)
   :header-rows: 1

   * - Gate
     - Cell as placed
     - Registers behind
     - Open cycles
     - Open share
     - Registers' power (mW)
   * - ``g_tap[0..19].u_slice.u_gate`` (enable ``acc | acc_a | acc_b``), each
     - ICGx5_SL (15), ICGx3_SL (3), ICGx4_SL, ICGx3_L
     - 256: ``ew_a`` 20, ``prod_hi`` 52, ``prod_lo`` 44, ``prod_q`` 48, ``sum_q`` 92
     - 12,165 or 12,166
     - 68.28%
     - 0.56 to 0.59
   * - ``u_update.u_arithmetic_gate`` (the update engine's arithmetic states)
     - ICGx3_SL
     - 216: ``gradient_a`` 28, ``shifted_b`` 29, ``increment_c`` 12, ``old_c``
       10, ``stepped`` 50, ``operand`` 10, ``product`` 25, the divider's 33,
       the three ``index`` stages 18, ``floor_hit`` 1
     - 620
     - 3.48%
     - 0.02

The twenty slice gates are alike: every slice sees the same ``acc`` and
holds the same 256 registers, so their open counts differ only in the
first cycles after the random start. The slices' gates are open for every
valid pair, which is 97.7% of a window (2,048 of 2,096 cycles). The
remaining third of the workload's cycles lies before the first window, in
the drains and after the last window.

Register banks that load under an enable
----------------------------------------

Every other register bank with a load condition in the RTL is listed
below, by unit, with its width in the routed netlist, its load condition
and the share of its clock's cycles in which that condition is high in
``r26-enables``. "Reset" is the unit's synchronous reset, which also
loads the bank where the bank has one. The reset at the start of the run
lasts about 50 cycles, which is most of the shares near 0.3%. The power is the bank's registers
in ``r26-tt``. Banks of single control flags and counters under 8 bits
(state codes, ``step``, ``sweep_count``, the handshake flags) are left
out.

.. list-table:: Enable-loaded register banks without a clock gate (``r26-tt``, ``r26-enables``)
   :header-rows: 1

   * - Unit
     - Bank
     - Bits
     - Loads on
     - Clock
     - Load share
     - Power (mW)
   * - tap slices
     - ``g_tap[*].u_slice.grad``, 56 a slice
     - 1,120
     - reset, ``drain_d`` or ``grad_shift``
     - ``clk``
     - 2.44%
     - 2.01
   * - error
     - ``grad_live``
     - 140
     - reset, ``grad_hold``, ``grad_clear`` or ``acc``
     - ``clk``
     - 68.53%
     - 0.27
   * - error
     - ``grad_held``
     - 140
     - reset, ``grad_hold`` or ``grad_shift``
     - ``clk``
     - 1.57%
     - 0.25
   * - error
     - ``w_table_q`` and ``target_q``
     - 178
     - reset or ``param_load``
     - ``clk``
     - 0.30%
     - 0.31
   * - capture
     - ``hold_x``, 19 slots of 28
     - 532
     - slot ``s`` when ``hold_ptr == s``
     - ``clk``
     - 5.25% each (5.52% for slot 0, which also loads in reset)
     - 0.89
   * - window
     - ``weight_q``
     - 64
     - reset or ``start``
     - ``clk``
     - 0.30%
     - 0.11
   * - update
     - ``coef``, 45 words of 10
     - 450
     - reset (target words), ``LOAD_DATA``, ``write_d`` or the last
       ``SCALE`` step; the share is of any word loading
     - ``clk``
     - 1.68%
     - 0.74
   * - update
     - ``coef_beat_q``
     - 61
     - reset or ``SEND``
     - ``clk``
     - 0.58%
     - 0.11
   * - update
     - ``stepped``, behind the arithmetic gate
     - 50
     - ``write_d`` at a target index
     - ``clk``
     - 0.14%
     - 0.00
   * - update
     - ``zone_active``
     - 6
     - reset or ``start_change``
     - ``clk``
     - 0.28%
     - 0.01
   * - update
     - ``u_coef_store.access_rdata``
     - 10
     - ``PHASE_MODIFY``
     - ``clk``
     - 0.40%
     - 0.02
   * - update
     - ``u_regs`` settings (``zone``, ``lag``, ``mu_e``, ``mu_t``,
       ``target_ref``, ``target_main``, ``settle``, ``trim_value``,
       ``weights``, ``w_values``, ``entry``, ``index``)
     - 256
     - reset, an accepted write or ``coef_done``; the share is of any
       word loading
     - ``clk``
     - 1.13%
     - 0.45
   * - update
     - ``u_regs`` window shadows (``window_*``)
     - 22
     - reset or ``window_start``
     - ``clk``
     - 0.31%
     - 0.04
   * - update
     - ``u_regs`` update copies (``update_*``)
     - 22
     - reset or ``window_done``
     - ``clk``
     - 0.31%
     - 0.04
   * - update
     - ``u_regs.windows``
     - 32
     - reset or ``window_done``
     - ``clk``
     - 0.31%
     - 0.06
   * - update
     - ``u_regs.lost_pairs``
     - 32
     - reset or ``pair_lost``
     - ``clk``
     - 1.62%
     - 0.06
   * - update
     - ``u_regs.reg_rdata`` and ``reg_err``
     - 33
     - reset, a register response or ``coef_done``
     - ``clk``
     - 1.24%
     - 0.06
   * - APB bridge
     - ``held_*`` (address, write, data, strobes)
     - 47
     - ``APB_IDLE``
     - ``apb_clk``
     - 15.30%
     - 0.01
   * - APB bridge
     - ``apb_prdata`` and ``apb_pslverr``
     - 33
     - reset or the acknowledge in ``APB_REQUEST``
     - ``apb_clk``
     - 14.40%
     - 0.00
   * - APB bridge
     - ``reg_addr``, ``reg_write``, ``reg_wdata``, ``reg_strb``
     - 47
     - ``CLK_IDLE`` with the request seen
     - ``clk``
     - 0.97%
     - 0.08
   * - APB bridge
     - ``response_rdata`` and ``response_err``
     - 33
     - a stale request or ``reg_done`` in ``CLK_SERVE``
     - ``clk``
     - 0.97%
     - 0.08
   * - AXI pass-through
     - ``main_data`` of the ten slices
     - 816
     - ``main_free`` with a skid or input beat
     - ``axi_clk``
     - 70.55%
     - 1.06
   * - AXI pass-through
     - ``skid_data`` of the ten slices
     - 816
     - an input beat while the output stalls
     - ``axi_clk``
     - 0.00%
     - 0.59

Two banks load every cycle but are read only under a condition. Their
share is that of the cycles in which the value they load is used.

.. list-table:: Banks loaded every cycle and read under a condition (``r26-tt``, ``r26-enables``)
   :header-rows: 1

   * - Unit
     - Bank
     - Bits
     - Read when
     - Read share
     - Power (mW)
   * - tap slices
     - ``g_grad[*].pair_sum``, 56 a slice
     - 1,120
     - ``drain_d`` on the next edge (the probe counts ``drain_c``)
     - 0.90%
     - 3.04
   * - tap slices
     - ``base_q``, 92 a slice
     - 1,840
     - ``acc_c`` or ``drain_c`` on the next edge (the probe counts
       ``acc_b | drain_b``)
     - 69.10%
     - 5.72

The AXI slices' skid registers load only while an output stalls, which the
workload run never does (its AXI traffic runs at 100% valid and ready).
Their share depends on the SoC's traffic, and ``axi_stalls`` shows that
they do load.

The probe's load conditions were checked once against the RTL: a scratch
module beside the probe, not kept, counted every cycle in which a bank's
value changed while its condition was low, on the ``workload``,
``axi_stalls`` and ``reset_apb`` runs. It found none, for every bank in the
tables except the two read-conditioned ones, whose banks change every
cycle by design.

The counting script's output:

.. code-block:: text

   dump build/enables/workload.vcd, 12293730 ps
   clk: 17817 rising edges
   axi_clk: 7379 rising edges
   apb_clk: 1229 rising edges

   flag                       clock      cycles     high    share  unknown
   apb_held                   apb_clk      1229      188   15.30%        0
   apb_prdata                 apb_clk      1229      177   14.40%        0
   axi_main[0..9]             axi_clk      7379     5205 or 5206   70.54% to 70.55%
   axi_skid[0..9]             axi_clk      7379        0    0.00%        0
   bridge_request_copy        clk         17817      172    0.97%        0
   bridge_response            clk         17817      172    0.97%        0
   capture_hold_slot[0]       clk         17817      984    5.52%        0
   capture_hold_slot[1]       clk         17817      937    5.26%        0
   capture_hold_slot[2..18]   clk         17817      935 or 936   5.25%
   error_grad_held            clk         17817      280    1.57%        0
   error_grad_live            clk         17817    12210   68.53%        0
   error_params               clk         17817       54    0.30%        0
   regs_lost_pairs            clk         17817      289    1.62%        0
   regs_response              clk         17817      221    1.24%        0
   regs_settings              clk         17817      201    1.13%        0
   regs_update_copy           clk         17817       55    0.31%        0
   regs_window_shadow         clk         17817       55    0.31%        0
   regs_windows               clk         17817       55    0.31%        0
   slice_base_read[0..19]     clk         17817    12310 to 12313   69.09% to 69.11%
   slice_gate[0..19]          clk         17817    12165 or 12166   68.28%
   slice_grad[0..19]          clk         17817      433 to 436   2.43% to 2.45%
   slice_pair_sum_read[0..19] clk         17817      160 to 163   0.90% to 0.91%
   update_access_rdata        clk         17817       71    0.40%        0
   update_arithmetic          clk         17817      620    3.48%        0
   update_beat                clk         17817      103    0.58%        0
   update_coef                clk         17817      300    1.68%        0
   update_stepped             clk         17817       25    0.14%        0
   update_zone_active         clk         17817       50    0.28%        0
   window_weight              clk         17817       54    0.30%        0

The script prints one line for each bit of a vector flag. The twenty
slice flags, the ten AXI slices and slots 2 to 18 of the hold buffer are
folded into one line each here, with their range, and no flag of any of
them was unknown in any cycle. The script refused each of four bad dumps
(one cut off in its header, one with a line it could not parse, one whose
``clk`` never rises and one without ``clk``) with exit code 1 and a
message naming the fault, and the power breakdown refused an instance
table with a short line.
