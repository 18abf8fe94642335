// APB bridge alone against a clk-side reset at every point of an access

`timescale 1ns/1ps

module bridge_reset_tb;

  // Clocks at the block's rates
  localparam real CLK_PERIOD = 0.68965;
  localparam real APB_PERIOD = 10.0;

  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_rst_n = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always #(APB_PERIOD / 2.0) apb_clk = ~apb_clk;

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

  // clk-side register port
  logic        reg_req;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [3:0]  reg_strb;
  logic        reg_done = 1'b0;
  logic [31:0] reg_rdata = '0;
  logic        reg_err = 1'b0;

  adp_apb_bridge dut (.*);

  int errors = 0;
  bit verbose = 1'b0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $display("ERROR bridge reset: %s", text);
  endfunction

  // Responder. It answers a request after `latency` cycles with a word made
  // from the address, and with an error for offsets from 0x800 on. A reset
  // drops a request in service, as the block's registers do.
  int latency = 1;
  int countdown = 0;
  logic [11:0] serving = '0;

  function automatic logic [31:0] word_of(logic [11:0] address);
    return {address, 4'hA, ~address, 4'h5};
  endfunction

  always @(posedge clk) begin
    reg_done <= 1'b0;
    if (!rst_n) begin
      countdown <= 0;
    end else if (reg_req) begin
      countdown <= latency;
      serving <= reg_addr;
    end else if (countdown > 1) begin
      countdown <= countdown - 1;
    end else if (countdown == 1) begin
      countdown <= 0;
      reg_done <= 1'b1;
      reg_rdata <= word_of(serving);
      reg_err <= serving[11];
    end
  end

  // Edge times
  localparam int EDGE_LOG = 1024;
  real clk_edges[EDGE_LOG];
  real apb_edges[EDGE_LOG];
  longint clk_count = 0;
  longint apb_count = 0;

  always @(posedge clk) begin
    clk_edges[clk_count % EDGE_LOG] = $realtime;
    clk_count++;
  end

  always @(posedge apb_clk) begin
    apb_edges[apb_count % EDGE_LOG] = $realtime;
    apb_count++;
  end

  function automatic real edge_after(bit apb, real t, int n);
    longint count;
    longint first;
    real edge_time;
    int seen;
    count = apb ? apb_count : clk_count;
    first = count > EDGE_LOG ? count - EDGE_LOG : 0;
    seen = 0;
    for (longint i = first; i < count; i++) begin
      edge_time = apb ? apb_edges[i % EDGE_LOG] : clk_edges[i % EDGE_LOG];
      if (edge_time > t + 0.0001) begin
        seen++;
        if (seen == n) return edge_time;
      end
    end
    return 1.0e12;
  endfunction

  // The response is loaded with the acknowledge's rise and must stay, and the
  // acknowledge with it, until the request falls, because the APB side may
  // load it at any apb_clk edge until then.
  bit          holding = 1'b0;
  logic [31:0] held_rdata;
  logic        held_err;
  real         ack_rise = -1.0;
  real         request_rise = -1.0;
  bit          request_last = 1'b0;
  bit          ack_reported = 1'b0;
  bit          response_reported = 1'b0;

  always @(negedge clk) begin
    if (dut.request === 1'b1 && !request_last) request_rise = edge_after(1, $realtime - APB_PERIOD, 1);
    request_last = dut.request === 1'b1;
    if (!holding && dut.acknowledge === 1'b1 && dut.request === 1'b1) begin
      holding = 1'b1;
      ack_reported = 1'b0;
      response_reported = 1'b0;
      held_rdata = dut.response_rdata;
      held_err = dut.response_err;
      ack_rise = $realtime - CLK_PERIOD / 2.0;
    end else if (holding && dut.request === 1'b1) begin
      if (dut.acknowledge !== 1'b1 && !ack_reported) begin
        fail($sformatf("acknowledge fell at %0.3f ns while the request was high", $realtime));
        ack_reported = 1'b1;
      end
      if ((dut.response_rdata !== held_rdata || dut.response_err !== held_err) && !response_reported) begin
        fail($sformatf("response changed at %0.3f ns from %h/%b to %h/%b while the request was high",
                       $realtime, held_rdata, held_err, dut.response_rdata, dut.response_err));
        response_reported = 1'b1;
      end
    end
    if (holding && dut.request !== 1'b1) holding = 1'b0;
  end

  // One access, set up just after an apb_clk edge and taken at the next one.
  // Its apb_pready edge, prdata and pslverr are returned.
  real take_edge;

  task automatic access(input bit write, input logic [11:0] address, output real ready_edge,
                        output logic [31:0] rdata, output logic error);
    @(posedge apb_clk);
    #0.1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = {address, address, 8'h3C};
    apb_pstrb = 4'hF;
    @(posedge apb_clk);
    take_edge = $realtime;
    #0.1;
    apb_penable = 1'b1;
    ready_edge = -1.0;
    for (int waits = 0; waits < 40; waits++) begin
      @(posedge apb_clk);
      if (apb_pready === 1'b1) begin
        ready_edge = $realtime - APB_PERIOD;
        rdata = apb_prdata;
        error = apb_pslverr;
        break;
      end
    end
    #0.1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // The access after a step. Its setup phase starts in the second apb_clk
  // cycle after the last apb_pready cycle, so the bridge takes it at the end
  // of the third and it completes normally three wait states later.
  real last_ready = -1.0;

  task automatic follow(input logic [11:0] address);
    real ready_edge;
    logic [31:0] rdata;
    logic error;
    access(1'b0, address, ready_edge, rdata, error);
    if (request_rise < last_ready + 4.0 * APB_PERIOD - 0.01)
      fail($sformatf("read of %h taken %0.2f ns after the last apb_pready edge", address, request_rise - last_ready));
    if (ready_edge < last_ready + 7.0 * APB_PERIOD - 0.01 || ready_edge > last_ready + 7.0 * APB_PERIOD + 0.01)
      fail($sformatf("read of %h completed %0.2f ns after the last apb_pready edge", address, ready_edge - last_ready));
    if (error !== address[11] || (!address[11] && rdata !== word_of(address)))
      fail($sformatf("read of %h after a reset answered %h with pslverr %b", address, rdata, error));
  endtask

  // One step: an access with rst_n falling offset_ns after the edge that takes
  // it, and rising hold_ns after that edge, or pulse_ns after the fall if that
  // is later. The access completes normally, at the edge it has without the
  // reset, when its acknowledge rose at a clk edge before the first one that
  // samples rst_n low. Otherwise it completes with the error response from
  // the third apb_clk edge after the first clk edge that samples rst_n high.
  int normal_count = 0;
  int error_count = 0;

  task automatic step(input bit write, input logic [11:0] address, input real offset_ns, input real hold_ns,
                      input real pulse_ns);
    real ready_edge;
    logic [31:0] rdata;
    logic error;
    real fall_time;
    real rise_time;
    real reset_edge;
    real release_edge;
    bit normal_due;
    bit error_edge;
    string name;

    name = $sformatf("%s of %h with rst_n falling %0.2f ns after the take (latency %0d, low for %0.1f ns at least)",
                     write ? "write" : "read", address, offset_ns, latency, pulse_ns);
    ack_rise = -1.0;
    fork
      access(write, address, ready_edge, rdata, error);
      begin
        @(posedge apb_clk);
        #(APB_PERIOD + offset_ns);
        rst_n = 1'b0;
        fall_time = $realtime;
        rise_time = fall_time - offset_ns + hold_ns;
        if (rise_time < fall_time + pulse_ns) rise_time = fall_time + pulse_ns;
        #(rise_time - fall_time);
        rst_n = 1'b1;
      end
    join
    last_ready = ready_edge;
    if (ready_edge < 0.0) begin
      fail($sformatf("%s: no apb_pready", name));
      return;
    end
    if (request_rise < take_edge - 0.01 || request_rise > take_edge + 0.01)
      fail($sformatf("%s: request raised %0.2f ns after the setup phase ended", name, request_rise - take_edge));

    reset_edge = edge_after(0, fall_time, 1);
    normal_due = ack_rise > take_edge && ack_rise < reset_edge - 0.0001;
    release_edge = edge_after(0, rise_time, 1);
    error_edge = ready_edge > edge_after(1, release_edge, 3) - 0.01 && ready_edge < edge_after(1, release_edge, 3) + 0.01;

    if (normal_due) begin
      normal_count++;
      if (ready_edge < take_edge + 3.0 * APB_PERIOD - 0.01 || ready_edge > take_edge + 3.0 * APB_PERIOD + 0.01)
        fail($sformatf("%s: acknowledged before the reset, apb_pready %0.2f ns after the take", name, ready_edge - take_edge));
      if (error !== address[11] || (!write && !address[11] && rdata !== word_of(address)))
        fail($sformatf("%s: acknowledged before the reset, answered %h with pslverr %b", name, rdata, error));
    end else begin
      error_count++;
      if (!error_edge)
        fail($sformatf("%s: apb_pready %0.2f ns after the take, %0.2f ns after the release", name,
                       ready_edge - take_edge, ready_edge - release_edge));
      if (error !== 1'b1 || rdata !== 32'd0)
        fail($sformatf("%s: not acknowledged before the reset, answered %h with pslverr %b", name, rdata, error));
    end
    if (holding || ack_rise < 0.0 || rdata !== held_rdata || error !== held_err)
      fail($sformatf("%s: completed with %h/%b, not the response %h/%b held with the acknowledge", name, rdata, error,
                     held_rdata, held_err));
    if (verbose)
      $display("TRACE %0.3f ns: %s, acknowledge %0.2f ns after the take, pslverr %b at %0.2f ns after the take",
               $realtime, name, ack_rise - take_edge, error, ready_edge - take_edge);
  endtask

  // The fall of rst_n in 0.1 ns steps from before the take to after
  // apb_pready, each access followed closely by the next
  task automatic sweep(input int response_cycles, input real first_ns, input real hold_ns, input real pulse_ns);
    logic [11:0] address;
    latency = response_cycles;
    last_ready = -1.0;
    for (int i = 0; first_ns + 0.1 * real'(i) < 34.5; i++) begin
      address = 12'(16 * i + 4);
      if (i % 7 == 3) address[11] = 1'b1;
      if (last_ready > 0.0) follow(address ^ 12'h7F0);
      repeat (2) @(posedge apb_clk);
      step(i % 2, address, first_ns + 0.1 * real'(i), hold_ns, pulse_ns);
    end
    follow(12'h0F4);
  endtask

  initial begin
    verbose = $test$plusargs("verbose");
    repeat (3) @(posedge apb_clk);
    #2.7 apb_rst_n = 1'b1;
    #1.9 rst_n = 1'b1;
    repeat (3) @(posedge apb_clk);

    // Register and coefficient latencies, with a pulse that lasts beyond
    // apb_pready and with one of 1.5 ns. A short pulse that ends before the
    // request reaches the clk side lets it be served afterwards, so that sweep
    // starts at the take.
    sweep(1, -1.5, 29.0, 4.5);
    sweep(5, -1.5, 29.0, 4.5);
    sweep(1, 0.05, 0.0, 1.5);
    sweep(5, 0.05, 0.0, 1.5);

    $display("NOTE %0d accesses: %0d acknowledged before the reset, %0d answered with the error response",
             normal_count + error_count, normal_count, error_count);
    if (errors == 0) $display("BRIDGE RESET PASS");
    else $display("BRIDGE RESET FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #2000000;
    $display("BRIDGE RESET FAIL: watchdog");
    $finish;
  end

endmodule
