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

``r26-ss``
   The same power check at SS and 100 C, from a scratch configuration
   (see Leakage at SS and 100 C below).

The tables by group, unit, clock tree, gate and threshold voltage are the
output of ``make power-breakdown`` (``scripts/power_breakdown.py``) with
``POWER_RUN`` set to each run's output folder and ``POWER_NETLIST`` to
release 1.2's routed netlist (``build/eco12/pnr/final.v``).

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
figures added, and the cell counts leave the 44 macros out. The tap slices take 52.3 of the 74.9 mW of logic, and the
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

Leakage at SS and 100 C
-----------------------

``r26-ss`` is the sign-off's power check on the same layout and workload
at the slow corner. Its configuration is a scratch copy of
``signoff/nahanni_adp_eco12.toml`` in the build folder whose ``[power]``
table sets ``corner = "SS"``, run from the repository's root with
``signoff run build/power_ss.toml --only power -j 2 --out
build/so-power-ss`` (signoff 1.6d, 309 s) on copies of release 1.2's
patched sources, synthesized netlist, final DEF and memory views, with
the same checksums as in ``r26-tt``'s report. It passed with ``total:
166.7 mW on the run test=workload, mode func, corner SS`` and 100% of
the pins annotated. The dynamic power falls with the supply (39.16 mW
internal and 22.20 mW switching against 46.80 and 28.48 at TT), and the
leakage rises to 46.87 mW.

Of that, 45.54 mW is the macros, and it is no slow-corner figure. The
ADC's slow view states the same 40.00 mW as its typical one, and the
memories have only typical views, so their 5.54 mW is the typical
leakage at both corners. The cells leak 1.33 mW at SS and 100 C, and
0.20 mW at TT:

.. list-table:: Cell leakage by threshold voltage, mW (``r26-ss``, with ``r26-tt`` in brackets)
   :header-rows: 1

   * - Group
     - RVT
     - LVT
     - SLVT
     - All
   * - clock tree buffers
     - 0.004 (0.000)
     - 0.000 (0.000)
     - 0.000 (0.000)
     - 0.004 (0.000)
   * - clock gates
     - 0.000 (0.000)
     - 0.000 (0.000)
     - 0.005 (0.001)
     - 0.005 (0.001)
   * - registers
     - 0.042 (0.003)
     - 0.045 (0.005)
     - 0.263 (0.045)
     - 0.350 (0.054)
   * - combinational logic
     - 0.061 (0.004)
     - 0.110 (0.011)
     - 0.796 (0.129)
     - 0.967 (0.145)
   * - all cells
     - 0.108 (0.008)
     - 0.155 (0.016)
     - 1.064 (0.175)
     - 1.326 (0.199)
   * - cells
     - 64,019
     - 16,672
     - 16,318
     - 97,009

At SS an SLVT cell leaks 65 nW on average, an LVT cell 9.3 nW and an RVT
cell 1.7 nW. The 16.8% of cells that are SLVT give 80% of the cell
leakage at SS and 88% at TT.

Clock gating: the least bank width
----------------------------------

A gate pays when the clock energy that its registers save in the cycles
it is closed exceeds what the gate itself draws. The figures below are
the kit's TT Liberty at a 28 ps clock slew (the tree's worst slew at
TT), each internal power summed over the cell's two supply-pin groups and
read with a scratch script that was not kept. That sum is
what the sign-off's figures match: the RVT registers of the held banks
(``w_values``, ``weights``, ``w_table_q``, ``weight_q``, ``coef``,
``hold_x``, ``grad``, ``grad_held``) draw 1.70 uW each in ``r26-tt``,
which is 1.17 fJ a cycle.

.. list-table:: Clock energy a cycle at TT, from the kit's Liberty
   :header-rows: 1

   * - Cell and case
     - fJ
   * - SDFHx1, RVT, clock pin with the data held (LVT 1.27, SLVT 1.49)
     - 1.21
   * - ICGx1_R, the wrapper's cell: clock pin while closed
     - 0.34
   * - ICGx1_R: clock pin and GCLK while open (0.83 + 0.55)
     - 1.38
   * - ICGx1_R: its 2.19 fF clock pin, charged by the tree (C V\ :sup:`2` at 0.7 V)
     - 1.07
   * - ICGx5_SL, as placed in the slices: closed, open, clock pin (2.35 fF)
     - 0.71, 3.24, 1.15
   * - the leaf tree's share of one gated register: 3.01 mW behind the
       gates, over 5,336 registers, open in 68.28% of the cycles at 1.449 GHz
     - 0.57

The fifteen ICGx5_SL slice gates draw 2.8 to 3.4 uW of internal power in
``r26-tt``, where these figures give 3.5 uW at their open share. A bit
that is gated off saves E\ :sub:`bit` = 1.21 + 0.57 = 1.78 fJ a cycle. A
gate that is open a share f of the cycles costs E\ :sub:`gate` = (1 - f)
E\ :sub:`closed` + f E\ :sub:`open` + C\ :sub:`CLK` V\ :sup:`2` every
cycle, so a bank of N bits pays when N (1 - f) E\ :sub:`bit` exceeds
E\ :sub:`gate`:

