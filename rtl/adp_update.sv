// Update unit. After each window it shifts the gradients in one a cycle, steps and
// saturates every coefficient, normalizes the target by one sequential division, then
// sends the new set to the equalizer and writes it through to its head/zone entry.
// A head/zone select stops adaptation, waits for a completed window's update, loads and
// sends the entry and restarts the windows once the equalizer has applied the set.
// The unit also holds the registers and the coefficient memories, where it wins over APB.

module adp_update
  import adp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_early_n,
  input  logic         scan_en,

  // register access from the bridge
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  input  logic [3:0]   reg_strb,
  output logic         reg_done,
  output logic [31:0]  reg_rdata,
  output logic         reg_err,

  // equalizer
  output logic [63:0]  eq_coef,
  output logic         eq_coef_valid,

  // datapath control
  output logic         adapt_run,
  output logic         sweep_start,
  output logic         restart_mark,
  output logic [3:0]   eq_lag,
  output logic [15:0]  trim,
  output logic [127:0] w_table,
  output logic [63:0]  ctx_weight,
  output logic [49:0]  target,
  output logic         grad_shift,

  // datapath status
  input  logic         sweep_done,
  input  logic         window_start,
  input  logic         window_done,
  input  logic [27:0]  grad_data,
  input  logic         pair_lost,
  input  logic         drain_busy,
  input  logic         window_closing
);

  localparam int TAP_COEFS = 2 * TAPS;
  localparam int BEAT_BITS = 5 * COEF_W;
  localparam logic [5:0] LAST_INDEX = 6'(SET_COEFS - 1);
  localparam logic [5:0] LAST_BEAT = 6'(BEATS - 1);
  localparam logic [5:0] FIRST_TARGET = 6'(TAP_COEFS);

  typedef enum logic [3:0] {
    IDLE,
    COLLECT,
    FLUSH,
    CHECK,
    DIVIDE,
    SCALE,
    SEND,
    LOAD,
    LOAD_DATA,
    SETTLE,
    RESTART,
    ACCESS
  } state_t;

  state_t state;
  logic [5:0] step;
  logic [2:0] scale_tap;
  logic       change_send;

  // registers
  logic       zone_write;
  logic [5:0] zone_value;
  logic       coef_request;
  logic       coef_write;
  logic [5:0] coef_entry;
  logic [5:0] coef_index;
  logic [9:0] coef_wdata;
  logic [1:0] coef_strb;
  logic       coef_done;
  logic [9:0] coef_rdata;
  logic [3:0] coef_settle;
  logic [4:0] mu_e;
  logic [4:0] mu_t;
  logic [8:0] target_ref;
  logic [2:0] target_main;
  logic       active_valid;
  logic       update_busy;
  logic       change_busy;
  logic       norm_floor_set;

  adp_regs u_regs (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_strb       (reg_strb),
    .reg_done       (reg_done),
    .reg_rdata      (reg_rdata),
    .reg_err        (reg_err),
    .coef_request   (coef_request),
    .coef_write     (coef_write),
    .coef_entry     (coef_entry),
    .coef_index     (coef_index),
    .coef_wdata     (coef_wdata),
    .coef_strb      (coef_strb),
    .coef_done      (coef_done),
    .coef_rdata     (coef_rdata),
    .zone_write     (zone_write),
    .zone_value     (zone_value),
    .active_valid   (active_valid),
    .update_busy    (update_busy),
    .change_busy    (change_busy),
    .norm_floor_set (norm_floor_set),
    .window_start   (window_start),
    .window_done    (window_done),
    .pair_lost      (pair_lost),
    .eq_lag         (eq_lag),
    .trim           (trim),
    .w_table        (w_table),
    .ctx_weight     (ctx_weight),
    .coef_settle    (coef_settle),
    .update_mu_e    (mu_e),
    .update_mu_t    (mu_t),
    .update_ref     (target_ref),
    .update_main    (target_main)
  );

  // active set
  logic [COEF_W-1:0] coef [SET_COEFS];
  logic [5:0]        zone_active;

  // packing for the memories and the beats
  logic [511:0]               set_wdata;
  logic [511:0]               set_rdata;
  logic [BEATS*BEAT_BITS-1:0] beat_list;

  always_comb begin
    set_wdata = '0;
    beat_list = '0;
    for (int i = 0; i < SET_COEFS; i++) begin
      set_wdata[256 * (i / COEFS_PER_WORD) + COEF_W * (i % COEFS_PER_WORD) +: COEF_W] = coef[i];
      beat_list[COEF_W * i +: COEF_W] = coef[i];
    end
  end

  for (genvar j = 0; j < TARGET_TAPS; j++) begin : g_target
    assign target[COEF_W * j +: COEF_W] = coef[TAP_COEFS + j];
  end

  // sequencing flags
  logic       update_pending;
  logic       zone_pending;
  logic       sweep_busy;
  logic       run;
  logic [2:0] run_history;
  logic       floor_hit;
  logic       invalidate;
  logic       update_request;
  logic       change_ready;
  logic       access_ready;
  logic       restart_allowed;

  // A select waits until adaptation has been off for three cycles, so a window that
  // ended just before the stop has raised drain_busy, and its update runs first.
  assign update_request = (window_done & active_valid) | update_pending;
  assign change_ready = zone_pending & ~run & (run_history == 3'b000) & ~drain_busy
                        & ~window_done & ~update_pending & ~sweep_busy;
  // An access accepted before the window's last five pairs ends before the window's
  // last pair is counted, so a write to the active entry stops that window. From
  // then on it waits until the update has been sent.
  assign access_ready = coef_request & ~drain_busy & ~window_closing & ~zone_pending;
  assign restart_allowed = ~zone_pending & ~zone_write;
  assign invalidate = coef_done & coef_write & active_valid & (coef_entry == zone_active);

  // engine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= 6'd0;
      scale_tap <= 3'd0;
      change_send <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          step <= 6'd0;
          if (update_request) begin
            state <= COLLECT;
            change_send <= 1'b0;
          end else if (change_ready) begin
            state <= LOAD;
            change_send <= 1'b1;
          end else if (access_ready) begin
            state <= ACCESS;
          end
        end
        COLLECT: begin
          step <= step + 6'd1;
          if (step == LAST_INDEX) begin
            state <= FLUSH;
          end
        end
        FLUSH: begin
          step <= step + 6'd1;
          if (step == LAST_INDEX + 6'd3) begin
            state <= CHECK;
          end
        end
        CHECK: begin
          step <= 6'd0;
          state <= DIVIDE;
        end
        DIVIDE: begin
          step <= step + 6'd1;
          scale_tap <= 3'd0;
          if (floor_hit) begin
            step <= 6'd0;
            state <= SEND;
          end else if (step == 6'd14) begin
            step <= 6'd0;
            state <= SCALE;
          end
        end
        SCALE: begin
          step <= step + 6'd1;
          if (step == 6'd11) begin
            step <= 6'd0;
            scale_tap <= scale_tap + 3'd1;
            if (scale_tap == 3'(TARGET_TAPS - 1)) begin
              state <= SEND;
            end
          end
        end
        SEND: begin
          step <= step + 6'd1;
          if (step == LAST_BEAT) begin
            if (!change_send) begin
              state <= IDLE;
            end else if (coef_settle == 4'd1) begin
              state <= RESTART;
            end else begin
              step <= {2'b00, coef_settle} - 6'd1;
              state <= SETTLE;
            end
          end
        end
        LOAD: begin
          state <= LOAD_DATA;
        end
        LOAD_DATA: begin
          step <= 6'd0;
          state <= SEND;
        end
        SETTLE: begin
          step <= step - 6'd1;
          if (step == 6'd1) begin
            state <= RESTART;
          end
        end
        RESTART: begin
          state <= IDLE;
        end
        ACCESS: begin
          if (coef_done) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // pending work, validity and the run enable
  logic start_change;
  logic fire_restart;

  assign start_change = (state == IDLE) & ~update_request & change_ready;
  assign fire_restart = ((state == SEND) & change_send & (step == LAST_BEAT) & (coef_settle == 4'd1))
                        | ((state == SETTLE) & (step == 6'd1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_pending <= 1'b0;
      zone_pending <= 1'b0;
      zone_active <= 6'd0;
      active_valid <= 1'b0;
      run <= 1'b0;
      run_history <= 3'b000;
      sweep_busy <= 1'b0;
    end else begin
      if (invalidate || (state == IDLE && update_request)) begin
        update_pending <= 1'b0;
      end else if (window_done && active_valid) begin
        update_pending <= 1'b1;
      end

      // A ZONE write in the cycle in which a select starts is already in the ZONE
      // register that the select takes, so it collapses into that select.
      if (start_change) begin
        zone_pending <= 1'b0;
      end else if (zone_write) begin
        zone_pending <= 1'b1;
      end

      if (start_change) begin
        zone_active <= zone_value;
      end

      if (invalidate) begin
        active_valid <= 1'b0;
      end else if (state == LOAD_DATA) begin
        active_valid <= 1'b1;
      end

      if (zone_write || invalidate) begin
        run <= 1'b0;
      end else if (fire_restart && restart_allowed) begin
        run <= 1'b1;
      end
      run_history <= {run_history[1:0], run};

      if (start_change) begin
        sweep_busy <= 1'b1;
      end else if (sweep_done) begin
        sweep_busy <= 1'b0;
      end
    end
  end

  assign update_busy = update_pending | drain_busy
                       | ((state != IDLE) & (state != ACCESS) & ~change_send);
  assign change_busy = zone_pending | ((state != IDLE) & (state != ACCESS) & change_send);

  // outputs to the datapath and the equalizer
  logic        grad_shift_q;
  logic        sweep_start_q;
  logic        restart_q;
  logic        coef_valid_q;
  logic [60:0] coef_beat_q;
  logic        last_beat;

  logic [BEAT_BITS-1:0] beat_data;

  assign last_beat = step == LAST_BEAT;

  always_comb begin
    beat_data = beat_list[BEAT_BITS-1:0];
    for (int b = 1; b < BEATS; b++) begin
      if (step == 6'(b)) begin
        beat_data = beat_list[BEAT_BITS * b +: BEAT_BITS];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grad_shift_q <= 1'b0;
      sweep_start_q <= 1'b0;
      restart_q <= 1'b0;
      coef_valid_q <= 1'b0;
      coef_beat_q <= 61'd0;
    end else begin
      grad_shift_q <= ((state == IDLE) & update_request) | ((state == COLLECT) & (step != LAST_INDEX));
      sweep_start_q <= start_change;
      restart_q <= fire_restart & restart_allowed;
      coef_valid_q <= (state == SEND) & rst_early_n;
      if (state == SEND) begin
        coef_beat_q <= {last_beat, step[3:0], zone_active, beat_data};
      end
    end
  end

  assign grad_shift = grad_shift_q & rst_n;
  assign sweep_start = sweep_start_q & rst_n;
  assign restart_mark = restart_q & rst_n;
  assign adapt_run = run & rst_n;
  // The valid flop takes the reset tree's stage before ours, so the port drops
  // from the edge where our reset starts and still comes straight from a flop.
  assign eq_coef_valid = coef_valid_q;
  assign eq_coef = {3'b000, coef_beat_q};

  // arithmetic, clocked only while an update computes
  logic arithmetic_enable;
  logic arithmetic_clk;

  assign arithmetic_enable = (state == COLLECT) | (state == FLUSH) | (state == CHECK)
                             | (state == DIVIDE) | (state == SCALE);

  adp_clock_gate u_arithmetic_gate (
    .clk     (clk),
    .enable  (arithmetic_enable),
    .scan_en (scan_en),
    .gclk    (arithmetic_clk)
  );

  // gradient pipeline: A takes the chain head, B shifts by the step size,
  // C rounds and clamps, D steps the coefficient
  logic signed [GRAD_W-1:0]   gradient_a;
  logic [5:0]                 index_a;
  logic signed [GRAD_W:0]     shifted_b;
  logic [5:0]                 index_b;
  logic signed [11:0]         increment_c;
  logic signed [COEF_W-1:0]   old_c;
  logic [5:0]                 index_c;
  logic signed [COEF_W-1:0]   stepped [TARGET_TAPS];

  logic [4:0]                 shift_b;
  logic signed [GRAD_W:0]     halved_b;
  logic signed [11:0]         clamped_b;
  logic signed [12:0]         sum_c;
  logic signed [COEF_W-1:0]   result_c;
  logic                       write_d;
  logic signed [COEF_W-1:0]   selected_b;
  logic [2:0]                 target_slot_c;

  assign shift_b = (index_a >= FIRST_TARGET) ? mu_t : mu_e;
  assign halved_b = (shifted_b + (GRAD_W + 1)'(1)) >>> 1;

  // round half up by shift: rsr(v, s) = (({v, 0} >>> s) + 1) >>> 1
  always_comb begin
    if (halved_b > 29'sd2047) begin
      clamped_b = 12'sd2047;
    end else if (halved_b < -29'sd2048) begin
      clamped_b = -12'sd2048;
    end else begin
      clamped_b = halved_b[11:0];
    end
  end

  always_comb begin
    if (index_c >= FIRST_TARGET) begin
      sum_c = 13'(old_c) + 13'(increment_c);
    end else begin
      sum_c = 13'(old_c) - 13'(increment_c);
    end
    if (sum_c > 13'sd511) begin
      result_c = 10'sd511;
    end else if (sum_c < -13'sd512) begin
      result_c = -10'sd512;
    end else begin
      result_c = sum_c[COEF_W-1:0];
    end
  end

  always_comb begin
    selected_b = coef[0];
    for (int i = 1; i < SET_COEFS; i++) begin
      if (index_b == 6'(i)) begin
        selected_b = coef[i];
      end
    end
  end

  assign target_slot_c = 3'(index_c - FIRST_TARGET);
  assign write_d = ((state == COLLECT) & (step >= 6'd3)) | (state == FLUSH);

  always_ff @(posedge arithmetic_clk) begin
    gradient_a <= grad_data;
    index_a <= step;
    shifted_b <= $signed({gradient_a, 1'b0}) >>> shift_b;
    index_b <= index_a;
    increment_c <= clamped_b;
    old_c <= selected_b;
    index_c <= index_b;
    for (int j = 0; j < TARGET_TAPS; j++) begin
      if (write_d && index_c >= FIRST_TARGET && target_slot_c == 3'(j)) begin
        stepped[j] <= result_c;
      end
    end
  end

  // floor test and division
  logic signed [COEF_W-1:0] main_tap;
  logic [14:0]              quotient;

  always_comb begin
    main_tap = stepped[0];
    for (int j = 1; j < TARGET_TAPS; j++) begin
      if (target_main == 3'(j)) begin
        main_tap = stepped[j];
      end
    end
  end

  always_ff @(posedge arithmetic_clk) begin
    if (state == CHECK) begin
      floor_hit <= $signed({main_tap[COEF_W-1], main_tap, 2'b00}) < $signed({4'b0000, target_ref});
    end
  end

  adp_divider u_divider (
    .clk       (arithmetic_clk),
    .load      (state == CHECK),
    .step      (state == DIVIDE),
    .reference (target_ref),
    .divisor   (main_tap[8:0]),
    .quotient  (quotient)
  );

  assign norm_floor_set = (state == DIVIDE) & floor_hit;

  // scaling: gs[j] * q by shift and add over the bits of gs[j], sign bit first
  logic [COEF_W-1:0]  scale_operand;
  logic [COEF_W-1:0]  operand;
  logic signed [24:0] product;
  logic signed [24:0] quotient_wide;
  logic signed [14:0] scaled_rounded;
  logic signed [COEF_W-1:0] scaled;

  always_comb begin
    scale_operand = stepped[0];
    for (int j = 1; j < TARGET_TAPS; j++) begin
      if (scale_tap == 3'(j)) begin
        scale_operand = stepped[j];
      end
    end
  end

  assign quotient_wide = 25'(quotient);
  assign scaled_rounded = ($signed({product[24], product[24:11]}) + 15'sd1) >>> 1;

  always_comb begin
    if (scaled_rounded > 15'sd511) begin
      scaled = 10'sd511;
    end else if (scaled_rounded < -15'sd512) begin
      scaled = -10'sd512;
    end else begin
      scaled = scaled_rounded[COEF_W-1:0];
    end
  end

  always_ff @(posedge arithmetic_clk) begin
    if (state == SCALE) begin
      if (step == 6'd0) begin
        operand <= scale_operand;
      end else begin
        operand <= {operand[COEF_W-2:0], 1'b0};
      end
      if (step == 6'd1) begin
        product <= operand[COEF_W-1] ? -quotient_wide : 25'sd0;
      end else if (operand[COEF_W-1]) begin
        product <= (product <<< 1) + quotient_wide;
      end else begin
        product <= product <<< 1;
      end
    end
  end

  // active set writes: stepped taps, the normalized target and the loaded entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int j = 0; j < TARGET_TAPS; j++) begin
        coef[TAP_COEFS + j] <= '0;
      end
    end else if (state == LOAD_DATA) begin
      for (int i = 0; i < SET_COEFS; i++) begin
        coef[i] <= set_rdata[256 * (i / COEFS_PER_WORD) + COEF_W * (i % COEFS_PER_WORD) +: COEF_W];
      end
    end else begin
      for (int i = 0; i < TAP_COEFS; i++) begin
        if (write_d && index_c == 6'(i)) begin
          coef[i] <= result_c;
        end
      end
      for (int j = 0; j < TARGET_TAPS; j++) begin
        if (state == SCALE && step == 6'd11 && scale_tap == 3'(j)) begin
          coef[TAP_COEFS + j] <= scaled;
        end
      end
    end
  end

  // coefficient memories
  logic access_start;

  assign access_start = (state == IDLE) & ~update_request & ~change_ready & access_ready;

  adp_coef_store u_coef_store (
    .clk          (clk),
    .rst_n        (rst_n),
    .set_read     (state == LOAD),
    .set_write    ((state == SEND) & ~change_send & (step == 6'd0)),
    .set_entry    (zone_active),
    .set_wdata    (set_wdata),
    .set_rdata    (set_rdata),
    .access_start (access_start),
    .access_write (coef_write),
    .access_entry (coef_entry),
    .access_index (coef_index),
    .access_wdata (coef_wdata),
    .access_strb  (coef_strb),
    .access_done  (coef_done),
    .access_rdata (coef_rdata)
  );

endmodule
