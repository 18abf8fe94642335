// Self-checking top-level testbench of Nahanni-ADP
module nahanni_adp_tb;

  import adp_pkg::*;
  import adp_tb_pkg::*;

  // clocks
  real clk_period = 0.68965;
  real axi_period = 1.66666;
  real apb_period = 10.0;

  logic clk = 0;
  logic axi_clk = 0;
  logic apb_clk = 0;
  logic rst_n = 0;
  logic axi_rst_n = 0;
  logic apb_rst_n = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
  end

  always #(clk_period / 2) clk = ~clk;
  always #(axi_period / 2) axi_clk = ~axi_clk;
  // A test can stretch one low phase of apb_clk to move its edges against clk
  real apb_hold_ns = 0.0;

  always begin
    #(apb_period / 2) apb_clk = ~apb_clk;
    if (!apb_clk && apb_hold_ns > 0.0) begin
      #(apb_hold_ns);
      apb_hold_ns = 0.0;
    end
  end

  // ports
  logic [27:0] eq_x;
  logic eq_x_valid;
  logic [15:0] eq_y = 0;
  logic eq_y_valid = 0;
  logic [1:0] det_bit = 0;
  logic [11:0] det_llr = 0;
  logic det_valid = 0;
  logic [63:0] eq_coef;
  logic eq_coef_valid;

  logic [3:0] s_axi_awid, s_axi_arid, s_axi_bid, s_axi_rid;
  logic [31:0] s_axi_awaddr, s_axi_araddr;
  logic [7:0] s_axi_awlen, s_axi_arlen;
  logic [2:0] s_axi_awsize, s_axi_arsize, s_axi_awprot, s_axi_arprot;
  logic [1:0] s_axi_awburst, s_axi_arburst, s_axi_bresp, s_axi_rresp;
  logic s_axi_awlock, s_axi_arlock;
  logic [3:0] s_axi_awcache, s_axi_arcache, s_axi_awqos, s_axi_arqos;
  logic s_axi_awvalid, s_axi_awready, s_axi_arvalid, s_axi_arready;
  logic [127:0] s_axi_wdata, s_axi_rdata;
  logic [15:0] s_axi_wstrb;
  logic s_axi_wlast, s_axi_wvalid, s_axi_wready;
  logic s_axi_bvalid, s_axi_bready;
  logic s_axi_rlast, s_axi_rvalid, s_axi_rready;

  logic [3:0] m_axi_awid, m_axi_arid, m_axi_bid, m_axi_rid;
  logic [31:0] m_axi_awaddr, m_axi_araddr;
  logic [7:0] m_axi_awlen, m_axi_arlen;
  logic [2:0] m_axi_awsize, m_axi_arsize, m_axi_awprot, m_axi_arprot;
  logic [1:0] m_axi_awburst, m_axi_arburst, m_axi_bresp, m_axi_rresp;
  logic m_axi_awlock, m_axi_arlock;
  logic [3:0] m_axi_awcache, m_axi_arcache, m_axi_awqos, m_axi_arqos;
  logic m_axi_awvalid, m_axi_awready, m_axi_arvalid, m_axi_arready;
  logic [127:0] m_axi_wdata, m_axi_rdata;
  logic [15:0] m_axi_wstrb;
  logic m_axi_wlast, m_axi_wvalid, m_axi_wready;
  logic m_axi_bvalid, m_axi_bready;
  logic m_axi_rlast, m_axi_rvalid, m_axi_rready;

  logic [11:0] apb_paddr = 0;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [31:0] apb_pwdata = 0;
  logic [3:0] apb_pstrb = 0;
  logic apb_pready;
  logic [31:0] apb_prdata;
  logic apb_pslverr;

  logic scan_en = 0;
  logic test_mode = 0;
  logic [SCAN_CHAINS-1:0] scan_in = 0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic [1:0] ain_p = 0;
  logic [1:0] ain_n = 0;

  nahanni_adp dut (.*);

  // bench state
  string test_name;
  adp_model model;
  tb_random traffic;
  int errors = 0;
  bit checking = 0;
  bit verbose = 0;
  longint clk_cycle = 0;
  longint axi_cycle = 0;
  longint apb_cycle = 0;

  task automatic fail(string text);
    errors++;
    if (errors <= 30) $display("MISMATCH cycle %0d: %s", clk_cycle, text);
  endtask

  // reset edge counts, for the checks at the ports
  int clk_low_edges = 0;
  int clk_high_edges = 0;
  int axi_low_edges = 0;
  int axi_high_edges = 0;
  int apb_low_edges = 0;
  int apb_high_edges = 0;
  longint clk_reset_fall_cycle = -1000;
  longint clk_reset_rise_cycle = -1000;
  real clk_reset_fall_time = -1.0e9;
  real clk_edge_time = 0;

  // A reset pin that changes at least 100 ps away from every edge of its clock
  // is taken at the first edge, so the logic reset starts at the earlier of
  // the two edges that the specification allows.
  localparam real PIN_MARGIN_NS = 0.1;
  bit clk_reset_far = 0;
  bit axi_reset_far = 0;
  real axi_reset_fall_time = -1.0e9;
  real axi_edge_time = 0;

  // The slices and the reset synchronizers start at any value, so the AXI
  // monitor judges no output until the logic reset has surely started.
  bit axi_reset_acted = 0;

  always @(negedge axi_rst_n) axi_reset_fall_time = $realtime;

  always @(posedge clk) begin
    clk_cycle++;
    if (!rst_n) begin
      if (clk_low_edges == 0)
        clk_reset_far = $realtime - clk_reset_fall_time >= PIN_MARGIN_NS &&
                        clk_reset_fall_time - clk_edge_time >= PIN_MARGIN_NS;
      clk_low_edges++;
      clk_high_edges = 0;
    end else begin
      clk_high_edges++;
      if (clk_high_edges > 12) clk_low_edges = 0;
    end
    clk_edge_time = $realtime;
  end

  always @(posedge axi_clk) begin
    axi_cycle++;
    if (!axi_rst_n) begin
      if (axi_low_edges == 0)
        axi_reset_far = $realtime - axi_reset_fall_time >= PIN_MARGIN_NS &&
                        axi_reset_fall_time - axi_edge_time >= PIN_MARGIN_NS;
      axi_low_edges++;
      axi_high_edges = 0;
      if (axi_low_edges >= 3 || (axi_reset_far && axi_low_edges >= 2)) axi_reset_acted = 1;
    end else begin
      axi_high_edges++;
      if (axi_high_edges > 12) axi_low_edges = 0;
    end
    axi_edge_time = $realtime;
  end

  always @(posedge apb_clk) begin
    apb_cycle++;
    if (!apb_rst_n) begin
      apb_low_edges++;
      apb_high_edges = 0;
    end else begin
      apb_low_edges = 0;
      apb_high_edges++;
    end
  end

  // Recent edge times of clk and apb_clk, so that a test can count the edges
  // after an event once the event is over
  localparam int EDGE_LOG = 512;
  real clk_edge_log[EDGE_LOG];
  real apb_edge_log[EDGE_LOG];
  longint clk_edges_logged = 0;
  longint apb_edges_logged = 0;

  always @(posedge clk) begin
    clk_edge_log[clk_edges_logged % EDGE_LOG] = $realtime;
    clk_edges_logged++;
  end

  always @(posedge apb_clk) begin
    apb_edge_log[apb_edges_logged % EDGE_LOG] = $realtime;
    apb_edges_logged++;
  end

  // Time of the n-th edge of clk (or apb_clk) after time t, a time far ahead
  // when that edge has not come yet, and a negative one when t is older than
  // the log
  function automatic real edge_after(bit apb, real t, int n);
    longint logged;
    longint first;
    real edge_time;
    int count;
    logged = apb ? apb_edges_logged : clk_edges_logged;
    first = logged > EDGE_LOG ? logged - EDGE_LOG : 0;
    count = 0;
    for (longint i = first; i < logged; i++) begin
      edge_time = apb ? apb_edge_log[i % EDGE_LOG] : clk_edge_log[i % EDGE_LOG];
      if (i == first && edge_time > t) return -1.0e12;
      if (edge_time > t + 0.0001) begin
        count++;
        if (count == n) return edge_time;
      end
    end
    return 1.0e12;
  endfunction

  // apb_pslverr is low whenever apb_pready is low and in every cycle of an APB
  // reset. Each access checks the response in its own apb_pready cycle. Nothing
  // is judged before the first reset has acted, at the second edge with the pin low.
  bit apb_reset_acted = 0;
  bit apb_in_reset = 0;

  always @(negedge apb_clk) begin
    if (!apb_rst_n && apb_low_edges >= 2) apb_reset_acted = 1;
    if (!apb_rst_n && apb_low_edges >= 3) apb_in_reset = 1;
    if (apb_rst_n && apb_high_edges >= 2) apb_in_reset = 0;
    if (apb_reset_acted && apb_pslverr !== 0) begin
      if (apb_in_reset) fail("apb_pslverr high in APB reset");
      else if (apb_pready !== 1) fail($sformatf("apb_pslverr is %b with apb_pready %b", apb_pslverr, apb_pready));
    end
  end

  always @(negedge rst_n) begin
    if (model != null) begin
      model.now = clk_cycle;
      model.clk_reset();
      clk_reset_fall_cycle = clk_cycle;
    end
    clk_reset_fall_time = $realtime;
    load_first_beat = -1000000;
  end

  always @(posedge rst_n) clk_reset_rise_cycle = clk_cycle;

  // read channel: ADC, equalizer and detector
  int beat_count = 0;
  int set_coef[SET_COEFS];
  int set_zone = 0;
  longint set_first_beat = 0;
  int sets_seen = 0;
  int updates_seen = 0;
  int loads_seen = 0;
  longint update_first_beat[$];
  longint set_first_time_ps = 0;
  int select_edge_max = 0;
  int select_edge_min = 1000;
  int selects_timed = 0;
  real select_ns_max = 0;
  int update_to_beat_max = 0;
  int update_late_min = 1000000;
  int update_late_max = -1000000;
  longint last_update_beat = 0;
  longint load_first_beat = -1000000;
  int held_timed = 0;
  int held_in_clearing = 0;
  int held_settle = 15;
  bit held_settle_given = 0;
  int held_write_offset = 0;
  int held_beat_offset = 0;
  bit last_load_held = 0;
  longint earlier_load_first_beat = -1000000;
  longint last_update_shift = 0;
  int last_update_window = -1;
  int set_log_zone[$];
  longint set_log_first[$];

  always @(negedge clk) begin
    longint pair_x;
    longint pair_y;
    longint pair_det;
    if (model != null) begin
      model.now = clk_cycle;

      // eq_x carries pair c - 2 in cycle c
      if (checking) begin
        if (eq_x_valid && eq_x !== model.x_word(clk_cycle - X_FWD))
          fail($sformatf("eq_x is %h, pair %0d is %h", eq_x, clk_cycle - X_FWD, model.x_word(clk_cycle - X_FWD)));
        if (!rst_n && (clk_low_edges >= 5 || (clk_reset_far && clk_low_edges >= 4)) &&
            (eq_x_valid !== 0 || eq_coef_valid !== 0))
          fail($sformatf("eq_x_valid or eq_coef_valid high after the %0d-th edge with rst_n low", clk_low_edges));
        if (rst_n && clk_low_edges >= 2 && clk_high_edges <= 3 && clk_low_edges + clk_high_edges >= 5 &&
            (eq_x_valid !== 0 || eq_coef_valid !== 0))
          fail("eq_x_valid or eq_coef_valid high before the clk reset is released");
        if (rst_n && (clk_low_edges == 0 || clk_high_edges >= 8) && eq_x_valid !== 1)
          fail("eq_x_valid low outside reset");
      end
      observe_coef();
      model.check_due();

      // drive the next inputs
      pair_x = clk_cycle + X_FWD;
      model.gen_pair(pair_x);
      rx_adc_stim::sample = model.x_word(pair_x);
      pair_y = clk_cycle + 1 - model.eq_lag;
      pair_det = pair_y - DETECTOR_LAG;
      if (pair_y >= 0) begin
        model.gen_y(pair_y);
        eq_y = model.y_word(pair_y);
        eq_y_valid = model.y_valid(pair_y);
      end
      if (pair_det >= 0) begin
        det_bit = model.det_word(pair_det);
        det_llr = model.llr_word(pair_det);
        det_valid = model.det_valid(pair_det);
        model.process_up_to(pair_det);
      end
    end
  end

  // Beat 0 of a select comes at edge 12 or 13 after the edge at which the
  // bridge passes the ZONE write on (9 or 10 with the set invalid), or four
  // cycles after the last beat of an update that runs first, whichever is
  // later. A select held behind an earlier one starts only once that select's
  // clearing has ended, so its beat 0 also comes no earlier than 44 cycles
  // after the earlier beat 0.
  task automatic check_select_timing(coef_set head);
    int edge_low;
    longint due_low;
    longint due_high;
    longint held_due;
    longint clear_start;
    real setup_to_beat;
    last_load_held = 0;
    if (head.select_cycle <= head.change_end + 1) head.held = 1;
    if (head.select_cycle <= head.previous_first_beat + SELECT_CLEAR_SPAN) head.held = 1;
    if (!head.take_known || head.select_cycle <= 0) return;
    edge_low = head.was_invalid ? SELECT_EDGE_STOPPED : SELECT_EDGE_RUNNING;
    due_low = head.select_cycle + edge_low;
    due_high = due_low + 1;
    if (last_update_beat + SELECT_AFTER_UPDATE > due_low) due_low = last_update_beat + SELECT_AFTER_UPDATE;
    if (last_update_beat + SELECT_AFTER_UPDATE > due_high) due_high = last_update_beat + SELECT_AFTER_UPDATE;
    held_due = load_first_beat + SELECT_HELD_GAP;
    if (head.held) begin
      if (held_due > due_low) due_low = held_due;
      if (held_due > due_high) due_high = held_due;
    end
    if (set_first_beat < due_low || set_first_beat > due_high)
      fail($sformatf("%s: beat 0 at edge %0d after the write was passed on, due at %0d..%0d (last update beat %0d, earlier select's beat 0 %0d)",
                     head.describe(), set_first_beat - head.select_cycle, due_low - head.select_cycle,
                     due_high - head.select_cycle, last_update_beat, load_first_beat));

    // held select, and whether its write was passed on inside the clearing
    if (head.held) begin
      held_timed++;
      last_load_held = due_low == held_due && due_high == held_due;
      clear_start = load_first_beat - SELECT_START_TO_BEAT;
      if (due_low == held_due && due_high == held_due && head.select_cycle >= clear_start &&
          head.select_cycle < clear_start + SELECT_CLEAR_CYCLES) begin
        held_in_clearing++;
        held_write_offset = int'(head.select_cycle - load_first_beat);
        held_beat_offset = int'(set_first_beat - load_first_beat);
      end
      return;
    end

    if (due_low != head.select_cycle + edge_low) return;
    selects_timed++;
    if (int'(set_first_beat - head.select_cycle) > select_edge_max) select_edge_max = int'(set_first_beat - head.select_cycle);
    if (int'(set_first_beat - head.select_cycle) < select_edge_min) select_edge_min = int'(set_first_beat - head.select_cycle);
    if (!head.bridge_idle) return;
    setup_to_beat = real'(set_first_time_ps) / 1000.0 - head.setup_start_time;
    if (setup_to_beat > select_ns_max) select_ns_max = setup_to_beat;
    if (setup_to_beat > SELECT_BOUND_NS)
      fail($sformatf("%s: beat 0 %0.2f ns after the setup phase started", head.describe(), setup_to_beat));
  endtask

  task automatic observe_coef();
    int beat;
    int index;
    coef_set head;
    if (!eq_coef_valid) begin
      if (beat_count > 0 && clk_cycle - clk_reset_fall_cycle > 8)
        fail($sformatf("set cut off after %0d beats", beat_count));
      beat_count = 0;
      return;
    end
    if (!checking) return;
    beat = int'(eq_coef[59:56]);
    if (beat != beat_count) begin
      fail($sformatf("beat %0d where beat %0d was due", beat, beat_count));
      beat_count = 0;
      return;
    end
    if (eq_coef[63:61] != 0) fail("eq_coef bits 63:61 are not 0");
    if (eq_coef[60] != (beat == BEATS - 1)) fail($sformatf("last-beat bit wrong on beat %0d", beat));
    if (beat == 0) begin
      set_zone = int'(eq_coef[55:50]);
      set_first_beat = clk_cycle;
      set_first_time_ps = longint'(clk_edge_time * 1000.0);
    end else if (int'(eq_coef[55:50]) != set_zone) begin
      fail("entry field changes within a set");
    end
    for (int s = 0; s < 5; s++) begin
      index = 5 * beat + s;
      if (index < SET_COEFS) set_coef[index] = sext(32'(eq_coef[10*s +: 10]), 10);
      else if (eq_coef[10*s +: 10] != 0) fail($sformatf("slot %0d past the list is not 0", s));
    end
    beat_count++;
    if (beat_count < BEATS) return;
    beat_count = 0;
    sets_seen++;
    set_log_zone.push_back(set_zone);
    set_log_first.push_back(set_first_beat);
    if (model.expected.size() > 0) begin
      head = model.expected[0];
      if (head.is_load) begin
        loads_seen++;
        check_select_timing(head);
        earlier_load_first_beat = load_first_beat;
        load_first_beat = set_first_beat;
      end else begin
        updates_seen++;
        update_first_beat.push_back(set_first_beat);
        last_update_beat = clk_cycle;
        last_update_shift = clk_cycle - head.last_beat_due;
        last_update_window = head.update_index;
        if (set_first_beat - head.finish_cycle > update_to_beat_max)
          update_to_beat_max = int'(set_first_beat - head.finish_cycle);
        // Only an early last beat fails. Every update so far ends one cycle
        // after the cycle that the interface specification gives, and that
        // difference is still open.
        if (clk_cycle != head.last_beat_due)
          fail($sformatf("%s: last beat in cycle %0d, not in its cycle %0d", head.describe(), clk_cycle, head.last_beat_due));
        if (int'(clk_cycle - head.last_beat_due) < update_late_min) update_late_min = int'(clk_cycle - head.last_beat_due);
        if (int'(clk_cycle - head.last_beat_due) > update_late_max) update_late_max = int'(clk_cycle - head.last_beat_due);
      end
    end
    if (verbose) begin
      string flags;
      flags = "";
      if (head != null && head.is_load) begin
        flags = $sformatf(", select passed on at %0d", head.select_cycle);
        if (head.held) flags = {flags, ", held"};
        if (head.was_invalid) flags = {flags, ", set invalid"};
        if (head.bridge_idle) flags = {flags, ", bridge idle"};
      end
      $display("TRACE cycle %0d: set of zone %0d, first beat %0d, %s%s", clk_cycle, set_zone, set_first_beat,
               head == null ? "none expected" : head.describe(), flags);
    end
    if (case_active && case_seen < CASE_SETS_MAX) begin
      for (int i = 0; i < SET_COEFS; i++) case_seen_coef[case_seen][i] = set_coef[i];
      case_seen++;
    end
    model.set_seen(set_coef, set_zone, clk_cycle);
  endtask

  // AXI: AW, W and AR south to north, B and R north to south
  localparam int CHANNELS = 5;
  localparam int PAYLOAD = 145;
  localparam string CHANNEL_NAME[CHANNELS] = '{"AW", "W", "AR", "B", "R"};
  localparam int CHANNEL_BITS[CHANNELS] = '{61, 145, 61, 6, 135};

  logic [CHANNELS-1:0] src_valid = 0;
  logic [CHANNELS-1:0] dst_ready = 0;
  logic [CHANNELS-1:0] src_ready;
  logic [CHANNELS-1:0] dst_valid;
  logic [PAYLOAD-1:0] src_payload[CHANNELS];
  logic [PAYLOAD-1:0] dst_payload[CHANNELS];

  assign {s_axi_awqos, s_axi_awprot, s_axi_awcache, s_axi_awlock, s_axi_awburst, s_axi_awsize, s_axi_awlen,
          s_axi_awaddr, s_axi_awid} = src_payload[0][60:0];
  assign {s_axi_wlast, s_axi_wstrb, s_axi_wdata} = src_payload[1];
  assign {s_axi_arqos, s_axi_arprot, s_axi_arcache, s_axi_arlock, s_axi_arburst, s_axi_arsize, s_axi_arlen,
          s_axi_araddr, s_axi_arid} = src_payload[2][60:0];
  assign {m_axi_bresp, m_axi_bid} = src_payload[3][5:0];
  assign {m_axi_rlast, m_axi_rresp, m_axi_rdata, m_axi_rid} = src_payload[4][134:0];
  assign s_axi_awvalid = src_valid[0];
  assign s_axi_wvalid = src_valid[1];
  assign s_axi_arvalid = src_valid[2];
  assign m_axi_bvalid = src_valid[3];
  assign m_axi_rvalid = src_valid[4];
  assign src_ready = {m_axi_rready, m_axi_bready, s_axi_arready, s_axi_wready, s_axi_awready};

  assign dst_payload[0] = PAYLOAD'({m_axi_awqos, m_axi_awprot, m_axi_awcache, m_axi_awlock, m_axi_awburst,
                                    m_axi_awsize, m_axi_awlen, m_axi_awaddr, m_axi_awid});
  assign dst_payload[1] = {m_axi_wlast, m_axi_wstrb, m_axi_wdata};
  assign dst_payload[2] = PAYLOAD'({m_axi_arqos, m_axi_arprot, m_axi_arcache, m_axi_arlock, m_axi_arburst,
                                    m_axi_arsize, m_axi_arlen, m_axi_araddr, m_axi_arid});
  assign dst_payload[3] = PAYLOAD'({s_axi_bresp, s_axi_bid});
  assign dst_payload[4] = PAYLOAD'({s_axi_rlast, s_axi_rresp, s_axi_rdata, s_axi_rid});
  assign dst_valid = {s_axi_rvalid, s_axi_bvalid, m_axi_arvalid, m_axi_wvalid, m_axi_awvalid};
  assign m_axi_awready = dst_ready[0];
  assign m_axi_wready = dst_ready[1];
  assign m_axi_arready = dst_ready[2];
  assign s_axi_bready = dst_ready[3];
  assign s_axi_rready = dst_ready[4];

  // Beats in flight are kept in fixed rings, one per channel, because the
  // simulator mishandles arrays of queues.
  localparam int RING = 64;
  logic [PAYLOAD-1:0] flight_payload[CHANNELS][RING];
  longint flight_edge[CHANNELS][RING];
  int flight_head[CHANNELS];
  int flight_count[CHANNELS];
  bit holding[CHANNELS];
  bit presented[CHANNELS];
  longint last_out[CHANNELS];
  longint beats_in[CHANNELS];
  longint beats_out[CHANNELS];
  int axi_send_percent = 0;
  int axi_ready_percent = 100;
  int axi_stall_left[CHANNELS];
  bit axi_long_stalls = 0;
  bit axi_hold_in_reset = 1;
  bit axi_flush = 0;
  bit axi_measure = 0;
  longint measure_cycles = 0;
  longint measure_beats[CHANNELS];
  int latency_min = 1000;
  int latency_max = 0;
  longint latency_count = 0;

  initial begin
    for (int ch = 0; ch < CHANNELS; ch++) begin
      src_payload[ch] = 0;
      last_out[ch] = -10;
      flight_head[ch] = 0;
      flight_count[ch] = 0;
      holding[ch] = 0;
      presented[ch] = 0;
      beats_in[ch] = 0;
      beats_out[ch] = 0;
      axi_stall_left[ch] = 0;
      measure_beats[ch] = 0;
    end
  end

  function automatic logic [PAYLOAD-1:0] random_payload(int ch);
    logic [PAYLOAD-1:0] value;
    for (int w = 0; w < 5; w++) value[32*w +: 32] = traffic.word();
    return value & ((PAYLOAD'(1) << CHANNEL_BITS[ch]) - 1);
  endfunction

  always @(negedge axi_clk) begin : axi_agents
    longint edge_next;
    longint sent;
    longint due;
    bit ready;
    if (traffic != null) begin
      edge_next = axi_cycle + 1;

      // reset seen at the ports
      if (checking) begin
        if ((!axi_rst_n && (axi_low_edges >= 3 || (axi_reset_far && axi_low_edges >= 2))) ||
            (axi_rst_n && axi_low_edges >= 2 && axi_high_edges <= 1))
          if (src_ready !== 0 || dst_valid !== 0)
            fail($sformatf("AXI valid or ready high in reset (ready %b, valid %b)", src_ready, dst_valid));
        if (axi_rst_n && axi_low_edges >= 2 && axi_high_edges == 4 && axi_ready_percent == 100)
          for (int ch = 0; ch < CHANNELS; ch++)
            if (src_ready[ch] !== 1 && flight_count[ch] == 0)
              fail($sformatf("%s ready still low %0d cycles after reset", CHANNEL_NAME[ch], axi_high_edges));
      end
      if (!axi_rst_n && !axi_flush) axi_flush = 1;
      if (axi_rst_n && axi_flush && axi_high_edges >= 1) begin
        axi_flush = 0;
        for (int ch = 0; ch < CHANNELS; ch++) begin
          flight_count[ch] = 0;
          presented[ch] = 0;
        end
      end

      if (axi_measure) measure_cycles++;
      for (int ch = 0; ch < CHANNELS; ch++) begin
        // far side
        if (axi_stall_left[ch] > 0) begin
          axi_stall_left[ch]--;
          ready = 0;
        end else begin
          ready = traffic.range(0, 99) < axi_ready_percent;
          if (axi_long_stalls && traffic.chance(1)) axi_stall_left[ch] = traffic.range(5, 24);
        end
        dst_ready[ch] = ready;
        if (!axi_reset_acted) begin
          presented[ch] = 0;
        end else if (dst_valid[ch] === 1) begin
          if (flight_count[ch] == 0) begin
            fail($sformatf("%s beat delivered that was never sent", CHANNEL_NAME[ch]));
          end else begin
            if (dst_payload[ch] !== flight_payload[ch][flight_head[ch]])
              fail($sformatf("%s payload %h, expected %h", CHANNEL_NAME[ch], dst_payload[ch],
                             flight_payload[ch][flight_head[ch]]));
            if (!presented[ch] && !axi_flush) begin
              sent = flight_edge[ch][flight_head[ch]];
              due = sent + 2 > last_out[ch] + 1 ? sent + 2 : last_out[ch] + 1;
              if (edge_next != due)
                fail($sformatf("%s beat accepted at edge %0d offered at edge %0d, due at %0d",
                               CHANNEL_NAME[ch], sent, edge_next, due));
              if (sent + 2 >= last_out[ch] + 1) begin
                if (edge_next - sent < latency_min) latency_min = int'(edge_next - sent);
                if (edge_next - sent > latency_max) latency_max = int'(edge_next - sent);
                latency_count++;
              end
            end
            presented[ch] = 1;
            if (ready) begin
              flight_head[ch] = (flight_head[ch] + 1) % RING;
              flight_count[ch]--;
              presented[ch] = 0;
              last_out[ch] = edge_next;
              beats_out[ch]++;
              if (axi_measure) measure_beats[ch]++;
            end
          end
        end else begin
          if (presented[ch] && !axi_flush && axi_rst_n)
            fail($sformatf("%s valid withdrawn before its beat was taken", CHANNEL_NAME[ch]));
          presented[ch] = 0;
        end

        // near side
        if (!holding[ch] && (axi_rst_n || axi_hold_in_reset) && traffic.range(0, 99) < axi_send_percent) begin
          src_payload[ch] = random_payload(ch);
          holding[ch] = 1;
        end
        src_valid[ch] = holding[ch];
        if (holding[ch] && src_ready[ch] === 1) begin
          flight_payload[ch][(flight_head[ch] + flight_count[ch]) % RING] = src_payload[ch];
          flight_edge[ch][(flight_head[ch] + flight_count[ch]) % RING] = edge_next;
          flight_count[ch]++;
          if (flight_count[ch] > RING - 2) fail($sformatf("%s: more beats in flight than the slices hold", CHANNEL_NAME[ch]));
          holding[ch] = 0;
          beats_in[ch]++;
        end
      end
    end
  end

  // APB host
  real apb_ready_time = -1.0e9;
  real apb_release_time = -1.0e9;
  longint apb_take_cycle = 0;
  real apb_take_time = 0;
  bit apb_take_idle = 0;
  bit apb_take_known = 0;
  real apb_setup_time = 0;

  always @(posedge apb_rst_n) apb_release_time = $realtime;

  // The bridge passes an access on to the clk logic at the edge that ends its
  // setup phase, but no earlier than the end of the third apb_clk cycle after
  // the previous apb_pready cycle. After an APB reset that edge also waits for
  // the old acknowledge, so it is not known at the ports.
  task automatic apb_raw(input bit write, input logic [11:0] address, input logic [31:0] data,
                         input logic [3:0] strobe, output logic [31:0] rdata, output bit error,
                         output bit aborted, input coef_set select = null, input bit launch_at_edge = 0);
    int waits;
    bit ready;
    real setup_start;
    aborted = 0;
    rdata = 0;
    error = 0;
    if (launch_at_edge) begin
      @(posedge apb_clk);
      #0.1;
    end else begin
      @(negedge apb_clk);
    end
    apb_psel = 1;
    apb_penable = 0;
    apb_setup_time = $realtime;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : traffic.word();
    apb_pstrb = write ? strobe : 4'b0;
    #((launch_at_edge ? apb_period - 0.1 : apb_period / 2) - 0.05);
    if (apb_rst_n && apb_low_edges == 0 && apb_pready !== 0) fail("apb_pready high in the setup phase");
    @(posedge apb_clk);
    setup_start = $realtime - apb_period;
    apb_take_time = $realtime;
    apb_take_cycle = clk_cycle;
    apb_take_idle = 1;
    if (apb_ready_time + 3 * apb_period > $realtime + 0.01) begin
      apb_take_time = apb_ready_time + 3 * apb_period;
      apb_take_cycle = -1;
      apb_take_idle = 0;
    end
    apb_take_known = apb_rst_n === 1 && apb_take_time - apb_release_time > 8 * apb_period;
    if (select != null) begin
      select.setup_start_time = setup_start;
      select.bridge_idle = apb_take_idle;
      select.take_known = apb_take_known;
      select.select_cycle = apb_take_cycle;
    end
    @(negedge apb_clk);
    apb_penable = 1;
    waits = 0;
    forever begin
      #(apb_period / 2 - 0.05);
      ready = apb_pready;
      rdata = apb_prdata;
      error = apb_pslverr;
      if (!apb_rst_n) begin
        aborted = 1;
        break;
      end
      @(posedge apb_clk);
      if (apb_take_cycle < 0 && $realtime > apb_take_time - 0.01) begin
        apb_take_cycle = clk_cycle;
        if (select != null) select.select_cycle = apb_take_cycle;
      end
      if (ready === 1) begin
        apb_ready_time = $realtime;
        break;
      end
      if (ready !== 0) fail("apb_pready unknown");
      waits++;
      if (waits > 64) begin
        fail($sformatf("APB access to %h still waiting after %0d cycles", address, waits));
        aborted = 1;
        break;
      end
      @(negedge apb_clk);
    end
    @(negedge apb_clk);
    apb_psel = 0;
    apb_penable = 0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    bit refused;
    bit error;
    bit aborted;
    logic [31:0] rdata;
    coef_set select;
    bit was_invalid;
    model.now = clk_cycle;
    refused = model.write_refused(address, data, strobe);
    was_invalid = model.state == ADAPT_INVALID;
    model.apply_write(address, data, strobe);
    select = null;
    // A select issued while another one is in progress is held until that
    // one ends, so the bounds from its own setup phase do not apply.
    if (!refused && address == REG_ZONE && strobe[0]) begin
      select = model.expected[$];
      select.was_invalid = was_invalid;
      select.held = model.pending_load_count() > 1;
      select.change_end = -1;
      select.previous_first_beat = -1000000;
      if (model.last_seen != null && model.last_seen.is_load) begin
        select.change_end = model.last_seen.done_cycle + model.coef_settle;
        select.previous_first_beat = model.last_seen.done_cycle - BEATS + 1;
      end
    end
    apb_raw(1, address, data, strobe, rdata, error, aborted, select);
    if (aborted) fail($sformatf("APB write to %h cut off", address));
    else if (error !== refused)
      fail($sformatf("APB write %h to %h answered pslverr %b, expected %b", data, address, error, refused));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata);
    logic [31:0] value;
    logic [31:0] mask;
    bit refused;
    bit error;
    bit aborted;
    int entry;
    int index;
    model.now = clk_cycle;
    entry = model.coef_entry;
    index = model.coef_index;
    model.read_expect(address, value, mask, refused);
    apb_raw(0, address, 0, 0, rdata, error, aborted);
    if (aborted) begin
      fail($sformatf("APB read of %h cut off", address));
      return;
    end
    if (error !== refused) begin
      fail($sformatf("APB read of %h answered pslverr %b, expected %b", address, error, refused));
      return;
    end
    if (refused) return;
    if ({address[11:2], 2'b00} == REG_COEF_DATA) begin
      if (rdata !== 32'(sext(rdata, 10)))
        fail($sformatf("coefficient read %h is not sign-extended", rdata));
      if (!model.coefficient_matches(entry, index, sext(rdata, 10)))
        fail($sformatf("entry %0d coefficient %0d reads %0d, model %0d", entry, index, sext(rdata, 10),
                       model.mem[entry][index]));
    end else if (((rdata ^ value) & mask) !== 0) begin
      fail($sformatf("APB read of %h gave %h, expected %h (mask %h)", address, rdata, value, mask));
    end
  endtask

  task automatic apb_check(input logic [11:0] address);
    logic [31:0] rdata;
    apb_read(address, rdata);
  endtask

  // background register traffic, for activity
  localparam int BACKGROUND_ENTRY = 63;
  bit background_run = 0;
  bit background_done = 1;

  // The traffic reads coefficients of its own entry, so it writes that entry
  // in full first, as firmware must before it reads or selects an entry.
  task automatic background_traffic();
    logic [31:0] rdata;
    background_done = 0;
    fill_entry(BACKGROUND_ENTRY);
    while (background_run) begin
      case (traffic.range(0, 5))
        0: apb_check(REG_ID);
        1: apb_write(REG_TRIM, traffic.word());
        2: apb_check(REG_TRIM);
        3: begin
          apb_write(REG_COEF_ADDR, {18'b0, 6'(BACKGROUND_ENTRY), 2'b0, 6'(traffic.range(0, SET_COEFS - 1))});
          apb_check(REG_COEF_DATA);
        end
        4: apb_check(REG_STEP);
        default: apb_check(REG_COEF_SETTLE);
      endcase
    end
    background_done = 1;
  endtask

  task automatic stop_background();
    background_run = 0;
    wait (background_done);
  endtask

  // helpers
  task automatic wait_clk(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_position(int low, int high);
    int guard = 0;
    do begin
      @(negedge clk);
      guard++;
      if (guard > 3 * PERIOD_PAIRS) begin
        fail($sformatf("window position %0d..%0d never reached", low, high));
        return;
      end
    end while (!(model.state == ADAPT_ACTIVE && model.window_pos >= low && model.window_pos <= high));
  endtask

  task automatic wait_updates(int count);
    int target = updates_seen + count;
    int guard = 0;
    while (updates_seen < target) begin
      @(negedge clk);
      guard++;
      if (guard > (count + 1) * PERIOD_PAIRS + 2000) begin
        fail($sformatf("%0d updates were due, %0d seen", count, count - (target - updates_seen)));
        return;
      end
    end
  endtask

  task automatic wait_active();
    int guard = 0;
    while (model.state != ADAPT_ACTIVE) begin
      @(negedge clk);
      guard++;
      if (guard > 2000) begin
        fail("the select never restarted adaptation");
        return;
      end
    end
  endtask

  function automatic void make_set(output int coef[SET_COEFS], input bit round_target);
    int target[TARGET_TAPS] = '{24, -64, 256, 48, -16};
    for (int i = 0; i < 2 * TAPS; i++) coef[i] = traffic.range(-40, 40);
    coef[3] = 180;
    coef[TAPS + 3] = 170;
    for (int j = 0; j < TARGET_TAPS; j++)
      coef[TARGET_BASE + j] = j == 2 ? 256 : target[j] + (round_target ? 8 : 1) * traffic.range(-3, 3);
  endfunction

  task automatic fill_entry(int entry, bit round_target = 0);
    int coef[SET_COEFS];
    make_set(coef, round_target);
    apb_write(REG_COEF_ADDR, 32'(entry) << 8);
    for (int i = 0; i < SET_COEFS; i++) apb_write(REG_COEF_DATA, 32'(coef[i]));
    apb_check(REG_COEF_ADDR);
  endtask

  task automatic read_entry(int entry);
    apb_write(REG_COEF_ADDR, 32'(entry) << 8);
    for (int i = 0; i < SET_COEFS; i++) apb_check(REG_COEF_DATA);
  endtask

  // every entry in full, each coefficient anywhere in its range
  task automatic fill_every_entry();
    for (int entry = 0; entry < ZONES; entry++) begin
      apb_write(REG_COEF_ADDR, 32'(entry) << 8);
      for (int i = 0; i < SET_COEFS; i++) apb_write(REG_COEF_DATA, 32'(traffic.range(-512, 511)));
    end
  endtask

  // A select sends the whole entry on eq_coef, so a sweep of selects compares
  // every entry with the model. Each select cuts the previous zone's window
  // short, so nothing is updated.
  task automatic select_every_zone();
    int target;
    int guard;
    target = loads_seen + ZONES;
    for (int entry = 0; entry < ZONES; entry++) select_zone(entry);
    guard = 0;
    while (loads_seen < target && guard < 400) begin
      @(negedge clk);
      guard++;
    end
    if (loads_seen < target) fail($sformatf("%0d of %0d selects sent no set", target - loads_seen, ZONES));
  endtask

  task automatic set_step(int mu_e, int mu_t);
    apb_write(REG_STEP, 32'(mu_e) | (32'(mu_t) << 8));
  endtask

  task automatic select_zone(int zone);
    apb_write(REG_ZONE, 32'(zone));
  endtask

  task automatic check_counters();
    apb_check(REG_WINDOWS);
    apb_check(REG_LOST_PAIRS);
    apb_check(REG_STATUS);
    apb_check(REG_ZONE);
  endtask

  task automatic start_up();
    rst_n = 0;
    axi_rst_n = 0;
    apb_rst_n = 0;
    apb_psel = 0;
    repeat (3) @(posedge apb_clk);
    #1.3 apb_rst_n = 1;
    #2.1 axi_rst_n = 1;
    #3.7 rst_n = 1;
    wait_clk(12);
    checking = 1;
    apb_check(REG_ID);
    apb_check(REG_STATUS);
    apb_check(REG_ZONE);
  endtask

  // clk reset pulse at a phase given in ps after a falling clk edge
  task automatic pulse_rst(int phase_ps, int cycles);
    @(negedge clk);
    #(phase_ps * 0.001);
    rst_n = 0;
    repeat (cycles) @(posedge clk);
    #(phase_ps * 0.0007);
    rst_n = 1;
  endtask

  // tests
  task automatic test_workload();
    longint first_beat;
    longint span;
    longint accumulated_start;
    longint accumulated_span;
    real samples_per_cycle;
    real beats_per_cycle;
    int drain_max;
    int windows;
    start_up();
    set_step(10, 8);
    fill_entry(7);
    axi_send_percent = 100;
    axi_ready_percent = 100;
    select_zone(7);
    wait_active();
    background_run = 1;
    fork
      background_traffic();
    join_none

    // measure between the first beats of updates 0 and 4
    wait_updates(1);
    accumulated_start = model.accumulated;
    first_beat = update_first_beat[$];
    axi_measure = 1;
    windows = 4;
    wait_updates(windows);
    accumulated_span = model.accumulated - accumulated_start;
    span = update_first_beat[$] - first_beat;
    axi_measure = 0;
    stop_background();
    wait_position(400, 1200);
    check_counters();
    read_some(7);

    drain_max = 0;
    for (int i = 1; i < update_first_beat.size(); i++)
      if (int'(update_first_beat[i] - update_first_beat[i-1]) - WINDOW > drain_max)
        drain_max = int'(update_first_beat[i] - update_first_beat[i-1]) - WINDOW;
    samples_per_cycle = 2.0 * real'(accumulated_span) / real'(span - windows * (model.lost_pairs / model.windows_done));
    beats_per_cycle = 1.0e9;
    for (int ch = 0; ch < CHANNELS; ch++)
      if (real'(measure_beats[ch]) / real'(measure_cycles) < beats_per_cycle)
        beats_per_cycle = real'(measure_beats[ch]) / real'(measure_cycles);
    $display("FIGURE samples_per_cycle %0.4f", samples_per_cycle);
    $display("FIGURE drain_cycles %0d", drain_max);
    $display("FIGURE axi_latency_cycles %0d", latency_max);
    $display("FIGURE axi_beats_per_cycle %0.4f", beats_per_cycle);
    $display("NOTE %0d pairs accumulated in %0d cycles over %0d windows; update's first beat at most %0d cycles after the model's window end",
             accumulated_span, span, windows, update_to_beat_max);
  endtask

  // directed cases of the reference model, read from its own files
  bit case_active = 0;
  int case_seen = 0;
  int case_seen_coef[CASE_SETS_MAX][SET_COEFS];

  // Blanks are compared by their codes, because the four-state simulator
  // reads the escape for a carriage return as the letter r.
  function automatic bit blank(byte code);
    return code == 8'd32 || code == 8'd9 || code == 8'd10 || code == 8'd13;
  endfunction

  function automatic void split_words(string line, ref string words[$]);
    int start;
    words.delete();
    start = -1;
    for (int i = 0; i <= line.len(); i++) begin
      if (i == line.len() || blank(line[i])) begin
        if (start >= 0) words.push_back(line.substr(start, i - 1));
        start = -1;
      end else if (start < 0) begin
        start = i;
      end
    end
  endfunction

  function automatic int word_value(string word);
    if (word.len() > 2 && word.substr(0, 1) == "0x") return word.substr(2, word.len() - 1).atohex();
    if (word.len() > 1 && word[0] == "-") return -word.substr(1, word.len() - 1).atoi();
    return word.atoi();
  endfunction

  // The case's pattern is driven from pair 0 of the bench's numbering, and its
  // results are those listed for the restart pair modulo the pattern's period.
  task automatic run_case(string path);
    int fd;
    string line;
    string words[$];
    string name;
    int period;
    int windows;
    int zone;
    int section;
    int residue;
    int preload_entry;
    int preload[SET_COEFS];
    logic [11:0] write_offset[$];
    logic [31:0] write_value[$];
    int sets[CASE_PERIOD_MAX][CASE_SETS_MAX][SET_COEFS];
    int set_count[CASE_PERIOD_MAX];
    int final_mem[CASE_PERIOD_MAX][SET_COEFS];
    bit final_known[CASE_PERIOD_MAX];
    int status[CASE_PERIOD_MAX][5];
    bit status_known[CASE_PERIOD_MAX];
    logic [31:0] rdata;
    int misses;

    // read
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot read %s", path));
      return;
    end
    name = path;
    period = 0;
    windows = 0;
    zone = -1;
    section = -1;
    preload_entry = -1;
    for (int r = 0; r < CASE_PERIOD_MAX; r++) begin
      set_count[r] = 0;
      final_known[r] = 0;
      status_known[r] = 0;
    end
    while ($fgets(line, fd) > 0) begin
      split_words(line, words);
      if (words.size() == 0 || words[0].substr(0, 0) == "#") continue;
      case (words[0])
        "case": name = words[1];
        "taps": if (word_value(words[1]) != TAPS) fail($sformatf("%s is for %s taps", path, words[1]));
        "period": period = word_value(words[1]);
        "windows": windows = word_value(words[1]);
        "zone": zone = word_value(words[1]);
        "write": begin
          write_offset.push_back(12'(word_value(words[1])));
          write_value.push_back(32'(word_value(words[2])));
        end
        "pattern": begin
          if (words.size() != 14 || word_value(words[1]) >= CASE_PERIOD_MAX)
            fail($sformatf("%s: unreadable line %s", path, line));
          else
            for (int f = 0; f < 12; f++) model.case_pattern[word_value(words[1])][f] = word_value(words[2 + f]);
        end
        "residue": section = word_value(words[1]);
        "mem": begin
          if (words.size() != 2 + SET_COEFS) begin
            fail($sformatf("%s: unreadable line %s", path, line));
          end else if (section < 0) begin
            preload_entry = word_value(words[1]);
            for (int i = 0; i < SET_COEFS; i++) preload[i] = word_value(words[2 + i]);
          end else begin
            if (word_value(words[1]) != zone) fail($sformatf("%s: result for entry %s", path, words[1]));
            for (int i = 0; i < SET_COEFS; i++) final_mem[section][i] = word_value(words[2 + i]);
            final_known[section] = 1;
          end
        end
        "set": begin
          if (words.size() != 4 + SET_COEFS || section < 0 || set_count[section] >= CASE_SETS_MAX) begin
            fail($sformatf("%s: unreadable line %s", path, line));
          end else begin
            for (int i = 0; i < SET_COEFS; i++) sets[section][set_count[section]][i] = word_value(words[4 + i]);
            set_count[section]++;
          end
        end
        "status": begin
          if (words.size() != 11 || section < 0) begin
            fail($sformatf("%s: unreadable line %s", path, line));
          end else begin
            for (int f = 0; f < 5; f++) status[section][f] = word_value(words[2 + 2 * f]);
            status_known[section] = 1;
          end
        end
        "beat": ;
        default: fail($sformatf("%s: unreadable line %s", path, line));
      endcase
    end
    $fclose(fd);
    if (period < 1 || period > CASE_PERIOD_MAX || windows < 1 || zone < 0) begin
      fail($sformatf("%s: period, windows or zone missing", path));
      return;
    end

    // drive, from fresh registers and counters
    pulse_rst(170, 20);
    wait_clk(40);
    foreach (write_offset[i]) apb_write(write_offset[i], write_value[i]);
    if (preload_entry >= 0) begin
      apb_write(REG_COEF_ADDR, 32'(preload_entry) << 8);
      for (int i = 0; i < SET_COEFS; i++) apb_write(REG_COEF_DATA, 32'(preload[i]));
    end
    model.case_period = period;
    model.mode = STIM_CASE;
    case_seen = 0;
    case_active = 1;
    select_zone(zone);
    wait_updates(windows);
    case_active = 0;

    // compare
    residue = int'(model.restart_pair % period);
    misses = 0;
    if (!status_known[residue] || !final_known[residue])
      fail($sformatf("%s has no results for residue %0d", path, residue));
    if (case_seen != set_count[residue])
      fail($sformatf("case %s: %0d sets seen, the reference model sent %0d", name, case_seen, set_count[residue]));
    for (int k = 0; k < case_seen && k < set_count[residue]; k++)
      for (int i = 0; i < SET_COEFS; i++)
        if (case_seen_coef[k][i] != sets[residue][k][i]) begin
          misses++;
          fail($sformatf("case %s set %0d coefficient %0d is %0d, reference model %0d", name, k, i,
                         case_seen_coef[k][i], sets[residue][k][i]));
        end
    apb_read(REG_WINDOWS, rdata);
    if (rdata != 32'(status[residue][0])) fail($sformatf("case %s: WINDOWS %0d, reference model %0d", name, rdata, status[residue][0]));
    apb_read(REG_LOST_PAIRS, rdata);
    if (rdata != 32'(status[residue][1])) fail($sformatf("case %s: LOST_PAIRS %0d, reference model %0d", name, rdata, status[residue][1]));
    apb_read(REG_STATUS, rdata);
    if (rdata[0] != status[residue][2][0]) fail($sformatf("case %s: NORM_FLOOR %0d, reference model %0d", name, rdata[0], status[residue][2]));
    apb_read(REG_ZONE, rdata);
    if (rdata[5:0] != 6'(status[residue][3]) || rdata[8] != status[residue][4][0])
      fail($sformatf("case %s: ZONE reads %h, reference model zone %0d valid %0d", name, rdata, status[residue][3], status[residue][4]));

    // Rewriting coefficient 0 with its expected value makes the set invalid,
    // so that no later update moves the entry while it is read back.
    apb_write(REG_COEF_ADDR, 32'(zone) << 8);
    apb_write(REG_COEF_DATA, 32'(final_mem[residue][0]));
    apb_write(REG_COEF_ADDR, (32'(zone) << 8) | 1);
    for (int i = 1; i < SET_COEFS; i++) begin
      apb_read(REG_COEF_DATA, rdata);
      if (sext(rdata, 10) != final_mem[residue][i]) begin
        misses++;
        fail($sformatf("case %s: entry %0d coefficient %0d reads %0d, reference model %0d", name, zone, i,
                       sext(rdata, 10), final_mem[residue][i]));
      end
    end
    model.mode = STIM_RANDOM;
    $display("NOTE case %s, residue %0d: %0d sets and entry %0d against the reference model, %0d differences",
             name, residue, case_seen, zone, misses);
  endtask

  // The 20-tap cases keep their place in tests/cases, and other sizes have a
  // folder each.
  function automatic string case_path(string name);
    if (TAPS == 20) return {"tests/cases/", name, ".txt"};
    return $sformatf("tests/cases/taps%0d/%s.txt", TAPS, name);
  endfunction

  task automatic test_preamble();
    string cases[3] = '{"preamble_2t", "mixed_contexts", "marginal_step"};
    start_up();
    set_step(8, 8);
    apb_write(REG_CTX_LO, 32'h9C6B_E4D2);
    apb_write(REG_CTX_HI, 32'h3A5F_1E87);
    fill_entry(2);
    model.mode = STIM_PREAMBLE;
    select_zone(2);
    wait_updates(2);
    wait_position(600, 700);
    model.mode = STIM_CONSTANT;
    wait_updates(2);
    wait_position(600, 700);
    model.mode = STIM_RANDOM;
    wait_updates(1);
    wait_position(400, 1200);
    check_counters();
    foreach (cases[i]) run_case(case_path(cases[i]));
  endtask

  // access rules: strobes, refused writes, unmapped offsets, the index bound
  task automatic register_checks();
    logic [31:0] rdata;
    apb_write(REG_STEP, 32'h0000_1F05, 4'b0001);
    apb_check(REG_STEP);
    apb_write(REG_STEP, 32'h0000_0A1F, 4'b0010);
    apb_check(REG_STEP + 12'h3);
    apb_write(REG_TARGET, 32'h0005_00C8);
    apb_write(REG_TARGET, 32'h0004_0000);
    apb_write(REG_TARGET, 32'h0001_00C8, 4'b0100);
    apb_write(REG_TARGET, 32'h0000_01F4, 4'b0011);
    apb_check(REG_TARGET);
    apb_write(REG_TARGET, 32'h0002_0100);
    apb_write(REG_ID, 32'h1234_5678);
    apb_write(REG_WINDOWS, 32'h1);
    apb_write(12'h030, 32'h1);
    apb_check(12'h030);
    apb_check(12'hFFC);
    apb_check(REG_ID);
    apb_write(REG_ZONE, 32'h0000_0305, 4'b0010);
    apb_check(REG_ZONE);
    apb_write(REG_CTX_HI, 32'hA5C3_0F96, 4'b1010);
    apb_check(REG_CTX_HI);
    apb_write(REG_WEIGHT0 + 8, 32'h8142_24FF);
    apb_check(REG_WEIGHT0 + 8);
    apb_check(REG_WEIGHT0);
    apb_write(REG_WEIGHT0, 32'hC3D4_E5F6);
    apb_check(REG_WEIGHT0);
    apb_write(REG_WEIGHT0 + 4, 32'h8899_AABB, 4'b0101);
    apb_check(REG_WEIGHT0 + 4);
    apb_write(REG_WEIGHT0 + 12, 32'h0718_293A);
    apb_check(REG_WEIGHT0 + 12);
    apb_write(REG_COEF_ADDR, (32'd2 << 8) | (SET_COEFS - 2));
    apb_write(REG_COEF_DATA, 32'h0000_0155);
    apb_write(REG_COEF_DATA, 32'h0000_02F0);
    apb_write(REG_COEF_DATA, 32'h0000_0111);
    apb_check(REG_COEF_DATA);
    apb_check(REG_COEF_ADDR);
    apb_write(REG_COEF_ADDR, (32'd2 << 8) | (SET_COEFS - 1));
    apb_write(REG_COEF_DATA, 32'h0000_03AA, 4'b0010);
    apb_write(REG_COEF_ADDR, (32'd2 << 8) | (SET_COEFS - 2));
    apb_check(REG_COEF_DATA);
    apb_check(REG_COEF_DATA);
    apb_check(REG_COEF_ADDR);
    apb_write(REG_COEF_ADDR, 32'h0000_3F3F);
    apb_check(REG_COEF_ADDR);
  endtask

  task automatic test_eq_lag(int lag);
    start_up();
    register_checks();
    apb_write(REG_EQ_LAG, 3);
    apb_write(REG_EQ_LAG, 32'(lag));
    apb_check(REG_EQ_LAG);
    set_step(9, 7);
    fill_entry(4);
    wait_clk(40);
    model.mode = STIM_GAPS;
    select_zone(4);
    wait_updates(3);
    wait_position(400, 1200);
    apb_write(REG_EQ_LAG, 10);
    apb_check(REG_EQ_LAG);
    check_counters();
  endtask

  task automatic test_zone_change();
    int zones[3] = '{5, 9, 12};
    int active;
    start_up();
    set_step(9, 7);
    apb_write(REG_COEF_SETTLE, 0);
    apb_write(REG_COEF_SETTLE, 3);
    fill_entry(5);
    fill_entry(9);
    fill_entry(12);
    select_zone(5);
    wait_updates(1);

    // select in mid-window: the partial window is dropped
    wait_position(1000, 1100);
    select_zone(9);
    wait_updates(1);
    apb_write(REG_COEF_SETTLE, 15);

    // select while an update is running: update first, then the load
    wait_position(WINDOW + 4, WINDOW + 8);
    select_zone(5);
    wait_updates(1);

    // a write to the active entry makes the set invalid
    wait_position(800, 900);
    apb_write(REG_COEF_ADDR, (32'd5 << 8) | 3);
    apb_write(REG_COEF_DATA, 32'h3A7);
    apb_check(REG_STATUS);
    apb_check(REG_ZONE);
    wait_clk(PERIOD_PAIRS + 400);
    select_zone(5);
    wait_updates(1);

    // two selects in a row, the last one runs, with the shortest settle time
    wait_position(300, 400);
    apb_write(REG_COEF_SETTLE, 1);
    select_zone(12);
    select_zone(9);
    wait_updates(1);

    // A select behind an update, then a second one passed on while the first
    // one's clearing runs. The second select is held until that clearing ends.
    // The longest settle time keeps the second write inside the first select.
    // A shorter one (+held_settle) lets the first select's restart pair pass
    // before the second write.
    apb_write(REG_COEF_SETTLE, held_settle);
    wait_position(24, 26);
    select_zone(5);
    select_zone(12);
    wait_updates(1);
    if (held_in_clearing == 0) fail("no select was passed on inside an earlier select's clearing");
    wait_position(400, 1200);
    check_counters();
    read_entry(5);

    // A ZONE write near the cycle in which a held select starts. Each case's
    // update is that of window 0 of the zone that the case before selected.
    for (int offset = -2; offset <= 2 && errors + model.errors == 0; offset++) begin
      active = 0;
      foreach (zones[i]) if (zones[i] == model.active_zone) active = i;
      select_start_write(offset, zones[(active + 1) % 3], zones[(active + 2) % 3]);
      if (offset > -2 && last_update_window != 0)
        fail($sformatf("update before the ZONE write acting %0d cycles after the held select starts was of window %0d, not 0",
                       offset, last_update_window));
    end
    wait_updates(1);
    if (last_update_window != 0) fail($sformatf("the last select's first update was of window %0d", last_update_window));
    wait_position(400, 1200);
    check_counters();
  endtask

  // Two ZONE writes against a held select. Write A acts at the pair time of
  // the window's second drain pair, so its select is held behind the window's
  // update and starts in cycle u, that of the update's last beat. Write B acts
  // in cycle u + offset. Up to cycle u it collapses into A's select, which
  // then sends zone b from cycle u + 4. Later, A's select sends zone a and B's
  // select, held until A's clearing has ended, sends zone b from cycle u + 48.
  // Zone b's window 0 starts from its own set, which the next update shows.
  task automatic select_start_write(int offset, int zone_a, int zone_b);
    longint window_start;
    longint a_acts;
    longint u;
    longint b_acts;
    int zone_x;
    int sets;
    int first;
    int zones_due[$];
    longint beats_due[$];
    logic [31:0] rdata;
    bit error;
    bit aborted;
    string name;

    name = $sformatf("ZONE write acting %0d cycles after the held select starts", offset);
    zone_x = model.active_zone;
    wait_position(WINDOW - 70, WINDOW - 60);
    window_start = model.restart_pair + longint'(model.window_index) * PERIOD_PAIRS;
    a_acts = window_start + WINDOW + 1 + model.eq_lag + DETECTOR_LAG;
    sets = set_log_zone.size();

    // write A; the model takes it once the window's last pair is counted
    align_apb(a_acts - WRITE_ACT_EDGE);
    fork
      apb_raw(1, REG_ZONE, 32'(zone_a), 4'hF, rdata, error, aborted);
      begin
        for (int guard = 0; !(model.state == ADAPT_ACTIVE && model.window_pos >= WINDOW); guard++) begin
          if (guard > PERIOD_PAIRS) begin
            fail($sformatf("%s: window %0d never ended", name, model.window_index));
            break;
          end
          @(negedge clk);
        end
        model.now = clk_cycle;
        model.select_zone(zone_a);
      end
    join
    if (aborted || error) fail($sformatf("%s: write A answered pslverr %b", name, error));
    if (apb_take_cycle != a_acts - WRITE_ACT_EDGE)
      fail($sformatf("%s: write A passed on at cycle %0d, not %0d", name, apb_take_cycle, a_acts - WRITE_ACT_EDGE));
    u = -1;
    foreach (model.expected[i])
      if (!model.expected[i].is_load) u = model.expected[i].last_beat_due;
    if (u < 0) begin
      fail($sformatf("%s: no update behind window %0d", name, model.window_index));
      return;
    end

    // write B; collapsed writes leave one select, of the last zone
    b_acts = u + offset;
    align_apb(b_acts - WRITE_ACT_EDGE);
    model.now = clk_cycle;
    model.select_zone(zone_b);
    if (offset <= 0)
      foreach (model.expected[i])
        if (model.expected[i].is_load && model.expected[i].zone == zone_a) begin
          model.expected.delete(i);
          break;
        end
    apb_raw(1, REG_ZONE, 32'(zone_b), 4'hF, rdata, error, aborted);
    if (aborted || error) fail($sformatf("%s: write B answered pslverr %b", name, error));
    if (apb_take_cycle != b_acts - WRITE_ACT_EDGE)
      fail($sformatf("%s: write B passed on at cycle %0d, not %0d", name, apb_take_cycle, b_acts - WRITE_ACT_EDGE));

    // the sets after the update
    zones_due = '{zone_x};
    beats_due = '{u - BEATS + 1};
    if (offset > 0) begin
      zones_due.push_back(zone_a);
      beats_due.push_back(u + SELECT_AFTER_UPDATE);
      zones_due.push_back(zone_b);
      beats_due.push_back(u + SELECT_AFTER_UPDATE + SELECT_HELD_GAP);
    end else begin
      zones_due.push_back(zone_b);
      beats_due.push_back(u + SELECT_AFTER_UPDATE);
    end
    while (clk_cycle < u + SELECT_AFTER_UPDATE + 2 * SELECT_HELD_GAP) @(negedge clk);
    if (set_log_zone.size() - sets != zones_due.size())
      fail($sformatf("%s: %0d sets sent, %0d due", name, set_log_zone.size() - sets, zones_due.size()));
    first = sets;
    foreach (zones_due[i]) begin
      if (first + i >= set_log_zone.size()) break;
      if (set_log_zone[first + i] != zones_due[i] || set_log_first[first + i] != beats_due[i])
        fail($sformatf("%s: set %0d of zone %0d has beat 0 in cycle %0d, due for zone %0d in cycle %0d", name, i,
                       set_log_zone[first + i], set_log_first[first + i], zones_due[i], beats_due[i]));
    end
    if (verbose)
      $display("TRACE cycle %0d: %s, held select from cycle %0d, zones %0d, %0d and %0d", clk_cycle, name, u, zone_x,
               zone_a, zone_b);
  endtask

  // Outcome of an APB access near a clk reset pulse, from where the pulse lies
  // against the edge at which the bridge passed the request on (edge A). The
  // request reaches the clk logic's state machine at the third or fourth clk
  // edge after A, and the logic is released at the fourth or fifth edge after
  // rst_n rises, so a request passed one clk cycle or less after the pin rose
  // is still high at the release, and one passed five or more cycles after it
  // is seen only afterwards.
  typedef enum int {NEAR_NORMAL, NEAR_ERROR, NEAR_FREE, NEAR_PENDING} near_reset_t;

  function automatic near_reset_t near_reset_case();
    if (!apb_take_known) return NEAR_FREE;
    if (clk_reset_fall_time > apb_take_time) return NEAR_PENDING;
    if (apb_take_cycle >= clk_reset_rise_cycle + 5) return NEAR_NORMAL;
    if (apb_take_cycle <= clk_reset_rise_cycle + 1) return NEAR_ERROR;
    return NEAR_FREE;
  endfunction

  // An APB write with a rst_n pulse placed against its setup phase: the pin
  // falls offset_ns after the edge that ends the setup phase (negative for a
  // pulse inside it), then at phase_ps after the next falling clk edge.
  task automatic straddled_write(input logic [11:0] address, input logic [31:0] data, input bit launch_at_edge,
                                 input real offset_ns, input int phase_ps, input int cycles,
                                 input near_reset_t intended, output bit error, output near_reset_t outcome);
    logic [31:0] rdata;
    bit aborted;
    fork
      apb_raw(1, address, data, 4'hF, rdata, error, aborted, null, launch_at_edge);
      begin
        if (launch_at_edge) @(posedge apb_clk);
        else @(negedge apb_clk);
        #((launch_at_edge ? apb_period : apb_period / 2) + offset_ns);
        pulse_rst(phase_ps, cycles);
      end
    join
    outcome = near_reset_case();
    if (aborted) fail("APB access across rst_n cut off");
    if (outcome != intended)
      fail($sformatf("pulse against the write to %h gave case %s, meant %s (request passed at clk edge %0d, rst_n low %0d..%0d)",
                     address, outcome.name(), intended.name(), apb_take_cycle, clk_reset_fall_cycle, clk_reset_rise_cycle));
    if (outcome == NEAR_NORMAL && error) fail($sformatf("write to %h after a whole rst_n pulse answered pslverr", address));
    if (outcome == NEAR_ERROR && !error) fail($sformatf("write to %h passed on in a rst_n pulse completed without pslverr", address));
    if (verbose)
      $display("TRACE cycle %0d: write to %h near rst_n, %s, answered pslverr %b", clk_cycle, address, outcome.name(), error);
  endtask

  // TRIM written near a pulse holds the new value only if the write completed
  // after the reset; a write pending as the reset started is undone by it.
  task automatic trim_near_reset(input bit launch_at_edge, input real offset_ns, input int phase_ps, input int cycles,
                                 input near_reset_t intended);
    bit error;
    near_reset_t outcome;
    int value;
    value = traffic.range(1, 65535);
    straddled_write(REG_TRIM, 32'(value), launch_at_edge, offset_ns, phase_ps, cycles, intended, error, outcome);
    if (!error && outcome != NEAR_PENDING) model.trim = value;
    apb_check(REG_TRIM);
    apb_check(REG_STEP);
    apb_check(REG_EQ_LAG);
  endtask

  // rst_n swept across the service of one read
  localparam real SWEEP_FIRST_NS = -1.5;
  localparam real SWEEP_STEP_NS = 0.17;
  localparam int SWEEP_STEPS = 212;
  localparam real SWEEP_RISE_NS = 29.0;
  localparam real SWEEP_PULSE_NS = 4.5;

  int sweep_normal = 0;
  int sweep_error = 0;
  int sweep_either = 0;
  real sweep_normal_first = 1.0e9;
  real sweep_error_last = -1.0e9;

  // The access that prepares the next read also follows the last one: it
  // sets TARGET, or COEF_ADDR to a random coefficient. Its setup phase starts
  // in the second apb_clk cycle after the last read's apb_pready cycle, so
  // the bridge takes it at the end of the third, and apb_pready rises three
  // cycles later. The reset pulse has ended early enough that the access
  // must complete normally.
  task automatic sweep_prepare(input bit coefficient, input real last_ready_edge, input real last_rise);
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] rdata;
    bit error;
    bit aborted;
    real ready_edge;
    real earliest;
    bit either;
    if (coefficient) begin
      address = REG_COEF_ADDR;
      value = (32'(traffic.range(0, ZONES - 1)) << 8) | 32'(traffic.range(0, SET_COEFS - 1));
    end else begin
      address = REG_TARGET;
      value = 32'(traffic.range(1, 511)) | (32'(traffic.range(0, 4)) << 16);
    end
    apb_raw(1, address, value, 4'hF, rdata, error, aborted);
    if (aborted) begin
      fail($sformatf("write to %h after a read across rst_n cut off", address));
      return;
    end
    ready_edge = apb_ready_time - apb_period;
    either = 0;
    if (last_ready_edge > 0.0) begin
      earliest = last_ready_edge + real'(NEXT_TAKE_CYCLES + 1 + ACCESS_WAITS) * apb_period;
      if (ready_edge < earliest - 0.01)
        fail($sformatf("write to %h after a read across rst_n completed %0.2f ns after that read's apb_pready, not before %0.2f ns",
                       address, ready_edge - last_ready_edge, earliest - last_ready_edge));
      either = apb_setup_time < edge_after(1, last_rise, 1) + apb_period;
    end
    if (error && !either)
      fail($sformatf("write to %h set up %0.2f ns after rst_n rose answered pslverr", address, apb_setup_time - last_rise));
    if (!error && ready_edge > apb_take_time + real'(ACCESS_WAITS) * apb_period + 0.01)
      fail($sformatf("write to %h completed %0.2f ns after it was taken", address, ready_edge - apb_take_time));
    if (!error) model.apply_write(address, value, 4'hF);
  endtask

  // A read whose setup phase starts just after an apb_clk edge is passed on at
  // the next edge, T, and rst_n falls offset_ns after T. The clk logic raises
  // the acknowledge at clk edge ack_edge after T, or one edge later, and its
  // reset starts at the fourth or fifth clk edge after the fall. The read
  // completes normally, at the edge it has without the reset, when the
  // acknowledge comes first at every count of the two. It completes with
  // pslverr, from the third apb_clk edge after the clk logic's release (the
  // fourth when the first lies within a clk cycle of it), when the reset comes
  // first at every count. Otherwise either outcome is correct, but always a
  // whole one.
  task automatic read_reset_step(input bit coefficient, input real offset_ns, output real ready_edge,
                                 output real rise_time);
    logic [11:0] address;
    logic [31:0] rdata;
    logic [31:0] expected;
    bit error;
    bit aborted;
    int entry;
    int index;
    int ack_edge;
    real fall_time;
    real take;
    real ack_first;
    real ack_last;
    real reset_first;
    real reset_last;
    real release_edge;
    real normal_edge;
    bit normal_due;
    bit error_due;
    bit error_edge;
    string name;

    address = coefficient ? REG_COEF_DATA : REG_TARGET;
    name = coefficient ? "COEF_DATA" : "TARGET";
    ack_edge = coefficient ? COEF_ACK_EDGE : REGISTER_ACK_EDGE;
    entry = model.coef_entry;
    index = model.coef_index;
    expected = coefficient ? 32'(model.mem[entry][index]) : model.register_image(REG_TARGET);
    rise_time = 0.0;
    fork
      apb_raw(0, address, 0, 0, rdata, error, aborted, null, 1);
      begin
        @(posedge apb_clk);
        #(apb_period + offset_ns);
        rst_n = 0;
        fall_time = $realtime;
        rise_time = fall_time - offset_ns + SWEEP_RISE_NS;
        if (rise_time < fall_time + SWEEP_PULSE_NS) rise_time = fall_time + SWEEP_PULSE_NS;
        #(rise_time - fall_time);
        rst_n = 1;
      end
    join
    ready_edge = apb_ready_time - apb_period;
    if (aborted) begin
      fail($sformatf("%s read across rst_n cut off", name));
      return;
    end
    take = apb_take_time;
    if (!apb_take_idle) fail($sformatf("%s read across rst_n was not taken by an idle bridge", name));

    ack_first = edge_after(0, take, ack_edge);
    ack_last = edge_after(0, take, ack_edge + 1);
    reset_first = edge_after(0, fall_time, RESET_START_EDGE);
    reset_last = edge_after(0, fall_time, RESET_START_EDGE + 1);
    normal_due = ack_last < reset_first - 0.0001;
    error_due = ack_first > reset_last - 0.0001;
    normal_edge = take + real'(ACCESS_WAITS) * apb_period;
    error_edge = 0;
    for (int late = 0; late <= 1; late++) begin
      release_edge = edge_after(0, rise_time, RESET_RELEASE_EDGE + late);
      if (ready_edge > edge_after(1, release_edge, ERROR_READY_EDGE) - 0.01 &&
          ready_edge < edge_after(1, release_edge, ERROR_READY_EDGE) + 0.01)
        error_edge = 1;
      if (edge_after(1, release_edge, 1) - release_edge < clk_period + 0.0001 &&
          ready_edge > edge_after(1, release_edge, ERROR_READY_EDGE + 1) - 0.01 &&
          ready_edge < edge_after(1, release_edge, ERROR_READY_EDGE + 1) + 0.01)
        error_edge = 1;
    end

    if (!normal_due && !error_due) sweep_either++;
    if (error === 0 && ready_edge > normal_edge - 0.01 && ready_edge < normal_edge + 0.01) begin
      sweep_normal++;
      if (fall_time - ack_first < sweep_normal_first) sweep_normal_first = fall_time - ack_first;
      if (error_due)
        fail($sformatf("%s read completed normally with rst_n falling %0.2f ns after it was passed on, acknowledge edge %0.2f ns after the reset started",
                       name, offset_ns, ack_first - reset_last));
      if (coefficient) begin
        if (rdata !== 32'(sext(rdata, 10)) || !model.coefficient_matches(entry, index, sext(rdata, 10)))
          fail($sformatf("COEF_DATA read with rst_n falling %0.2f ns after it was passed on gave %h, entry %0d coefficient %0d is %0d",
                         offset_ns, rdata, entry, index, sext(expected, 10)));
      end else if (rdata !== expected) begin
        fail($sformatf("TARGET read with rst_n falling %0.2f ns after it was passed on gave %h, expected %h", offset_ns,
                       rdata, expected));
      end
    end else if (error === 1 && error_edge) begin
      sweep_error++;
      if (fall_time - ack_first > sweep_error_last) sweep_error_last = fall_time - ack_first;
      if (normal_due)
        fail($sformatf("%s read answered pslverr with rst_n falling %0.2f ns after it was passed on, its acknowledge due %0.2f ns before the reset",
                       name, offset_ns, reset_first - ack_last));
    end else begin
      fail($sformatf("%s read with rst_n falling %0.2f ns after it was passed on: pslverr %b with apb_pready %0.2f ns after it was passed on (%0.2f ns after rst_n rose)",
                     name, offset_ns, error, ready_edge - take, ready_edge - rise_time));
    end
    if (verbose)
      $display("TRACE cycle %0d: %s read, rst_n falls %0.2f ns after T (%0.2f clk cycles after the acknowledge edge, %0.0f ps after a clk edge, T %0.0f ps after one), pslverr %b, apb_pready at T + %0.2f ns%s%s",
               clk_cycle, name, offset_ns, (fall_time - ack_first) / clk_period,
               1000.0 * (fall_time - (edge_after(0, fall_time, 1) - clk_period)),
               1000.0 * (take - (edge_after(0, take, 1) - clk_period)), error, ready_edge - take,
               normal_due ? ", normal due" : "", error_due ? ", error due" : "");
  endtask

  // A read of TARGET, or of a coefficient, with the fall of rst_n placed at
  // every step from just before the request is passed on to after apb_pready,
  // and the access after each one timed
  task automatic read_reset_sweep(bit coefficient);
    real ready_edge;
    real rise_time;
    ready_edge = -1.0;
    rise_time = 0.0;
    sweep_normal = 0;
    sweep_error = 0;
    sweep_either = 0;
    sweep_normal_first = 1.0e9;
    sweep_error_last = -1.0e9;
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      sweep_prepare(coefficient, ready_edge, rise_time);
      wait_apb(2);
      read_reset_step(coefficient, SWEEP_FIRST_NS + real'(step) * SWEEP_STEP_NS, ready_edge, rise_time);
    end
    sweep_prepare(coefficient, ready_edge, rise_time);
    $display("NOTE %0d %s reads across rst_n: %0d normal, %0d with pslverr, %0d where either was correct; normal from a fall %0.2f ns, pslverr up to a fall %0.2f ns after the first acknowledge edge",
             SWEEP_STEPS, coefficient ? "COEF_DATA" : "TARGET", sweep_normal, sweep_error, sweep_either,
             sweep_normal_first, sweep_error_last);
  endtask

  task automatic wait_apb(int cycles);
    repeat (cycles) @(posedge apb_clk);
  endtask

  task automatic read_some(int entry);
    apb_write(REG_COEF_ADDR, 32'(entry) << 8);
    for (int i = 0; i < 4; i++) apb_check(REG_COEF_DATA);
    apb_write(REG_COEF_ADDR, (32'(entry) << 8) | TARGET_BASE);
    for (int j = 0; j < TARGET_TAPS; j++) apb_check(REG_COEF_DATA);
  endtask

  // A reset just after a restart pair has passed eq_x must leave no restart
  // mark behind that starts the next select's first window early. Where the
  // capture unit keeps the mark follows the cycles since the last release, so
  // the first pulse ends one cycle later in each round.
  task automatic restart_across_reset(int zone, int round);
    int loads;
    wait_clk(80);
    do @(negedge apb_clk); while (apb_cycle % 2 != 0);
    fork
      begin
        wait_clk(2 + round);
        pulse_rst(170, 4);
      end
      begin
        wait_apb(4);
        apb_write(REG_COEF_SETTLE, 15);
      end
    join

    // reset as the select's access completes, after its restart pair
    loads = loads_seen;
    fork
      select_zone(zone);
      begin
        @(posedge apb_pready);
        pulse_rst(170, 4);
      end
    join
    if (loads_seen != loads + 1 || clk_reset_fall_cycle <= model.restart_pair + X_FWD)
      fail($sformatf("round %0d: rst_n fell at cycle %0d, before the restart pair reached eq_x", round,
                     clk_reset_fall_cycle));

    // The select after the reset restarts before the refilled delay line
    // could hand on a mark from before it.
    wait_apb(2);
    select_zone(zone);
    wait_updates(1);
  endtask

  task automatic test_reset_clk();
    bit error;
    bit aborted;
    near_reset_t outcome;
    bit near_launch[5] = '{0, 1, 1, 1, 0};
    real near_offset[5] = '{0.0, -9.6, -1.9, 0.8, 0.0};
    int near_phase[5] = '{370, 150, 200, 90, 520};
    int near_cycles[5] = '{3, 3, 4, 3, 5};
    near_reset_t near_case[5] = '{NEAR_NORMAL, NEAR_NORMAL, NEAR_ERROR, NEAR_PENDING, NEAR_NORMAL};
    logic [31:0] rdata;
    int value;
    start_up();
    fill_every_entry();
    fill_entry(17);
    fill_entry(3);
    select_every_zone();
    set_step(9, 7);
    select_zone(17);
    wait_updates(1);

    // Long pulse against a coefficient write that follows its address write
    // closely, so that the bridge passes it on one cycle after its setup
    // phase, while the clk logic is already in reset: no effect.
    wait_position(700, 800);
    apb_write(REG_COEF_ADDR, (32'd40 << 8) | 24);
    value = traffic.range(-500, 500);
    straddled_write(REG_COEF_DATA, 32'(value), 0, 0.0, 110, 80, NEAR_ERROR, error, outcome);
    if (apb_take_cycle < clk_reset_fall_cycle + 2) fail("coefficient write passed on before the pulse was seen");
    apb_check(REG_TRIM);
    apb_check(REG_STEP);
    apb_check(REG_ZONE);
    apb_write(REG_COEF_ADDR, (32'd40 << 8) | 24);
    apb_check(REG_COEF_DATA);

    // long pulse with a coefficient write pending across it: either outcome
    apb_write(REG_COEF_ADDR, (32'd40 << 8) | 25);
    wait_apb(4);
    value = traffic.range(-500, 500);
    straddled_write(REG_COEF_DATA, 32'(value), 1, 1.2, 60, 40, NEAR_PENDING, error, outcome);
    if (!error) model.mem[40][25] = value;
    else if (model.mem[40][25] != value) model.make_ambiguous_word(40, 25, value);
    apb_write(REG_COEF_ADDR, (32'd40 << 8) | 25);
    apb_check(REG_COEF_DATA);

    // accesses that start during the reset and in the first apb_clk cycle after it
    fork
      pulse_rst(300, 60);
      begin
        wait (rst_n === 0);
        apb_raw(1, REG_TRIM, 32'h0000_2B71, 4'hF, rdata, error, aborted);
        if (!error) model.trim = 32'h2B71;
        wait (rst_n === 1);
        value = traffic.range(1, 65535);
        apb_raw(1, REG_TRIM, 32'(value), 4'hF, rdata, error, aborted);
        if (!error) model.trim = value;
      end
    join
    if (aborted) fail("APB access near rst_n cut off");
    apb_check(REG_TRIM);

    // Short pulses on a TRIM write: after the setup phase but before a
    // closely following access is passed on, inside the setup phase, across
    // its end, and after the request was passed on.
    for (int i = 0; i < 5; i++) begin
      if (near_launch[i]) wait_apb(4);
      else apb_write(REG_EQ_LAG, 12);
      trim_near_reset(near_launch[i], near_offset[i], near_phase[i], near_cycles[i], near_case[i]);
    end

    // reads with rst_n falling at every point of their service
    read_reset_sweep(0);
    read_reset_sweep(1);

    // reset while an update is on eq_coef, then a select of the same zone
    apb_write(REG_EQ_LAG, 12);
    set_step(9, 7);
    select_zone(17);
    wait_updates(1);
    forever begin
      @(negedge clk);
      if (eq_coef_valid === 1 && model.expected.size() > 0)
        if (!model.expected[0].is_load) break;
    end
    pulse_rst(520, 6);
    wait_clk(60);
    set_step(9, 7);
    select_zone(17);
    wait_updates(1);

    // resets at further phases in mid-window
    wait_position(300, 400);
    pulse_rst(40, 4);
    wait_clk(200);
    pulse_rst(250, 9);
    wait_clk(100);
    set_step(9, 7);
    select_zone(3);
    wait_updates(1);
    wait_position(400, 1200);
    check_counters();

    // all entries, with the set invalid so that nothing moves
    pulse_rst(170, 20);
    wait_clk(40);
    read_entry(17);
    select_every_zone();

    // resets just after a restart, at each place of the restart since the
    // previous release
    for (int round = 0; round < 21; round++) restart_across_reset(17, round);
  endtask

  task automatic test_reset_apb();
    logic [31:0] rdata;
    bit error;
    bit aborted;
    int first_ready_edge;
    start_up();
    fill_entry(11);
    set_step(9, 7);
    apb_write(REG_TARGET, 32'h0002_00F0);
    select_zone(11);
    wait_updates(1);

    // a coefficient read waiting behind the update, cut by the APB reset
    for (int round = 0; round < 2; round++) begin
      int windows;
      windows = model.updates_in_run;
      apb_write(REG_COEF_ADDR, 32'd11 << 8);
      while (model.updates_in_run == windows) @(negedge clk);
      fork
        apb_raw(0, REG_COEF_DATA, 0, 0, rdata, error, aborted);
        begin
          repeat (2) @(posedge apb_clk);
          #3.3 apb_rst_n = 0;
          repeat (2) @(posedge apb_clk);
          #4.1 apb_rst_n = 1;
        end
      join
      if (!aborted) fail("APB read completed across apb_rst_n");
      if (apb_pready !== 0) fail("apb_pready high in APB reset");
      // the index moved on only if the request had reached the clk logic
      if (round == 0) begin
        apb_check(REG_TARGET);
        apb_check(REG_STEP);
      end else begin
        apb_write(REG_TRIM, 32'h0000_5A3C);
        apb_check(REG_TRIM);
      end
      wait_updates(1);
      wait_position(400, 500);
      read_some(11);
    end

    // a register write cut by the APB reset takes effect or not
    wait_position(500, 600);
    fork
      apb_raw(1, REG_TRIM, 32'h0000_0BEE, 4'hF, rdata, error, aborted);
      begin
        @(posedge apb_clk);
        #6.1 apb_rst_n = 0;
        repeat (3) @(posedge apb_clk);
        #1.7 apb_rst_n = 1;
      end
    join
    apb_raw(0, REG_TRIM, 0, 0, rdata, error, aborted);
    if (error || aborted || !(rdata == 32'h0000_0BEE || rdata == 32'h0000_5A3C))
      fail($sformatf("TRIM reads %h after a write cut by apb_rst_n", rdata));
    model.trim = int'(rdata);

    // Reset while idle, then a read whose setup phase starts in the first
    // cycle after the pin rises. The pin rises 2.9 ns after an edge, so the
    // logic is released at the second edge and apb_pready is due at the eighth.
    wait_clk(40);
    wait_apb(4);
    apb_rst_n = 0;
    repeat (4) @(posedge apb_clk);
    if (apb_pready !== 0) fail("apb_pready high in APB reset");
    #2.9 apb_rst_n = 1;
    apb_check(REG_ID);
    first_ready_edge = int'($ceil((apb_ready_time - apb_period - apb_release_time) / apb_period));
    if (first_ready_edge != FIRST_ACCESS_READY_EDGE)
      fail($sformatf("first access after apb_rst_n: apb_pready at edge %0d after the pin rose, due at edge %0d",
                     first_ready_edge, FIRST_ACCESS_READY_EDGE));
    wait_updates(1);
    wait_position(400, 1200);
    check_counters();
  endtask

  task automatic test_reset_axi();
    start_up();
    fill_entry(21);
    set_step(9, 7);
    axi_send_percent = 100;
    axi_ready_percent = 100;
    select_zone(21);
    repeat (400) @(negedge axi_clk);

    // long reset with the managers still offering beats
    #0.37 axi_rst_n = 0;
    repeat (20) @(posedge axi_clk);
    #0.61 axi_rst_n = 1;
    repeat (300) @(negedge axi_clk);

    // short reset, then new beats offered in the first cycle after it
    axi_hold_in_reset = 0;
    @(negedge axi_clk);
    #0.2 axi_rst_n = 0;
    axi_send_percent = 0;
    repeat (3) @(posedge axi_clk);
    #0.1 axi_rst_n = 1;
    @(negedge axi_clk);
    axi_send_percent = 100;
    repeat (300) @(negedge axi_clk);
    axi_hold_in_reset = 1;
    wait_updates(2);
    axi_send_percent = 0;
    repeat (20) @(negedge axi_clk);
    $display("FIGURE axi_latency_cycles %0d", latency_max);
    wait_position(400, 1200);
    check_counters();
  endtask

  // A COEF_DATA write of the active entry that reaches the clk logic at a
  // given pair of the window's last eight. From the last four pairs on, the
  // update has priority: it is sent and counted, the drain's pairs are lost,
  // and the write lands after the write-through and then makes the set
  // invalid. Before them, the write lands first and the window is discarded.
  task automatic window_end_write(int zone, int pair);
    longint window_start;
    longint acts;
    longint windows;
    longint lost;
    longint update_last;
    int updates;
    int value;
    bit waits;
    logic [31:0] rdata;
    bit error;
    bit aborted;

    if (model.state == ADAPT_INVALID) begin
      select_zone(zone);
      wait_active();
    end
    apb_write(REG_COEF_ADDR, (32'(zone) << 8) | 32'd7);
    wait_position(WINDOW - 150, WINDOW - 140);
    window_start = model.restart_pair + longint'(model.window_index) * PERIOD_PAIRS;
    acts = window_start + pair + model.eq_lag + DETECTOR_LAG;
    update_last = window_start + DRAIN_END_PAIR + model.eq_lag + DETECTOR_LAG + SET_COEFS + UPDATE_CYCLES + BEATS;
    windows = model.windows_done;
    lost = model.lost_pairs;
    updates = updates_seen;
    value = -300 - 25 * (pair - WINDOW + 8);
    waits = pair >= WINDOW - UPDATE_PRIORITY_PAIRS;

    align_apb(acts - WRITE_ACT_EDGE);
    if (waits) begin
      apb_raw(1, REG_COEF_DATA, 32'(value), 4'hF, rdata, error, aborted);
      if (aborted || error) fail($sformatf("COEF_DATA write at window pair %0d answered pslverr %b", pair, error));
      model.write_coefficient(32'(value), 4'hF);
    end else begin
      apb_write(REG_COEF_DATA, 32'(value));
    end
    if (apb_take_cycle != acts - WRITE_ACT_EDGE)
      fail($sformatf("COEF_DATA write meant for window pair %0d was passed on at cycle %0d, not %0d", pair,
                     apb_take_cycle, acts - WRITE_ACT_EDGE));

    // the update, sent before the write completed, or never
    if (waits && updates_seen != updates + 1)
      fail($sformatf("COEF_DATA write at window pair %0d completed with %0d updates sent, one due first", pair,
                     updates_seen - updates));
    while (clk_cycle < update_last + 20) @(negedge clk);
    if (updates_seen != updates + (waits ? 1 : 0))
      fail($sformatf("COEF_DATA write at window pair %0d: %0d updates sent, %0d due", pair, updates_seen - updates,
                     waits ? 1 : 0));

    // counters, the word and the set's state
    apb_read(REG_WINDOWS, rdata);
    if (rdata !== 32'(windows + (waits ? 1 : 0)))
      fail($sformatf("COEF_DATA write at window pair %0d: WINDOWS went from %0d to %0d", pair, windows, rdata));
    apb_read(REG_LOST_PAIRS, rdata);
    if (rdata !== 32'(lost + (waits ? DRAIN_PAIRS : 0)))
      fail($sformatf("COEF_DATA write at window pair %0d: LOST_PAIRS went from %0d to %0d", pair, lost, rdata));
    apb_read(REG_ZONE, rdata);
    if (rdata[8] !== 1'b0) fail($sformatf("COEF_DATA write at window pair %0d left the set valid", pair));
    apb_write(REG_COEF_ADDR, (32'(zone) << 8) | 32'd7);
    apb_read(REG_COEF_DATA, rdata);
    if (sext(rdata, 10) != value)
      fail($sformatf("COEF_DATA write at window pair %0d: the entry holds %0d, written %0d", pair, sext(rdata, 10), value));
    if (verbose)
      $display("TRACE cycle %0d: COEF_DATA write at window pair %0d, %0d updates, passed on at %0d", clk_cycle, pair,
               updates_seen - updates, apb_take_cycle);
  endtask

  task automatic test_drain_edges();
    start_up();
    fill_entry(20, 1);
    set_step(2, 31);
    apb_write(REG_CTX_LO, 32'h6D5A_B1E7);
    model.mode = STIM_EDGES;
    select_zone(20);
    wait_updates(3);

    // target gradients over several windows
    wait_position(500, 600);
    model.mode = STIM_RANDOM;
    set_step(8, 5);
    wait_updates(4);
    wait_position(400, 1200);
    check_counters();

    // writes of the active entry in the window's last eight pairs, then a
    // whole period in which the invalid set sends nothing
    for (int pair = WINDOW - 8; pair < WINDOW && errors + model.errors == 0; pair++) window_end_write(20, pair);
    wait_clk(PERIOD_PAIRS + 200);
    check_counters();
  endtask

  task automatic test_marginal_step();
    start_up();
    fill_entry(30);
    set_step(0, 0);
    model.mode = STIM_MARGINAL;
    select_zone(30);
    wait_updates(1);
    wait_position(600, 700);
    apb_check(REG_STATUS);
    if (!model.norm_floor) fail("stimulus never drove the main tap below the floor");
    apb_write(REG_STATUS, 1);
    apb_check(REG_STATUS);

    // saturated products: x = -64 against e_w = -512
    model.mode = STIM_SATURATE;
    set_step(8, 6);
    wait_updates(3);
    model.mode = STIM_RANDOM;
    wait_position(600, 700);
    apb_write(REG_STATUS, 1);
    apb_check(REG_STATUS);
    wait_updates(1);
    wait_position(400, 1200);
    check_counters();
  endtask

  task automatic test_axi_stalls();
    start_up();
    axi_send_percent = 70;
    axi_ready_percent = 60;
    axi_long_stalls = 1;
    repeat (3000) @(negedge axi_clk);
    axi_ready_percent = 100;
    axi_send_percent = 100;
    axi_long_stalls = 0;
    repeat (200) @(negedge axi_clk);
    axi_send_percent = 0;
    repeat (40) @(negedge axi_clk);
    for (int ch = 0; ch < CHANNELS; ch++)
      if (flight_count[ch] != 0 || beats_in[ch] != beats_out[ch])
        fail($sformatf("%s: %0d beats in, %0d out", CHANNEL_NAME[ch], beats_in[ch], beats_out[ch]));
    $display("FIGURE axi_latency_cycles %0d", latency_min);
  endtask

  // Held selects at every settle value. Each case puts a select behind an
  // update, so that its beat 0 comes four cycles after the update's last beat,
  // and passes a second ZONE write on at a cycle placed against those beats.
  // The write acts before the first select ends and cancels its restart, or
  // after the restart inside the first select's clearing and is held, or just
  // after the clearing, before the earlier restart pair reaches the det
  // register. The second zone's first window must start at its own restart
  // pair in each case.
  typedef enum int {CANCELS_RESTART, HELD_AFTER_RESTART, AFTER_CLEARING} held_form_t;

  localparam int HELD_FORMS = 3;
  localparam string HELD_FORM_NAME[HELD_FORMS] = '{"acting before the first select ends",
                                                   "acting after its restart, inside its clearing",
                                                   "acting after its clearing"};

  int held_zones[3] = '{6, 13, 22};
  int held_active = 0;
  bit held_covered[HELD_FORMS][SETTLE_MAX + 1];
  bit held_window_seen[HELD_FORMS][SETTLE_MAX + 1];
  longint held_window_shift[HELD_FORMS][SETTLE_MAX + 1];
  bit first_window_due = 0;
  int first_window_settle = 0;
  held_form_t first_window_form;
  int first_window_zone = 0;
  longint first_window_restart = 0;
  longint first_window_earlier = 0;
  int first_windows_checked = 0;

  // The bridge passes an access on at the apb_clk edge that ends its setup
  // phase. To have that edge fall in the middle of a given clk cycle, one low
  // phase of apb_clk two cycles ahead is stretched, once the bridge is idle.
  task automatic align_apb(longint cycle);
    real hold;
    forever begin
      @(posedge apb_clk);
      hold = clk_edge_time + (real'(cycle - clk_cycle) + 0.5) * clk_period - $realtime - 2.0 * apb_period;
      if (hold < 0.0) begin
        fail($sformatf("no apb_clk edge can be moved into clk cycle %0d", cycle));
        return;
      end
      if (hold < apb_period && $realtime >= apb_ready_time + 3.0 * apb_period) break;
    end
    apb_hold_ns = hold;
    @(posedge apb_clk);
  endtask

  // The update after the held zone's first window ends as far from its due
  // cycle as that window's start lies from the zone's restart pair.
  task automatic check_first_window();
    longint start;
    if (!first_window_due) return;
    first_window_due = 0;
    if (last_update_window != 0) begin
      fail($sformatf("zone %0d: the last update was of window %0d, not of its first window", first_window_zone,
                     last_update_window));
      return;
    end
    start = first_window_restart + last_update_shift;
    held_window_seen[first_window_form][first_window_settle] = 1;
    held_window_shift[first_window_form][first_window_settle] = last_update_shift;
    if (start != first_window_restart)
      fail($sformatf("zone %0d: first window started at pair %0d, its own restart pair is %0d%s", first_window_zone,
                     start, first_window_restart,
                     start == first_window_earlier ? " (the earlier select's restart pair)" : ""));
    else
      first_windows_checked++;
  endtask

  task automatic held_case(int settle, held_form_t form);
    int first_zone;
    int second_zone;
    int loads;
    int guard;
    longint update_beat;
    longint first_beat;
    longint select_end;
    longint clear_end;
    longint low;
    longint high;
    longint passed;
    longint acts;
    longint first_restart;
    bit occurred;

    first_zone = held_zones[(held_active + 1) % 3];
    second_zone = held_zones[(held_active + 2) % 3];
    held_active = (held_active + 2) % 3;

    // settle time, in mid-window
    wait_position(400, 500);
    if (model.coef_settle != settle) apb_write(REG_COEF_SETTLE, 32'(settle));

    // first select, behind the update of the window that has just ended
    wait_position(WINDOW + 1, WINDOW + 3);
    update_beat = -1;
    foreach (model.expected[i])
      if (!model.expected[i].is_load) update_beat = model.expected[i].last_beat_due;
    if (update_beat < 0) begin
      fail("no update runs behind the window");
      return;
    end
    loads = loads_seen;
    select_zone(first_zone);

    // second write, passed on at a cycle where it acts inside the form's span
    first_beat = update_beat + SELECT_AFTER_UPDATE;
    select_end = first_beat + BEATS - 1 + settle;
    clear_end = first_beat - SELECT_START_TO_BEAT + SELECT_CLEAR_CYCLES;
    case (form)
      // after the set is loaded, before the select ends
      CANCELS_RESTART: begin
        low = first_beat - SELECT_ACT_EDGE;
        high = select_end - SELECT_ACT_EDGE - 2;
      end
      // after the select ends, early enough to be held by the clearing
      HELD_AFTER_RESTART: begin
        low = select_end - SELECT_ACT_EDGE;
        high = first_beat + SELECT_HELD_GAP - SELECT_EDGE_RUNNING - 1;
      end
      // just after the clearing
      default: begin
        low = clear_end + 1 - SELECT_ACT_EDGE;
        high = low + 2;
      end
    endcase
    align_apb((low + high) / 2);
    select_zone(second_zone);
    passed = apb_take_cycle;

    guard = 0;
    while (loads_seen < loads + 2 && guard < 1000) begin
      @(negedge clk);
      guard++;
    end
    if (loads_seen < loads + 2) begin
      fail($sformatf("settle %0d: %0d of the two selects sent their sets", settle, loads_seen - loads));
      return;
    end
    check_first_window();

    // The form is judged from the beats seen. The write acts at edge
    // SELECT_ACT_EDGE after it is passed on, or one edge later, and the
    // earlier restart pair reaches the det register EQ_LAG + 104 cycles after
    // its capture.
    first_beat = earlier_load_first_beat;
    select_end = first_beat + BEATS - 1 + settle;
    clear_end = first_beat - SELECT_START_TO_BEAT + SELECT_CLEAR_CYCLES;
    first_restart = select_end - X_FWD;
    acts = passed + SELECT_ACT_EDGE;
    case (form)
      CANCELS_RESTART: occurred = acts >= first_beat && acts + 1 < select_end && last_load_held;
      HELD_AFTER_RESTART: occurred = acts >= select_end && acts + 1 <= clear_end && last_load_held;
      default: occurred = acts > clear_end && acts + 1 < first_restart + model.eq_lag + DETECTOR_LAG && !last_load_held;
    endcase
    held_covered[form][settle] = occurred;
    if (!occurred)
      fail($sformatf("settle %0d: the second ZONE write, passed on at cycle %0d, was not %s (first select's beat 0 at %0d, %sheld)",
                     settle, passed, HELD_FORM_NAME[form], first_beat, last_load_held ? "" : "not "));
    if (verbose)
      $display("TRACE cycle %0d: settle %0d, write passed on at %0d, earlier beat 0 at %0d, %s", clk_cycle, settle,
               passed, first_beat, HELD_FORM_NAME[form]);

    first_window_due = 1;
    first_window_settle = settle;
    first_window_form = form;
    first_window_zone = second_zone;
    first_window_restart = model.restart_pair;
    first_window_earlier = first_restart;
  endtask

  task automatic test_held_select();
    int first_settle;
    int last_settle;
    int cases;
    first_settle = 1;
    last_settle = SETTLE_MAX;
    if (held_settle_given) begin
      first_settle = held_settle;
      last_settle = held_settle;
    end
    if (first_settle < 1 || last_settle > SETTLE_MAX) begin
      fail($sformatf("no settle value %0d", held_settle));
      return;
    end
    start_up();
    set_step(9, 7);
    foreach (held_zones[i]) fill_entry(held_zones[i]);
    select_zone(held_zones[0]);
    wait_active();
    for (int settle = first_settle; settle <= last_settle; settle++)
      for (int form = 0; form < HELD_FORMS; form++) held_case(settle, held_form_t'(form));
    wait_updates(1);
    check_first_window();
    wait_position(400, 1200);
    check_counters();

    cases = 0;
    for (int form = 0; form < HELD_FORMS; form++) begin
      string shifted;
      shifted = "";
      for (int settle = first_settle; settle <= last_settle; settle++) begin
        if (held_covered[form][settle]) cases++;
        else fail($sformatf("settle %0d: no second ZONE write %s", settle, HELD_FORM_NAME[form]));
        if (!held_window_seen[form][settle]) fail($sformatf("settle %0d: the first window after the write %s was not seen",
                                                            settle, HELD_FORM_NAME[form]));
        else if (held_window_shift[form][settle] != 0)
          shifted = {shifted, $sformatf(" %0d (%0d)", settle, held_window_shift[form][settle])};
      end
      if (shifted != "")
        $display("NOTE write %s: first window away from its own restart pair at settle (pairs):%s", HELD_FORM_NAME[form],
                 shifted);
    end
    $display("NOTE held selects at settle %0d to %0d: %0d of %0d cases occurred, %0d first windows at their own restart pairs",
             first_settle, last_settle, cases, HELD_FORMS * (last_settle - first_settle + 1), first_windows_checked);
  endtask

  // run
  initial begin
    longint unsigned seed = 1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    held_settle_given = $value$plusargs("held_settle=%d", held_settle) != 0;
    verbose = $test$plusargs("verbose");
    traffic = new(seed * 7919 + 17);
    model = new(seed);
    case (test_name)
      "workload": test_workload();
      "preamble_2t": test_preamble();
      "eq_lag_4": test_eq_lag(4);
      "eq_lag_15": test_eq_lag(15);
      "zone_change": test_zone_change();
      "reset_clk": test_reset_clk();
      "reset_apb": test_reset_apb();
      "reset_axi": test_reset_axi();
      "drain_edges": test_drain_edges();
      "marginal_step": test_marginal_step();
      "axi_stalls": test_axi_stalls();
      "held_select": test_held_select();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_clk(20);
    if (model.expected.size() > 0)
      fail($sformatf("%0d sets still expected at the end, first %s", model.expected.size(),
                     model.expected[0].describe()));
    errors += model.errors;
    if (updates_seen > 0)
      $display("NOTE updates' last beats %0d to %0d cycles after the cycle that the specification gives",
               update_late_min, update_late_max);
    if (selects_timed > 0)
      $display("NOTE %0d selects timed: beat 0 at edge %0d to %0d after the write was passed on, at most %0.2f ns after an idle bridge's setup phase started",
               selects_timed, select_edge_min, select_edge_max, select_ns_max);
    if (held_timed > 0)
      $display("NOTE %0d held selects timed, %0d passed on inside the earlier select's clearing (the last at cycle %0d after the earlier beat 0, its beat 0 at cycle %0d)",
               held_timed, held_in_clearing, held_write_offset, held_beat_offset);
    $display("NOTE %s: %0d sets (%0d loads, %0d updates), %0d windows, %0d pairs accumulated, %0d AXI latencies %0d..%0d",
             test_name, sets_seen, loads_seen, updates_seen, model.windows_done, model.accumulated,
             latency_count, latency_min, latency_max);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d mismatches", test_name, errors);
    $finish;
  end

  // watchdog
  initial begin
    #1500000;
    $display("BENCH FAIL watchdog: %s still running at %0t", test_name, $time);
    $finish;
  end

endmodule
