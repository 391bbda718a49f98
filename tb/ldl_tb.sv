// ============================================================================
// ldl_tb.sv
// Self-checking top-level testbench of the LDL engine
// ============================================================================

`timescale 1ns/1ps

module ldl_tb;

  import ldl_tb_pkg::*;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  string test_name      = "workload";
  int    seed           = 1;
  real   period_ns      = 1.050;
  real   pclk_period_ns = 10.0;

  // Outputs change a few clk edges after rst_n falls, through the synchronizer
  localparam int RESET_SETTLE_EDGES = 6;
  localparam int RESET_RELEASE_EDGES = 5;
  localparam int APB_TIMEOUT = 200;
  localparam int COUNT_SLACK = 4;
  localparam int HOLD_SLACK = 8;
  localparam int ORDER_ENTRIES = 128;
  localparam int MIN_TONES_PER_KCYCLE = 111;
  localparam int LANE_RBS = 4;
  localparam int LANE_TONES = 420;
  localparam int LANE_WARMUP_TONES = 20;
  localparam real MAX_LANE_CYCLES_PER_TONE = 49.0;
  localparam int SWEEP_ROUNDS = 35;
  localparam int SWEEP_TONES = 6;
  localparam int SWEEP_START = 40;
  localparam int SWEEP_STEP = 2;
  localparam real SLOW_CLK_NS = 12.0;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         presetn = 1'b1;

  logic         est_valid = 1'b0;
  logic [255:0] est_data = '0;
  logic         est_kind = 1'b0;
  logic         est_last = 1'b0;
  logic [10:0]  est_rb = '0;
  logic [15:0]  est_tag = '0;
  wire          est_ready;

  wire          det_valid;
  logic         det_ready = 1'b0;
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

  ldl_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .pclk      (pclk),
    .presetn   (presetn),
    .est_valid (est_valid),
    .est_ready (est_ready),
    .est_data  (est_data),
    .est_kind  (est_kind),
    .est_last  (est_last),
    .est_rb    (est_rb),
    .est_tag   (est_tag),
    .det_valid (det_valid),
    .det_ready (det_ready),
    .det_data  (det_data),
    .det_last  (det_last),
    .det_tag   (det_tag),
    .det_err   (det_err),
    .paddr     (paddr),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .pwdata    (pwdata),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Case pool
  // ==========================================================================

  logic [255:0] cov_data    [ENTRIES];
  logic [255:0] cov_factor  [ENTRIES];
  logic [3:0]   cov_flags   [ENTRIES];
  logic [255:0] tone_data   [2*ENTRIES*TONES];
  logic [255:0] tone_result [ENTRIES*TONES];
  logic [3:0]   tone_flags  [ENTRIES*TONES];

  int clean_covs[$];
  int faulty_covs[$];
  int overflow_covs[$];

  task automatic load_cases(string prefix, int first, int count);
    $readmemh({"tests/cases/", prefix, "cov_data.hex"}, cov_data, first, first + count - 1);
    $readmemh({"tests/cases/", prefix, "cov_factor.hex"}, cov_factor, first, first + count - 1);
    $readmemh({"tests/cases/", prefix, "cov_flags.hex"}, cov_flags, first, first + count - 1);
    $readmemh({"tests/cases/", prefix, "tone_data.hex"}, tone_data, 2 * TONES * first, 2 * TONES * (first + count) - 1);
    $readmemh({"tests/cases/", prefix, "tone_result.hex"}, tone_result, TONES * first, TONES * (first + count) - 1);
    $readmemh({"tests/cases/", prefix, "tone_flags.hex"}, tone_flags, TONES * first, TONES * (first + count) - 1);
  endtask

  task automatic load_pool();
    load_cases("", 0, COVARIANCES);
    load_cases("probe_", PROBE_COV, 1);

    for (int c = 0; c < COVARIANCES; c++) begin
      int overflows = 0;
      for (int j = 0; j < TONES; j++)
        if (tone_flags[c*TONES + j][2])
          overflows++;
      if (cov_flags[c][0])
        faulty_covs.push_back(c);
      else if (overflows > 0)
        overflow_covs.push_back(c);
      else
        clean_covs.push_back(c);
    end

    if (cov_data[0] == '0 || tone_result[COVARIANCES*TONES-1] == '0 || clean_covs.size() < 8
        || cov_data[PROBE_COV] == '0 || tone_result[(PROBE_COV+1)*TONES-1] == '0 || cov_flags[PROBE_COV] != 0
        || faulty_covs.size() == 0 || overflow_covs.size() == 0)
      abort("case files under tests/cases are missing or incomplete");
  endtask

  // ==========================================================================
  // Errors and summary
  // ==========================================================================

  int errors = 0;
  int tones_checked = 0;
  int tone_errors = 0;
  bit finished = '0;

  int printed = 0;
  int printed_factors = 0;

  // Factor mismatches have their own print limit, so that other errors stay visible
  function automatic void fail(string message, bit factor = 1'b0);
    errors++;
    if (factor) begin
      printed_factors++;
      if (printed_factors <= 12)
        $display("ERROR t=%0.3f ns cycle %0d: %s", $realtime, cycle, message);
      else if (printed_factors == 13)
        $display("ERROR further factor mismatches not printed");
    end else begin
      printed++;
      if (printed <= 40)
        $display("ERROR t=%0.3f ns cycle %0d: %s", $realtime, cycle, message);
      else if (printed == 41)
        $display("ERROR further errors not printed");
    end
  endfunction

  task automatic abort(string message);
    fail(message);
    finish_run();
  endtask

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("SUMMARY test=%s seed=%0d period_ns=%0.3f cycles=%0d tones_checked=%0d tone_errors=%0d errors=%0d",
             test_name, seed, period_ns, cycle, tones_checked, tone_errors, errors);
    if (errors == 0 && tones_checked > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  longint  cycle = 0;
  realtime clk_rise_time = 0.0;

  // The period is read in every cycle, so a run can slow clk between accesses
  task automatic run_clk();
    realtime high;
    realtime low;
    forever begin
      high = $floor(period_ns * 500.0 + 0.5) / 1000.0;
      low = period_ns - high;
      #(low);
      cycle++;
      clk_rise_time = $realtime;
      clk = 1'b1;
      #(high);
      clk = 1'b0;
    end
  endtask

  task automatic run_pclk(realtime phase);
    #(phase);
    forever begin
      pclk = 1'b1;
      #(pclk_period_ns / 2.0);
      pclk = 1'b0;
      #(pclk_period_ns / 2.0);
    end
  endtask

  // A random moment well clear of both clk edges
  task automatic off_edge_delay();
    @(posedge clk);
    #(period_ns * (0.1 + 0.8 * $urandom_range(0, 1000) / 1000.0));
  endtask

  // ==========================================================================
  // Reference state: framing, loaded RBs, expected factors, counted events
  // ==========================================================================

  bit      judging = '0;
  bit      held_valid = '0;
  beat_t   held;
  bit      loaded_valid [RBS];
  int      loaded_cov   [RBS];
  factor_t expected[$];
  event_t  events[$];
  longint  clear_first = -1;
  longint  clear_last = -1;
  longint  hold_from = NEVER;
  longint  delivered_at[$];
  longint  last_accept_cycle = 0;
  longint  last_accept_any = 0;
  bit      log_accepts = '0;
  longint  accept_log[$];

  function automatic void add_event(bit [COUNTERS-1:0] counters, longint first, longint last);
    event_t item = '{default: 0};
    item.counters = counters;
    item.first = first;
    item.last = last;
    events.push_back(item);
  endfunction

  function automatic void model_reset();
    held_valid = 1'b0;
    out_second = 1'b0;
    foreach (loaded_valid[rb])
      loaded_valid[rb] = 1'b0;
    expected.delete();
    events.delete();
    clear_first = -1;
    clear_last = -1;
    hold_from = NEVER;
  endfunction

  function automatic void drop(int beats);
    for (int i = 0; i < beats; i++)
      add_event(1 << C_DROPPED, cycle, NEVER);
  endfunction

  function automatic void covariance(beat_t beat);
    bit faulty = cov_flags[beat.cov][0];
    if (beat.cov < 0)
      fail("bench: covariance beat without pool entry");
    loaded_valid[beat.rb] = 1'b1;
    loaded_cov[beat.rb] = beat.cov;
    add_event((1 << C_COVS) | (32'(faulty) << C_COV_FAULTS), cycle, NEVER);
  endfunction

  function automatic void tone(beat_t first, beat_t second);
    factor_t item = '{default: 0};
    bit [COUNTERS-1:0] counters = 1 << C_TONES_IN;
    item.tag = first.tag;
    item.rb = first.rb;
    item.accepted = cycle;
    if (!loaded_valid[first.rb]) begin
      item.word = '0;
      item.err = 1'b1;
      item.unloaded = 1'b1;
      counters[C_ERR_UNLOADED] = 1'b1;
    end else begin
      int c = loaded_cov[first.rb];
      int index = c * TONES + first.tone;
      if (first.cov != c || second.cov != c || first.tone != second.tone || first.beat != 0 || second.beat != 1) begin
        fail($sformatf("bench: no reference for RB %0d (loaded %0d, beats of %0d/%0d and %0d/%0d)",
                       first.rb, c, first.cov, first.tone, second.cov, second.tone));
        index = 0;
      end
      item.word = tone_result[index];
      item.err = tone_flags[index][0];
      item.faulty = tone_flags[index][1];
      item.overflow = tone_flags[index][2];
      counters[C_ERR_FAULTY] = item.faulty;
      counters[C_ERR_OVERFLOW] = item.overflow;
    end
    add_event(counters, cycle, NEVER);
    item.event_index = events.size() - 1;
    expected.push_back(item);
  endfunction

  // Framing as in the table of tone framing
  function automatic void accept(beat_t beat);
    if (cycle >= hold_from && !held_valid)
      fail($sformatf("beat accepted while HOLD is in force (kind %0d, RB %0d)", beat.kind, beat.rb));
    if (beat.kind == 1'b0) begin
      if (held_valid)
        drop(1);
      held_valid = 1'b0;
      covariance(beat);
    end else if (!beat.last) begin
      if (held_valid)
        drop(1);
      held = beat;
      held_valid = 1'b1;
    end else if (!held_valid) begin
      drop(1);
    end else if (held.rb != beat.rb) begin
      drop(2);
      held_valid = 1'b0;
    end else begin
      held_valid = 1'b0;
      tone(held, beat);
    end
  endfunction

  // Bounds of a counter read, from the events and the windows of the last CLEAR and of the read
  function automatic void counter_bounds(int index, longint read_first, longint read_last,
                                         output longint low, output longint high);
    low = 0;
    high = 0;
    foreach (events[i]) begin
      if (!events[i].counters[index])
        continue;
      if (events[i].first > clear_last && events[i].last + COUNT_SLACK < read_first)
        low++;
      if (events[i].last + COUNT_SLACK >= clear_first && events[i].first <= read_last)
        high++;
    end
  endfunction

  // Every event has happened once the engine has been idle for a while
  function automatic void resolve_events();
    foreach (events[i])
      if (events[i].last > cycle)
        events[i].last = cycle;
  endfunction

  // ==========================================================================
  // Estimator stream
  // ==========================================================================

  beat_t  stream[$];
  beat_t  current;
  bit     presenting = '0;
  int     idle_count = 0;
  bit     garbage = '0;
  int     plan_cov [RBS];
  int     next_tag = 0;
  int     beats_accepted = 0;

  function automatic bit [15:0] new_tag();
    next_tag = (next_tag + 1) & 16'hFFFF;
    return 16'(next_tag);
  endfunction

  function automatic void push_cov(int rb, int c, int gap = 0);
    beat_t beat = '{default: 0};
    rb = rb % RBS;
    beat.kind = 1'b0;
    beat.last = 1'($urandom);
    beat.rb = 11'(rb);
    beat.tag = 16'($urandom);
    beat.data = cov_data[c];
    beat.cov = c;
    beat.tone = -1;
    beat.beat = 0;
    beat.gap = gap;
    stream.push_back(beat);
    plan_cov[rb] = c;
  endfunction

  function automatic beat_t tone_beat(int rb, int c, int j, int b, bit [15:0] tag, int gap);
    beat_t beat = '{default: 0};
    rb = rb % RBS;
    beat.kind = 1'b1;
    beat.last = 1'(b);
    beat.rb = 11'(rb);
    beat.tag = tag;
    beat.data = tone_data[2 * (c * TONES + j) + b];
    beat.cov = c;
    beat.tone = j;
    beat.beat = b;
    beat.gap = gap;
    return beat;
  endfunction

  function automatic int plan_of(int rb);
    rb = rb % RBS;
    return plan_cov[rb] < 0 ? clean_covs[0] : plan_cov[rb];
  endfunction

  // The second beat carries another tag, since the tone takes the tag of its first beat
  function automatic void push_tone(int rb, int j, int gap0 = 0, int gap1 = 0);
    bit [15:0] tag = new_tag();
    int c = plan_of(rb);
    stream.push_back(tone_beat(rb, c, j % TONES, 0, tag, gap0));
    stream.push_back(tone_beat(rb, c, j % TONES, 1, tag ^ 16'h5A5A, gap1));
  endfunction

  function automatic void push_first_only(int rb, int j, int gap = 0);
    stream.push_back(tone_beat(rb, plan_of(rb), j % TONES, 0, new_tag(), gap));
  endfunction

  function automatic void push_second_only(int rb, int j, int gap = 0);
    stream.push_back(tone_beat(rb, plan_of(rb), j % TONES, 1, new_tag(), gap));
  endfunction

  function automatic int random_clean();
    return clean_covs[$urandom_range(0, clean_covs.size() - 1)];
  endfunction

  // A covariance of any kind, clean ones most often
  function automatic int random_any();
    return $urandom_range(0, 3) == 0 ? $urandom_range(0, COVARIANCES - 1) : random_clean();
  endfunction

  // Group of eight RBs: covariances first, then tone-interleaved tones
  function automatic void push_group(int group, int tones, bit load, int gap = 0, bit any_kind = 1'b0);
    if (load)
      for (int lane = 0; lane < LANES; lane++)
        push_cov(8 * group + lane, any_kind ? random_any() : random_clean(), gap);
    for (int k = 0; k < tones; k++)
      for (int lane = 0; lane < LANES; lane++)
        push_tone(8 * group + lane, k + lane, gap, 0);
  endfunction

  always @(posedge clk) begin : estimator
    if (judging && cycle >= hold_from) begin
      if (!held_valid && est_ready && last_accept_any + 4 < cycle)
        fail("est_ready is 1 under HOLD");
      if (held_valid && cycle >= hold_from + 100 && presenting)
        fail("tone started before HOLD was not completed");
    end

    if (est_valid && est_ready) begin
      if (judging && presenting) begin
        accept(current);
        beats_accepted++;
        last_accept_any = cycle;
        if (log_accepts)
          accept_log.push_back(cycle);
        if (current.kind && current.last)
          last_accept_cycle = cycle;
      end
      presenting = 1'b0;
    end

    if (!presenting && stream.size() > 0) begin
      if (idle_count >= stream[0].gap) begin
        current = stream.pop_front();
        presenting = 1'b1;
        idle_count = 0;
      end else begin
        idle_count++;
      end
    end

    if (presenting) begin
      est_valid <= 1'b1;
      est_kind <= current.kind;
      est_last <= current.last;
      est_rb <= current.rb;
      est_tag <= current.tag;
      est_data <= current.data;
    end else begin
      est_valid <= garbage ? 1'($urandom) : 1'b0;
      est_kind <= 1'($urandom);
      est_last <= 1'($urandom);
      est_rb <= 11'($urandom);
      est_tag <= 16'($urandom);
      est_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end
  end

  function automatic bit stream_idle();
    return stream.size() == 0 && !presenting;
  endfunction

  // ==========================================================================
  // Detector stream
  // ==========================================================================

  int     ready_percent = 100;
  bit     out_second = '0;
  bit     stalled = '0;
  logic [127:0] stalled_data = '0;
  logic         stalled_last = '0;
  logic [15:0]  stalled_tag = '0;
  logic         stalled_err = '0;
  bit     reset_seen = '0;
  int     outstanding_peak = 0;

  always @(posedge clk) begin : detector
    if (judging) begin
      if (stalled && !reset_seen && rst_n) begin
        if (!det_valid || det_data !== stalled_data || det_last !== stalled_last
            || det_tag !== stalled_tag || det_err !== stalled_err)
          fail("det beat changed while det_ready was 0");
      end

      if (det_valid && expected.size() == 0)
        fail($sformatf("det_valid with no factor expected (tag %04h)", det_tag));

      if (det_valid && det_ready && expected.size() > 0)
        check_beat();

      if (expected.size() > outstanding_peak)
        outstanding_peak = expected.size();
      if (expected.size() > ORDER_ENTRIES + 8)
        fail($sformatf("%0d tones accepted and not delivered, more than the order buffer holds", expected.size()));
    end

    stalled = det_valid && !det_ready;
    stalled_data = det_data;
    stalled_last = det_last;
    stalled_tag = det_tag;
    stalled_err = det_err;
    reset_seen = !rst_n;
    det_ready <= ($urandom_range(0, 99) < ready_percent);
  end

  // A first beat whose tag belongs to a later factor means that the factors before it were lost
  function automatic void resync();
    int found = -1;
    for (int k = 1; k < expected.size() && k < 16; k++)
      if (expected[k].tag == det_tag) begin
        found = k;
        break;
      end
    if (found < 0)
      return;
    for (int k = 0; k < found; k++) begin
      tone_errors++;
      fail($sformatf("factor of tag %04h (RB %0d) is missing, tag %04h came instead", expected[0].tag, expected[0].rb, det_tag), 1'b1);
      void'(expected.pop_front());
    end
  endfunction

  function automatic void check_beat();
    factor_t item;
    logic [127:0] want;
    if (!out_second && det_tag !== expected[0].tag)
      resync();
    item = expected[0];
    want = out_second ? item.word[255:128] : item.word[127:0];
    if (det_last !== out_second || det_tag !== item.tag || det_err !== item.err || det_data !== want) begin
      tone_errors++;
      fail($sformatf("factor beat %0d of tag %04h (RB %0d): expected last %0d err %0d data %032h, got tag %04h last %0d err %0d data %032h",
                     out_second, item.tag, item.rb, out_second, item.err, want, det_tag, det_last, det_err, det_data), 1'b1);
    end
    if (!out_second) begin
      out_second = 1'b1;
    end else begin
      out_second = 1'b0;
      tones_checked++;
      events[item.event_index].last = cycle;
      add_event(1 << C_TONES_OUT, cycle, cycle);
      delivered_at.push_back(cycle);
      void'(expected.pop_front());
    end
  endfunction

  // ==========================================================================
  // Reset monitors
  // ==========================================================================

  int edges_since_fall = 0;
  int edges_since_rise = 0;

  always @(posedge clk) begin : reset_monitor
    if (!rst_n) begin
      edges_since_fall++;
      edges_since_rise = 0;
      if (judging && edges_since_fall >= RESET_SETTLE_EDGES && (est_ready || det_valid))
        fail($sformatf("est_ready %0d det_valid %0d during rst_n", est_ready, det_valid));
    end else begin
      edges_since_fall = 0;
      edges_since_rise++;
      if (judging && edges_since_rise <= RESET_RELEASE_EDGES && est_ready)
        fail($sformatf("est_ready already 1 at clk edge %0d after rst_n rose", edges_since_rise));
    end
  end

  // Outputs of the clk domain move only at a rising clk edge
  always @(est_ready or det_valid) begin
    if (judging && $realtime != clk_rise_time)
      fail($sformatf("est_ready/det_valid changed between clk edges (est_ready %0d det_valid %0d)", est_ready, det_valid));
  end

  realtime rst_n_falls[$];

  task automatic set_rst_n(logic value);
    logic ready_before = est_ready;
    logic valid_before = det_valid;
    realtime next_edge = clk_rise_time + period_ns;
    rst_n = value;
    if (!value) begin
      edges_since_fall = 0;
      rst_n_falls.push_back($realtime);
    end
    if (judging && next_edge - $realtime > 0.004) begin
      #(next_edge - $realtime - 0.002);
      if (est_ready !== ready_before || det_valid !== valid_before)
        fail($sformatf("est_ready/det_valid moved after rst_n went %0d and before the next clk edge", value));
    end
    if (value) begin
      model_reset();
      judging = 1'b1;
    end
  endtask

  // Keep a reset edge clear of a rising clk edge, so it is never sampled at that edge
  task automatic nudge_off_clk();
    realtime phase = $realtime - clk_rise_time;
    if (phase < 0.02 || phase > period_ns - 0.02)
      #(0.05);
  endtask

  // Release at the same phase as the fall, so the low time is exactly the given cycles
  task automatic rst_n_low_now(int cycles);
    realtime start;
    nudge_off_clk();
    start = $realtime;
    set_rst_n(1'b0);
    #(start + cycles * period_ns - $realtime);
    set_rst_n(1'b1);
  endtask

  task automatic rst_n_low(int cycles);
    off_edge_delay();
    rst_n_low_now(cycles);
  endtask

  task automatic presetn_low_now(int cycles);
    realtime start = $realtime;
    presetn = 1'b0;
    #(start + cycles * pclk_period_ns - $realtime);
    presetn = 1'b1;
  endtask

  task automatic presetn_low(int cycles);
    @(posedge pclk);
    #(pclk_period_ns * (0.05 + 0.9 * $urandom_range(0, 1000) / 1000.0));
    presetn_low_now(cycles);
  endtask

  // --------------------------------------------------------------------------
  // Reset agents: a test starts one, goes on with its own steps, then waits for it
  // --------------------------------------------------------------------------

  bit      rst_agent_busy = '0;
  realtime rst_agent_delay = 0.0;
  int      rst_agent_cycles = 0;
  bit      rst_agent_on_pclk = '0;
  realtime rst_agent_spacing = 0.0;
  bit      presetn_agent_busy = '0;
  realtime presetn_agent_delay = 0.0;
  int      presetn_agent_cycles = 0;
  bit      presetn_agent_on_pclk = '0;

  // The delay counts from now, or from the next pclk edge, where an access starts.
  // A spacing above 0 adds a second pulse that falls that long after the first.
  task automatic start_rst_n(realtime delay, int cycles, bit on_pclk, realtime spacing = 0.0);
    rst_agent_delay = delay;
    rst_agent_cycles = cycles;
    rst_agent_on_pclk = on_pclk;
    rst_agent_spacing = spacing;
    rst_agent_busy = 1'b1;
  endtask

  task automatic start_presetn(realtime delay, int cycles, bit on_pclk);
    presetn_agent_delay = delay;
    presetn_agent_cycles = cycles;
    presetn_agent_on_pclk = on_pclk;
    presetn_agent_busy = 1'b1;
  endtask

  initial begin : rst_agent
    forever begin
      wait (rst_agent_busy);
      if (rst_agent_on_pclk)
        @(posedge pclk);
      #(rst_agent_delay);
      rst_n_low_now(rst_agent_cycles);
      if (rst_agent_spacing > 0.0) begin
        #(rst_n_falls[$] + rst_agent_spacing - $realtime);
        rst_n_low_now(rst_agent_cycles);
      end
      rst_agent_busy = 1'b0;
    end
  end

  initial begin : presetn_agent
    forever begin
      wait (presetn_agent_busy);
      if (presetn_agent_on_pclk)
        @(posedge pclk);
      #(presetn_agent_delay);
      presetn_low_now(presetn_agent_cycles);
      presetn_agent_busy = 1'b0;
    end
  end

  // A random fraction of a pclk cycle that keeps a presetn edge off the pclk edges
  function automatic realtime pclk_fraction();
    return pclk_period_ns * (0.05 + 0.4 * $urandom_range(0, 1000) / 1000.0);
  endfunction

  // ==========================================================================
  // APB master
  // ==========================================================================

  localparam int APB_DONE = 0;
  localparam int APB_ABANDONED = 1;
  localparam int APB_TIMED_OUT = 2;

  longint  apb_first = 0;
  longint  apb_last = 0;
  int      apb_waits = 0;
  bit      apb_strict = 1'b1;
  bit      apb_chained = 1'b0;
  realtime apb_done_time = -1.0;

  // Outputs are latched by an always block at the pclk edge, and inputs change a moment after
  // the edge: a task woken by the edge runs before the design's own processes at that edge.
  localparam realtime DRIVE_DELAY = 0.1;

  logic [31:0] seen_prdata = '0;
  logic        seen_pready = '0;
  logic        seen_pslverr = '0;
  bit          presetn_fell = '0;

  always @(posedge pclk) begin : apb_sampler
    seen_prdata = prdata;
    seen_pready = pready;
    seen_pslverr = pslverr;
  end

  always @(negedge presetn)
    presetn_fell = 1'b1;

  task automatic pclk_step();
    @(posedge pclk);
    #(DRIVE_DELAY);
  endtask

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic slverr, output int status);
    logic [11:0] word_address;
    rdata = '0;
    slverr = 1'b0;
    status = APB_DONE;
    apb_waits = 0;
    if (!apb_chained || $realtime != apb_done_time)
      pclk_step();
    presetn_fell = !presetn;
    apb_first = cycle;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = wdata;
    pclk_step();
    penable = 1'b1;
    forever begin
      pclk_step();
      if (presetn_fell) begin
        status = APB_ABANDONED;
        break;
      end
      if (seen_pready) begin
        rdata = seen_prdata;
        slverr = seen_pslverr;
        break;
      end
      apb_waits++;
      if (apb_waits > APB_TIMEOUT) begin
        status = APB_TIMED_OUT;
        fail($sformatf("APB access to %03h got no pready in %0d pclk cycles", address, APB_TIMEOUT));
        break;
      end
    end
    apb_last = cycle;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = 12'($urandom);
    pwdata = $urandom;
    apb_done_time = $realtime;
    word_address = {address[11:2], 2'b00};
    if (status == APB_DONE && apb_strict && (word_address == REG_ID || word_address == REG_STATUS
        || word_address == REG_RBSEL) && apb_waits != 1)
      fail($sformatf("APB access to %03h took %0d wait states, not 1", address, apb_waits));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
    logic slverr;
    int status;
    apb_transfer(1'b0, address, 32'h0, value, slverr, status);
    if (status != APB_DONE)
      fail($sformatf("APB read of %03h did not complete", address));
    else if (slverr)
      fail($sformatf("APB read of %03h gave pslverr", address));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    logic slverr;
    int status;
    apb_transfer(1'b1, address, value, unused, slverr, status);
    if (status != APB_DONE)
      fail($sformatf("APB write of %03h did not complete", address));
    else if (slverr)
      fail($sformatf("APB write of %03h gave pslverr", address));
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] want, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    apb_read(address, value);
    if ((value & mask) !== (want & mask))
      fail($sformatf("register %03h read %08h, expected %08h (mask %08h)", address, value, want, mask));
  endtask

  task automatic expect_error(bit write, logic [11:0] address);
    string kind = write ? "write" : "read";
    logic [31:0] value;
    logic slverr;
    int status;
    apb_transfer(write, address, 32'hFFFF_FFFF, value, slverr, status);
    if (status != APB_DONE || !slverr || (!write && value !== 32'h0))
      fail($sformatf("%s of %03h: status %0d pslverr %0d prdata %08h, expected pslverr 1 and prdata 0",
                     kind, address, status, slverr, value));
  endtask

  task automatic write_ctrl(logic [31:0] value);
    if (!value[0])
      hold_from = NEVER;
    apb_write(REG_CTRL, value);
    if (value[1]) begin
      clear_first = apb_first;
      clear_last = apb_last;
    end
    if (value[0])
      hold_from = apb_last + HOLD_SLACK;
  endtask

  // ==========================================================================
  // Counter checks
  // ==========================================================================

  task automatic check_counter(int index, string where, logic [1:0] offset = 2'd0);
    logic [31:0] value;
    longint low, high;
    apb_read(counter_address(index) | 12'(offset), value);
    counter_bounds(index, apb_first, apb_last, low, high);
    if (value < low || value > high) begin
      if (low == high)
        fail($sformatf("%s: %s reads %0d, expected %0d", where, COUNTER_NAMES[index], value, low));
      else
        fail($sformatf("%s: %s reads %0d, expected %0d to %0d", where, COUNTER_NAMES[index], value, low, high));
    end
  endtask

  task automatic check_counters(string where, bit [COUNTERS-1:0] which = '1);
    for (int i = 0; i < COUNTERS; i++)
      if (which[i])
        check_counter(i, where);
  endtask

  // ==========================================================================
  // Waiting
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_idle(string where, int limit = 20000);
    int waited = 0;
    while (!stream_idle() || expected.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: %0d factors still missing after %0d cycles (stream %0d beats left, next tag %04h)",
                       where, expected.size(), limit, stream.size(),
                       expected.size() > 0 ? expected[0].tag : 16'h0));
        finish_run();
      end
    end
    wait_cycles(200);
    resolve_events();
  endtask

  task automatic wait_stream(int limit = 40000);
    int waited = 0;
    while (!stream_idle()) begin
      @(posedge clk);
      waited++;
      if (waited > limit)
        abort("estimator stream stuck");
    end
  endtask

  task automatic reset_both();
    start_presetn(pclk_period_ns * $urandom_range(0, 100) / 100.0, 4 + $urandom_range(0, 2), 1'b1);
    #(period_ns * $urandom_range(0, 10));
    rst_n_low(16 + $urandom_range(0, 16));
    wait (!presetn_agent_busy);
    wait_cycles(8);
  endtask

  function automatic int random_group();
    return $urandom_range(0, RBS / LANES - 1);
  endfunction

  function automatic void clear_plan();
    foreach (plan_cov[rb])
      plan_cov[rb] = -1;
  endfunction

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  task automatic test_workload();
    int groups = 12;
    int first_group = random_group();
    longint start, stop;
    int count;
    int rate;

    ready_percent = 97;
    for (int g = 0; g < groups; g++)
      push_group((first_group + 37 * g) % (RBS / LANES), 12, 1'b1);
    wait_idle("workload");
    check_counters("workload");

    start = delivered_at[delivered_at.size() / 8];
    stop = last_accept_cycle;
    count = 0;
    foreach (delivered_at[i])
      if (delivered_at[i] > start && delivered_at[i] <= stop)
        count++;
    if (stop - start < 500) begin
      fail("workload: steady window too short");
    end else begin
      rate = count * 1000 / (stop - start);
      $display("FIGURE tones_per_kcycle %0d", rate);
      if (rate < MIN_TONES_PER_KCYCLE)
        fail($sformatf("workload: %0d tones per 1000 cycles, fewer than %0d", rate, MIN_TONES_PER_KCYCLE));
    end
    $display("workload: %0d tones, %0d in the steady window of %0d cycles", tones_checked, count, stop - start);
  endtask

  // ==========================================================================
  // Run: frequency order
  // ==========================================================================

  task automatic test_frequency();
    int group = random_group();

    ready_percent = 100;
    for (int lane = 0; lane < LANES; lane++)
      push_cov(8 * group + lane, random_clean());
    for (int lane = 0; lane < LANES; lane++)
      for (int k = 0; k < 12; k++)
        push_tone(8 * group + lane, k);
    wait_idle("frequency");
    check_counters("frequency");
    $display("frequency order: %0d tones, %0d tones per 1000 cycles", tones_checked,
             tones_checked * 1000 / (delivered_at[delivered_at.size() - 1] - delivered_at[0] + 1));

    test_one_lane();
  endtask

  // ==========================================================================
  // Run: frequency, one lane alone
  // ==========================================================================

  // Four RBs of one lane and tones of those RBs only, with est_valid held at 1
  // by a full stream. The window ends with the last accepted beat, so that
  // the lane never runs dry inside it.
  task automatic test_one_lane();
    int lane = $urandom_range(0, LANES - 1);
    int group = random_group();
    int rbs[LANE_RBS];
    int first;
    int last;
    real per_tone;

    foreach (rbs[i]) begin
      rbs[i] = 8 * ((group + 41 * i) % (RBS / LANES)) + lane;
      push_cov(rbs[i], random_clean());
    end
    for (int k = 0; k < LANE_TONES; k++)
      push_tone(rbs[k % LANE_RBS], k / LANE_RBS);
    delivered_at.delete();
    wait_idle("one lane", 60000);
    check_counters("one lane");

    first = LANE_WARMUP_TONES;
    last = delivered_at.size() - 1;
    while (last > first && delivered_at[last] > last_accept_cycle)
      last--;
    if (last - first < 100) begin
      fail($sformatf("one lane: %0d tones in the steady window, too few", last - first));
    end else begin
      per_tone = real'(delivered_at[last] - delivered_at[first]) / real'(last - first);
      $display("one lane: lane %0d, %0d RBs, %0d tones over %0d cycles, %0.2f cycles per tone",
               lane, LANE_RBS, last - first, delivered_at[last] - delivered_at[first], per_tone);
      if (per_tone > MAX_LANE_CYCLES_PER_TONE)
        fail($sformatf("one lane: %0.2f cycles per tone, more than %0.1f", per_tone, MAX_LANE_CYCLES_PER_TONE));
    end
  endtask

  // ==========================================================================
  // Run: framing
  // ==========================================================================

  // A short stretch of beats that exercises one row of the framing table
  function automatic void push_fragment(int base);
    int rb = base + $urandom_range(0, 7);
    int other = base + ((rb - base + $urandom_range(1, 7)) % 8);
    int gap = $urandom_range(0, 3) == 0 ? $urandom_range(1, 12) : 0;
    int j = $urandom_range(0, TONES - 1);
    case ($urandom_range(0, 7))
      0: push_tone(rb, j, gap, gap);
      1: push_second_only(rb, j, gap);
      2: begin push_first_only(rb, j, gap); push_second_only(other, j, gap); end
      3: begin push_first_only(rb, j, gap); push_cov($urandom_range(0, 1) ? rb : other, random_clean(), gap); end
      4: begin push_first_only(rb, j, gap); push_tone(rb, j + 1, gap, gap); end
      5: begin push_first_only(rb, j, gap); push_tone(other, j, gap, gap); end
      6: begin push_first_only(rb, j, gap); push_first_only(rb, j, gap); push_second_only(rb, j, gap); end
      default: push_tone(rb, j, 0, gap);
    endcase
  endfunction

  // Variants 0 to 3 assert rst_n that many cycles after the first beat is offered, 4 between the
  // beats (the second comes after the reset as a lone beat), 5 after both and 6 just before the first.
  task automatic reset_at_tone(int base, int variant);
    int rb = base + $urandom_range(0, 7);
    int delay;
    int gap1;
    bit [15:0] tag;

    for (int lane = 0; lane < LANES; lane++)
      push_cov(base + lane, random_clean());
    for (int k = 0; k < 6; k++)
      push_tone(base + k, k);

    gap1 = variant == 4 ? 60 : 0;
    delay = variant == 4 ? 3 : variant == 5 ? 12 : variant == 6 ? -2 : variant;
    push_tone(rb, 3, variant == 6 ? 4 : 0, gap1);
    tag = 16'(next_tag);
    push_tone(rb, 4);
    push_tone(rb ^ 1, 5);

    if (delay < 0) begin
      while (!(stream.size() > 0 && stream[0].tag == tag && stream[0].beat == 0))
        @(posedge clk);
    end else begin
      while (!(presenting && current.tag == tag && current.beat == 0))
        @(posedge clk);
      wait_cycles(delay);
    end
    rst_n_low(16 + $urandom_range(0, 4));

    // after the reset every RB is unloaded, then one is reloaded
    wait_stream();
    push_tone(base + 2, 7);
    push_cov(rb, random_clean());
    push_tone(rb, 8);
    wait_idle($sformatf("reset at tone, variant %0d", variant));
    check_counters($sformatf("reset at tone, variant %0d", variant),
                   (1 << C_TONES_IN) | (1 << C_TONES_OUT) | (1 << C_DROPPED) | (1 << C_ERR_UNLOADED) | (1 << C_COVS));
  endtask

  task automatic test_framing();
    int base = 8 * random_group();

    ready_percent = 90;
    for (int lane = 0; lane < LANES; lane++)
      push_cov(base + lane, random_clean());

    // one case of each row of the framing table
    push_tone(base, 0);
    push_second_only(base + 1, 1);
    push_first_only(base + 2, 2);
    push_second_only(base + 3, 3);
    push_first_only(base + 4, 4);
    push_cov(base + 5, random_clean());
    push_tone(base + 5, 5);
    push_first_only(base + 6, 6);
    push_tone(base + 6, 7);
    push_first_only(base + 7, 8);
    push_cov(base + 7, random_clean());
    push_tone(base + 7, 9);
    wait_idle("framing table");
    check_counters("framing table");

    // random fragments
    for (int i = 0; i < 60; i++)
      push_fragment(base);
    push_tone(base, 1);
    wait_idle("framing fragments");
    check_counters("framing fragments");

    // rst_n before, between and after the beats of a tone
    for (int variant = 0; variant <= 6; variant++)
      reset_at_tone(base, variant);
  endtask

  // ==========================================================================
  // Run: resets
  // ==========================================================================

  task automatic expect_status(bit in_reset);
    logic [31:0] value;
    apb_read(REG_STATUS, value);
    if (value[0] !== in_reset)
      fail($sformatf("STATUS bit 0 reads %0d, expected %0d", value[0], in_reset));
  endtask

  // An access to a clk register that overlaps a rst_n reset: before it, refused during it, or after it
  task automatic overlapped_access(int kind, realtime offset);
    logic [31:0] value;
    logic slverr;
    int status;
    longint sent_before;
    logic [31:0] ctrl;
    longint low, high;

    counter_bounds(C_TONES_OUT, cycle, cycle, low, high);
    sent_before = high;
    start_rst_n(offset, 16, 1'b1);
    case (kind)
      0: apb_transfer(1'b0, REG_TONES_OUT, 32'h0, value, slverr, status);
      1: apb_transfer(1'b1, REG_CTRL, CTRL_HOLD, value, slverr, status);
      2: apb_transfer(1'b0, REG_WINDOW0 + 12'h4, 32'h0, value, slverr, status);
      default: apb_transfer(1'b0, REG_RBVALID, 32'h0, value, slverr, status);
    endcase
    wait (!rst_agent_busy);

    if (status != APB_DONE)
      fail($sformatf("access kind %0d overlapping rst_n did not complete", kind));
    else if (slverr && value !== 32'h0)
      fail($sformatf("access kind %0d overlapping rst_n: pslverr with prdata %08h", kind, value));
    else if (!slverr && kind == 0 && value > sent_before)
      fail($sformatf("TONES_OUT read overlapping rst_n gave %0d, more than the %0d sent", value, sent_before));
    else if (!slverr && kind == 3 && value[1:0] == 2'b11)
      fail("RBVALID read overlapping rst_n reports a faulty RB that was never loaded faulty");

    // the CTRL write is either cleared by the reset or done after it
    wait_cycles(8);
    apb_read(REG_CTRL, ctrl);
    if (kind == 1 && ctrl[0]) begin
      if (slverr)
        fail("CTRL write refused with pslverr during rst_n was carried out");
      hold_from = cycle;
      wait_cycles(20);
      if (est_ready)
        fail("HOLD reads 1 after the reset but est_ready is 1");
      write_ctrl(32'h0);
    end else if (ctrl !== 32'h0) begin
      fail($sformatf("CTRL reads %08h after an overlapping rst_n", ctrl));
    end
  endtask

  // An access to a clk register hit by one rst_n pulse, or by two so that it can be refused, started
  // again and refused once more. CTRL and RBVALID are read in the cycles after pready, while a
  // pulse may still run, and CTRL once more after the pulses.
  task automatic access_under_resets(int kind, realtime offset, realtime spacing);
    string where = spacing > 0.0 ? $sformatf("access kind %0d under rst_n twice, %0.1f ns apart", kind, spacing)
                                 : $sformatf("access kind %0d under rst_n once, %0.1f ns in", kind, offset);
    logic [31:0] value;
    logic [31:0] ctrl;
    logic [31:0] flags;
    logic [31:0] final_ctrl;
    logic slverr;
    logic ctrl_error;
    logic flags_error;
    int status;
    int ctrl_status;
    int flags_status;
    longint sent_before;
    longint low, high;
    realtime ready_edge;
    realtime last_fall;
    realtime done_bound;
    bit fall_after;

    counter_bounds(C_TONES_OUT, cycle, cycle, low, high);
    sent_before = high;
    rst_n_falls.delete();
    start_rst_n(offset, 16, 1'b1, spacing);
    case (kind)
      0: apb_transfer(1'b1, REG_CTRL, CTRL_HOLD, value, slverr, status);
      1: apb_transfer(1'b0, REG_TONES_OUT, 32'h0, value, slverr, status);
      2: apb_transfer(1'b0, REG_RBVALID, 32'h0, value, slverr, status);
      default: apb_transfer(1'b0, REG_WINDOW0 + 12'h8, 32'h0, value, slverr, status);
    endcase
    ready_edge = apb_done_time - DRIVE_DELAY - pclk_period_ns;
    apb_chained = 1'b1;
    apb_transfer(1'b0, REG_CTRL, 32'h0, ctrl, ctrl_error, ctrl_status);
    apb_transfer(1'b0, REG_RBVALID, 32'h0, flags, flags_error, flags_status);
    apb_chained = 1'b0;
    wait (!rst_agent_busy);

    // the access itself
    if (status != APB_DONE)
      fail($sformatf("%s: did not complete", where));
    else if (slverr && value !== 32'h0)
      fail($sformatf("%s: pslverr with prdata %08h", where, value));
    else if (!slverr && kind == 0 && value !== 32'h0)
      fail($sformatf("%s: CTRL write gave prdata %08h", where, value));
    else if (!slverr && kind == 1 && value > sent_before)
      fail($sformatf("%s: TONES_OUT reads %0d, more than the %0d sent", where, value, sent_before));
    else if (!slverr && kind == 2 && value > 32'h1)
      fail($sformatf("%s: RBVALID reads %08h for a clean RB", where, value));

    // the two reads that follow it
    if (ctrl_status != APB_DONE || flags_status != APB_DONE)
      fail($sformatf("%s: reads after pready did not complete", where));
    if (ctrl_error ? ctrl !== 32'h0 : ctrl > 32'(kind == 0 && !slverr))
      fail($sformatf("%s: CTRL read after pready gave pslverr %0d prdata %08h", where, ctrl_error, ctrl));
    if (flags_error ? flags !== 32'h0 : flags > 32'h1)
      fail($sformatf("%s: RBVALID read after pready gave pslverr %0d prdata %08h", where, flags_error, flags));

    // A write that completes after a pulse has fallen, later than the sixth clk edge and four pclk
    // cycles, was carried out after that pulse. A pulse that falls after pready clears it.
    wait_cycles(8);
    apb_read(REG_CTRL, final_ctrl);
    last_fall = -1.0;
    fall_after = 1'b0;
    foreach (rst_n_falls[i]) begin
      if (rst_n_falls[i] < ready_edge)
        last_fall = rst_n_falls[i];
      else
        fall_after = 1'b1;
    end
    done_bound = last_fall + 6 * period_ns + 4 * pclk_period_ns;
    if (final_ctrl > CTRL_HOLD) begin
      fail($sformatf("%s: CTRL reads %08h", where, final_ctrl));
    end else if (kind != 0 || slverr || fall_after) begin
      if (final_ctrl !== 32'h0)
        fail($sformatf("%s: CTRL reads %08h after the pulses (pslverr %0d, pready %0.1f ns after the last fall)",
                       where, final_ctrl, slverr, ready_edge - last_fall));
    end else if (last_fall >= 0.0 && ready_edge > done_bound && final_ctrl !== CTRL_HOLD) begin
      fail($sformatf("%s: write completed %0.1f ns after a fall and was not carried out (CTRL %08h)",
                     where, ready_edge - last_fall, final_ctrl));
    end

    if (final_ctrl[0]) begin
      hold_from = cycle;
      wait_cycles(20);
      if (est_ready)
        fail($sformatf("%s: HOLD reads 1 but est_ready is 1", where));
      write_ctrl(32'h0);
    end
  endtask

  // A window read abandoned by presetn, then a read of CTRL and of the window in the first cycles
  // after presetn rises. Each must complete with its own data.
  task automatic abandoned_window_read(int rb, realtime offset);
    string where = $sformatf("window read abandoned by presetn %0.1f ns into the access", offset);
    logic [127:0] word;
    logic [31:0] value;
    logic slverr;
    int status;

    apb_write(REG_RBSEL, 32'h3000 | 32'(rb));
    word = store_word(rb, 3);
    start_presetn(offset, 4, 1'b1);
    apb_transfer(1'b0, REG_WINDOW0 + 12'h4, 32'h0, value, slverr, status);
    wait (!presetn_agent_busy);
    if (status == APB_DONE && (slverr || value !== word[63:32]))
      fail($sformatf("%s: completed with pslverr %0d prdata %08h, expected %08h", where, slverr, value, word[63:32]));

    apb_strict = 1'b0;
    expect_read(REG_CTRL, 32'h0);
    apb_strict = 1'b1;
    apb_chained = 1'b1;
    apb_write(REG_RBSEL, 32'h3000 | 32'(rb));
    expect_read(REG_WINDOW0 + 12'h4, word[63:32]);
    expect_read(REG_WINDOW0, word[31:0]);
    apb_chained = 1'b0;
  endtask

  task automatic test_resets();
    int base = 8 * random_group();
    int other = 8 * ((base / 8 + 100) % (RBS / LANES));
    logic [31:0] value;
    logic slverr;
    int status;
    realtime reset_start;

    ready_percent = 95;

    // the access and the beat in the first cycle after both minimum resets
    off_edge_delay();
    start_presetn(period_ns * $urandom_range(0, 30) / 10.0 + pclk_fraction(), 4, 1'b0);
    reset_start = $realtime;
    set_rst_n(1'b0);
    push_cov(base, random_clean());
    push_tone(base, 0);
    #(reset_start + 16 * period_ns - $realtime);
    set_rst_n(1'b1);
    wait (!presetn_agent_busy);
    apb_strict = 1'b0;
    apb_write(REG_RBSEL, 32'h2000 | 32'(base + 3));
    apb_strict = 1'b1;
    expect_read(REG_RBSEL, 32'h2000 | 32'(base + 3), 32'h0000_37FF);
    expect_read(REG_ID, ID_VALUE);
    wait_idle("first beat after reset");
    check_counters("first beat after reset");

    // rst_n alone and long, in mid-traffic
    push_group(base / 8, 12, 1'b1);
    push_group(other / 8, 12, 1'b1);
    wait_cycles(300 + $urandom_range(0, 100));
    off_edge_delay();
    start_rst_n(0.0, 600, 1'b0);
    wait_cycles(60);
    expect_read(REG_ID, ID_VALUE);
    expect_status(1'b1);
    expect_error(1'b0, REG_TONES_IN);
    expect_error(1'b0, REG_COV_FAULTS);
    expect_error(1'b0, REG_WINDOW0);
    expect_error(1'b0, REG_RBVALID);
    expect_error(1'b0, REG_CTRL);
    expect_error(1'b1, REG_CTRL);
    expect_read(REG_RBSEL, 32'h2000 | 32'(base + 3), 32'h0000_37FF);
    if (rst_n)
      fail("bench: accesses during rst_n outlasted the reset");
    wait (!rst_agent_busy);
    wait_cycles(60);
    expect_status(1'b0);
    expect_read(REG_CTRL, 32'h0);
    wait_stream();
    push_tone(base + 1, 2);
    wait_idle("after rst_n alone");
    check_counters("after rst_n alone");
    apb_write(REG_RBSEL, 32'(base + 1));
    expect_read(REG_RBVALID, 32'h0, 32'h3);

    // HOLD is cleared by rst_n
    write_ctrl(CTRL_HOLD);
    wait_cycles(20);
    if (est_ready)
      fail("est_ready is 1 with HOLD set");
    rst_n_low(16);
    wait_cycles(100);
    if (!est_ready)
      fail("est_ready stays 0 after rst_n cleared HOLD");
    expect_read(REG_CTRL, 32'h0);

    // presetn alone in mid-traffic, with an access abandoned
    push_group(base / 8, 12, 1'b1);
    push_group(other / 8, 12, 1'b1);
    wait_cycles(200 + $urandom_range(0, 200));
    start_presetn(pclk_period_ns * $urandom_range(1, 3) + pclk_fraction(), 4, 1'b1);
    apb_transfer(1'b0, REG_TONES_IN, 32'h0, value, slverr, status);
    wait (!presetn_agent_busy);
    if (status != APB_ABANDONED && status != APB_DONE)
      fail("access during presetn neither completed nor abandoned");
    apb_strict = 1'b0;
    expect_read(REG_ID, ID_VALUE);
    apb_strict = 1'b1;
    expect_read(REG_RBSEL, 32'h0, 32'h0000_37FF);
    wait_idle("presetn alone");
    check_counters("presetn alone");

    // both resets at once, minimum lengths, in mid-traffic
    push_group(base / 8, 8, 1'b1);
    wait_cycles(150 + $urandom_range(0, 100));
    off_edge_delay();
    start_presetn(period_ns * $urandom_range(0, 40) / 10.0 + pclk_fraction(), 4, 1'b0);
    rst_n_low_now(16);
    wait (!presetn_agent_busy);
    apb_strict = 1'b0;
    apb_write(REG_RBSEL, 32'h1000 | 32'(base + 5));
    apb_strict = 1'b1;
    expect_read(REG_RBSEL, 32'h1000 | 32'(base + 5), 32'h0000_37FF);
    push_group(base / 8, 4, 1'b1);
    wait_idle("both resets");
    check_counters("both resets");

    // rst_n swept over an access to a clk register
    for (int step = 0; step < 12; step++) begin
      push_cov(base + step % 8, random_clean());
      push_tone(base + step % 8, step);
      push_tone(base + (step + 1) % 8, step);
      wait_idle("before overlapped access");
      apb_write(REG_RBSEL, 32'(base + step % 8));
      overlapped_access(step % 4, pclk_period_ns * (step / 2.0 + $urandom_range(0, 50) / 100.0));
      push_tone(base + step % 8, step + 1);
      wait_idle("after overlapped access");
      check_counters("after overlapped access", (1 << C_TONES_IN) | (1 << C_TONES_OUT) | (1 << C_ERR_UNLOADED));
    end

    // access in the first pclk cycle after rst_n rises
    rst_n_low(16);
    apb_transfer(1'b0, REG_TONES_IN, 32'h0, value, slverr, status);
    if (status != APB_DONE || (slverr && value !== 32'h0) || (!slverr && value !== 32'h0))
      fail($sformatf("TONES_IN right after rst_n: status %0d pslverr %0d prdata %08h", status, slverr, value));

    // presetn swept over a CTRL write: done completely or not at all
    for (int step = 0; step < 10; step++) begin
      logic [31:0] ctrl;
      longint write_first;
      push_cov(base + 2, random_clean());
      push_tone(base + 2, step);
      push_second_only(base + 3, step);
      wait_idle("before abandoned write");
      start_presetn(pclk_period_ns * step / 2.0 + pclk_fraction(), 4, 1'b1);
      apb_transfer(1'b1, REG_CTRL, CTRL_HOLD | CTRL_CLEAR, value, slverr, status);
      wait (!presetn_agent_busy);
      write_first = apb_first;
      apb_strict = 1'b0;
      apb_read(REG_CTRL, ctrl);
      apb_strict = 1'b1;
      if (ctrl[0]) begin
        clear_first = write_first;
        clear_last = cycle;
        hold_from = cycle;
      end
      check_counters($sformatf("write abandoned at step %0d, HOLD %0d", step, ctrl[0]));
      write_ctrl(32'h0);
      if (ctrl[1])
        fail("CTRL bit CLEAR reads 1");
    end

    // rst_n twice over an access, the first pulse swept over the request and the second
    // 40 to 80 ns later, over the access started again
    for (int step = 0; step < 16; step++) begin
      push_cov(base + 6, random_clean());
      push_tone(base + 6, step);
      wait_idle("before access under two pulses");
      apb_write(REG_RBSEL, 32'h2000 | 32'(base + 6));
      access_under_resets(step % 4, pclk_period_ns * (0.05 + 0.125 * (step / 2) + $urandom_range(0, 100) / 1000.0),
                         40.0 + 2.5 * $urandom_range(0, 16));
      push_tone(base + 6, step + 1);
      wait_idle("after access under two pulses");
      check_counters("after access under two pulses", (1 << C_TONES_IN) | (1 << C_TONES_OUT) | (1 << C_ERR_UNLOADED));
    end

    // rst_n once over the request of a CTRL write, so that it is refused and started again
    for (int step = 0; step < 8; step++) begin
      wait_idle("before CTRL write under one pulse");
      access_under_resets(0, pclk_period_ns * (0.05 + 0.23 * step + $urandom_range(0, 20) / 1000.0), 0.0);
    end

    // presetn swept over a window read, with tones of the lane running. The first eight points
    // drop the request while the register file waits for the lane, the last two let the read end.
    push_cov(base + 7, random_clean());
    wait_idle("before abandoned window reads");
    for (int step = 0; step < 12; step++) begin
      real delay = step < 8 ? 0.05 + 0.125 * step : 2.0 * (step - 7);
      for (int k = 0; k < 4; k++)
        push_tone(base + 7, step + k);
      wait_cycles(40);
      abandoned_window_read(base + 7, pclk_period_ns * (delay + $urandom_range(0, 100) / 1000.0));
    end
    wait_idle("abandoned window reads");
    check_counters("abandoned window reads");
  endtask

  // ==========================================================================
  // Run: backpressure
  // ==========================================================================

  task automatic test_backpressure();
    int groups[4];
    bit ready_fell;
    int waited;

    foreach (groups[i])
      groups[i] = (random_group() + 40 * i) % (RBS / LANES);

    // det_ready held at 0 under full traffic
    ready_percent = 0;
    push_group(groups[0], 12, 1'b1);
    push_group(groups[1], 12, 1'b1);
    waited = 0;
    ready_fell = 1'b0;
    for (int i = 0; i < 3000; i++) begin
      @(posedge clk);
      if (est_valid && !est_ready)
        waited++;
      else
        waited = 0;
      if (waited > 200)
        ready_fell = 1'b1;
    end
    if (!ready_fell)
      fail("est_ready did not stay at 0 while det_ready was held at 0");
    $display("backpressure: %0d tones held in the engine while det_ready was 0", expected.size());
    ready_percent = 100;
    wait_idle("after long stall");

    // random and bursty det_ready
    push_group(groups[2], 12, 1'b1, 0, 1'b1);
    push_group(groups[3], 12, 1'b1, 0, 1'b1);
    push_group(groups[0], 12, 1'b0);
    while (!stream_idle() || expected.size() > 0) begin
      ready_percent = $urandom_range(0, 2) == 0 ? 50 : $urandom_range(0, 1) ? 0 : 100;
      wait_cycles($urandom_range(1, 300));
    end
    ready_percent = 0;
    push_group(groups[1], 12, 1'b0);
    wait_cycles(1500);
    ready_percent = 70;
    wait_idle("after random det_ready");
    check_counters("backpressure");
    $display("backpressure: at most %0d tones outstanding", outstanding_peak);
  endtask

  // ==========================================================================
  // Run: covariance
  // ==========================================================================

  task automatic test_covariance();
    int base = 8 * random_group();
    int rb = base + 3;
    int unloaded = 8 * ((base / 8 + 50) % (RBS / LANES));
    int faulty_base = 8 * ((base / 8 + 90) % (RBS / LANES));
    int overflow_base = 8 * ((base / 8 + 130) % (RBS / LANES));
    int probe_base = 8 * ((base / 8 + 170) % (RBS / LANES));

    ready_percent = 100;

    // covariance replaced twice behind queued and in-flight tones of its RB
    for (int lane = 0; lane < LANES; lane++)
      push_cov(base + lane, random_clean());
    for (int round = 0; round < 3; round++) begin
      for (int k = 0; k < 8; k++) begin
        push_tone(rb, 4 * round + k);
        push_tone(base + (k % 8), k);
      end
      push_cov(rb, random_clean());
      push_cov(rb + 8, random_clean());
      push_tone(rb + 8, round);
    end
    for (int k = 0; k < 6; k++)
      push_tone(rb, k);
    wait_idle("covariance replaced");

    // the same with the output stalled, so the tones are queued when the covariance arrives
    // (a lane holds at most ten tones, so the rest of the stream waits for det_ready)
    ready_percent = 0;
    for (int k = 0; k < 8; k++)
      push_tone(rb, k);
    push_cov(rb, random_clean());
    for (int k = 0; k < 4; k++)
      push_tone(rb, k + 8);
    push_cov(rb, random_clean());
    for (int k = 0; k < 4; k++)
      push_tone(rb, k + 12);
    wait_cycles(600);
    ready_percent = 100;
    wait_idle("covariance behind stalled tones");
    check_counters("covariance replaced");

    // Covariances of one lane factored while finished tones of the lane wait for the detector.
    // Six tones fill the path to the detector and leave three finished in the lane, so the
    // covariance still finds a free slot. det_ready returns at a delay swept over the rounds,
    // so that the held tones leave in every cycle of the factoring, its store cycles included.
    for (int m = 0; m < 3; m++)
      push_cov(base + 1 + 8 * m, random_clean());
    wait_idle("loads before the detector sweep");
    for (int round = 0; round < SWEEP_ROUNDS; round++) begin
      ready_percent = 0;
      for (int k = 0; k < SWEEP_TONES; k++)
        push_tone(base + 1 + 8 * ((round + k) % 3), round + k);
      wait_stream();
      wait_cycles(400);
      push_cov(base + 1 + 8 * (round % 3), random_clean());
      wait_stream();
      wait_cycles(SWEEP_START + SWEEP_STEP * round);
      ready_percent = 100;
      wait_idle("detector sweep", 2000);
    end
    check_counters("detector sweep");

    // probe covariance in every lane
    // Its quotient needs a carry into bit 8 of the quotient adder's imaginary part,
    // which random cases almost never give. Tone 0 is all zero and returns the factor.
    for (int lane = 0; lane < LANES; lane++)
      push_cov(probe_base + lane, PROBE_COV);
    for (int lane = 0; lane < LANES; lane++) begin
      push_tone(probe_base + lane, 0);
      push_tone(probe_base + lane, 1 + lane);
    end
    wait_idle("probe covariance");

    // tones of unloaded RBs
    for (int k = 0; k < 3; k++)
      for (int lane = 0; lane < LANES; lane++)
        push_tone(unloaded + lane, k);
    push_tone(RBS - 1, 0);
    push_tone(0, 0);

    // faulty covariances, then tones of them
    foreach (faulty_covs[i])
      push_cov(faulty_base + i % 8 + 8 * (i / 8), faulty_covs[i]);
    for (int k = 0; k < TONES; k++)
      foreach (faulty_covs[i])
        push_tone(faulty_base + i % 8 + 8 * (i / 8), k);

    // overflow tones
    foreach (overflow_covs[i])
      push_cov(overflow_base + i % 8 + 8 * (i / 8), overflow_covs[i]);
    for (int k = 0; k < TONES; k++)
      foreach (overflow_covs[i])
        push_tone(overflow_base + i % 8 + 8 * (i / 8), k);
    wait_idle("error tones");
    check_counters("error tones");

    // RBVALID of faulty and clean RBs, then a faulty RB made clean and a clean one made faulty
    apb_write(REG_RBSEL, 32'(faulty_base));
    expect_read(REG_RBVALID, 32'h3, 32'h3);
    apb_write(REG_RBSEL, 32'((overflow_base + 8) % RBS));
    expect_read(REG_RBVALID, 32'h1, 32'h3);
    apb_write(REG_RBSEL, 32'(rb));
    expect_read(REG_RBVALID, 32'h1, 32'h3);
    apb_write(REG_RBSEL, 32'(unloaded));
    expect_read(REG_RBVALID, 32'h0, 32'h3);
    push_cov(faulty_base, random_clean());
    push_cov(rb, faulty_covs[0]);
    for (int k = 0; k < 4; k++) begin
      push_tone(faulty_base, k);
      push_tone(rb, k);
    end
    wait_idle("faulty replaced");
    apb_write(REG_RBSEL, 32'(faulty_base));
    expect_read(REG_RBVALID, 32'h1, 32'h3);
    apb_write(REG_RBSEL, 32'(rb));
    expect_read(REG_RBVALID, 32'h3, 32'h3);
    check_counters("faulty replaced");
  endtask

  // ==========================================================================
  // Run: registers
  // ==========================================================================

  function automatic logic [127:0] store_word(int rb, int store);
    int c = plan_cov[rb];
    case (store)
      0: return cov_data[c][127:0];
      1: return cov_data[c][255:128];
      2: return cov_factor[c][127:0];
      default: return cov_factor[c][255:128];
    endcase
  endfunction

  task automatic check_window(int rb);
    logic [127:0] want;
    for (int store = 0; store < 4; store++) begin
      apb_write(REG_RBSEL, 32'(store) << 12 | 32'(rb));
      want = store_word(rb, store);
      for (int w = 0; w < 4; w++)
        expect_read(REG_WINDOW0 + 12'(4 * w), want[32*w +: 32]);
      expect_read(REG_RBVALID, {30'h0, cov_flags[plan_cov[rb]][0], 1'b1}, 32'h3);
    end
  endtask

  task automatic test_registers();
    int base = 8 * random_group();
    int readback[$];
    logic [31:0] value;
    logic [127:0] chained_word;
    logic [11:0] unlisted [12] = '{12'h030, 12'h034, 12'h038, 12'h03C, 12'h054, 12'h058,
                                  12'h07C, 12'h080, 12'h100, 12'h400, 12'h800, 12'hFFC};
    logic [11:0] read_only [15] = '{REG_ID, REG_STATUS, REG_TONES_IN, REG_TONES_OUT, REG_COVS, REG_DROPPED,
                                 REG_ERR_UNLOADED, REG_ERR_FAULTY, REG_ERR_OVERFLOW, REG_COV_FAULTS,
                                 REG_WINDOW0, REG_WINDOW0 + 12'h4, REG_WINDOW0 + 12'h8, REG_WINDOW0 + 12'hC,
                                 REG_RBVALID};

    ready_percent = 100;
    expect_read(REG_ID, ID_VALUE);
    expect_status(1'b0);
    expect_read(REG_CTRL, 32'h0);
    apb_write(REG_RBSEL, 32'h3000 | 32'h7FF);
    expect_read(REG_RBSEL, 32'h3000 | 32'h7FF, 32'h0000_37FF);
    apb_write(REG_RBSEL, 32'h1000 | 32'h2AA);
    expect_read(REG_RBSEL, 32'h1000 | 32'h2AA, 32'h0000_37FF);

    // RBs in every lane, including the first and last RB, one of them faulty
    readback = '{0, RBS - 1, base, base + 1, base + 2, base + 3, base + 4, (base + 13) % RBS, (base + 22) % RBS};
    foreach (readback[i])
      push_cov(readback[i], i == 4 ? faulty_covs[1] : i == 5 ? overflow_covs[0] : random_clean());
    push_cov(base + 1, random_clean());
    wait_idle("loads");

    // readback while tones run in other RBs of the same lanes
    for (int k = 0; k < 12; k++)
      for (int lane = 0; lane < LANES; lane++)
        push_tone(base + lane, k);
    foreach (readback[i])
      check_window(readback[i]);
    apb_write(REG_RBSEL, 32'((base + 1029) % RBS));
    expect_read(REG_RBVALID, 32'h0, 32'h3);
    wait_idle("readback");
    check_counters("readback");

    // window reads while the same RB is loaded again: each read gives the old or the new word
    for (int round = 0; round < 6; round++) begin
      int rb = base + 4;
      int store = 2 + round % 2;
      int next = random_clean();
      logic [127:0] old_word = store_word(rb, store);
      logic [127:0] new_word;
      logic [31:0] value;
      apb_write(REG_RBSEL, 32'(store) << 12 | 32'(rb));
      push_cov(rb, next, $urandom_range(0, 40));
      new_word = store_word(rb, store);
      for (int w = 0; w < 8; w++) begin
        apb_read(REG_WINDOW0 + 12'(4 * (w % 4)), value);
        if (value !== old_word[32*(w%4) +: 32] && value !== new_word[32*(w%4) +: 32])
          fail($sformatf("WINDOW%0d of RB %0d store %0d read %08h during a reload, neither %08h nor %08h",
                         w % 4, rb, store, value, old_word[32*(w%4) +: 32], new_word[32*(w%4) +: 32]));
      end
    end
    wait_idle("window during reload");
    check_window(base + 4);

    // counters read during traffic
    push_group((base / 8 + 64) % (RBS / LANES), 12, 1'b1, 0, 1'b1);
    wait_cycles(100);
    check_counters("counters during traffic");
    wait_idle("counters during traffic");

    // back-to-back accesses, each setup phase in the cycle after pready
    apb_chained = 1'b1;
    check_counters("back-to-back reads");
    apb_write(REG_RBSEL, 32'h2000 | 32'(base + 3));
    chained_word = store_word(base + 3, 2);
    for (int w = 0; w < 4; w++)
      expect_read(REG_WINDOW0 + 12'(4 * w), chained_word[32*w +: 32]);
    apb_chained = 1'b0;

    // The same with clk slower than pclk. The acknowledge of each access then falls more than two
    // pclk cycles after its request falls, and is still in the synchronizer as the next access starts.
    begin
      real run_period = period_ns;
      period_ns = SLOW_CLK_NS;
      wait_cycles(4);
      apb_chained = 1'b1;
      apb_write(REG_RBSEL, 32'h2000 | 32'(base + 3));
      for (int w = 0; w < 4; w++)
        expect_read(REG_WINDOW0 + 12'(4 * w), chained_word[32*w +: 32]);
      expect_read(REG_RBVALID, {30'h0, cov_flags[plan_cov[base + 3]][0], 1'b1});
      expect_read(REG_CTRL, 32'h0);
      check_counters("back-to-back reads, clk slower than pclk");
      apb_chained = 1'b0;
      wait_cycles(4);
      period_ns = run_period;
    end

    // CLEAR during tone traffic
    push_group(base / 8, 12, 1'b0);
    wait_cycles(150 + $urandom_range(0, 150));
    write_ctrl(CTRL_CLEAR);
    expect_read(REG_CTRL, 32'h0);
    wait_idle("clear");
    check_counters("after CLEAR");
    write_ctrl(CTRL_CLEAR);
    check_counters("after a quiet CLEAR");

    // HOLD during traffic with gaps inside tones, then released
    for (int k = 0; k < 12; k++)
      for (int lane = 0; lane < LANES; lane++)
        push_tone(base + lane, k, $urandom_range(0, 3), $urandom_range(0, 6));
    wait_cycles(100 + $urandom_range(0, 100));
    write_ctrl(CTRL_HOLD);
    expect_read(REG_CTRL, CTRL_HOLD);
    wait_cycles(600);
    write_ctrl(32'h0);
    wait_idle("hold");
    check_counters("hold");

    // eight lone second beats in consecutive cycles
    accept_log.delete();
    log_accepts = 1'b1;
    for (int i = 0; i < 8; i++)
      push_second_only(base + i, i);
    wait_stream();
    log_accepts = 1'b0;
    wait_cycles(50);
    resolve_events();
    if (accept_log.size() != 8 || accept_log[7] - accept_log[0] != 7)
      fail("eight lone second beats were not accepted in consecutive cycles");
    check_counter(C_DROPPED, "eight lone second beats");

    // unlisted addresses and read-only registers
    foreach (unlisted[i]) begin
      expect_error(1'b0, unlisted[i]);
      expect_error(1'b1, unlisted[i]);
    end
    apb_write(REG_RBSEL, 32'h2000 | 32'(base + 2));
    foreach (read_only[i])
      apb_write(read_only[i], 32'hFFFF_FFFF);
    expect_read(REG_ID, ID_VALUE);
    expect_status(1'b0);
    expect_read(REG_RBSEL, 32'h2000 | 32'(base + 2), 32'h0000_37FF);
    check_window(base + 2);
    check_counters("read-only writes");

    // byte offsets 1 to 3 reach the register of the word
    for (int offset = 1; offset < 4; offset++) begin
      int rb = base + offset;
      logic [127:0] want;
      want = store_word(rb, offset);
      expect_read(REG_ID + 12'(offset), ID_VALUE);
      apb_write(REG_RBSEL + 12'(offset), 32'(offset) << 12 | 32'(rb));
      expect_read(REG_RBSEL + 12'(4 - offset), 32'(offset) << 12 | 32'(rb), 32'h0000_37FF);
      expect_read(REG_WINDOW0 + 12'(5 * offset), want[32*offset +: 32]);
      expect_read(REG_RBVALID + 12'(offset), {30'h0, cov_flags[plan_cov[rb]][0], 1'b1}, 32'h3);
      check_counter(C_DROPPED, $sformatf("DROPPED read at byte offset %0d", offset), 2'(offset));
    end

    write_ctrl(CTRL_HOLD | CTRL_CLEAR);
    expect_read(REG_CTRL, CTRL_HOLD);
    check_counters("HOLD and CLEAR together");
    write_ctrl(32'h0);
    push_tone(base, 0);
    wait_idle("registers end");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  bit      started = '0;
  realtime pclk_phase = 0.0;
  int      watchdog_cycles = 0;

  initial begin : clock_process
    wait (started);
    run_clk();
  end

  initial begin : pclk_process
    wait (started);
    run_pclk(pclk_phase);
  end

  initial begin : watchdog
    wait (started && watchdog_cycles > 0);
    #(watchdog_cycles * period_ns);
    fail($sformatf("watchdog: run %s not finished after %0d clk cycles", test_name, watchdog_cycles));
    finish_run();
  end

  initial begin : main
    int limit_cycles;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    // A run may slow clk down with +clk_ns, which overrides the period_ns given by the flow
    void'($value$plusargs("clk_ns=%f", period_ns));
    if (period_ns < 0.1 || period_ns > 100.0) begin
      $display("ERROR period_ns %f out of range", period_ns);
      $display("BENCH FAIL");
      $finish;
    end
    void'($urandom(seed));
    clear_plan();

    // the resets run starts with both resets inactive and random beats on the stream
    if (test_name == "resets") begin
      rst_n = 1'b1;
      presetn = 1'b1;
      garbage = 1'b1;
      ready_percent = 50;
    end else begin
      rst_n = 1'b0;
      presetn = 1'b0;
    end
    load_pool();

    pclk_phase = pclk_period_ns * $urandom_range(0, 999) / 1000.0;
    started = 1'b1;

    case (test_name)
      "workload":     limit_cycles = 60000;
      "frequency":    limit_cycles = 60000;
      "framing":      limit_cycles = 60000;
      "resets":       limit_cycles = 150000;
      "backpressure": limit_cycles = 80000;
      "covariance":   limit_cycles = 60000;
      "registers":    limit_cycles = 120000;
      default: begin
        $display("ERROR unknown test %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
    watchdog_cycles = limit_cycles;

    if (test_name == "resets")
      wait_cycles($urandom_range(5, 60));
    reset_both();
    garbage = 1'b0;

    case (test_name)
      "workload":     test_workload();
      "frequency":    test_frequency();
      "framing":      test_framing();
      "resets":       test_resets();
      "backpressure": test_backpressure();
      "covariance":   test_covariance();
      "registers":    test_registers();
      default: ;
    endcase

    finish_run();
  end

endmodule
