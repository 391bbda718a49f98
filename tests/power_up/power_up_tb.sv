// ============================================================================
// power_up_tb.sv
// CTRL and est_ready after a power-up reset
// ============================================================================

`timescale 1ns/1ps

module power_up_tb;

  localparam realtime CLK_PERIOD  = 1.050;
  localparam realtime PCLK_HIGH   = 5.010;
  localparam realtime PCLK_LOW    = 5.011;
  localparam realtime PCLK_PERIOD = PCLK_HIGH + PCLK_LOW;
  localparam realtime DRIVE_DELAY = 0.1;
  localparam int      READY_EDGE  = 6;
  localparam int      WATCH_EDGES = 300;
  localparam int      APB_TIMEOUT = 64;

  // --------------------------------------------------------------------------
  // Case settings
  // --------------------------------------------------------------------------

  string   case_name     = "ctrl_write";
  int      request       = 1;
  int      request_write = 1;
  int      request_index = 2;
  int      request_wdata = 3;
  int      request_rb    = 0;
  int      request_store = 0;
  int      rst_cycles    = 16;
  int      preset_cycles = 4;
  realtime pclk_phase    = 0.0;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
  logic         est_valid = 1'b0;
  wire          est_ready;
  logic [255:0] est_data = '0;
  logic         est_kind = 1'b0;
  logic         est_last = 1'b0;
  logic [10:0]  est_rb = '0;
  logic [15:0]  est_tag = '0;
  wire          det_valid;
  logic         det_ready = 1'b1;
  wire  [127:0] det_data;
  wire          det_last;
  wire  [15:0]  det_tag;
  wire          det_err;
  logic [11:0]  paddr = '0;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [31:0]  pwdata = '0;
  wire  [31:0]  prdata;
  wire          pready;
  wire          pslverr;
  logic         scan_en = 1'b0;
  logic [35:0]  scan_in = '0;
  wire  [35:0]  scan_out;

  ldl_top dut (.*);

  // --------------------------------------------------------------------------
  // Power-up state
  // --------------------------------------------------------------------------

  // A force released before the first clock edge leaves the value in the
  // flop, as a deposit would. Every other flop starts unknown.
  initial begin
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("request=%d", request));
    void'($value$plusargs("write=%d", request_write));
    void'($value$plusargs("index=%d", request_index));
    void'($value$plusargs("wdata=%d", request_wdata));
    void'($value$plusargs("rb=%d", request_rb));
    void'($value$plusargs("store=%d", request_store));
    void'($value$plusargs("rst_cycles=%d", rst_cycles));
    void'($value$plusargs("preset_cycles=%d", preset_cycles));
    void'($value$plusargs("pclk_phase=%f", pclk_phase));

    force dut.u_apb.request       = 1'(request);
    force dut.u_apb.request_write = 1'(request_write);
    force dut.u_apb.request_index = 5'(request_index);
    force dut.u_apb.request_wdata = 2'(request_wdata);
    force dut.u_apb.request_rb    = 11'(request_rb);
    force dut.u_apb.request_store = 2'(request_store);
    #(DRIVE_DELAY);
    release dut.u_apb.request;
    release dut.u_apb.request_write;
    release dut.u_apb.request_index;
    release dut.u_apb.request_wdata;
    release dut.u_apb.request_rb;
    release dut.u_apb.request_store;
  end

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  // Both resets are low from power-up and rise after exactly their lengths
  initial begin
    #(CLK_PERIOD / 2.0);
    forever begin
      clk = 1'b1;
      #(CLK_PERIOD / 2.0);
      clk = 1'b0;
      #(CLK_PERIOD / 2.0);
    end
  end

  initial begin
    #(DRIVE_DELAY);
    #(pclk_phase);
    forever begin
      pclk = 1'b1;
      #(PCLK_HIGH);
      pclk = 1'b0;
      #(PCLK_LOW);
    end
  end

  realtime rst_rise;
  realtime preset_rise;

  initial begin
    #(rst_cycles * CLK_PERIOD);
    rst_n = 1'b1;
    rst_rise = $realtime;
  end

  initial begin
    #(preset_cycles * PCLK_PERIOD);
    presetn = 1'b1;
    preset_rise = $realtime;
  end

  // --------------------------------------------------------------------------
  // est_ready after rst_n rises
  // --------------------------------------------------------------------------

  int errors = 0;
  int edges = 0;
  int first_ready = 0;
  int ready_misses = 0;
  int first_miss = 0;
  bit watching = 1'b1;

  function automatic void fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // Sampled as the edge sees it, before the design's own updates
  always @(posedge clk) begin
    if (rst_n && watching) begin
      edges++;
      if (est_ready === 1'b1 && first_ready == 0) begin
        first_ready = edges;
      end
      if (est_ready !== (edges >= READY_EDGE)) begin
        fail($sformatf("est_ready is %b at clk edge %0d after rst_n rose", est_ready, edges));
        ready_misses++;
        if (first_miss == 0) begin
          first_miss = edges;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // APB
  // --------------------------------------------------------------------------

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value, output logic error);
    int waited;
    @(posedge pclk);
    #(DRIVE_DELAY);
    paddr   = address;
    pwrite  = 1'b0;
    psel    = 1'b1;
    penable = 1'b0;
    @(posedge pclk);
    #(DRIVE_DELAY);
    penable = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (pready !== 1'b1 && waited < APB_TIMEOUT);
    value = prdata;
    error = pslverr;
    if (pready !== 1'b1) begin
      fail($sformatf("APB read of %03h got no pready in %0d pclk cycles", address, APB_TIMEOUT));
      error = 1'b1;
    end
    #(DRIVE_DELAY);
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    logic        error;
    logic [31:0] ctrl;

    wait (rst_n && presetn);
    repeat (8) @(posedge pclk);

    apb_read(12'h008, ctrl, error);
    if (error || ctrl !== 32'h0) begin
      fail($sformatf("CTRL reads %08h, pslverr %b, after both resets", ctrl, error));
    end

    wait (edges >= WATCH_EDGES);
    watching = 1'b0;

    $display("%s: request %0d write %0d index %0d wdata %0d, rst_n up at %0.3f ns, presetn up at %0.3f ns",
             case_name, request, request_write, request_index, request_wdata, rst_rise, preset_rise);
    $display("%s: CTRL %08h, est_ready first 1 at clk edge %0d after rst_n rose", case_name, ctrl, first_ready);
    if (errors == 0) begin
      $display("PASS %s", case_name);
    end else begin
      $display("FAIL %s: CTRL %08h, est_ready wrong at %0d clk edges from edge %0d", case_name, ctrl,
               ready_misses, first_miss);
    end
    $finish;
  end

  initial begin
    #(2us);
    $display("FAIL %s: time limit reached", case_name);
    $finish;
  end

endmodule