.. list-table:: Least bank width that pays for a gate
   :header-rows: 1

   * - Load share f
     - ICGx1_R: E\ :sub:`gate` (fJ), width
     - ICGx5_SL: E\ :sub:`gate` (fJ), width
   * - 0
     - 1.42, 1
     - 1.87, 2
   * - 5%
     - 1.47, 1
     - 1.99, 2
   * - 25%
     - 1.67, 2
     - 2.50, 2
   * - 50%
     - 1.93, 3
     - 3.13, 4
   * - 70%
     - 2.14, 5
     - 3.63, 7
   * - 90%
     - 2.35, 14
     - 4.14, 24

By energy alone a gate pays from one or two bits at the load shares seen
here, and every bank in the tables is wider than its break-even width.
The smallest, ``zone_active`` (6 bits at 0.28%), saves 10.6 fJ a cycle
against a gate's 1.9 fJ, but only 0.01 mW. What sets a practical floor
is the gate's area (0.26 um\ :sup:`2` for an ICGx1, about one flop), its
enable logic and the gating check, not its energy.

Expected savings
----------------

Each estimate is the measured load share applied to the energies above,
at the workload's clock rates (1.449 GHz for ``clk``, 600 MHz for
``axi_clk``, 100 MHz for ``apb_clk``), less the gates' own energy. The
figure in brackets is without the leaf tree's share, that is, if the
tree saves nothing where its registers stop. None of these measures was
built, and no layout or power run with them was made.

.. list-table:: Clock gating of the enable-loaded banks, by synthesis (mW at TT)
   :header-rows: 1

   * - Bank
     - Bits
     - Load share
     - Gates
     - Saving
   * - ``g_tap[*].u_slice.grad``
     - 1,120
     - 2.44%
     - 20 (one a slice)
     - 2.78
   * - ``u_capture.hold_x``
     - 532
     - 5.25%
     - 19 (one a slot)
     - 1.26
   * - ``u_update.coef``
     - 450
     - 1.68%
     - 1
     - 1.14
   * - AXI ``skid_data``
     - 816
     - 0.00%
     - 10
     - 0.86
   * - ``u_regs`` settings
     - 256
     - 1.13%
     - 1
     - 0.65
   * - ``u_error`` ``w_table_q`` and ``target_q``
     - 178
     - 0.30%
     - 1
     - 0.46
   * - ``u_error.grad_held``
     - 140
     - 1.57%
     - 1
     - 0.35
   * - AXI ``main_data``
     - 816
     - 70.55%
     - 10
     - 0.24
   * - ``u_regs`` shadows, copies, counters and response
     - 141
     - 0.31% to 1.62%
     - 5
     - 0.35
   * - APB bridge, both sides
     - 160
     - 0.97% to 15.30%
     - 4
     - 0.21
   * - ``u_window.weight_q``
     - 64
     - 0.30%
     - 1
     - 0.16
   * - ``u_update.coef_beat_q``
     - 61
     - 0.58%
     - 1
     - 0.15
   * - ``u_error.grad_live``
     - 140
     - 68.53%
     - 1
     - 0.11
   * - ``zone_active`` and ``access_rdata``
     - 16
     - 0.28%, 0.40%
     - 2
     - 0.04
   * - total
     - 4,890
     -
     - 77
     - 8.77 (5.92)

``u_update.stepped`` sits behind the arithmetic gate already and would
save 0.004 mW. The AXI figures hold for the workload's traffic, which
never stalls.

Costs. Every gate takes its test enable from ``scan_en`` through the
wrapper, as the 21 gates do, so shift is unchanged. A stuck-on fault at a
gate's enable changes no output and cannot be tested, as at the present
gates. The recirculating multiplexers of the 4,890 bits go, and 77 ICGx1
add about 20 um\ :sup:`2`, so the area should fall, though it was not
measured. The enables come from registers through a level or two of
decode (``drain_d``, ``grad_shift``, ``hold_ptr``, the engine's state,
the register strobes), and the gating check gives them a cycle less the
gate's own subtree. A gate per register bank changes the tree, so the
block needs a new layout, which must close again against release 1.2's
+9.2 ps of setup slack at SS and +6.0 ps of hold at FF. Gating inferred by
synthesis keeps each register's next state, so the netlist stays
equivalent to the RTL register for register.

.. list-table:: Banks loaded every cycle and read under a condition, gated by an RTL change (mW at TT)
   :header-rows: 1

   * - Bank
     - Bits
     - Gate enable
     - Read share
     - Saving
   * - ``g_grad[*].pair_sum``
     - 1,120
     - ``drain_c``
     - 0.90%
     - 3.89 (2.97)
   * - ``base_q``
     - 1,840
     - ``acc_b | drain_b``
     - 69.10%
     - 1.41 (0.94)
   * - total
     - 2,960
     - 40 gates
     -
     - 5.30 (3.91)

