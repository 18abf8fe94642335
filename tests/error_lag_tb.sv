// Capture-to-weighted-error latency, read from the error unit's e_w register

`timescale 1ns/1ps

module error_lag_tb;
  import adp_pkg::*;

  // The specification's figures, typed in so that the package is not checked
  // against itself
  localparam int DETECTOR_CYCLES = 104;
  localparam int SPEC_ERR_PIPE = 5;
  localparam int LIMIT_BEYOND_DETECTOR = 24;

  localparam int MARK = 45;
  localparam int MARK_LLR = 31;
  localparam int HISTORY = 256;

  // Clocks and resets
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;

  always #0.344825 clk = ~clk;
  always #0.83333 axi_clk = ~axi_clk;
  always #5 apb_clk = ~apb_clk;

  // Equalizer and detector
  logic [27:0] eq_x;
  logic        eq_x_valid;
  logic [15:0] eq_y = '0;
  logic        eq_y_valid = 1'b0;
  logic [1:0]  det_bit = '0;
  logic [11:0] det_llr = '0;
  logic        det_valid = 1'b0;
  logic [63:0] eq_coef;
  logic        eq_coef_valid;

  // AXI south
  logic [3:0]   s_axi_awid = '0;
  logic [31:0]  s_axi_awaddr = '0;
  logic [7:0]   s_axi_awlen = '0;
  logic [2:0]   s_axi_awsize = '0;
  logic [1:0]   s_axi_awburst = '0;
  logic         s_axi_awlock = '0;
  logic [3:0]   s_axi_awcache = '0;
  logic [2:0]   s_axi_awprot = '0;
  logic [3:0]   s_axi_awqos = '0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [127:0] s_axi_wdata = '0;
  logic [15:0]  s_axi_wstrb = '0;
  logic         s_axi_wlast = 1'b0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [3:0]   s_axi_bid;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b1;
  logic [3:0]   s_axi_arid = '0;
  logic [31:0]  s_axi_araddr = '0;
  logic [7:0]   s_axi_arlen = '0;
  logic [2:0]   s_axi_arsize = '0;
  logic [1:0]   s_axi_arburst = '0;
  logic         s_axi_arlock = '0;
  logic [3:0]   s_axi_arcache = '0;
  logic [2:0]   s_axi_arprot = '0;
  logic [3:0]   s_axi_arqos = '0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [3:0]   s_axi_rid;
  logic [127:0] s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rlast;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b1;

  // AXI north
  logic [3:0]   m_axi_awid;
  logic [31:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_awlock;
  logic [3:0]   m_axi_awcache;
  logic [2:0]   m_axi_awprot;
  logic [3:0]   m_axi_awqos;
  logic         m_axi_awvalid;
  logic         m_axi_awready = 1'b1;
  logic [127:0] m_axi_wdata;
  logic [15:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready = 1'b1;
  logic [3:0]   m_axi_bid = '0;
  logic [1:0]   m_axi_bresp = '0;
  logic         m_axi_bvalid = 1'b0;
  logic         m_axi_bready;
  logic [3:0]   m_axi_arid;
  logic [31:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_arlock;
  logic [3:0]   m_axi_arcache;
  logic [2:0]   m_axi_arprot;
  logic [3:0]   m_axi_arqos;
  logic         m_axi_arvalid;
  logic         m_axi_arready = 1'b1;
  logic [3:0]   m_axi_rid = '0;
  logic [127:0] m_axi_rdata = '0;
  logic [1:0]   m_axi_rresp = '0;
  logic         m_axi_rlast = 1'b0;
  logic         m_axi_rvalid = 1'b0;
  logic         m_axi_rready;

  // APB
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0]  apb_pstrb = '0;
  logic        apb_pready;
  logic [31:0] apb_prdata;
  logic        apb_pslverr;

  // Test and analog
  logic                   scan_en = 1'b0;
  logic                   test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic [1:0]             ain_p = '0;
  logic [1:0]             ain_n = '0;

  nahanni_adp dut (.*);

  int errors = 0;
  int eq_lag = 10;
  longint cycle = 0;

  function automatic void fail(string text);
    errors++;
    $error("error lag: %s", text);
  endfunction

  always @(posedge clk) cycle++;

  // Equalizer and detector
  // The equalizer passes reader 0's samples of each pair on eq_x back as its
  // equalized pair, EQ_LAG - 3 cycles later as the specification asks. The
  // detector gives a +1 for every sample at or above zero with the largest
  // LLR, 104 cycles after the eq_y register. The loaded target is all zero,
  // so the error of a sample is 8 y, and only a nonzero x gives a nonzero e_w.
  logic [13:0] seen_x [HISTORY];

  initial begin
    for (int slot = 0; slot < HISTORY; slot++) seen_x[slot] = '0;
    rx_adc_stim::sample = '0;
  end

  function automatic logic [15:0] equalized(longint pair);
    logic [13:0] x;
    if (pair < 0) return '0;
    x = seen_x[pair % HISTORY];
    return {x[13], x[13:7], x[6], x[6:0]};
  endfunction

  always @(negedge clk) begin
    longint pair_y;
    longint pair_det;
    logic [15:0] y;
    seen_x[(cycle - X_FWD + HISTORY) % HISTORY] = eq_x_valid === 1'b1 ? eq_x[13:0] : '0;
    pair_y = cycle + 1 - eq_lag;
    pair_det = pair_y - DETECTOR_CYCLES;
    eq_y = equalized(pair_y);
    eq_y_valid = 1'b1;
    y = equalized(pair_det);
    det_bit = {!y[15], !y[7]};
    det_llr = {6'(MARK_LLR), 6'(MARK_LLR)};
    det_valid = 1'b1;
  end

  // APB access, from the negative edge
  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = address;
    apb_pwdata = data;
    apb_pstrb = 4'hF;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    repeat (64) begin
      @(posedge apb_clk);
      if (apb_pready === 1'b1) break;
    end
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0)
      fail($sformatf("APB write of %h to %h answered pready %b, pslverr %b", data, address, apb_pready, apb_pslverr));
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Weighted error of the mark, from the specification's formulas with the
  // reset weight table W[i] = 255 - 16 i and target taps of zero
  function automatic int expected_weighted_error();
    int error;
    int weight;
    int rounded;
    error = 8 * MARK;
    weight = 255 - 16 * (MARK_LLR / 2);
    rounded = (error * weight + 64) >>> 7;
    if (rounded > 511) return 511;
    if (rounded < -512) return -512;
    return rounded;
  endfunction

  // e_w of both lanes in every cycle, from the mark on
  bit watching = 1'b0;
  longint mark_pair = -1;
  longint found_edge = -1;
  int found_value = 0;
  int found_count = 0;

  always @(negedge clk) begin
    logic signed [EW_W-1:0] lane0;
    logic signed [EW_W-1:0] lane1;
    if (watching) begin
      lane0 = dut.u_error.ew_s5[0];
      lane1 = dut.u_error.ew_s5[1];
      if ($isunknown(lane0) || $isunknown(lane1)) begin
        fail($sformatf("e_w unknown in cycle %0d", cycle));
      end else begin
        if (lane1 != 0) fail($sformatf("lane 1 e_w is %0d in cycle %0d", lane1, cycle));
        if (lane0 != 0) begin
          found_count++;
          if (found_count == 1) begin
            found_edge = cycle;
            found_value = int'(lane0);
          end
        end
      end
    end
  end

  // Sequence
  initial begin
    int lag;
    int beyond;
    void'($value$plusargs("eq_lag=%d", eq_lag));

    // resets, then a set with a zero target in entry 0, and its select
    repeat (8) @(posedge apb_clk);
    #2.1 apb_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    #1.3 rst_n = 1'b1;
    repeat (4) @(posedge apb_clk);
    apb_write(12'h00C, 32'(eq_lag));
    apb_write(12'h080, 32'h0);
    for (int index = 0; index < SET_COEFS; index++) apb_write(12'h084, 32'h0);
    apb_write(12'h004, 32'h0);

    // Wait for the first window to load the weight table, then mark reader 0's
    // even sample of one pair at the ADC. The ADC's register takes it at the
    // next edge and the capture register at the edge after, which numbers the
    // pair.
    repeat (600) @(negedge clk);
    watching = 1'b1;
    rx_adc_stim::sample = 28'(MARK);
    mark_pair = cycle + 2;
    @(negedge clk);
    rx_adc_stim::sample = '0;
    repeat (X_FWD + 2) @(negedge clk);
    if (seen_x[(mark_pair) % HISTORY] !== 14'(MARK))
      fail($sformatf("eq_x carries %0d for the marked pair %0d", seen_x[mark_pair % HISTORY], mark_pair));
    repeat (DETECTOR_CYCLES + 2 * LIMIT_BEYOND_DETECTOR + 16) @(negedge clk);
    watching = 1'b0;

    // results
    lag = int'(found_edge - mark_pair);
    beyond = lag - DETECTOR_CYCLES;
    if (found_count != 1)
      fail($sformatf("%0d cycles with a nonzero lane 0 e_w after the mark, 1 expected", found_count));
    if (found_count > 0 && found_value != expected_weighted_error())
      fail($sformatf("e_w of the mark is %0d, expected %0d", found_value, expected_weighted_error()));
    if (found_count > 0 && lag != eq_lag + DETECTOR_CYCLES + SPEC_ERR_PIPE)
      fail($sformatf("e_w of pair %0d at edge %0d after its capture, the specification gives %0d", mark_pair, lag,
                     eq_lag + DETECTOR_CYCLES + SPEC_ERR_PIPE));
    if (found_count > 0 && beyond > LIMIT_BEYOND_DETECTOR)
      fail($sformatf("e_w %0d cycles beyond the detector's %0d, above the limit of %0d", beyond, DETECTOR_CYCLES,
                     LIMIT_BEYOND_DETECTOR));
    if (found_count > 0) begin
      $display("FIGURE error_lag_cycles %0d", lag);
      $display("NOTE EQ_LAG %0d: e_w %0d of pair %0d formed at edge %0d after its capture, %0d beyond the detector's %0d",
               eq_lag, found_value, mark_pair, lag, beyond, DETECTOR_CYCLES);
    end
    if (errors == 0) $display("ERROR LAG PASS");
    else $display("ERROR LAG FAIL: %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    #40000;
    fail("still running at 40 us");
    $finish;
  end

endmodule
