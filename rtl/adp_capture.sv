// Capture registers the ADC pair, forwards it east to eq_x, and keeps x in flops
// until the pair's equalized sample arrives. Each delay-line word then joins y(n)
// and its restart tag with x(n - X_SKEW), so that one read, DELAY_WORDS cycles
// later, gives y to the error unit beside the pair's decisions and x to the tap
// window in the cycle it is multiplied by its weighted error.

module adp_capture
  import adp_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               rst_early_n,

  // ADC
  input  logic [4*X_W-1:0]   adc_dout,
  output logic [15:0]        adc_trim,
  input  logic [15:0]        trim,

  // equalizer port
  output logic [4*X_W-1:0]   eq_x,
  output logic               eq_x_valid,
  input  logic [2*Y_W-1:0]   eq_y,
  input  logic               eq_y_valid,

  // alignment
  input  logic [3:0]         eq_lag,
  input  logic               restart_mark,
  input  logic               sweep_start,

  // delay line out, beside the det register
  output logic [2*Y_W-1:0]   pair_y,
  output logic               pair_y_valid,
  output logic               pair_tag,
  output logic [4*X_W-1:0]   pair_x
);

  // capture and forwarding
  logic [4*X_W-1:0] capture_q;
  logic [4*X_W-1:0] forward_q;
  logic [4*X_W-1:0] eq_x_q;
  logic             capture_valid;
  logic             forward_valid;
  logic             eq_x_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_q <= '0;
      forward_q <= '0;
      eq_x_q <= '0;
      capture_valid <= 1'b0;
      forward_valid <= 1'b0;
      eq_x_valid_q <= 1'b0;
    end else begin
      capture_q <= adc_dout;
      forward_q <= capture_q;
      eq_x_q <= forward_q;
      capture_valid <= 1'b1;
      forward_valid <= capture_valid;
      eq_x_valid_q <= forward_valid & rst_early_n;
    end
  end

  assign eq_x = eq_x_q;
  // The valid flop takes the reset tree's stage before ours, so the port drops
  // from the edge where our reset starts and still comes straight from a flop.
  assign eq_x_valid = eq_x_valid_q;

  // ADC trim
  logic [15:0] trim_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trim_q <= '0;
    end else begin
      trim_q <= trim;
    end
  end

  assign adc_trim = trim_q;

  // equalized pair
  logic [2*Y_W-1:0] y_q;
  logic             y_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      y_q <= '0;
      y_valid_q <= 1'b0;
    end else begin
      y_q <= eq_y;
      y_valid_q <= eq_y_valid;
    end
  end

  // x hold buffer
  // Slot hold_ptr takes the pair that eq_x_q takes on the same edge, with the
  // restart tag for it. The tags are reset, so that no stale tag starts a window.
  logic [4*X_W-1:0] hold_x [X_HOLD];
  logic             hold_tag [X_HOLD];
  logic [4:0]       hold_ptr;

  always_ff @(posedge clk) begin
    hold_x[hold_ptr] <= forward_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_ptr <= '0;
      for (int slot = 0; slot < X_HOLD; slot++) begin
        hold_tag[slot] <= 1'b0;
      end
    end else begin
      hold_tag[hold_ptr] <= restart_mark;
      hold_ptr <= (hold_ptr == 5'(X_HOLD - 1)) ? '0 : hold_ptr + 5'd1;
    end
  end

  // y(n) is in y_q. Its tag was stored eq_lag - 1 slots back, and x(n - X_SKEW)
  // eq_lag + X_SKEW - 1 slots back.
  logic [4:0] tag_back;
  logic [4:0] x_back;
  logic [4:0] tag_slot;
  logic [4:0] x_slot;

  assign tag_back = 5'(eq_lag) - 5'd1;
  assign x_back = 5'(eq_lag) + 5'(X_SKEW - 1);
  assign tag_slot = (hold_ptr >= tag_back) ? hold_ptr - tag_back : hold_ptr + 5'(X_HOLD) - tag_back;
  assign x_slot = (hold_ptr >= x_back) ? hold_ptr - x_back : hold_ptr + 5'(X_HOLD) - x_back;

  // delay line
  localparam int WORD_W = 64;

  logic [WORD_W-1:0] word;
  logic [WORD_W-1:0] rdata;
  logic [6:0]        write_addr;
  logic [6:0]        read_addr;
  logic [6:0]        fill;
  logic              read_ok;

  assign word = {18'b0, hold_tag[tag_slot], y_valid_q, y_q, hold_x[x_slot]};
  assign read_addr = write_addr - 7'(DELAY_WORDS);

  adp_sram_128x64 u_delay (
    .clk   (clk),
    .ren   (rst_n),
    .raddr (read_addr),
    .rdata (rdata),
    .wen   (rst_n),
    .waddr (write_addr),
    .wdata (word)
  );

  // After a reset the words read in the first DELAY_WORDS cycles are stale, so
  // their tag and valid bit are dropped. The same holds from the start of each
  // head/zone select: a word written before it can carry the restart tag of an
  // earlier select whose windows the new select cancels, and no window runs on
  // the pairs that these words hold.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_addr <= '0;
      fill <= '0;
      read_ok <= 1'b0;
    end else begin
      write_addr <= write_addr + 7'd1;
      fill <= sweep_start ? '0 : (fill == 7'(DELAY_WORDS)) ? fill : fill + 7'd1;
      read_ok <= fill == 7'(DELAY_WORDS);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_y_valid <= 1'b0;
      pair_tag <= 1'b0;
    end else begin
      pair_y_valid <= rdata[44] & read_ok;
      pair_tag <= rdata[45] & read_ok;
    end
  end

  always_ff @(posedge clk) begin
    pair_x <= rdata[27:0];
    pair_y <= rdata[43:28];
  end

endmodule
