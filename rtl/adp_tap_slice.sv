// Tap slice k forms the four products e_w(lane) * x(reader, n - k) of one tap
// and adds them into both lanes' context sums, read at the context every cycle
// and written back two edges later. A read on the edge of its word's write
// returns the old word, so hits at distance 1 and 2 are forwarded from the sum
// register. A drain reads the same words into the two tap gradients, which then
// shift out to the update unit.

module adp_tap_slice
  import adp_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // sample window
  input  logic [4*X_W-1:0]    x_in,
  output logic [4*X_W-1:0]    x_q,

  // accumulate stage
  input  logic [2*EW_W-1:0]   ew,
  input  logic [9:0]          ctx,
  input  logic                acc,
  input  logic                slot,
  input  logic                slot_drain,
  input  logic                slot_first,
  input  logic [1:0]          slot_weight,
  input  logic [4:0]          slot_ctx,

  // gradient chain
  input  logic                grad_shift,
  input  logic [GRAD_W-1:0]   grad_next0,
  input  logic [GRAD_W-1:0]   grad_next1,
  output logic [GRAD_W-1:0]   grad0,
  output logic [GRAD_W-1:0]   grad1
);

  localparam int WORD_W = 2 * SUM_W;

  // stage a
  logic                   acc_a;
  logic                   slot_a;
  logic                   drain_a;
  logic                   first_a;
  logic [1:0]             weight_a;
  logic [4:0]             ctx_a [2];
  logic signed [EW_W-1:0] ew_a [2];

  // stage b
  logic                   acc_b;
  logic                   slot_b;
  logic                   drain_b;
  logic                   first_b;
  logic [1:0]             weight_b;
  logic [4:0]             ctx_b [2];
  logic signed [12:0]     prod_hi [4];
  logic signed [13:0]     prod_lo [4];
  logic                   hit_near [2];
  logic                   hit_far [2];

  // stage c
  logic                   acc_c;
  logic                   slot_c;
  logic                   drain_c;
  logic                   first_c;
  logic [2:0]             scale_c;
  logic [4:0]             ctx_c [2];
  logic [PROD_W-1:0]      prod_q [4];
  logic                   sel_sum [2];
  logic                   sel_base [2];
  logic [WORD_W-1:0]      rdata [2];
  logic [WORD_W-1:0]      base_q [2];
  logic [WORD_W-1:0]      sum [2];
  logic                   write_enable;

  // stage d
  logic                   acc_d;
  logic [4:0]             ctx_d [2];
  logic [WORD_W-1:0]      sum_q [2];

  logic [GRAD_W-1:0]      grad [2];
  logic [GRAD_W-1:0]      grad_next [2];

  // product and accumulate clock
  logic gate_enable;
  logic gclk;

  // A sum is only forwarded to one of the next two pairs, which are in stages a
  // and b when it is loaded, so those flags and the input keep the gate open.
  // Stale values left in the gated registers are never selected, because every
  // forward select is qualified by the ungated acc flags.
  assign gate_enable = acc | acc_a | acc_b;

  adp_clock_gate u_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // sample window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_q <= '0;
    end else begin
      x_q <= x_in;
    end
  end

  // stage a
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_a <= 1'b0;
      slot_a <= 1'b0;
      drain_a <= 1'b0;
      first_a <= 1'b0;
      weight_a <= '0;
      ctx_a[0] <= '0;
      ctx_a[1] <= '0;
    end else begin
      acc_a <= acc;
      slot_a <= slot;
      drain_a <= slot_drain;
      first_a <= slot_first;
      weight_a <= slot_weight;
      ctx_a[0] <= slot ? slot_ctx : ctx[4:0];
      ctx_a[1] <= slot ? slot_ctx : ctx[9:5];
    end
  end

  always_ff @(posedge gclk) begin
    ew_a[0] <= ew[EW_W-1:0];
    ew_a[1] <= ew[2*EW_W-1:EW_W];
  end

  // stage b
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_b <= 1'b0;
      slot_b <= 1'b0;
      drain_b <= 1'b0;
      first_b <= 1'b0;
      weight_b <= '0;
      ctx_b[0] <= '0;
      ctx_b[1] <= '0;
    end else begin
      acc_b <= acc_a;
      slot_b <= slot_a;
      drain_b <= drain_a;
      first_b <= first_a;
      weight_b <= weight_a;
      ctx_b[0] <= ctx_a[0];
      ctx_b[1] <= ctx_a[1];
    end
  end

  // products, index 2 * reader + lane as in the window word
  for (genvar q = 0; q < 4; q++) begin : g_product
    localparam int LANE = q % 2;

    logic [X_W-1:0]     sample;
    logic signed [12:0] high_full;
    logic signed [13:0] low_full;
    logic signed [12:0] rounded;
    logic [PROD_W-1:0]  product;

    // The sample is split into a signed high part (bits 6:4) and an unsigned low
    // part, so that the first stage holds two short multiplies and the second
    // their sum with the rounding constant.
    assign sample = x_q[q*X_W +: X_W];
    assign high_full = 13'(ew_a[LANE]) * 13'($signed(sample[6:4]));
    assign low_full = 14'(ew_a[LANE]) * 14'($signed({1'b0, sample[3:0]}));

    always_ff @(posedge gclk) begin
      prod_hi[q] <= high_full;
      prod_lo[q] <= low_full;
    end

    // Only e_w = -512 with x = -64 overflows, to +2048.
    assign rounded = 13'(({prod_hi[q], 4'b0000} + 17'(prod_lo[q]) + 17'sd8) >>> 4);
    assign product = (rounded[12] != rounded[11]) ? {rounded[12], {11{!rounded[12]}}} : rounded[11:0];

    always_ff @(posedge gclk) begin
      prod_q[q] <= product;
    end
  end

  // context compares, a cycle ahead of the add
  for (genvar lane = 0; lane < 2; lane++) begin : g_hit
    assign hit_near[lane] = acc_b & acc_c & (ctx_b[lane] == ctx_c[lane]);
    assign hit_far[lane] = acc_b & acc_d & (ctx_b[lane] == ctx_d[lane]);
  end

  // stage c
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_c <= 1'b0;
      slot_c <= 1'b0;
      drain_c <= 1'b0;
      first_c <= 1'b0;
      scale_c <= '0;
      for (int lane = 0; lane < 2; lane++) begin
        ctx_c[lane] <= '0;
        sel_sum[lane] <= 1'b0;
        sel_base[lane] <= 1'b0;
      end
    end else begin
      acc_c <= acc_b;
      slot_c <= slot_b;
      drain_c <= drain_b;
      first_c <= first_b;
      scale_c[0] <= weight_b == 2'd1;
      scale_c[1] <= weight_b == 2'd2;
      scale_c[2] <= weight_b == 2'd3;
      for (int lane = 0; lane < 2; lane++) begin
        ctx_c[lane] <= ctx_b[lane];
        sel_sum[lane] <= hit_near[lane];
        sel_base[lane] <= acc_b & !hit_near[lane];
      end
    end
  end

  // The distance-2 sum replaces the stale word as it is registered, which keeps
  // the add cycle down to a two-way select.
  always_ff @(posedge clk) begin
    base_q[0] <= hit_far[0] ? sum_q[0] : rdata[0];
    base_q[1] <= hit_far[1] ? sum_q[1] : rdata[1];
  end

  // A slot selects no operand and adds nothing, so it writes zero.
  assign write_enable = (acc_c | slot_c) & rst_n;

  // context sums
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [WORD_W-1:0] operand;
    logic [SUM_W-1:0]  total [2];

    assign operand = ({WORD_W{sel_sum[lane]}} & sum_q[lane]) | ({WORD_W{sel_base[lane]}} & base_q[lane]);

    for (genvar reader = 0; reader < 2; reader++) begin : g_reader
      logic [PROD_W-1:0] addend;

      assign addend = acc_c ? prod_q[2*reader+lane] : '0;
      assign total[reader] = operand[reader*SUM_W +: SUM_W] + SUM_W'($signed(addend));
    end

    assign sum[lane] = {total[1], total[0]};

    adp_sram_32x46 u_ctx (
      .clk   (clk),
      .ren   (acc_a | slot_a),
      .raddr (ctx_a[lane]),
      .rdata (rdata[lane]),
      .wen   (write_enable),
      .waddr (ctx_c[lane]),
      .wdata (sum[lane])
    );
  end

  // stage d
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_d <= 1'b0;
      ctx_d[0] <= '0;
      ctx_d[1] <= '0;
    end else begin
      acc_d <= acc_c;
      ctx_d[0] <= ctx_c[0];
      ctx_d[1] <= ctx_c[1];
    end
  end

  always_ff @(posedge gclk) begin
    sum_q[0] <= sum[0];
    sum_q[1] <= sum[1];
  end

  // tap gradients
  // The context weight (x1, x2, x4 or none) is decoded a stage early, so that the
  // shift is a single AND-OR ahead of the add.
  function automatic logic [GRAD_W-1:0] weigh(input logic [2:0] scale, input logic [SUM_W-1:0] value);
    logic [GRAD_W-1:0] wide;
    wide = GRAD_W'($signed(value));
    weigh = ({GRAD_W{scale[0]}} & wide) | ({GRAD_W{scale[1]}} & (wide << 1)) | ({GRAD_W{scale[2]}} & (wide << 2));
  endfunction

  assign grad_next[0] = grad_next0;
  assign grad_next[1] = grad_next1;

  // The two weighted words are summed a stage ahead of the gradient add, so the
  // drain adds two operands per cycle and not three. Only a drain reads the
  // pair sum, so it loads only in drain cycles and synthesis gates its clock
  // for the rest of the window.
  logic drain_d;
  logic first_d;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_d <= 1'b0;
      first_d <= 1'b0;
    end else begin
      drain_d <= drain_c;
      first_d <= first_c;
    end
  end

  for (genvar reader = 0; reader < 2; reader++) begin : g_grad
    logic [GRAD_W-1:0] term0;
    logic [GRAD_W-1:0] term1;
    logic [GRAD_W-1:0] pair_sum;
    logic [GRAD_W-1:0] base;

    assign term0 = weigh(scale_c, base_q[0][reader*SUM_W +: SUM_W]);
    assign term1 = weigh(scale_c, base_q[1][reader*SUM_W +: SUM_W]);

    always_ff @(posedge clk) begin
      if (drain_c) begin
        pair_sum <= term0 + term1;
      end
    end

    assign base = first_d ? '0 : grad[reader];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        grad[reader] <= '0;
      end else if (drain_d) begin
        grad[reader] <= base + pair_sum;
      end else if (grad_shift) begin
        grad[reader] <= grad_next[reader];
      end
    end
  end

  assign grad0 = grad[0];
  assign grad1 = grad[1];

endmodule