``pair_sum`` saves more than its clock, since a held register also stops
its data toggles: its registers draw 0.62 mW of data-driven internal
power and 0.45 mW switching their outputs besides their clock pins. The
gradient adder behind it would also see fewer toggles, which is not
counted. ``base_q`` already holds still outside the accumulate cycles,
since the memory and ``sum_q`` do, so only its clock is saved.

Both need an RTL change in ``adp_tap_slice`` (two gates a slice behind the
clock gate wrapper). The gated registers then hold stale values in the
cycles where release 1.2 loads them, which nothing reads, so the new RTL
is not equivalent to release 1.2's register for register, and the change
needs a sequential proof at the outputs or a bench and mutant run in its
place. ``base_q`` starts the accumulate loop, the path with the block's
least setup slack, so its gate must be balanced in the tree as ``sum_q``'s
is today.

.. list-table:: Clock tree (mW at TT)
   :header-rows: 1

   * - Measure
     - Saving
   * - leaf buffers: BUFx6f at its present 18 sinks for the 470 BUFx12 at
       27.5, or BUFx12 at 35 sinks (369 leaves); one or the other
     - about 0.6
   * - leaf buffers: BUFx8 at today's clusters, if the tree still closes
     - up to 1.0
   * - clock wires on higher layers
     - at most 0.2, not counted

A BUFx12 leaf draws 6.19 uW inside the cell in ``r26-tt``, 0.225 uW for
each of its sinks, against 0.155 uW a sink for a BUFx6f leaf at 18 sinks
and 0.19 uW for a BUFx8 at 16. Smaller leaves on today's clusters would
save 32% (BUFx8) to 45% (BUFx6f) of the 2.91 mW, but the tree builder
chose BUFx12 for the larger clusters, and more leaves add trunk pins and
wire, so about 0.6 mW is the estimate. Release 1.2's sign-off reads a clock slew of 28 ps at TT
against the 60 ps limit and 21 ps of skew against the tree builder's
25 ps bound, so there is room in slew. The setup and hold slacks above
are the limit.

The wires are about 30% of the tree's switching: the extracted leaf nets
hold 2,300 fF of wire (1,495 fF ungated and 805 fF behind the gates) and
the trunk 785 fF, against about 6,700 fF of clock pins on the 13,986
``clk`` registers. The leaf nets run 11,817 um on M2 and M3 and 6,806 um
on M4 to M7 in the routed DEF, although the flow gives the clock M4 to
M7. The flow's per-layer
capacitance (0.185, 0.154, 0.189, 0.172, 0.176 and 0.147 fF/um on M2 to
M7) makes no layer much lighter than M3, so a layer change would save at
most 0.2 mW.

Vt recovery. The cells leak 0.20 mW at TT, so no Vt swap can save more
than that at the corner of the target: every SLVT cell made LVT would save
0.16 mW. At SS and 100 C the same swap would save 0.91 mW of the 1.33 mW.
The swap has a dynamic side in the registers: 1,582 scan flops are SLVT and
1,847 LVT, and their clock pins take 1.49 and 1.27 fJ a cycle against
1.21 fJ in RVT. All of them back in RVT would save up to 0.8 mW, but they
sit in the slices' datapath (``x_q``, ``base_q``, ``ew_a``, the products,
``sum_q``), where timing placed them, so only a part can go back. Neither
is counted below.

Outside these measures, the 6,502 hold buffers draw 2.87 mW, more than
the clock tree's leaves or the Vt swap could save. They were not looked
into further.

Against the target
------------------

.. list-table:: Expected savings against the 7.5 mW needed (mW at TT)
   :header-rows: 1

   * - Measures
     - Saving
     - Without the leaf tree's share
   * - gating of the enable-loaded banks by synthesis
     - 8.8
     - 5.9
   * - and the clock tree's leaves
     - 9.4
     - 6.5
   * - and ``pair_sum`` and ``base_q`` gated by an RTL change
     - 14.7
     - 10.4

Gating by synthesis alone reaches 7.5 mW only if the leaf tree saves its
share where its registers stop, as it does behind today's gates. With the
RTL change in the tap slices the sum reaches the target in both cases,
with 2.9 to 7.2 mW to spare. These are estimates from one layout's power
table and the RTL's load shares, and they carry the sign-off's own limits:
activity without glitches and typical-only memory views.

Not measured
------------

* No layout, synthesis or power run was made with any of the measures.
  The savings are estimates, as described above.
* The shares come from the RTL run, not from the routed netlist. For the
  21 gates the sign-off's own activity on the routed netlist was compared
  and agrees. For the other banks no netlist pin carries the load
  condition, so it was not compared.
* Only the workload run was measured. The AXI skid registers' share,
  zero here, depends on the SoC's traffic.
* The area change of gating and the timing of the new gates' enables
  were not measured.
* The enable logic's power and the recirculating multiplexers' power were
  not counted, in either direction.
* Sizing recovery beyond the registers' Vt was not estimated.
* The SS leakage of the memories and of the ADC rests on their views, which
  give no slow-corner leakage of their own.
