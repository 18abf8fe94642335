=====================
Design review results
=====================

The plan was reviewed before design work by working concrete cases
through it: area and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the
design's own hazards. Rows R1 to R13 are the faults that review showed,
each with its failing case. Rows S1 to S3 come from a second reading of
the plan, in which nothing was run. Rows B1 and B2 came from testbench
runs against the specification, and rows B3 and B4 from runs of the
testbench in the four-state simulator. Rows D1 to D5 come from a reading
of the 16-tap derivative's part of the plan. Rows E1 to E3 are faults that
runs found while both configurations were prepared for release 3.0, and
rows E4 and H1 are faults of release 3.0's hand-off that runs found after
it. Rows F1 and F2 belong to release 3.1's change of the ``ID`` register. The plan, the interface specification and, for E4 and H1, the
integration notes carry every fix below but those of rows B3, B4 and E3,
which are the testbench's own, and no requirement was eased.

The last column names the testbench run (``+test=NAME``) or flow stage
that checks the fix. Whether each run passes is recorded with the runs
and in the sign-off's pending list, not here.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A head/zone select at cycle 1,000 of a window leaves the old
       head's sums, target gradients and about 105 pairs in the delay line,
       which the next update adds to the new head's set and saves in its
       entry.
     - high
     - A select discards the partial window, lets a completed window's
       update finish, loads and sends the new set, clears the sums and
       restarts with a fresh window. The cycles lost are specified.
     - ``zone_change``, against the model: each entry adapts only on its
       own zone's data
   * - R2
     - Gating the slices' clocks during a drain stops the drain itself,
       and gating only part of them freezes the sample window, so after the
       drain taps 2 to 15 multiply new errors by samples about 40 pairs old.
     - high
     - Clock gates cover only the product and accumulate registers and the
       idle update arithmetic. The drain path, sample window, gradient
       registers and macro controls stay clocked, and the window keeps
       shifting through the drain.
     - ``drain_edges``: the first pairs after each drain against the model,
       on RTL and on the netlist with gating in place
   * - R3
     - The ten target gradients are collected after the drain while the
       next window already adds into them, or after they were cleared.
     - medium
     - They are copied into holding registers on the last drain cycle, as
       the tap gradients are, and then cleared.
     - ``workload``: target updates against the model over several windows
   * - R4
     - ``rst_n`` alone with zone 17 active resets the active set and the
       select to their reset values, so the first update sends the reset
       set plus a step, and the next select saves it into entry 0. A reset
       during a transfer leaves half a set at the equalizer.
     - high
     - After ``rst_n`` the active set is invalid: nothing is sent or saved
       until a select loads a set. Every update writes through to its own
       entry, so no save step exists. Each beat carries its index and the
       equalizer takes only whole sets.
     - ``reset_clk``: ``rst_n`` in mid-window and in mid-transfer, then a
       select, with all 64 entries compared with the model
   * - R5
     - The detector's 104 cycles were counted from capture while
       ``EQ_LAG`` is programmable, so at ``EQ_LAG`` = 12 context, ideal
       sample and weight belong to another pair.
     - medium
     - The 104 cycles count from the ``eq_y`` register, the delay line's
       read follows ``EQ_LAG``, and ``EQ_LAG`` + ``ERR_PIPE`` is at most 24.
     - ``eq_lag_4`` and ``eq_lag_15``, with the detector model's delay
       following, against the model
   * - R6
     - An asynchronous reset into synchronously reset logic: ``axi_rst_n``
       falls 0.4 ns before an edge and a beat is accepted and dropped, and
       in ``clk`` some flops leave reset an edge before others, so a memory
       write mixes reset and live bits.
     - high
     - Each reset is synchronized on both edges and timed, and every ready,
       valid, ``apb_pready`` and memory write enable is gated by the
       synchronized reset.
     - ``reset_clk``, ``reset_apb``, ``reset_axi``: each reset alone in
       mid-traffic at several phases, and an access in the first cycle
       after it ends
   * - R7
     - An APB write pending while ``rst_n`` pulses is performed after the
       reset and then answered with an error, and a short pulse is never
       seen, so the access reports OKAY on freshly reset registers.
     - medium
     - The ``clk`` side answers a request pending across its reset with an
       error and no effect. The outcome in ``apb_clk`` cycles, and the free
       cases, are specified.
     - ``reset_clk``: APB write and read across a short and a long
       ``rst_n`` pulse, and an access in the first ``apb_clk`` cycle after
   * - R8
     - Normalization divides by the stepped main tap, so a large step over
       a defect drives it to -12 or 0 and inverts or saturates the target.
       A product of x = -64 and e_w = -512 rounds to +2,048.
     - medium
     - Below ``TARGET_REF`` / 4 the previous target is kept, the division is
       skipped and ``NORM_FLOOR`` is set. Products are rounded and
       saturated to 12 bits.
     - ``marginal_step``, and the model's self-test (floor and saturation
       cases, which pass)
   * - R9
     - VDD and VSS straps on a 50 um pitch cross a 6.08 um context macro
       at only about 14 places in the field, and rails are tapped every
       50 um, so most macros' supply pins reach nothing.
     - high
     - The 50 um is the bump pitch. A 0.2 um M8 strap runs over every rail
       on the rail's net, and 0.9 um M9 straps alternate VDD and VSS every
       1.4 um (2.8 um per net). Every crossing of a rail with an M9 strap
       of its net has a stack from M2 to M9, and the memories' M4 supply
       strips are joined by stacks to the M9 straps of their net that cross
       them, except near a pin edge.
     - the floorplan check (supply layers), and the sign-off's grid check
       on the routed layout
   * - R10
     - 40.9 mW of macros in 0.0172 mm\ :sup:`2` of tap field, with straps
       50 um apart, gives at least 2.3% static drop on VDD.
     - high
     - The mesh of R9, fed from a staggered bump array with each net's
       bumps 50 um apart. The M8 straps run on across the memories, so the
       M9 straps over a macro column are fed from both ends. No cell is
       more than 1.4 um of rail from a stack.
     - the sign-off's IR check with the testbench's workload on the routed
       layout, and the flow's estimate (``make ir-estimate``)
   * - R11
     - The sign-off counts the ADC's whole 40 mW on VDD and VSS as well as
       VDDA. Its 57 mA allows 0.245 ohm to the pins, which a 2 um M8 strap
       spends in 1.2 um, and the halo alone costs 6.5%.
     - high
     - The ADC's supply pins are M8 straps across its width (VDDA, VDD and
       VSS interleaved). Every third M9 strap over the ADC is a VDDA strap,
       and each crossing of an M9 strap with an ADC pin strap of its net
       holds 7 x 17 V8 cuts, at least 33 crossings per net. Four bumps over
       the ADC feed all three nets through a redistribution layer that the
       SoC is assumed to provide, so no current runs sideways through M8.
     - the sign-off's IR check on VDD, VSS and VDDA, and its LVS check for
       VDDA kept apart
   * - R12
     - With registered read data and only a back-to-back bypass, a 2T
       preamble makes every access a distance-2 hit that reads the old word,
       so each context keeps only its last product. The plan's 374 ps budget
       was also for another structure.
     - high
     - Forwarding at distance 1 from the sum register and at distance 2
       from the write-data register, with the compares a cycle early. The
       loop's budget is 510 ps from the read-data register into the macro.
     - ``preamble_2t`` against the model, and placement timing of the loop
       at SS
   * - R13
     - A 60 um AXI corridor holding only the slices pushes the tap field to
       68% to 75% starting density against 62% overall, and the outline
       was computed at 59.7%.
     - medium
     - The AXI band is about 40 um and a routing band, not a keep-out. The
       core is sized from the synthesized netlist at 62% and 1.6:1, and
       region densities are computed from the netlist at RTL freeze.
     - floorplan check of each region's density, and the utilization check
       at RTL freeze
   * - S1
     - After ``apb_rst_n`` the acknowledge of an old coefficient read, which
       waited behind the update, completes a new write B. B is then never
       performed, and a read B would return the old read's data.
     - high
     - If the request falls during service, the ``clk`` side finishes
       without acknowledging and then serves the new request. After the
       reset the bridge raises a request only once the acknowledge reads
       low.
     - ``reset_apb``: ``apb_rst_n`` during a coefficient access that waits
       behind an update, then a write and a read
   * - S2
     - Firmware cannot restore a diverged active set: a good set written
       to the active entry is overwritten by the save at the next select,
       or by the next write-through.
     - high
     - A coefficient write to the active entry makes the active set invalid
       and cancels its pending write-through. Write-through keeps each entry
       equal to its set, so a select has no save step.
     - ``zone_change``: write the active entry, select it again, and check
       that the written set is sent
   * - S3
     - After a select, pairs captured after the select but equalized
       before the new set reached the equalizer adapt the new set.
     - medium
     - The fresh window starts with the pair that ``eq_x`` carries
       ``COEF_SETTLE`` cycles after the last beat of the new set.
     - ``zone_change``: the restart pair checked at the ports and the first
       window against the model
   * - B1
     - A ``rst_n`` pulse of three ``clk`` cycles ends before the bridge
       passes a ``TRIM`` write on, because the write follows the previous
       access closely and is passed on one ``apb_clk`` cycle after its
       setup phase. The ``clk`` logic sees the request only after its
       release and performs it, while the specification said that a
       register write pending across the reset is always undone.
     - low
     - The specification counts an access as pending only from the edge
       at which the bridge passes it on, and gives the outcome of a pulse
       that falls before that edge by the distance in ``clk`` edges from
       the rise of ``rst_n``: a normal access with its effect, or
       ``apb_pslverr`` with no effect on the registers.
     - ``reset_clk``: ``TRIM`` writes with short pulses before a closely
       following access is passed on, inside the setup phase, across its
       end and after the request was passed on
   * - B2
     - A ``TRIM`` read from an idle bridge is served and its acknowledge
       is taken by the bridge's synchronizer, and a ``rst_n`` pulse of 6
       or 40 ``clk`` cycles then starts. The reset replaces the held
       response with an error before the bridge takes it, so the read ends
       with ``apb_pslverr``, while the specification promised a normal
       completion once the acknowledge had reached the bridge.
     - low
     - The reset keeps a raised acknowledge and the response until the
       request falls (F5), so a read answered before the reset completes
       normally, and the specification gives that outcome (Nahanni-ADP
       interface, APB timing).
     - ``reset_clk``: ``TARGET`` and ``COEF_DATA`` reads with ``rst_n``
       falling in 0.17 ns steps across their service
   * - B3
     - The testbench's model marks a coefficient that the run never wrote
       as unknown, accepts whatever the block sends or returns for it, and
       keeps the value seen on the first select as the entry's contents. A
       run that selects an entry written only in part, or reads a
       coefficient never written, therefore passes the sign-off's
       two-state bench, where the memory word holds some known value. A
       copy of the bench whose entries lack their last coefficient passed
       17 of 17 there.
     - medium
     - The model fails a select of an entry with a coefficient never
       written and a read of such a coefficient, so the run fails in every
       simulator.
     - Every run of the testbench, in the sign-off's bench and in ``make
       fourstate`` (all twelve runs in four states at 16 and 20 taps, in CI)
   * - B4
     - The testbench split its case files' lines at the escape ``"\r"``,
       which the four-state simulator reads as the letter r. There
       ``preamble_2t`` cut every ``period``, ``pattern``, ``residue``,
       ``set`` and ``status`` line at each r and failed with 153
       mismatches at both sizes, while it passed in the sign-off's bench.
     - low
     - The testbench finds blanks by their character codes (32, 9, 10
       and 13), which both simulators read alike.
     - ``preamble_2t`` in ``make fourstate`` at 16 and 20 taps, against its
       own case files
   * - D1
     - The testbench opens ``preamble_2t``, ``mixed_contexts`` and
       ``marginal_step`` by fixed names, and each file holds 20-tap sets of
       45 coefficients. At 16 taps ``preamble_2t`` stops with "is for 20
       taps", so the derivative can pass neither the testbench nor its
       mutants, and dropping the run would lose the 2T preamble's
       distance-2 forwarding check.
     - high
     - The testbench opens the case files of its ``TAPS``. The 16-tap
       files in ``tests/cases/taps16`` are written by the reference model's
       generator, and the 20-tap files stay as they are.
     - All twelve runs at 16 and at 20 taps, with ``preamble_2t`` against
       its own 16-tap sets
   * - D2
     - With the ADC at mid-height, a coefficient macro north or south of it
       needs a core of at least 137.6 um, and the derivative's core is
       about 135.5 um. The floorplan step would raise the core instead.
     - high
     - The ADC sits at the south end of the west edge and both coefficient
       macros side by side north of it, their pin edges facing a channel.
       The west column takes 35% of the core width, and the rule that
       raises the core applies only to the stacked column. The floorplan
       check follows the arrangement.
     - ``make check-floorplan`` on the derivative's placement: utilization,
       1.6:1, halo, macro orientation, the side-by-side column, pin sides
   * - D3
     - The Makefile reads only the design file's file list, and the flow's
       die defaults to the 20-tap outline, so the derivative's synthesis,
       equivalence reference and own simulations would build a 20-tap
       netlist on the 20-tap die, and every step but the testbench would
       pass.
     - medium
     - ``CONFIG`` picks the design file, build folder, die, column and
       sign-off file. The design file's defines reach every step, and the
       floorplan step refuses a netlist without 2 x ``TAPS`` context
       macros.
     - The derivative's synthesis with 32 context macros, and ``make
       floorplan-refuses-other`` in CI for both configurations
   * - D4
     - ``tests/select_bounds_tb.sv`` fixes 9 beats and 135 cycles from the
       update's start to the last beat, so it fails at 16 taps, where a
       set has 8 beats and the last beat comes at 126 cycles.
     - medium
     - The test takes ``BEATS`` and ``SET_COEFS`` from the package, held to
       the formulas that the interface specification gives with both
       sizes' values.
     - ``make select-bounds`` at 16 and at 20 taps
   * - D5
     - Renaming only the LEF macro, Liberty cell, GDS top cell and netlist
       module leaves both configurations with the same file and library
       names, and the hand-off check's own timing sessions would fail on
       the renamed netlist.
     - medium
     - One hand-off name, ``nahanni_adp_t16``, for every file, library,
       cell, macro, top cell, module, SPEF design and check session, with
       a check that the renamed GDS and netlist differ from the checked
       ones only in that name.
     - ``make CONFIG=nahanni_adp_t16 handoff-check``, which runs ``make
       handoff-rename-check`` on the renamed GDS and netlist, and the two
       faults of ``make handoff-check-faults`` that move one GDS shape and
       rename one instance
   * - E1
     - The ECO stage's scan-control slew repair ran after its last hold
       check and, with the delay cells still freed, put one on a read
       enable net shared by two context macros. The sign-off then found
       +0.37 ps of hold at FF where the stage's margin was 3 ps (run r36).
     - high
     - Hold repair comes last in each ECO round, with the delay cells
       barred from every other repair, and every round ends with new
       wiring, new parasitics and timing at SS, TT and FF in both modes.
       The plan derives the stage's margin, and the stage's summary counts
       every endpoint still under it.
     - ``make layout-gate`` (the count of endpoints under the margin) and
       the sign-off's hold at every corner in the release run
   * - E2
     - The router's own extraction held 9.7% more net capacitance than the
       sign-off's on the same layout, so the ECO stage read hold up to
       4.3 ps better than the sign-off, and the hand-off's views read hold
       into the block up to 22.1 ps better.
     - high
     - Routed parasitics come from one extraction script that sets the
       kit's cut resistances as the sign-off does, for the ECO's rounds
       and the hand-off's SPEF and timing models.
     - ``make hold-compare`` (the flow's hold against the sign-off's at
       the 20 worst endpoints of each mode and corner) and
       ``make handoff-signoff-compare`` at SS and FF
   * - E3
     - The bench's ``workload`` read coefficients of entry 63, which it
       never wrote, and ``reset_clk`` selected entries that it had written
       only in part. Both broke the firmware rule of the interface
       specification and passed only because two-state memories start at
       zero.
     - medium
     - The workload writes its entry in full before it reads it, and
       ``reset_clk`` writes every entry in full before its select sweeps.
     - ``workload`` and ``reset_clk`` in the four-state simulator, at 16
       and at 20 taps
   * - E4
     - Both configurations' hand-off GDS keep the names that the layout's
       GDS merge gave the vias of the routed DEF (``VIA_VIA45_1_4_114_114``
       and its variant ``VIA_VIA45_1_4_114_114_v1``, with another M4
       plate). The router takes such names from a via's layers and cut
       array, so a chip that merges our GDS with another block from the
       same router can hold two different cells under one name. The
       derivative's abstract also named ``nahanni_adp`` as its
       ``FOREIGN`` cell.
     - medium
     - Every GDS cell that is neither the top nor a kit cell (a structure
       of the kit's standard-cell GDS or a macro of a LEF that the merge
       reads) takes the hand-off name as a prefix. The abstract's own vias
       and its ``FOREIGN`` cell carry the hand-off name.
     - ``make handoff-rename-check`` with its fault of renamed standard
       cells, ``make handoff-merge-check`` on both configurations' GDS,
       and ``make handoff-merge-check-faults``
   * - H1
     - A top times the block from its Liberty model with the stand-alone
       functional file. The file's budgets count from registers inside the
       block, which the top does not hold. Without the file's derate the
       model's clock to output arcs read up to 35.0 ps more setup slack
       than the sign-off at SS, and the bounds on the resets and scan
       inputs read their capture clock's insertion (up to 359 ps) as slack.
     - medium
     - The integration notes give each reference register's late and early
       arrival and how a top applies the file to the model: budgets moved by
       those arrivals, derates kept, the bounded inputs timed as clocked
       inputs or flat. Every model arc is held to the sign-off's row.
     - ``make handoff-model-compare`` at SS and FF on both configurations,
       and ``make handoff-model-compare-faults`` (the FF model with its
       delays at 90%)
   * - F1
     - Both configurations read ``ID`` as 0x4E41_0001, while a coefficient
       set holds 45 coefficients at 20 taps and 37 at 16, and no register
       gives the tap count. Firmware that drives both parts cannot size a
       set from the block.
     - medium
     - ``ID`` holds TAPS in [15:8] and the layout revision in [7:0]
       (0x4E41_1402 and 0x4E41_1002 from release 3.1), made as a metal-only
       ECO on release 3.0's layouts from the spare cells.
     - the bench's runs, which read ``ID`` at start-up, at 20 and 16
       taps on the patched copy, ``make eco-equiv`` and
       ``make eco-equiv-refuses-old``, ``make metal-only-check`` and the
       sign-off's frozen check
   * - F2
     - The ECO's first trials took each register term from the register's
       QN net. At 16 taps the extra load on ``reset_update_n``'s QN net,
       which leads its reset tree, gave ``u_update.step[2]`` -1.1 ps of
       setup at SS.
     - medium
     - Each term comes from the net of the register's buffer and inverter
       tree with the most setup slack, through a spare inverter where that
       net has the other polarity.
     - the ECO stage's timing in both modes at SS, TT and FF, and the
       sign-off's slack check on each ECO configuration
   * - F3
     - The ECO's equivalence target set the patched RTL as a
       target-specific variable, which make also gives to the target's
       prerequisites. Each run resynthesized release 3.0's netlist from the
       patched RTL, rebuilt its layout and the ECO on it, and proved that
       netlist, not the released one.
     - high
     - The patched RTL and the patched copy's synthesis hints are passed to
       the proof as arguments, and the step prints the SHA-256 of the
       netlist that it proves.
     - ``make eco-equiv`` in CI and in the release run, whose printed
       hashes must equal the release table's ECO netlists (run r45)
   * - F4
     - CI failed in its layout step when the disk was full, with no message
       that said so.
     - low
     - ``make ci`` reads the free space under ``build/`` first and stops
       below 10 GB.
     - ``make ci CI_MIN_FREE_GB=100000`` refused (run r45)
   * - F5
     - A ``clk`` reset forced the APB bridge's ``clk`` side to idle while
       its acknowledge was up, and the stale request then reloaded the
       unreset response register with an error. The APB side could load
       that register at the same edge, so in silicon a read could return a
       partly cleared word without an error.
     - high
     - The reset keeps a raised acknowledge, and with it the response,
       until the request falls. An access that the ``clk`` logic has
       answered completes normally, at its own edge, and any other pending
       access completes with ``apb_pslverr`` after the release.
     - ``make bridge-reset`` (the bridge alone, with ``rst_n`` stepped
       across an access's service), the bench's ``reset_clk`` run, and
       the sign-off's fault that takes the mend out
   * - F6
     - A ``COEF_DATA`` write to the active entry stopped adaptation four
       cycles after the update unit had taken it, at the end of its
       read-modify-write. A write taken in a window's last four pairs let
       that window complete and count, while its update was dropped.
     - medium
     - A coefficient access waits from the window's last four pairs until
       the update has been sent. One taken earlier ends in time to stop
       the window before its last pair is counted.
     - the bench's ``drain_edges`` run at the last eight pair times of a
       window, and the sign-off's fault that takes the mend out
   * - F7
     - A ``ZONE`` write in the cycle in which a held select started was
       taken by that select, whose zone the register already held, and
       also kept pending, so its set went out twice and the earlier zone's
       not at all.
     - medium
     - The starting select clears the pending flag in that cycle, so the
       write collapses into it.
     - the bench's ``zone_change`` run from two cycles before to two
       cycles after the select's start, and the sign-off's fault that
       takes the mend out
