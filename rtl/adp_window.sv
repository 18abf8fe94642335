// The window sequencer numbers the pairs entering the error unit's first stage:
// a fresh window starts at a tagged pair, runs 2,048 pairs and is followed by a
// 48-pair drain and, while adaptation runs, by the next window. It schedules the
// drain and sweep slots that every tap slice executes, and sends all per-pair
// controls down a pipeline that meets the pair at the accumulate stage.

module adp_window
  import adp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // update unit
  input  logic        adapt_run,
  input  logic        sweep_start,
  input  logic [63:0] ctx_weight,
  output logic        sweep_done,
  output logic        window_start,
  output logic        window_done,
  output logic        pair_lost,
  output logic        drain_busy,
  output logic        window_closing,

  // pair in the det register
  input  logic        pair_valid,
  input  logic        pair_tag,
  output logic        param_load,

  // accumulate stage
  output logic        acc,
  output logic        slot,
  output logic        slot_drain,
  output logic        slot_first,
  output logic [1:0]  slot_weight,
  output logic [4:0]  slot_ctx,
  output logic        grad_hold,
  output logic        grad_clear
);

  localparam int CYCLE = WINDOW + L_DRAIN;

  // The first slot reads three positions behind the last pair of the window, so
  // its read comes one edge after that pair's write.
  localparam int DRAIN_FIRST = WINDOW + 2;
  localparam int DRAIN_LAST = DRAIN_FIRST + CONTEXTS - 1;

  // The last slot loads the slice gradients five edges after it leaves the error
  // unit. The target gradients are held one position later, and window_done
  // rises with them.
  localparam int HOLD_POS = DRAIN_LAST + 5;
  localparam int DONE_POS = HOLD_POS + 1;

  // sweep_done waits until the last zero write has been made
  localparam int SWEEP_LAST = CONTEXTS + 4;

  localparam int CTL_W = 15;
  localparam int CTL_DEPTH = ERR_PIPE - 1;

  // stage 1 state
  logic        active;
  logic [11:0] pos;
  logic        valid_q;
  logic        sweeping;
  logic [5:0]  sweep_count;
  logic        sweep_pending;
  logic [63:0] weight_q;
  logic        busy_q;

  // next pair
  logic [11:0] pos_next;
  logic        wrap;
  logic        run_ok;
  logic        draining;
  logic        start;
  logic        carry_on;
  logic        sweep_go;

  assign wrap = active & (pos == 12'(CYCLE - 1));
  assign pos_next = wrap ? '0 : pos + 12'd1;
  assign run_ok = adapt_run & !sweep_pending & !sweeping;
  assign draining = active & !wrap & (pos_next >= 12'(WINDOW));
  assign start = run_ok & (wrap | (!active & pair_tag));
  assign carry_on = draining | (active & !wrap & run_ok);
  assign sweep_go = sweep_pending & !sweeping & !carry_on;

  assign param_load = start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      pos <= '0;
      valid_q <= 1'b0;
      window_start <= 1'b0;
      pair_lost <= 1'b0;
    end else begin
      active <= start | carry_on;
      pos <= carry_on ? pos_next : '0;
      valid_q <= pair_valid;
      window_start <= start;
      pair_lost <= draining & pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_q <= '0;
    end else if (start) begin
      weight_q <= ctx_weight;
    end
  end

  // sweep, also once after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_pending <= 1'b1;
      sweeping <= 1'b0;
      sweep_count <= '0;
    end else begin
      sweep_pending <= sweep_start | (sweep_pending & !sweep_go);
      if (sweep_go) begin
        sweeping <= 1'b1;
        sweep_count <= '0;
      end else if (sweeping) begin
        sweeping <= sweep_count != 6'(SWEEP_LAST);
        sweep_count <= sweep_count + 6'd1;
      end
    end
  end

  // controls of the stage 1 entry
  logic       in_window;
  logic       drain_slot;
  logic       sweep_slot;
  logic [4:0] drain_ctx;
  logic [4:0] entry_ctx;
  logic [1:0] entry_weight;
  logic       entry_hold;
  logic       entry_done;
  logic       entry_sweep_done;
  logic [CTL_W-1:0] entry;

  assign in_window = active & (pos < 12'(WINDOW));
  assign drain_slot = active & (pos >= 12'(DRAIN_FIRST)) & (pos <= 12'(DRAIN_LAST));
  assign sweep_slot = sweeping & (sweep_count < 6'(CONTEXTS));
  assign drain_ctx = pos[4:0] - 5'(DRAIN_FIRST);
  assign entry_ctx = sweeping ? sweep_count[4:0] : drain_ctx;
  assign entry_weight = weight_q[{drain_ctx, 1'b0} +: 2];
  assign entry_hold = active & (pos == 12'(HOLD_POS));
  assign entry_done = active & (pos == 12'(DONE_POS));
  assign entry_sweep_done = sweeping & (sweep_count == 6'(SWEEP_LAST));

  assign entry = {
    in_window & valid_q,
    drain_slot | sweep_slot,
    drain_slot,
    active & (pos == 12'(DRAIN_FIRST)),
    entry_weight,
    entry_ctx,
    entry_hold,
    entry_done,
    sweeping & (sweep_count == '0),
    entry_sweep_done
  };

  // down to the accumulate stage, in step with the error pipeline
  logic [CTL_W-1:0] ctl [CTL_DEPTH];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < CTL_DEPTH; stage++) begin
        ctl[stage] <= '0;
      end
    end else begin
      ctl[0] <= entry;
      for (int stage = 1; stage < CTL_DEPTH; stage++) begin
        ctl[stage] <= ctl[stage-1];
      end
    end
  end

  assign {acc, slot, slot_drain, slot_first, slot_weight, slot_ctx, grad_hold, window_done, grad_clear, sweep_done} = ctl[CTL_DEPTH-1];

  // From the moment the window's last pair is counted, the drain will complete.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= (carry_on & (pos_next == 12'(WINDOW - 1))) | (busy_q & !window_done);
    end
  end

  assign drain_busy = busy_q;

  // High over the window's last five pairs. A coefficient access that the update
  // unit accepts before them ends in time for a write to the active entry to stop
  // the window before its last pair is counted.
  localparam int CLOSING_FIRST = WINDOW - 5;

  logic closing_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closing_q <= 1'b0;
    end else begin
      closing_q <= carry_on & (pos_next >= 12'(CLOSING_FIRST)) & (pos_next < 12'(WINDOW));
    end
  end

  assign window_closing = closing_q;

endmodule
