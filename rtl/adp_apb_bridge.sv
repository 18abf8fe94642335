// APB4 completer that hands each access to the clk-side registers. The APB side holds
// the access in flops and raises a request level, the clk side takes the held access
// once its synchronized request is high, serves it and raises an acknowledge level with
// the response, and both levels then fall in turn. A clk-side reset makes a request that
// is still high afterwards stale, and it is answered with an error and not performed. A
// clk-side reset leaves an acknowledge that is already high, and its response, until the
// request falls, so the APB side completes that access normally.

module adp_apb_bridge (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  // every access is taken from its setup phase, so the enable is not needed
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        apb_penable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic        apb_pready,
  output logic [31:0] apb_prdata,
  output logic        apb_pslverr,

  input  logic        clk,
  input  logic        rst_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  output logic [3:0]  reg_strb,
  input  logic        reg_done,
  input  logic [31:0] reg_rdata,
  input  logic        reg_err
);

  // APB side
  typedef enum logic [1:0] {
    APB_IDLE,
    APB_REQUEST,
    APB_RELEASE
  } apb_state_t;

  apb_state_t  apb_state;
  logic        request;
  logic        ready;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic [11:0] held_addr;
  logic        held_write;
  logic [31:0] held_wdata;
  logic [3:0]  held_strb;
  logic [31:0] response_rdata;
  logic        response_err;

  // The acknowledge synchronizer resets to 1, so after an APB reset no request is
  // raised until a possibly stale acknowledge has been seen low.
  adp_sync2 #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      apb_state <= APB_IDLE;
      request <= 1'b0;
      ready <= 1'b0;
      apb_prdata <= 32'd0;
      apb_pslverr <= 1'b0;
    end else begin
      ready <= 1'b0;
      case (apb_state)
        APB_IDLE: begin
          if (apb_psel && !acknowledge_sync) begin
            request <= 1'b1;
            apb_state <= APB_REQUEST;
          end
        end
        APB_REQUEST: begin
          if (acknowledge_sync) begin
            request <= 1'b0;
            ready <= 1'b1;
            apb_prdata <= response_rdata;
            apb_pslverr <= response_err;
            apb_state <= APB_RELEASE;
          end
        end
        default: begin
          if (!acknowledge_sync) begin
            apb_state <= APB_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge apb_clk) begin
    if (apb_state == APB_IDLE) begin
      held_addr <= apb_paddr;
      held_write <= apb_pwrite;
      held_wdata <= apb_pwdata;
      held_strb <= apb_pstrb;
    end
  end

  assign apb_pready = ready & apb_rst_n;

  // clk side
  typedef enum logic [1:0] {
    CLK_IDLE,
    CLK_SERVE,
    CLK_ACKNOWLEDGE
  } clk_state_t;

  clk_state_t clk_state;
  logic       request_sync;
  logic       stale;
  logic       dropped;
  logic       request_pulse;

  // Not reset by rst_n, so right after a clk reset it still shows whether a request is high.
  adp_sync2 #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_sync)
  );

  // The APB side may load the response while the acknowledge is high, so the reset
  // keeps both until the request falls.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clk_state <= (acknowledge && request_sync) ? CLK_ACKNOWLEDGE : CLK_IDLE;
      acknowledge <= acknowledge & request_sync;
      stale <= 1'b1;
      dropped <= 1'b0;
      request_pulse <= 1'b0;
    end else begin
      request_pulse <= 1'b0;
      case (clk_state)
        CLK_IDLE: begin
          dropped <= 1'b0;
          if (!request_sync) begin
            stale <= 1'b0;
          end else if (stale) begin
            acknowledge <= 1'b1;
            clk_state <= CLK_ACKNOWLEDGE;
          end else begin
            request_pulse <= 1'b1;
            clk_state <= CLK_SERVE;
          end
        end
        CLK_SERVE: begin
          if (!request_sync) begin
            dropped <= 1'b1;
          end
          // A request withdrawn by an APB reset is finished without an acknowledge,
          // so that the acknowledge can never complete the next access.
          if (reg_done) begin
            if (dropped || !request_sync) begin
              clk_state <= CLK_IDLE;
            end else begin
              acknowledge <= 1'b1;
              clk_state <= CLK_ACKNOWLEDGE;
            end
          end
        end
        default: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            clk_state <= CLK_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (clk_state == CLK_IDLE && request_sync) begin
      reg_addr <= held_addr;
      reg_write <= held_write;
      reg_wdata <= held_wdata;
      reg_strb <= held_strb;
    end
  end

  always_ff @(posedge clk) begin
    if (clk_state == CLK_IDLE && request_sync && stale) begin
      response_rdata <= 32'd0;
      response_err <= 1'b1;
    end else if (clk_state == CLK_SERVE && reg_done) begin
      response_rdata <= reg_rdata;
      response_err <= reg_err;
    end
  end

  assign reg_req = request_pulse & rst_n;

endmodule
