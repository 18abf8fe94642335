// Head/zone select boundaries: the end of a select's clearing, and the last cycle
// in which a ZONE write cancels its restart

`timescale 1ns/1ps

module select_bounds_tb;
  import adp_pkg::*;

  // The interface specification's figures, typed in so that the package is not
  // checked against itself. The set's coefficients and beats follow TAPS, so
  // they come from the package and are held to the specification's formulas.
  localparam int SPEC_EQ_LAG = 10;
  localparam int DETECTOR_CYCLES = 104;
  localparam int WINDOW_PAIRS = 2048;
  localparam int DRAIN_END = 2091;
  localparam int UPDATE_TO_LAST_BEAT = SET_COEFS + 81 + BEATS;
  localparam int UPDATE_TO_SELECT_BEAT = 4;
  localparam int START_TO_BEAT = 4;
  localparam int CLEAR_CYCLES = 43;
  localparam int HELD_BEAT_GAP = 44;
  localparam int ACT_EDGE = 4;

  // Clocks and resets
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;

  always #0.345 clk = ~clk;
  always #0.833 axi_clk = ~axi_clk;

  // One low phase of apb_clk can be stretched, to move its next rising edge
  // into a chosen clk cycle.
  real apb_hold_ns = 0.0;

  always begin
    #5 apb_clk = ~apb_clk;
    if (!apb_clk && apb_hold_ns > 0.0) begin
      #(apb_hold_ns);
      apb_hold_ns = 0.0;
    end
  end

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
  bit verbose = 1'b0;

  function automatic void fail(string text);
    errors++;
    $error("select bounds: %s", text);
  endfunction

  // Cycle n begins at edge n
  longint cycle = 0;
  real edge_time = 0.0;
  real clk_period = 0.69;

  always @(posedge clk) begin
    if (cycle > 0) clk_period = $realtime - edge_time;
    cycle++;
    edge_time = $realtime;
  end

  // Coefficient sets on eq_coef, from the ports
  longint set_first[$];
  longint set_last[$];
  int     set_zone[$];
  longint beat_first = 0;
  int     beat_next = 0;

  always @(negedge clk) begin
    if (eq_coef_valid === 1'b1) begin
      if (int'(eq_coef[59:56]) != beat_next)
        fail($sformatf("beat %0d in cycle %0d, beat %0d was due", eq_coef[59:56], cycle, beat_next));
      if (eq_coef[59:56] == 4'd0) beat_first = cycle;
      beat_next = int'(eq_coef[59:56]) + 1;
      if (eq_coef[60]) begin
        if (beat_next != BEATS) fail($sformatf("set of %0d beats ends in cycle %0d", beat_next, cycle));
        set_first.push_back(beat_first);
        set_last.push_back(cycle);
        set_zone.push_back(int'(eq_coef[55:50]));
        if (verbose)
          $display("TRACE cycle %0d: set of zone %0d, beats %0d to %0d", cycle, eq_coef[55:50], beat_first, cycle);
        beat_next = 0;
      end
    end else begin
      beat_next = 0;
    end
  end

  // The clk logic's view, read by name: when a ZONE write takes effect, the
  // restart marks, the run enable, the clearing and the starts. The sweep
  // request is registered, so it is high in the cycle after the start.
  longint writes_acted[$];
  longint restarts[$];
  longint run_cycles[$];
  longint clear_cycles[$];
  longint starts[$];

  always @(negedge clk) begin
    if (dut.u_update.zone_write === 1'b1) writes_acted.push_back(cycle);
    if (dut.u_update.restart_mark === 1'b1) restarts.push_back(cycle);
    if (dut.u_update.adapt_run === 1'b1) run_cycles.push_back(cycle);
    if (dut.u_update.sweep_busy === 1'b1) clear_cycles.push_back(cycle);
    if (dut.u_update.sweep_start === 1'b1) starts.push_back(cycle - 1);
  end

  function automatic int count_in(ref longint cycles[$], input longint low, input longint high);
    int count = 0;
    foreach (cycles[i]) if (cycles[i] >= low && cycles[i] <= high) count++;
    return count;
  endfunction

  function automatic longint first_in(ref longint cycles[$], input longint low, input longint high);
    foreach (cycles[i]) if (cycles[i] >= low && cycles[i] <= high) return cycles[i];
    return -1;
  endfunction

  // APB access, driven from the rising edge. With a target cycle, the edge that
  // ends the setup phase falls in the middle of that clk cycle, so that edge 1
  // of the interface specification is the next clk edge.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input longint target = -1);
    real hold;
    if (target >= 0) begin
      forever begin
        @(posedge apb_clk);
        hold = edge_time + (real'(target - cycle) + 0.5) * clk_period - $realtime - 20.0;
        if (hold < 0.0) begin
          fail($sformatf("no apb_clk edge can be moved into cycle %0d", target));
          return;
        end
        if (hold < 10.0) break;
      end
      apb_hold_ns = hold;
    end
    @(posedge apb_clk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    apb_pstrb <= 4'hF;
    @(posedge apb_clk);
    if (target >= 0 && cycle != target) fail($sformatf("setup phase ended in cycle %0d, not %0d", cycle, target));
    apb_penable <= 1'b1;
    repeat (64) begin
      @(posedge apb_clk);
      if (apb_pready === 1'b1) break;
    end
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0)
      fail($sformatf("APB access to %h answered pready %b, pslverr %b", address, apb_pready, apb_pslverr));
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    repeat (3) @(posedge apb_clk);
  endtask

  task automatic fill_entry(int entry);
    int target[5] = '{24, -64, 256, 48, -16};
    apb_access(1'b1, 12'h080, 32'(entry) << 8);
    for (int i = 0; i < SET_COEFS; i++)
      apb_access(1'b1, 12'h084, 32'(i < 2 * TAPS ? (i * 7 + entry) % 61 - 30 : target[i - 2 * TAPS]));
  endtask

  task automatic wait_cycle(longint target);
    while (cycle < target) @(negedge clk);
  endtask

  // One case. Zone `active` runs its window 0 from the restart of the select
  // whose last beat came in cycle active_last, at settle value active_settle.
  // A ZONE write of `held` acts in the window's drain, so that its select
  // waits for the window's update. A ZONE write of `next` then acts `offset`
  // cycles after cycle B_last + COEF_SETTLE - 2 of that select.
  int zones[3] = '{5, 18, 41};
  localparam int SETTLES[3] = '{1, 8, 15};

  task automatic run_case(int settle, int offset, int active, longint active_last, int active_settle,
                          int held, int next, output longint next_last);
    longint restart_pair;
    longint update_last;
    longint held_beat;
    longint held_start;
    longint cancel_last;
    longint acts;
    longint next_beat;
    longint clear_first;
    int sets;
    int cleared;
    int restarted;
    int ran;
    string name;

    name = $sformatf("settle %0d, write %s", settle, offset <= 0 ? "in the last cancelling cycle" : "one cycle later");
    next_last = -1;

    // the window's timing, from the previous select's beats
    restart_pair = active_last + active_settle - 2;
    update_last = restart_pair + DRAIN_END + SPEC_EQ_LAG + DETECTOR_CYCLES + UPDATE_TO_LAST_BEAT;
    held_beat = update_last + UPDATE_TO_SELECT_BEAT;
    held_start = held_beat - START_TO_BEAT;
    cancel_last = held_beat + BEATS - 1 + settle - 2;
    acts = cancel_last + offset;

    // settle value in mid-window, the held select in the drain, then the write
    wait_cycle(restart_pair + 1000);
    apb_access(1'b1, 12'h018, 32'(settle));
    sets = set_last.size();
    apb_access(1'b1, 12'h004, 32'(held), restart_pair + WINDOW_PAIRS + 2 + SPEC_EQ_LAG + DETECTOR_CYCLES - ACT_EDGE);
    apb_access(1'b1, 12'h004, 32'(next), acts - ACT_EDGE);
    wait_cycle(held_beat + HELD_BEAT_GAP + BEATS + 4);

    // the update, the held select and the next one
    if (set_last.size() != sets + 3) begin
      fail($sformatf("%s: %0d sets seen, 3 expected", name, set_last.size() - sets));
      return;
    end
    if (set_zone[sets] != active || set_last[sets] != update_last)
      fail($sformatf("%s: update of zone %0d ends in cycle %0d, due for zone %0d in %0d", name, set_zone[sets],
                     set_last[sets], active, update_last));
    if (set_zone[sets + 1] != held || set_first[sets + 1] != held_beat)
      fail($sformatf("%s: select of zone %0d has beat 0 in cycle %0d, due for zone %0d in %0d", name,
                     set_zone[sets + 1], set_first[sets + 1], held, held_beat));
    next_beat = set_first[sets + 2];
    if (set_zone[sets + 2] != next)
      fail($sformatf("%s: third set of zone %0d, due for zone %0d", name, set_zone[sets + 2], next));

    // the case occurred
    if (count_in(writes_acted, held_start, next_beat) != 1 || first_in(writes_acted, held_start, next_beat) != acts)
      fail($sformatf("%s: the second ZONE write acted in cycle %0d, not %0d", name,
                     first_in(writes_acted, held_start, next_beat), acts));

    // Clearing: the 43 cycles after the start cycle. The held select starts in
    // the cycle after them.
    cleared = count_in(clear_cycles, held_start - 2, held_start + CLEAR_CYCLES + 1);
    clear_first = first_in(clear_cycles, held_start - 2, held_start + CLEAR_CYCLES + 1);
    if (cleared != CLEAR_CYCLES || clear_first != held_start + 1 ||
        count_in(clear_cycles, held_start + CLEAR_CYCLES + 1, held_start + CLEAR_CYCLES + 1) != 0)
      fail($sformatf({"%s: the select started in cycle %0d clears in %0d of the cycles %0d to %0d, from %0d,",
                      " due in cycles %0d to %0d"}, name, held_start, cleared, held_start - 2,
                     held_start + CLEAR_CYCLES + 1, clear_first, held_start + 1, held_start + CLEAR_CYCLES));
    if (count_in(starts, held_start, held_start) != 1)
      fail($sformatf("%s: the select of zone %0d did not start in cycle %0d", name, held, held_start));
    if (next_beat != held_beat + HELD_BEAT_GAP)
      fail($sformatf("%s: held select's beat 0 in cycle %0d, %0d after the earlier beat 0, due %0d after", name,
                     next_beat, next_beat - held_beat, HELD_BEAT_GAP));

    // Restart: made in cycle B_last + COEF_SETTLE - 1 unless a write acted by
    // cycle B_last + COEF_SETTLE - 2
    restarted = count_in(restarts, held_beat, next_beat);
    if (offset <= 0 && restarted != 0)
      fail($sformatf("%s: the select of zone %0d restarted in cycle %0d after a write in cycle %0d", name, held,
                     first_in(restarts, held_beat, next_beat), acts));
    if (offset > 0 && (restarted != 1 || first_in(restarts, held_beat, next_beat) != cancel_last + 1))
      fail($sformatf("%s: the select of zone %0d made %0d restarts, one due in cycle %0d", name, held, restarted,
                     cancel_last + 1));
    ran = count_in(run_cycles, held_beat, next_beat);
    if (ran != (offset > 0 ? acts - cancel_last : 0))
      fail($sformatf("%s: adaptation ran for %0d cycles between the two selects", name, ran));

    $display("%s", $sformatf({"NOTE %s: beat 0 in cycle %0d, clearing in cycles %0d to %0d after the start,",
                              " held beat 0 %0d cycles later, %0d restarts"}, name, held_beat,
                             clear_first - held_start, clear_first - held_start + cleared - 1,
                             next_beat - held_beat, restarted));
    next_last = set_last[sets + 2];
  endtask

  // Sequence
  initial begin
    int active;
    longint active_last;
    int active_settle;
    int cases;
    verbose = $test$plusargs("verbose");

    // set size
    if (SET_COEFS != 2 * TAPS + 5 || BEATS != (2 * TAPS + 9) / 5)
      fail($sformatf("the package gives %0d coefficients in %0d beats at %0d taps", SET_COEFS, BEATS, TAPS));

    repeat (4) @(posedge apb_clk);
    #2.1 apb_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    #1.3 rst_n = 1'b1;
    repeat (4) @(posedge apb_clk);
    foreach (zones[i]) fill_entry(zones[i]);

    // first select, with the set invalid
    apb_access(1'b1, 12'h004, 32'(zones[0]));
    wait (set_last.size() == 1);
    active = 0;
    active_last = set_last[0];
    active_settle = 8;

    cases = 0;
    foreach (SETTLES[i]) begin
      for (int offset = 0; offset <= 1; offset++) begin
        longint next_last;
        run_case(SETTLES[i], offset, zones[active], active_last, active_settle, zones[(active + 1) % 3],
                 zones[(active + 2) % 3], next_last);
        if (next_last < 0) break;
        cases++;
        active = (active + 2) % 3;
        active_last = next_last;
        active_settle = SETTLES[i];
      end
    end

    if (cases != 6) fail($sformatf("%0d of 6 cases ran", cases));
    if (errors == 0) $display("SELECT BOUNDS PASS, %0d cases", cases);
    else $display("SELECT BOUNDS FAIL: %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    #60000;
    fail("still running at 60 us");
    $finish;
  end

endmodule
