// Ports, instance, clocks, resets and APB requester of the tsf_slice testbenches, included in each module body

  localparam int PLANES = 6;
  localparam int LATENCY = 72;
  localparam int MAX_REPORTS = 40;
  localparam real PCLK_PERIOD = 20.0;
  localparam real DRIVE_DELAY = 1.0;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_MODE = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_TIMEOUT = 12'h010;
  localparam logic [11:0] ADDR_SEED_INNER_X = 12'h030;
  localparam logic [11:0] ADDR_SEED_INNER_Y = 12'h034;
  localparam logic [31:0] WHOLE_RANGE = 32'h0FFF_0000;

  // ports
  logic clk_bx3 = 1'b0;
  logic clk_bx2 = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic [PLANES-1:0] hit_valid = '0;
  logic [PLANES-1:0][31:0] hit_data = '0;

  logic seg_valid;
  logic [63:0] seg_data;
  logic [7:0] err_flags;

  logic [11:0] apb_addr = '0;
  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'b0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic apb_ready;
  logic apb_slverr;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  tsf_slice dut (
    .clk_bx3(clk_bx3),
    .clk_bx2(clk_bx2),
    .rst_n(rst_n),
    .hit_y1_valid(hit_valid[0]),
    .hit_y1_data(hit_data[0]),
    .hit_y2_valid(hit_valid[1]),
    .hit_y2_data(hit_data[1]),
    .hit_y3_valid(hit_valid[2]),
    .hit_y3_data(hit_data[2]),
    .hit_x1_valid(hit_valid[3]),
    .hit_x1_data(hit_data[3]),
    .hit_x2_valid(hit_valid[4]),
    .hit_x2_data(hit_data[4]),
    .hit_x3_valid(hit_valid[5]),
    .hit_x3_data(hit_data[5]),
    .seg_valid(seg_valid),
    .seg_data(seg_data),
    .err_flags(err_flags),
    .pclk(pclk),
    .presetn(presetn),
    .apb_addr(apb_addr),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // errors
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("ERROR: %s (t=%0.3f ns)", message, $realtime);
    if (errors == MAX_REPORTS)
      $display("ERROR: further errors are counted but not printed");
  endtask

  // clock generator
  // Both core clocks come from one tick of a twelfth of the fast period, so rising edges of clk_bx3 and clk_bx2
  // coincide exactly every three fast periods, as they do at the chip's clock generator.
  real fast_period = 8.3167;

  initial begin : core_clocks
    longint tick;
    real tick_ns;
    string period_text;
    if ($value$plusargs("period_ns=%s", period_text))
      fast_period = period_text.atoreal();
    tick_ns = fast_period / 12.0;
    tick = 0;
    forever begin
      tick = tick + 3;
      if (tick % 6 == 0 || tick % 9 == 0) begin
        #(tick * tick_ns - $realtime);
        if (tick % 6 == 0)
          clk_bx3 = ~clk_bx3;
        if (tick % 9 == 0)
          clk_bx2 = ~clk_bx2;
      end
    end
  end

  initial begin : apb_clock
    #3.1;
    forever begin
      #(PCLK_PERIOD / 2.0);
      pclk = ~pclk;
    end
  end

  // watchdog
  // The including module gives WATCHDOG_US and VERDICT, the words that its closing line starts with.
  initial begin : watchdog
    real limit_us;
    string limit_text;
    limit_us = WATCHDOG_US;
    if ($value$plusargs("watchdog_us=%s", limit_text))
      limit_us = limit_text.atoreal();
    #(limit_us * 1000.0);
    fail($sformatf("watchdog expired at %0.1f us", $realtime / 1000.0));
    $display("RESULT errors %0d", errors);
    $display("%s FAIL watchdog", VERDICT);
    $finish;
  end

  // power-on resets
  task automatic power_on_resets(input int pclk_cycles);
    repeat (pclk_cycles) @(posedge pclk);
    #(2.0);
    presetn = 1'b1;
    @(posedge clk_bx3);
    #(fast_period / 2.0);
    rst_n = 1'b1;
    // The release reaches the APB side through its core-in-reset synchronizers.
    repeat (12) @(posedge pclk);
  endtask

  // APB requester
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] rdata, output logic slverr, output bit abandoned,
                              output int access_cycles);
    abandoned = 1'b0;
    access_cycles = 0;
    rdata = '0;
    slverr = 1'b0;
    @(posedge pclk);
    #(DRIVE_DELAY);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = write ? data : $urandom;
    @(posedge pclk);
    if (!presetn) begin
      abandoned = 1'b1;
    end else begin
      #(DRIVE_DELAY);
      apb_enable = 1'b1;
      forever begin
        @(posedge pclk);
        if (!presetn) begin
          abandoned = 1'b1;
          break;
        end
        access_cycles++;
        if (apb_ready === 1'b1) begin
          rdata = apb_rdata;
          slverr = apb_slverr;
          break;
        end
        if (apb_ready !== 1'b0)
          fail($sformatf("apb_ready is %b in an access phase", apb_ready));
        if (access_cycles > 400) begin
          fail($sformatf("APB access to %h never completed", address));
          break;
        end
      end
    end
    #(DRIVE_DELAY);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = 12'($urandom);
    apb_wdata = $urandom;
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input logic expect_error, output logic [31:0] rdata);
    logic slverr;
    bit abandoned;
    int cycles;
    apb_transfer(write, address, data, rdata, slverr, abandoned, cycles);
    if (abandoned)
      fail($sformatf("APB access to %h was cut short by presetn", address));
    else if (slverr !== expect_error)
      fail($sformatf("APB access to %h completed with apb_slverr %b", address, slverr));
  endtask
