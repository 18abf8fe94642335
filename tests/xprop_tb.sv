// Four-state reset check: once a reset has acted, no control output and no beat of a
// fully written set is unknown

`timescale 1ns/1ps

module xprop_tb;
  import adp_pkg::*;

  // Clocks and resets
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;

  always #0.345 clk = ~clk;
  always #0.833 axi_clk = ~axi_clk;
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

  // When each reset has acted
  // A domain is armed at the last rising edge by which the interface
  // specification has its logic in reset (5th clk, 3rd axi_clk or apb_clk
  // edge after the pin falls), and stays armed through every later reset.
  int  clk_low_edges = 0;
  int  axi_low_edges = 0;
  int  apb_low_edges = 0;
  bit  clk_armed = 1'b0;
  bit  axi_armed = 1'b0;
  bit  apb_armed = 1'b0;

  always @(posedge clk) begin
    clk_low_edges = rst_n ? 0 : clk_low_edges + 1;
    if (clk_low_edges == 5) clk_armed = 1'b1;
  end

  always @(posedge axi_clk) begin
    axi_low_edges = axi_rst_n ? 0 : axi_low_edges + 1;
    if (axi_low_edges == 3) axi_armed = 1'b1;
  end

  always @(posedge apb_clk) begin
    apb_low_edges = apb_rst_n ? 0 : apb_low_edges + 1;
    if (apb_low_edges == 3) apb_armed = 1'b1;
  end

  // Checks at every edge
  // Outputs are sampled on the falling edge, where they hold the value that
  // the next rising edge presents to the neighbour.
  int checks = 0;
  int unknowns = 0;

  function automatic void sample(string name, logic [63:0] value);
    checks++;
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= 20) $error("xprop: %s is unknown at %0.3f ns", name, $realtime);
    end
  endfunction

  always @(negedge clk) begin
    if (clk_armed) begin
      sample("eq_x_valid", eq_x_valid);
      sample("eq_coef_valid", eq_coef_valid);
      if (eq_coef_valid === 1'b1) sample("eq_coef", eq_coef);
    end
    if (clk_armed && axi_armed && apb_armed) sample("scan_out", scan_out);
  end

  always @(negedge axi_clk) begin
    if (axi_armed) begin
      sample("s_axi_awready", s_axi_awready);
      sample("s_axi_wready", s_axi_wready);
      sample("s_axi_bvalid", s_axi_bvalid);
      sample("s_axi_arready", s_axi_arready);
      sample("s_axi_rvalid", s_axi_rvalid);
      sample("m_axi_awvalid", m_axi_awvalid);
      sample("m_axi_wvalid", m_axi_wvalid);
      sample("m_axi_bready", m_axi_bready);
      sample("m_axi_arvalid", m_axi_arvalid);
      sample("m_axi_rready", m_axi_rready);
    end
  end

  always @(negedge apb_clk) begin
    if (apb_armed) begin
      sample("apb_pready", apb_pready);
      sample("apb_pslverr", apb_pslverr);
    end
  end

  // ADC and east inputs
  // Known values every cycle: this check is about reset, not about unknown
  // data at the ports.
  bit traffic = 1'b0;

  always @(posedge clk) begin
    rx_adc_stim::sample <= 28'($urandom);
    eq_y <= 16'($urandom);
    eq_y_valid <= traffic;
    det_bit <= 2'($urandom);
    det_llr <= 12'($urandom);
    det_valid <= traffic;
  end

  // AXI sources and sinks
  // Each source holds its beat until it is taken, as the protocol requires.
  always @(posedge axi_clk) begin
    if (!s_axi_awvalid || s_axi_awready === 1'b1) begin
      s_axi_awvalid <= traffic && $urandom_range(1);
      {s_axi_awid, s_axi_awaddr, s_axi_awlen, s_axi_awsize, s_axi_awburst} <= {$urandom, $urandom};
      {s_axi_awlock, s_axi_awcache, s_axi_awprot, s_axi_awqos} <= 12'($urandom);
    end
    if (!s_axi_wvalid || s_axi_wready === 1'b1) begin
      s_axi_wvalid <= traffic && $urandom_range(1);
      s_axi_wdata <= {$urandom, $urandom, $urandom, $urandom};
      {s_axi_wstrb, s_axi_wlast} <= 17'($urandom);
    end
    if (!s_axi_arvalid || s_axi_arready === 1'b1) begin
      s_axi_arvalid <= traffic && $urandom_range(1);
      {s_axi_arid, s_axi_araddr, s_axi_arlen, s_axi_arsize, s_axi_arburst} <= {$urandom, $urandom};
      {s_axi_arlock, s_axi_arcache, s_axi_arprot, s_axi_arqos} <= 12'($urandom);
    end
    if (!m_axi_bvalid || m_axi_bready === 1'b1) begin
      m_axi_bvalid <= traffic && $urandom_range(1);
      {m_axi_bid, m_axi_bresp} <= 6'($urandom);
    end
    if (!m_axi_rvalid || m_axi_rready === 1'b1) begin
      m_axi_rvalid <= traffic && $urandom_range(1);
      m_axi_rdata <= {$urandom, $urandom, $urandom, $urandom};
      {m_axi_rid, m_axi_rresp, m_axi_rlast} <= 7'($urandom);
    end
    s_axi_bready <= $urandom_range(1);
    s_axi_rready <= $urandom_range(1);
    m_axi_awready <= $urandom_range(1);
    m_axi_wready <= $urandom_range(1);
    m_axi_arready <= $urandom_range(1);
  end

  // Activity seen, so a quiet run is not taken for a clean one
  int axi_beats = 0;
  int coef_beats = 0;
  int apb_ends = 0;

  always @(posedge axi_clk) begin
    if (m_axi_wvalid === 1'b1 && m_axi_wready) axi_beats++;
  end

  always @(posedge clk) begin
    if (eq_coef_valid === 1'b1) coef_beats++;
  end

  always @(posedge apb_clk) begin
    if (apb_psel && apb_penable && apb_pready === 1'b1) apb_ends++;
  end

  // APB access
  // An access that sees no PREADY in 64 cycles is dropped, so a reset of the
  // bridge cannot hang the test.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    @(posedge apb_clk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    apb_pstrb <= 4'hF;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    repeat (64) begin
      @(posedge apb_clk);
      if (apb_pready === 1'b1) break;
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // A known set in entry 5
  // The coefficient memories are not reset, so every coefficient of the entry
  // is written before the first select loads it. A select sends an unwritten
  // coefficient as the memory holds it, which is unknown here, and the
  // update's decisions on it would also make eq_coef_valid unknown in a
  // netlist.
  task automatic load_entry();
    apb_access(1'b1, 12'h080, 32'h0000_0500);
    for (int index = 0; index < SET_COEFS; index++) begin
      apb_access(1'b1, 12'h084, 32'(7 * index + 40));
    end
  endtask

  // Register traffic: trim, zone select (which loads and sends a set) and reads
  task automatic apb_traffic();
    apb_access(1'b1, 12'h01C, 32'h0000_5A5A);
    apb_access(1'b0, 12'h000, 32'h0);
    apb_access(1'b1, 12'h004, 32'd5);
    apb_access(1'b0, 12'h008, 32'h0);
  endtask

  // Sequence
  // All three resets from time zero, then each reset alone in mid-traffic,
  // each followed by an access in the first cycles after it ends.
  initial begin
    #100.13 rst_n = 1'b1;
    #0.28 axi_rst_n = 1'b1;
    #0.36 apb_rst_n = 1'b1;
    traffic = 1'b1;
    load_entry();
    apb_traffic();
    #1500;

    rst_n = 1'b0;
    #13.8 rst_n = 1'b1;
    apb_traffic();
    #1500;

    axi_rst_n = 1'b0;
    #13.3 axi_rst_n = 1'b1;
    apb_access(1'b0, 12'h000, 32'h0);
    #1000;

    apb_rst_n = 1'b0;
    #40.2 apb_rst_n = 1'b1;
    apb_traffic();
    #1000;

    if (!(clk_armed && axi_armed && apb_armed)) begin
      $error("xprop: a reset never acted (clk %0d, axi %0d, apb %0d)", clk_armed, axi_armed, apb_armed);
    end
    if (axi_beats == 0 || coef_beats == 0 || apb_ends == 0) begin
      $error("xprop: no traffic (%0d AXI beats, %0d coefficient beats, %0d APB accesses)", axi_beats, coef_beats, apb_ends);
    end
    if (unknowns > 0) begin
      $error("xprop: FAIL, %0d unknown of %0d samples", unknowns, checks);
    end else begin
      $display("xprop: PASS, %0d samples, none unknown (%0d AXI beats, %0d coefficient beats, %0d APB accesses)",
               checks, axi_beats, coef_beats, apb_ends);
    end
    $finish;
  end

endmodule
