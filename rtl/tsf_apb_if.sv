// APB3 completer in the pclk domain. Each transfer raises one request level towards the register block in
// the core domain, with address, direction and data held until the next transfer raises its request; the
// transfer then completes with the returned read data and error. While the core is in reset, or until its
// release has reached this side, transfers complete at once with an error and never reach the core.
module tsf_apb_if (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        rst_n,
  input  logic        core_reset,

  // APB3
  input  logic [11:0] apb_addr,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  // crossing to the register block
  output logic        reg_request,
  output logic        reg_write,
  output logic [9:0]  reg_address,
  output logic [31:0] reg_wdata,
  input  logic        reg_acknowledge,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error,
  output logic        reg_blocked
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RELEASE
  } state_t;

  logic clk;
  logic reset;
  logic rst_n_reset;
  logic core_reset_sync;
  logic core_in_reset;
  logic blocked;
  logic acknowledge_sync;
  logic pending;
  state_t state;

  // clock and reset
  tsf_clock_select u_clock_select (
    .functional_clk (pclk),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .selected_clk   (clk)
  );

  tsf_reset_sync u_reset_sync (
    .clk           (clk),
    .reset_n_async (presetn),
    .reset         (reset)
  );

  // core reset as seen from this side
  tsf_reset_sync u_rst_n_sync (
    .clk           (clk),
    .reset_n_async (rst_n),
    .reset         (rst_n_reset)
  );

  tsf_sync #(
    .RESET_VALUE (1'b1)
  ) u_core_reset_sync (
    .clk   (clk),
    .reset (reset),
    .d     (core_reset),
    .q     (core_reset_sync)
  );

  // The flag is set at once by rst_n. It may clear only after the rst_n synchronizer has let go, because
  // until then the core reset synchronizer can still hold a sample taken before rst_n fell.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_in_reset <= 1'b1;
    end else if (!rst_n_reset && !core_reset_sync) begin
      core_in_reset <= 1'b0;
    end
  end

  // Every reader takes the flag from this synchronizer, so an asynchronous set reaches them all in the
  // same cycle. Its reset value is 0 so that presetn alone fails no transfer; the handshake waits for the
  // acknowledge synchronizer, which takes as long, before it raises a request.
  tsf_sync u_blocked_sync (
    .clk   (clk),
    .reset (reset),
    .d     (core_in_reset),
    .q     (blocked)
  );

  assign reg_blocked = blocked;

  // Resets to 1, so that after presetn no request is raised before the acknowledge of an abandoned one
  // has been seen low.
  tsf_sync #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (clk),
    .reset (reset),
    .d     (reg_acknowledge),
    .q     (acknowledge_sync)
  );

  // A transfer waits from its setup phase until the cycle in which it completes.
  assign pending = apb_sel && !apb_ready;

  // handshake
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= RELEASE;
      reg_request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (pending && !blocked) begin
            state <= REQUEST;
            reg_request <= 1'b1;
          end
        end
        REQUEST: begin
          if (blocked || acknowledge_sync) begin
            state <= RELEASE;
            reg_request <= 1'b0;
          end
        end
        default: begin
          if (!acknowledge_sync) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // The held transfer has no reset: presetn drops the request, and the core may still take it in its next
  // edges, so the fields must stay as they were issued.
  always_ff @(posedge clk) begin
    if (!reset && state == IDLE && pending && !blocked) begin
      reg_write <= apb_write;
      reg_address <= apb_addr[11:2];
      reg_wdata <= apb_wdata;
    end
  end

  // completion
  always_ff @(posedge clk) begin
    if (reset) begin
      apb_ready <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata <= '0;
    end else if (pending && blocked) begin
      apb_ready <= 1'b1;
      apb_slverr <= 1'b1;
      apb_rdata <= '0;
    end else if (state == REQUEST && acknowledge_sync) begin
      apb_ready <= 1'b1;
      apb_slverr <= reg_error;
      apb_rdata <= reg_write ? '0 : reg_rdata;
    end else begin
      apb_ready <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata <= '0;
    end
  end

endmodule
