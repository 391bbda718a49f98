// ============================================================================
// four_state_tb.sv
// Unknown values on ldl_top control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module four_state_tb;

  localparam realtime CLK_PERIOD    = 1.05;
  localparam realtime PCLK_PERIOD   = 10.0;
  localparam realtime PCLK_PHASE    = 3.3;
  localparam realtime DRIVE_DELAY   = 0.1;
  localparam int      RST_CYCLES    = 16;
  localparam int      PRESET_CYCLES = 4;
  localparam int      TONES         = 9;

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

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(PCLK_PHASE);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // --------------------------------------------------------------------------
  // Unknown value monitors
  // --------------------------------------------------------------------------

  bit clk_checking  = 1'b0;
  bit pclk_checking = 1'b0;
  int clk_samples   = 0;
  int pclk_samples  = 0;
  int reads         = 0;
  int beats         = 0;

  localparam int CHECKS = 13;
  string names [CHECKS];
  int misses [CHECKS];

  initial begin
    names = '{"est_ready", "det_valid", "det_last", "det_err", "scan_out[31:0]", "scan_out[35:32]",
              "pready", "pslverr", "prdata", "est_ready in reset", "det_valid in reset",
              "APB reads complete", "detector beats"};
  end

  // Narrow values arrive zero-extended
  function automatic void note(int check, logic [31:0] value);
    if ($isunknown(value)) begin
      if (misses[check] == 0) begin
        $display("X %s = %h at %0.3f ns", names[check], value, $realtime);
      end
      misses[check]++;
    end
  endfunction

  // Both edges, so a value that is unknown for half a cycle is caught too
  always @(clk) begin
    if (clk_checking) begin
      clk_samples++;
      note(0, est_ready);
      note(1, det_valid);
      note(2, det_last);
      note(3, det_err);
      note(4, scan_out[31:0]);
      note(5, scan_out[35:32]);
      if (clk && det_valid === 1'b1 && det_ready) begin
        beats++;
      end
    end
  end

  always @(pclk) begin
    if (pclk_checking) begin
      pclk_samples++;
      note(6, pready);
      note(7, pslverr);
      if (pready !== 1'b0) begin
        note(8, prdata);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------

  // est_ready and det_valid are defined from the sixth clk edge in reset
  initial begin
    repeat (6) @(posedge clk);
    #(DRIVE_DELAY);
    repeat (RST_CYCLES - 6) begin
      note(9, est_ready);
      note(10, det_valid);
      @(posedge clk);
      #(DRIVE_DELAY);
    end
  end

  initial begin
    repeat (RST_CYCLES) @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    clk_checking = 1'b1;
  end

  initial begin
    repeat (PRESET_CYCLES) @(posedge pclk);
    #(DRIVE_DELAY);
    presetn = 1'b1;
    pclk_checking = 1'b1;
  end

  // --------------------------------------------------------------------------
  // APB
  // --------------------------------------------------------------------------

  task automatic apb_read(logic [11:0] address);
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
    end while (pready !== 1'b1 && waited < 64);
    if (pready !== 1'b1) begin
      $display("APB read of 0x%03h did not complete in 64 pclk cycles", address);
      misses[11]++;
    end else begin
      $display("APB read 0x%03h = 0x%08h, pslverr %b", address, prdata, pslverr);
    end
    reads++;
    #(DRIVE_DELAY);
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Estimator stream
  // --------------------------------------------------------------------------

  bit stalled = 1'b0;

  task automatic send_beat(logic kind, logic last, logic [10:0] rb, logic [15:0] tag, logic [255:0] data);
    int waited;
    if (stalled) begin
      return;
    end
    est_valid = 1'b1;
    est_kind  = kind;
    est_last  = last;
    est_rb    = rb;
    est_tag   = tag;
    est_data  = data;
    waited    = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (est_ready !== 1'b1 && waited < 2000);
    #(DRIVE_DELAY);
    est_valid = 1'b0;
    if (waited == 2000) begin
      $display("estimator beat not accepted in 2000 cycles");
      stalled = 1'b1;
    end
  endtask

  // Unit diagonal and small off-diagonal entries in Q3.12
  function automatic logic [255:0] covariance(int rb);
    logic [255:0] beat;
    for (int value = 0; value < 16; value++) begin
      beat[16 * value +: 16] = value < 4 ? 16'd4096 : 16'(rb * 16 + value * 8);
    end
    return beat;
  endfunction

  function automatic logic [255:0] layer_pair(int rb, int half);
    logic [255:0] beat;
    for (int value = 0; value < 16; value++) begin
      beat[16 * value +: 16] = 16'((rb + 1) * 37 + value * 11 + half * 101) & 16'h03FF;
    end
    return beat;
  endfunction

  task automatic traffic();
    // Covariances of RBs 0 to 7, then one tone each and a tone of unloaded RB 8
    for (int rb = 0; rb < 8; rb++) begin
      send_beat(1'b0, 1'b0, 11'(rb), 16'(rb), covariance(rb));
    end
    for (int rb = 0; rb < TONES; rb++) begin
      send_beat(1'b1, 1'b0, 11'(rb), 16'(100 + rb), layer_pair(rb, 0));
      send_beat(1'b1, 1'b1, 11'(rb), 16'(200 + rb), layer_pair(rb, 1));
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    int passed;
    int failed;
    wait (rst_n && presetn);
    repeat (20) @(posedge clk);
    #(DRIVE_DELAY);

    apb_read(12'h000);
    apb_read(12'h004);
    apb_read(12'h008);

    @(posedge clk);
    #(DRIVE_DELAY);
    traffic();
    repeat (600) @(posedge clk);

    apb_read(12'h010);
    apb_read(12'h014);
    repeat (20) @(posedge pclk);

    // Summary
    if (beats != 2 * TONES) begin
      $display("%0d detector beats, expected %0d", beats, 2 * TONES);
      misses[12]++;
    end
    passed = 0;
    failed = 0;
    for (int check = 0; check < CHECKS; check++) begin
      if (misses[check] == 0) begin
        passed++;
      end else begin
        failed++;
        $display("FAIL %s: %0d unknown or missing samples", names[check], misses[check]);
      end
    end
    $display("%0d clk samples, %0d pclk samples, %0d APB reads, %0d detector beats",
             clk_samples, pclk_samples, reads, beats);
    $display("four_state: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Watchdog
  initial begin
    #(50us);
    $display("four_state: time limit reached");
    $finish;
  end

endmodule
