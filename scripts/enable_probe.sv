// Load enables of the register banks, dumped beside the testbench for the power analysis

module enable_probe;

  import adp_pkg::*;

  // clocks
  wire clk = nahanni_adp_tb.clk;
  wire axi_clk = nahanni_adp_tb.axi_clk;
  wire apb_clk = nahanni_adp_tb.apb_clk;

  // Every flag is the condition under which its bank takes a new value, read at
  // the clock edge and stored with a nonblocking assignment, so the dump shows
  // at each edge the value that the bank's registers saw there.

  // tap slices
  logic [TAPS-1:0] slice_gate;
  logic [TAPS-1:0] slice_grad;
  logic [TAPS-1:0] slice_pair_sum_read;
  logic [TAPS-1:0] slice_base_read;

  for (genvar k = 0; k < TAPS; k++) begin : g_slice
    always @(posedge clk) begin
      slice_gate[k] <= nahanni_adp_tb.dut.g_tap[k].u_slice.gate_enable;
      slice_grad[k] <= !nahanni_adp_tb.dut.g_tap[k].u_slice.rst_n
                       | nahanni_adp_tb.dut.g_tap[k].u_slice.drain_d
                       | nahanni_adp_tb.dut.g_tap[k].u_slice.grad_shift;
      // pair_sum is read by the gradient add on the edge after drain_c
      slice_pair_sum_read[k] <= nahanni_adp_tb.dut.g_tap[k].u_slice.drain_c;
      // base_q is read by the add (acc_c) or the drain's pair sum (drain_c) one edge later
      slice_base_read[k] <= nahanni_adp_tb.dut.g_tap[k].u_slice.acc_b
                            | nahanni_adp_tb.dut.g_tap[k].u_slice.drain_b;
    end
  end

  // error unit
  logic error_params;
  logic error_grad_live;
  logic error_grad_held;

  always @(posedge clk) begin
    error_params <= !nahanni_adp_tb.dut.u_error.rst_n | nahanni_adp_tb.dut.u_error.param_load;
    error_grad_live <= !nahanni_adp_tb.dut.u_error.rst_n | nahanni_adp_tb.dut.u_error.grad_hold
                       | nahanni_adp_tb.dut.u_error.grad_clear | nahanni_adp_tb.dut.u_error.acc;
    error_grad_held <= !nahanni_adp_tb.dut.u_error.rst_n | nahanni_adp_tb.dut.u_error.grad_hold
                       | nahanni_adp_tb.dut.u_error.grad_shift;
  end

  // capture unit, one flag a slot of the x hold buffer
  logic [X_HOLD-1:0] capture_hold_slot;

  for (genvar s = 0; s < X_HOLD; s++) begin : g_hold
    always @(posedge clk) begin
      capture_hold_slot[s] <= nahanni_adp_tb.dut.u_capture.hold_ptr == 5'(s);
    end
  end

  // window sequencer
  logic window_weight;

  always @(posedge clk) begin
    window_weight <= !nahanni_adp_tb.dut.u_window.rst_n | nahanni_adp_tb.dut.u_window.start;
  end

  // update unit
  // State codes in the order of adp_update's state_t.
  localparam logic [3:0] SCALE = 4'd5;
  localparam logic [3:0] SEND = 4'd6;
  localparam logic [3:0] LOAD_DATA = 4'd8;

  logic update_arithmetic;
  logic update_coef;
  logic update_beat;
  logic update_stepped;
  logic update_zone_active;
  logic update_access_rdata;
  logic regs_settings;
  logic regs_window_shadow;
  logic regs_update_copy;
  logic regs_windows;
  logic regs_lost_pairs;
  logic regs_response;

  always @(posedge clk) begin
    update_arithmetic <= nahanni_adp_tb.dut.u_update.arithmetic_enable;
    update_coef <= !nahanni_adp_tb.dut.u_update.rst_n
                   | (nahanni_adp_tb.dut.u_update.state == LOAD_DATA)
                   | nahanni_adp_tb.dut.u_update.write_d
                   | ((nahanni_adp_tb.dut.u_update.state == SCALE) && (nahanni_adp_tb.dut.u_update.step == 6'd11));
    update_beat <= !nahanni_adp_tb.dut.u_update.rst_n | (nahanni_adp_tb.dut.u_update.state == SEND);
    update_stepped <= nahanni_adp_tb.dut.u_update.arithmetic_enable & nahanni_adp_tb.dut.u_update.write_d
                      & (nahanni_adp_tb.dut.u_update.index_c >= 6'(2 * TAPS));
    update_zone_active <= !nahanni_adp_tb.dut.u_update.rst_n | nahanni_adp_tb.dut.u_update.start_change;
    // PHASE_MODIFY of adp_coef_store
    update_access_rdata <= nahanni_adp_tb.dut.u_update.u_coef_store.phase == 2'd2;
    regs_settings <= !nahanni_adp_tb.dut.u_update.u_regs.rst_n | nahanni_adp_tb.dut.u_update.u_regs.write_now
                     | nahanni_adp_tb.dut.u_update.u_regs.coef_done;
    regs_window_shadow <= !nahanni_adp_tb.dut.u_update.u_regs.rst_n | nahanni_adp_tb.dut.u_update.u_regs.window_start;
    regs_update_copy <= !nahanni_adp_tb.dut.u_update.u_regs.rst_n | nahanni_adp_tb.dut.u_update.u_regs.window_done;
    regs_windows <= !nahanni_adp_tb.dut.u_update.u_regs.rst_n | nahanni_adp_tb.dut.u_update.u_regs.window_done;
    regs_lost_pairs <= !nahanni_adp_tb.dut.u_update.u_regs.rst_n | nahanni_adp_tb.dut.u_update.u_regs.pair_lost;
    regs_response <= !nahanni_adp_tb.dut.u_update.u_regs.rst_n
                     | (nahanni_adp_tb.dut.u_update.u_regs.reg_req & !nahanni_adp_tb.dut.u_update.u_regs.start_coef)
                     | nahanni_adp_tb.dut.u_update.u_regs.coef_done;
  end

  // APB bridge, both sides
  logic apb_held;
  logic apb_prdata;
  logic bridge_request_copy;
  logic bridge_response;

  always @(posedge apb_clk) begin
    apb_held <= nahanni_adp_tb.dut.u_apb_bridge.apb_state == 2'd0;
    apb_prdata <= !nahanni_adp_tb.dut.u_apb_bridge.apb_rst_n
                     | ((nahanni_adp_tb.dut.u_apb_bridge.apb_state == 2'd1) & nahanni_adp_tb.dut.u_apb_bridge.acknowledge_sync);
  end

  always @(posedge clk) begin
    bridge_request_copy <= (nahanni_adp_tb.dut.u_apb_bridge.clk_state == 2'd0) & nahanni_adp_tb.dut.u_apb_bridge.request_sync;
    bridge_response <= ((nahanni_adp_tb.dut.u_apb_bridge.clk_state == 2'd0) & nahanni_adp_tb.dut.u_apb_bridge.request_sync
                        & nahanni_adp_tb.dut.u_apb_bridge.stale)
                       | ((nahanni_adp_tb.dut.u_apb_bridge.clk_state == 2'd1) & nahanni_adp_tb.dut.u_apb_bridge.reg_done);
  end

  // AXI register slices, in the order AW, W, B, AR, R and in before out
  logic [9:0] axi_main;
  logic [9:0] axi_skid;

  `define AXI_SLICE_FLAGS(INDEX, SLICE) \
    always @(posedge axi_clk) begin \
      axi_main[INDEX] <= nahanni_adp_tb.dut.u_axi.SLICE.main_free \
                         & (nahanni_adp_tb.dut.u_axi.SLICE.skid_valid | nahanni_adp_tb.dut.u_axi.SLICE.in_fire); \
      axi_skid[INDEX] <= !nahanni_adp_tb.dut.u_axi.SLICE.main_free & nahanni_adp_tb.dut.u_axi.SLICE.in_fire; \
    end

  `AXI_SLICE_FLAGS(0, u_aw_in)
  `AXI_SLICE_FLAGS(1, u_aw_out)
  `AXI_SLICE_FLAGS(2, u_w_in)
  `AXI_SLICE_FLAGS(3, u_w_out)
  `AXI_SLICE_FLAGS(4, u_b_in)
  `AXI_SLICE_FLAGS(5, u_b_out)
  `AXI_SLICE_FLAGS(6, u_ar_in)
  `AXI_SLICE_FLAGS(7, u_ar_out)
  `AXI_SLICE_FLAGS(8, u_r_in)
  `AXI_SLICE_FLAGS(9, u_r_out)

  `undef AXI_SLICE_FLAGS

  // dump
  initial begin
    string path;
    if (!$value$plusargs("enable_dump=%s", path)) path = "enables.vcd";
    $dumpfile(path);
    $dumpvars(1, enable_probe);
  end

endmodule
