// Register file of the update unit, with the window shadows of the step and target settings

module adp_regs
  import adp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // access from the bridge
  input  logic         reg_req,
  input  logic         reg_write,
  // word addresses only
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  reg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  reg_wdata,
  input  logic [3:0]   reg_strb,
  output logic         reg_done,
  output logic [31:0]  reg_rdata,
  output logic         reg_err,

  // coefficient memory access
  output logic         coef_request,
  output logic         coef_write,
  output logic [5:0]   coef_entry,
  output logic [5:0]   coef_index,
  output logic [9:0]   coef_wdata,
  output logic [1:0]   coef_strb,
  input  logic         coef_done,
  input  logic [9:0]   coef_rdata,

  // engine
  output logic         zone_write,
  output logic [5:0]   zone_value,
  input  logic         active_valid,
  input  logic         update_busy,
  input  logic         change_busy,
  input  logic         norm_floor_set,

  // window events
  input  logic         window_start,
  input  logic         window_done,
  input  logic         pair_lost,

  // settings
  output logic [3:0]   eq_lag,
  output logic [15:0]  trim,
  output logic [127:0] w_table,
  output logic [63:0]  ctx_weight,
  output logic [3:0]   coef_settle,
  output logic [4:0]   update_mu_e,
  output logic [4:0]   update_mu_t,
  output logic [8:0]   update_ref,
  output logic [2:0]   update_main
);

  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_ZONE = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_EQ_LAG = 10'h003;
  localparam logic [9:0] WORD_STEP = 10'h004;
  localparam logic [9:0] WORD_TARGET = 10'h005;
  localparam logic [9:0] WORD_COEF_SETTLE = 10'h006;
  localparam logic [9:0] WORD_TRIM = 10'h007;
  localparam logic [9:0] WORD_CTX_WEIGHT_LO = 10'h008;
  localparam logic [9:0] WORD_CTX_WEIGHT_HI = 10'h009;
  localparam logic [9:0] WORD_WINDOWS = 10'h00A;
  localparam logic [9:0] WORD_LOST_PAIRS = 10'h00B;
  localparam logic [9:0] WORD_WEIGHT0 = 10'h010;
  localparam logic [9:0] WORD_WEIGHT1 = 10'h011;
  localparam logic [9:0] WORD_WEIGHT2 = 10'h012;
  localparam logic [9:0] WORD_WEIGHT3 = 10'h013;
  localparam logic [9:0] WORD_COEF_ADDR = 10'h020;
  localparam logic [9:0] WORD_COEF_DATA = 10'h021;

  // Block code, tap count and layout revision
  localparam logic [31:0] BLOCK_ID = {16'h4E41, 8'(TAPS), 8'h03};

  function automatic logic [127:0] reset_weights();
    logic [127:0] table_value;
    for (int i = 0; i < 16; i++) begin
      table_value[8 * i +: 8] = 8'(255 - 16 * i);
    end
    return table_value;
  endfunction

  // live settings
  logic [5:0]  zone;
  logic        norm_floor;
  logic [3:0]  lag;
  logic [4:0]  mu_e;
  logic [4:0]  mu_t;
  logic [8:0]  target_ref;
  logic [2:0]  target_main;
  logic [3:0]  settle;
  logic [15:0] trim_value;
  logic [63:0] weights;
  logic [127:0] w_values;
  logic [31:0] windows;
  logic [31:0] lost_pairs;
  logic [5:0]  index;
  logic [5:0]  entry;

  // current value of the addressed word, and its value after the write
  logic [9:0]  word;
  logic        mapped;
  logic        read_only;
  logic [31:0] current;
  logic [31:0] written;

  assign word = reg_addr[11:2];

  always_comb begin
    mapped = 1'b1;
    read_only = 1'b0;
    current = 32'd0;
    case (word)
      WORD_ID: begin
        current = BLOCK_ID;
        read_only = 1'b1;
      end
      WORD_ZONE: current = {23'd0, active_valid, 2'd0, zone};
      WORD_STATUS: current = {28'd0, change_busy, update_busy, active_valid, norm_floor};
      WORD_EQ_LAG: current = {28'd0, lag};
      WORD_STEP: current = {19'd0, mu_t, 3'd0, mu_e};
      WORD_TARGET: current = {13'd0, target_main, 7'd0, target_ref};
      WORD_COEF_SETTLE: current = {28'd0, settle};
      WORD_TRIM: current = {16'd0, trim_value};
      WORD_CTX_WEIGHT_LO: current = weights[31:0];
      WORD_CTX_WEIGHT_HI: current = weights[63:32];
      WORD_WINDOWS: begin
        current = windows;
        read_only = 1'b1;
      end
      WORD_LOST_PAIRS: begin
        current = lost_pairs;
        read_only = 1'b1;
      end
      WORD_WEIGHT0: current = w_values[31:0];
      WORD_WEIGHT1: current = w_values[63:32];
      WORD_WEIGHT2: current = w_values[95:64];
      WORD_WEIGHT3: current = w_values[127:96];
      WORD_COEF_ADDR: current = {18'd0, entry, 2'd0, index};
      WORD_COEF_DATA: current = 32'd0;
      default: mapped = 1'b0;
    endcase
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      written[8 * b +: 8] = reg_strb[b] ? reg_wdata[8 * b +: 8] : current[8 * b +: 8];
    end
  end

  // refusals, checked on the value after the strobes
  logic refused;
  logic coef_access;

  assign coef_access = word == WORD_COEF_DATA;

  always_comb begin
    refused = !mapped;
    if (reg_write) begin
      if (read_only) begin
        refused = 1'b1;
      end
      if (word == WORD_EQ_LAG && (written[3:0] < 4'd4 || active_valid)) begin
        refused = 1'b1;
      end
      if (word == WORD_TARGET && (written[8:0] == 9'd0 || written[18:16] > 3'd4)) begin
        refused = 1'b1;
      end
      if (word == WORD_COEF_SETTLE && written[3:0] == 4'd0) begin
        refused = 1'b1;
      end
    end
    if (coef_access && index > 6'(SET_COEFS - 1)) begin
      refused = 1'b1;
    end
  end

  logic write_now;

  assign write_now = reg_req & reg_write & ~refused;

  // settings
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zone <= 6'd0;
      lag <= 4'd10;
      mu_e <= 5'd16;
      mu_t <= 5'd12;
      target_ref <= 9'd256;
      target_main <= 3'd2;
      settle <= 4'd8;
      trim_value <= 16'd0;
      weights <= {32'h5555_5555, 32'h5555_5555};
      w_values <= reset_weights();
      entry <= 6'd0;
      index <= 6'd0;
      zone_write <= 1'b0;
    end else begin
      zone_write <= write_now & (word == WORD_ZONE) & reg_strb[0];
      if (write_now) begin
        case (word)
          WORD_ZONE: zone <= written[5:0];
          WORD_EQ_LAG: lag <= written[3:0];
          WORD_STEP: begin
            mu_e <= written[4:0];
            mu_t <= written[12:8];
          end
          WORD_TARGET: begin
            target_ref <= written[8:0];
            target_main <= written[18:16];
          end
          WORD_COEF_SETTLE: settle <= written[3:0];
          WORD_TRIM: trim_value <= written[15:0];
          WORD_CTX_WEIGHT_LO: weights[31:0] <= written;
          WORD_CTX_WEIGHT_HI: weights[63:32] <= written;
          WORD_WEIGHT0: w_values[31:0] <= written;
          WORD_WEIGHT1: w_values[63:32] <= written;
          WORD_WEIGHT2: w_values[95:64] <= written;
          WORD_WEIGHT3: w_values[127:96] <= written;
          WORD_COEF_ADDR: begin
            index <= written[5:0];
            entry <= written[13:8];
          end
          default: ;
        endcase
      end
      if (coef_done) begin
        index <= index + 6'd1;
      end
    end
  end

  // sticky floor flag; a new floor wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      norm_floor <= 1'b0;
    end else if (norm_floor_set) begin
      norm_floor <= 1'b1;
    end else if (write_now && word == WORD_STATUS && reg_strb[0] && reg_wdata[0]) begin
      norm_floor <= 1'b0;
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      windows <= 32'd0;
      lost_pairs <= 32'd0;
    end else begin
      if (window_done) begin
        windows <= windows + 32'd1;
      end
      if (pair_lost) begin
        lost_pairs <= lost_pairs + 32'd1;
      end
    end
  end

  // window shadows, then the copy that the update uses
  logic [4:0] window_mu_e;
  logic [4:0] window_mu_t;
  logic [8:0] window_ref;
  logic [2:0] window_main;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_mu_e <= 5'd16;
      window_mu_t <= 5'd12;
      window_ref <= 9'd256;
      window_main <= 3'd2;
      update_mu_e <= 5'd16;
      update_mu_t <= 5'd12;
      update_ref <= 9'd256;
      update_main <= 3'd2;
    end else begin
      if (window_start) begin
        window_mu_e <= mu_e;
        window_mu_t <= mu_t;
        window_ref <= target_ref;
        window_main <= target_main;
      end
      if (window_done) begin
        update_mu_e <= window_mu_e;
        update_mu_t <= window_mu_t;
        update_ref <= window_ref;
        update_main <= window_main;
      end
    end
  end

  // response: one cycle for a register, after the memory for COEF_DATA
  logic start_coef;
  logic done;

  assign start_coef = reg_req & coef_access & ~refused;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_request <= 1'b0;
      done <= 1'b0;
      reg_err <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      if (start_coef) begin
        coef_request <= 1'b1;
      end else if (coef_done) begin
        coef_request <= 1'b0;
      end
      done <= (reg_req & ~start_coef) | coef_done;
      if (reg_req && !start_coef) begin
        reg_err <= refused;
        reg_rdata <= (reg_write || refused) ? 32'd0 : current;
      end else if (coef_done) begin
        reg_err <= 1'b0;
        reg_rdata <= reg_write ? 32'd0 : {{22{coef_rdata[9]}}, coef_rdata};
      end
    end
  end

  assign reg_done = done & rst_n;

  assign coef_write = reg_write;
  assign coef_entry = entry;
  assign coef_index = index;
  assign coef_wdata = reg_wdata[9:0];
  assign coef_strb = reg_strb[1:0];

  assign zone_value = zone;
  assign eq_lag = lag;
  assign trim = trim_value;
  assign w_table = w_values;
  assign ctx_weight = weights;
  assign coef_settle = settle;

endmodule
