// Nahanni-ADP, the equalizer and target adaptation engine of the read channel

module nahanni_adp
  import adp_pkg::*;
(
  // clocks and resets
  input  logic             clk,
  input  logic             rst_n,
  input  logic             axi_clk,
  input  logic             axi_rst_n,
  input  logic             apb_clk,
  input  logic             apb_rst_n,

  // equalizer and detector
  output logic [27:0]      eq_x,
  output logic             eq_x_valid,
  input  logic [15:0]      eq_y,
  input  logic             eq_y_valid,
  input  logic [1:0]       det_bit,
  input  logic [11:0]      det_llr,
  input  logic             det_valid,
  output logic [63:0]      eq_coef,
  output logic             eq_coef_valid,

  // AXI south, AW
  input  logic [3:0]       s_axi_awid,
  input  logic [31:0]      s_axi_awaddr,
  input  logic [7:0]       s_axi_awlen,
  input  logic [2:0]       s_axi_awsize,
  input  logic [1:0]       s_axi_awburst,
  input  logic             s_axi_awlock,
  input  logic [3:0]       s_axi_awcache,
  input  logic [2:0]       s_axi_awprot,
  input  logic [3:0]       s_axi_awqos,
  input  logic             s_axi_awvalid,
  output logic             s_axi_awready,
  // AXI south, W
  input  logic [127:0]     s_axi_wdata,
  input  logic [15:0]      s_axi_wstrb,
  input  logic             s_axi_wlast,
  input  logic             s_axi_wvalid,
  output logic             s_axi_wready,
  // AXI south, B
  output logic [3:0]       s_axi_bid,
  output logic [1:0]       s_axi_bresp,
  output logic             s_axi_bvalid,
  input  logic             s_axi_bready,
  // AXI south, AR
  input  logic [3:0]       s_axi_arid,
  input  logic [31:0]      s_axi_araddr,
  input  logic [7:0]       s_axi_arlen,
  input  logic [2:0]       s_axi_arsize,
  input  logic [1:0]       s_axi_arburst,
  input  logic             s_axi_arlock,
  input  logic [3:0]       s_axi_arcache,
  input  logic [2:0]       s_axi_arprot,
  input  logic [3:0]       s_axi_arqos,
  input  logic             s_axi_arvalid,
  output logic             s_axi_arready,
  // AXI south, R
  output logic [3:0]       s_axi_rid,
  output logic [127:0]     s_axi_rdata,
  output logic [1:0]       s_axi_rresp,
  output logic             s_axi_rlast,
  output logic             s_axi_rvalid,
  input  logic             s_axi_rready,
  // AXI north, AW
  output logic [3:0]       m_axi_awid,
  output logic [31:0]      m_axi_awaddr,
  output logic [7:0]       m_axi_awlen,
  output logic [2:0]       m_axi_awsize,
  output logic [1:0]       m_axi_awburst,
  output logic             m_axi_awlock,
  output logic [3:0]       m_axi_awcache,
  output logic [2:0]       m_axi_awprot,
  output logic [3:0]       m_axi_awqos,
  output logic             m_axi_awvalid,
  input  logic             m_axi_awready,
  // AXI north, W
  output logic [127:0]     m_axi_wdata,
  output logic [15:0]      m_axi_wstrb,
  output logic             m_axi_wlast,
  output logic             m_axi_wvalid,
  input  logic             m_axi_wready,
  // AXI north, B
  input  logic [3:0]       m_axi_bid,
  input  logic [1:0]       m_axi_bresp,
  input  logic             m_axi_bvalid,
  output logic             m_axi_bready,
  // AXI north, AR
  output logic [3:0]       m_axi_arid,
  output logic [31:0]      m_axi_araddr,
  output logic [7:0]       m_axi_arlen,
  output logic [2:0]       m_axi_arsize,
  output logic [1:0]       m_axi_arburst,
  output logic             m_axi_arlock,
  output logic [3:0]       m_axi_arcache,
  output logic [2:0]       m_axi_arprot,
  output logic [3:0]       m_axi_arqos,
  output logic             m_axi_arvalid,
  input  logic             m_axi_arready,
  // AXI north, R
  input  logic [3:0]       m_axi_rid,
  input  logic [127:0]     m_axi_rdata,
  input  logic [1:0]       m_axi_rresp,
  input  logic             m_axi_rlast,
  input  logic             m_axi_rvalid,
  output logic             m_axi_rready,

  // APB
  input  logic [11:0]      apb_paddr,
  input  logic             apb_psel,
  input  logic             apb_penable,
  input  logic             apb_pwrite,
  input  logic [31:0]      apb_pwdata,
  input  logic [3:0]       apb_pstrb,
  output logic             apb_pready,
  output logic [31:0]      apb_prdata,
  output logic             apb_pslverr,

  // test
  input  logic             scan_en,
  input  logic             test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // analog inputs of the ADC
  input  logic [1:0]       ain_p,
  input  logic [1:0]       ain_n
);

  // The layout stitches the scan chains and drives scan_out.
  assign scan_out = '0;

  // clk reset: synchronizer, then a root register and one leaf register per
  // unit, so that every unit enters and leaves reset on the same edge
  logic            clk_reset_sync_n;
  logic            clk_reset_root_n;
  logic            reset_capture_n;
  logic            reset_error_n;
  logic            reset_window_n;
  logic            reset_update_n;
  logic            reset_bridge_n;
  logic [TAPS-1:0] reset_slice_n;

  adp_reset_sync u_rst_clk (
    .clk         (clk),
    .rst_async_n (rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (clk_reset_sync_n)
  );

  always_ff @(posedge clk) begin
    clk_reset_root_n <= clk_reset_sync_n;
  end

  always_ff @(posedge clk) begin
    reset_capture_n <= clk_reset_root_n;
    reset_error_n <= clk_reset_root_n;
    reset_window_n <= clk_reset_root_n;
    reset_update_n <= clk_reset_root_n;
    reset_bridge_n <= clk_reset_root_n;
    reset_slice_n <= {TAPS{clk_reset_root_n}};
  end

  // AXI and APB resets
  logic axi_reset_n;
  logic apb_reset_n;

  adp_reset_sync u_rst_axi (
    .clk         (axi_clk),
    .rst_async_n (axi_rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (axi_reset_n)
  );

  adp_reset_sync u_rst_apb (
    .clk         (apb_clk),
    .rst_async_n (apb_rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (apb_reset_n)
  );

  // ADC
  logic [27:0] adc_dout;
  logic [15:0] adc_trim;

  rx_adc u_adc (
    .CLK   (clk),
    .DOUT  (adc_dout),
    .TRIM  (adc_trim),
    .AIN_P (ain_p),
    .AIN_N (ain_n)
  );

  // update unit signals
  logic         adapt_run;
  logic         sweep_start;
  logic         restart_mark;
  logic [3:0]   eq_lag;
  logic [15:0]  trim;
  logic [127:0] w_table;
  logic [63:0]  ctx_weight;
  logic [49:0]  target;
  logic         grad_shift;
  logic         sweep_done;
  logic         window_start;
  logic         window_done;
  logic [27:0]  grad_data;
  logic         pair_lost;
  logic         drain_busy;
  logic         window_closing;

  // capture and delay line
  logic [15:0] pair_y;
  logic        pair_y_valid;
  logic        pair_tag;
  logic [27:0] pair_x;

  adp_capture u_capture (
    .clk          (clk),
    .rst_n        (reset_capture_n),
    .rst_early_n  (clk_reset_root_n),
    .adc_dout     (adc_dout),
    .adc_trim     (adc_trim),
    .trim         (trim),
    .eq_x         (eq_x),
    .eq_x_valid   (eq_x_valid),
    .eq_y         (eq_y),
    .eq_y_valid   (eq_y_valid),
    .eq_lag       (eq_lag),
    .restart_mark (restart_mark),
    .sweep_start  (sweep_start),
    .pair_y       (pair_y),
    .pair_y_valid (pair_y_valid),
    .pair_tag     (pair_tag),
    .pair_x       (pair_x)
  );

  // window sequencer
  logic       pair_valid;
  logic       param_load;
  logic       acc;
  logic       slot;
  logic       slot_drain;
  logic       slot_first;
  logic [1:0] slot_weight;
  logic [4:0] slot_ctx;
  logic       grad_hold;
  logic       grad_clear;

  adp_window u_window (
    .clk          (clk),
    .rst_n        (reset_window_n),
    .adapt_run    (adapt_run),
    .sweep_start  (sweep_start),
    .ctx_weight   (ctx_weight),
    .sweep_done   (sweep_done),
    .window_start (window_start),
    .window_done  (window_done),
    .pair_lost    (pair_lost),
    .drain_busy   (drain_busy),
    .window_closing (window_closing),
    .pair_valid   (pair_valid),
    .pair_tag     (pair_tag),
    .param_load   (param_load),
    .acc          (acc),
    .slot         (slot),
    .slot_drain   (slot_drain),
    .slot_first   (slot_first),
    .slot_weight  (slot_weight),
    .slot_ctx     (slot_ctx),
    .grad_hold    (grad_hold),
    .grad_clear   (grad_clear)
  );

  // error unit
  logic [19:0]       ew;
  logic [9:0]        ctx;
  logic [GRAD_W-1:0] target_grad_head;

  adp_error u_error (
    .clk          (clk),
    .rst_n        (reset_error_n),
    .det_bit      (det_bit),
    .det_llr      (det_llr),
    .det_valid    (det_valid),
    .pair_y       (pair_y),
    .pair_y_valid (pair_y_valid),
    .pair_valid   (pair_valid),
    .param_load   (param_load),
    .target       (target),
    .w_table      (w_table),
    .acc          (acc),
    .grad_hold    (grad_hold),
    .grad_clear   (grad_clear),
    .ew           (ew),
    .ctx          (ctx),
    .grad_shift   (grad_shift),
    .grad_head    (target_grad_head)
  );

  // tap slices
  // The window moves two samples a cycle: slice k takes slice k-2's samples, and
  // slice 1 joins the new pair's even samples with slice 0's odd ones.
  logic [27:0]       window [TAPS];
  logic [GRAD_W-1:0] tap_grad0 [TAPS];
  logic [GRAD_W-1:0] tap_grad1 [TAPS];

  for (genvar k = 0; k < TAPS; k++) begin : g_tap
    logic [27:0]       window_in;
    logic [GRAD_W-1:0] grad_next0;
    logic [GRAD_W-1:0] grad_next1;

    if (k == 0) begin : g_first
      assign window_in = pair_x;
    end else if (k == 1) begin : g_second
      assign window_in = {pair_x[20:14], window[0][27:21], pair_x[6:0], window[0][13:7]};
    end else begin : g_rest
      assign window_in = window[k-2];
    end

    // chain order: reader 0 taps, reader 1 taps, then the target gradients
    if (k == TAPS - 1) begin : g_chain_end
      assign grad_next0 = tap_grad1[0];
      assign grad_next1 = target_grad_head;
    end else begin : g_chain
      assign grad_next0 = tap_grad0[k+1];
      assign grad_next1 = tap_grad1[k+1];
    end

    adp_tap_slice u_slice (
      .clk         (clk),
      .rst_n       (reset_slice_n[k]),
      .scan_en     (scan_en),
      .x_in        (window_in),
      .x_q         (window[k]),
      .ew          (ew),
      .ctx         (ctx),
      .acc         (acc),
      .slot        (slot),
      .slot_drain  (slot_drain),
      .slot_first  (slot_first),
      .slot_weight (slot_weight),
      .slot_ctx    (slot_ctx),
      .grad_shift  (grad_shift),
      .grad_next0  (grad_next0),
      .grad_next1  (grad_next1),
      .grad0       (tap_grad0[k]),
      .grad1       (tap_grad1[k])
    );
  end

  assign grad_data = tap_grad0[0];

  // update unit and registers
  logic        reg_req;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [3:0]  reg_strb;
  logic        reg_done;
  logic [31:0] reg_rdata;
  logic        reg_err;

  adp_update u_update (
    .clk           (clk),
    .rst_n         (reset_update_n),
    .rst_early_n   (clk_reset_root_n),
    .scan_en       (scan_en),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_strb      (reg_strb),
    .reg_done      (reg_done),
    .reg_rdata     (reg_rdata),
    .reg_err       (reg_err),
    .eq_coef       (eq_coef),
    .eq_coef_valid (eq_coef_valid),
    .adapt_run     (adapt_run),
    .sweep_start   (sweep_start),
    .restart_mark  (restart_mark),
    .eq_lag        (eq_lag),
    .trim          (trim),
    .w_table       (w_table),
    .ctx_weight    (ctx_weight),
    .target        (target),
    .grad_shift    (grad_shift),
    .sweep_done    (sweep_done),
    .window_start  (window_start),
    .window_done   (window_done),
    .grad_data     (grad_data),
    .pair_lost     (pair_lost),
    .drain_busy    (drain_busy),
    .window_closing (window_closing)
  );

  // The bridge holds its response bit from one completion to the next. From
  // release 1.1 the port shows it only in the apb_pready cycle, and is low in
  // every other cycle and in reset, as the APB protocol recommends for a
  // response that is not sampled.
  logic apb_pslverr_held;

  assign apb_pslverr = apb_pslverr_held & apb_pready;

  adp_apb_bridge u_apb_bridge (
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_reset_n),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pready  (apb_pready),
    .apb_prdata  (apb_prdata),
    .apb_pslverr (apb_pslverr_held),
    .clk         (clk),
    .rst_n       (reset_bridge_n),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_strb    (reg_strb),
    .reg_done    (reg_done),
    .reg_rdata   (reg_rdata),
    .reg_err     (reg_err)
  );

  // AXI pass-through
  axi_passthrough u_axi (
    .axi_clk         (axi_clk),
    .axi_rst_n       (axi_reset_n),
    .s_axi_awid      (s_axi_awid),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awlen     (s_axi_awlen),
    .s_axi_awsize    (s_axi_awsize),
    .s_axi_awburst   (s_axi_awburst),
    .s_axi_awlock    (s_axi_awlock),
    .s_axi_awcache   (s_axi_awcache),
    .s_axi_awprot    (s_axi_awprot),
    .s_axi_awqos     (s_axi_awqos),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wlast     (s_axi_wlast),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bid       (s_axi_bid),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_arid      (s_axi_arid),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arlen     (s_axi_arlen),
    .s_axi_arsize    (s_axi_arsize),
    .s_axi_arburst   (s_axi_arburst),
    .s_axi_arlock    (s_axi_arlock),
    .s_axi_arcache   (s_axi_arcache),
    .s_axi_arprot    (s_axi_arprot),
    .s_axi_arqos     (s_axi_arqos),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rid       (s_axi_rid),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rlast     (s_axi_rlast),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .m_axi_awid      (m_axi_awid),
    .m_axi_awaddr    (m_axi_awaddr),
    .m_axi_awlen     (m_axi_awlen),
    .m_axi_awsize    (m_axi_awsize),
    .m_axi_awburst   (m_axi_awburst),
    .m_axi_awlock    (m_axi_awlock),
    .m_axi_awcache   (m_axi_awcache),
    .m_axi_awprot    (m_axi_awprot),
    .m_axi_awqos     (m_axi_awqos),
    .m_axi_awvalid   (m_axi_awvalid),
    .m_axi_awready   (m_axi_awready),
    .m_axi_wdata     (m_axi_wdata),
    .m_axi_wstrb     (m_axi_wstrb),
    .m_axi_wlast     (m_axi_wlast),
    .m_axi_wvalid    (m_axi_wvalid),
    .m_axi_wready    (m_axi_wready),
    .m_axi_bid       (m_axi_bid),
    .m_axi_bresp     (m_axi_bresp),
    .m_axi_bvalid    (m_axi_bvalid),
    .m_axi_bready    (m_axi_bready),
    .m_axi_arid      (m_axi_arid),
    .m_axi_araddr    (m_axi_araddr),
    .m_axi_arlen     (m_axi_arlen),
    .m_axi_arsize    (m_axi_arsize),
    .m_axi_arburst   (m_axi_arburst),
    .m_axi_arlock    (m_axi_arlock),
    .m_axi_arcache   (m_axi_arcache),
    .m_axi_arprot    (m_axi_arprot),
    .m_axi_arqos     (m_axi_arqos),
    .m_axi_arvalid   (m_axi_arvalid),
    .m_axi_arready   (m_axi_arready),
    .m_axi_rid       (m_axi_rid),
    .m_axi_rdata     (m_axi_rdata),
    .m_axi_rresp     (m_axi_rresp),
    .m_axi_rlast     (m_axi_rlast),
    .m_axi_rvalid    (m_axi_rvalid),
    .m_axi_rready    (m_axi_rready)
  );

endmodule
