// ============================================================================
// lane_rate_tb.sv
// Cycles per tone of one loaded ldl_lane
// ============================================================================

`timescale 1ns/1ps

module lane_rate_tb #(
  parameter int LANE_MULTS = 1
);

  localparam int COVARIANCES  = 64;
  localparam int TONES        = 16;
  localparam int CREDITS      = 12;
  localparam int RESET_CYCLES = 16;
  localparam int MAX_RBS      = 8;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  int  rbs    = 4;
  int  warmup = 3000;
  int  window = 20000;
  real limit  = LANE_MULTS == 1 ? 49.0 : LANE_MULTS == 2 ? 25.5 : 17.0;

  // --------------------------------------------------------------------------
  // Lane
  // --------------------------------------------------------------------------

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_kind = 1'b0;
  logic         in_last = 1'b0;
  logic [7:0]   in_rb = '0;
  logic [15:0]  in_tag = '0;
  logic [255:0] in_data = '0;
  wire          in_credit;
  wire          dbg_ack;
  wire  [31:0]  dbg_rdata;
  wire  [1:0]   dbg_flags;
  wire          stat_tone;
  wire          stat_cov;
  wire          stat_cov_fault;
  wire          stat_unloaded;
  wire          stat_faulty;
  wire          stat_overflow;
  wire          out_valid;
  wire          out_last;
  wire  [15:0]  out_tag;
  wire          out_err;
  wire  [127:0] out_data;
  wire  [3:0]   scan_out;

  ldl_lane #(.LANE_MULTS(LANE_MULTS)) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (in_valid),
    .in_kind        (in_kind),
    .in_last        (in_last),
    .in_rb          (in_rb),
    .in_tag         (in_tag),
    .in_data        (in_data),
    .in_credit      (in_credit),
    .dbg_req        (1'b0),
    .dbg_store      (2'd0),
    .dbg_rb         (8'd0),
    .dbg_word       (2'd0),
    .dbg_ack        (dbg_ack),
    .dbg_rdata      (dbg_rdata),
    .dbg_flags      (dbg_flags),
    .stat_tone      (stat_tone),
    .stat_cov       (stat_cov),
    .stat_cov_fault (stat_cov_fault),
    .stat_unloaded  (stat_unloaded),
    .stat_faulty    (stat_faulty),
    .stat_overflow  (stat_overflow),
    .out_valid      (out_valid),
    .out_ready      (1'b1),
    .out_last       (out_last),
    .out_tag        (out_tag),
    .out_err        (out_err),
    .out_data       (out_data),
    .scan_en        (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out)
  );

  always #0.5 clk = ~clk;

  longint cycle = 0;

  always @(negedge clk) begin
    cycle++;
  end

  // --------------------------------------------------------------------------
  // Case pool
  // --------------------------------------------------------------------------

  logic [255:0] cov_data    [COVARIANCES];
  logic [3:0]   cov_flags   [COVARIANCES];
  logic [255:0] tone_data   [2*COVARIANCES*TONES];
  logic [255:0] tone_result [COVARIANCES*TONES];
  logic [3:0]   tone_flags  [COVARIANCES*TONES];
  int           clean [$];

  // Covariances with no faulty pivot and no overflow in any of their tones
  task automatic load_pool();
    $readmemh("tests/cases/cov_data.hex", cov_data);
    $readmemh("tests/cases/cov_flags.hex", cov_flags);
    $readmemh("tests/cases/tone_data.hex", tone_data);
    $readmemh("tests/cases/tone_result.hex", tone_result);
    $readmemh("tests/cases/tone_flags.hex", tone_flags);
    for (int c = 0; c < COVARIANCES; c++) begin
      bit usable = !cov_flags[c][0];
      for (int j = 0; j < TONES; j++) begin
        if (tone_flags[c * TONES + j] != 4'd0) begin
          usable = 1'b0;
        end
      end
      if (usable) begin
        clean.push_back(c);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Input with credits
  // --------------------------------------------------------------------------

  typedef struct {
    bit [15:0]  tag;
    bit         err;
    bit [255:0] word;
  } factor_t;

  int           credits = CREDITS;
  bit           running = 1'b0;
  int           loads = 0;
  int           sent = 0;
  bit           second = 1'b0;
  int           rb_cov [MAX_RBS];
  int           next_rb = 0;
  int           next_tone [MAX_RBS];
  bit [15:0]    tag = '0;
  factor_t      expected [$];
  logic [255:0] second_data;

  function automatic logic [7:0] address(int index);
    return 8'(37 * index + 5);
  endfunction

  // Covariances first, then the tones of the loaded RBs in turn, each beat
  // only with a credit in hand and a tone's two beats in consecutive cycles
  always @(posedge clk) begin
    credits += in_credit;
    in_valid <= 1'b0;
    if (running) begin
      if (second) begin
        in_valid <= 1'b1;
        in_last  <= 1'b1;
        in_data  <= second_data;
        credits--;
        second = 1'b0;
      end else if (loads < rbs && credits >= 1) begin
        in_valid <= 1'b1;
        in_kind  <= 1'b0;
        in_last  <= 1'b0;
        in_rb    <= address(loads);
        in_tag   <= 16'(loads);
        in_data  <= cov_data[rb_cov[loads]];
        credits--;
        loads++;
      end else if (loads == rbs && credits >= 2) begin
        automatic int c = rb_cov[next_rb];
        automatic int j = next_tone[next_rb];
        factor_t item;
        tag = tag + 16'd1;
        in_valid <= 1'b1;
        in_kind  <= 1'b1;
        in_last  <= 1'b0;
        in_rb    <= address(next_rb);
        in_tag   <= tag;
        in_data  <= tone_data[2 * (c * TONES + j)];
        second_data = tone_data[2 * (c * TONES + j) + 1];
        item.tag  = tag;
        item.err  = tone_flags[c * TONES + j][0];
        item.word = tone_result[c * TONES + j];
        expected.push_back(item);
        credits--;
        second = 1'b1;
        sent++;
        next_tone[next_rb] = (j + 1) % TONES;
        next_rb = (next_rb + 1) % rbs;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output check and rate
  // --------------------------------------------------------------------------

  int     errors = 0;
  int     done = 0;
  int     counted = 0;
  longint first_done = -1;
  longint last_done = -1;
  bit     out_second = 1'b0;
  longint start_cycle = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  always @(posedge clk) begin
    if (running && credits > CREDITS) begin
      fail($sformatf("%0d credits in hand, more than the %0d staging slots", credits, CREDITS));
    end
    if (running && out_valid) begin
      if (expected.size() == 0) begin
        fail($sformatf("factor beat of tag %04h with none expected", out_tag));
      end else begin
        automatic factor_t item = expected[0];
        automatic logic [127:0] want = out_second ? item.word[255:128] : item.word[127:0];
        if (out_tag !== item.tag || out_last !== out_second || out_err !== item.err || out_data !== want) begin
          fail($sformatf("beat %0d of tag %04h: got tag %04h last %b err %b data %032h, expected data %032h",
                         out_second, item.tag, out_tag, out_last, out_err, out_data, want));
        end
        if (out_second) begin
          void'(expected.pop_front());
          done++;
          if (cycle >= start_cycle + warmup && cycle < start_cycle + warmup + window) begin
            if (first_done < 0) begin
              first_done = cycle;
            end
            last_done = cycle;
            counted++;
          end
        end
        out_second = !out_second;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    real per_tone;

    void'($value$plusargs("rbs=%d", rbs));
    void'($value$plusargs("warmup=%d", warmup));
    void'($value$plusargs("window=%d", window));
    void'($value$plusargs("limit=%f", limit));
    if (rbs < 1 || rbs > MAX_RBS) begin
      $display("FAIL lane_rate: rbs %0d out of range 1 to %0d", rbs, MAX_RBS);
      $finish;
    end

    load_pool();
    if (clean.size() < MAX_RBS) begin
      $display("FAIL lane_rate: tests/cases holds %0d clean covariances, %0d needed", clean.size(), MAX_RBS);
      $finish;
    end
    for (int index = 0; index < MAX_RBS; index++) begin
      rb_cov[index] = clean[3 * index % clean.size()];
      next_tone[index] = index;
    end

    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    repeat (8) @(posedge clk);
    running = 1'b1;
    start_cycle = cycle;

    wait (cycle >= start_cycle + warmup + window);
    running = 1'b0;

    if (counted < 2) begin
      fail($sformatf("%0d tones finished in the window", counted));
      per_tone = 0.0;
    end else begin
      per_tone = real'(last_done - first_done) / real'(counted - 1);
    end
    $display("lane_rate: LANE_MULTS %0d, %0d RBs, %0d tones sent, %0d finished, %0d in a window of %0d cycles after %0d",
             LANE_MULTS, rbs, sent, done, counted, window, warmup);
    $display("lane_rate: LANE_MULTS %0d, %0.2f cycles per tone, limit %0.2f", LANE_MULTS, per_tone, limit);
    if (counted >= 2 && per_tone > limit) begin
      fail($sformatf("%0.2f cycles per tone, more than %0.2f", per_tone, limit));
    end
    if (errors == 0) begin
      $display("PASS lane_rate_%0d", LANE_MULTS);
    end else begin
      $display("FAIL lane_rate_%0d: %0.2f cycles per tone, limit %0.2f, %0d errors", LANE_MULTS, per_tone, limit, errors);
    end
    $finish;
  end

  initial begin
    #(200us);
    $display("FAIL lane_rate_%0d: time limit reached", LANE_MULTS);
    $finish;
  end

endmodule
