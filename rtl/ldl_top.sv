// ============================================================================
// ldl_top.sv
// LDL engine top level with eight lanes
// ============================================================================

module ldl_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // Estimator stream
  input  logic         est_valid,
  output logic         est_ready,
  input  logic [255:0] est_data,
  input  logic         est_kind,
  input  logic         est_last,
  input  logic [10:0]  est_rb,
  input  logic [15:0]  est_tag,

  // Detector stream
  output logic         det_valid,
  input  logic         det_ready,
  output logic [127:0] det_data,
  output logic         det_last,
  output logic [15:0]  det_tag,
  output logic         det_err,

  // APB
  input  logic [11:0]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  // Scan
  input  logic         scan_en,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic       clk_reset_sync_n;
  logic       reset_trunk_n;
  logic [7:0] lane_reset_n;
  logic       distributor_reset_n;
  logic       order_reset_n;
  logic       merge_reset_n;
  logic       regs_reset_n;
  logic       preset_sync_n;

  ldl_reset_sync u_clk_reset_sync (
    .clk         (clk),
    .reset_raw_n (rst_n),
    .scan_en     (scan_en),
    .reset_n     (clk_reset_sync_n)
  );

  ldl_reset_sync u_pclk_reset_sync (
    .clk         (pclk),
    .reset_raw_n (presetn),
    .scan_en     (scan_en),
    .reset_n     (preset_sync_n)
  );

  // Two stages from the synchronizer to every lane and unit, so all leave
  // reset in the same cycle and no stage spans more than half the column.
  // The branch flops must not be merged, because each is placed at its load.
  always_ff @(posedge clk) begin
    reset_trunk_n <= clk_reset_sync_n;
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane_reset
    (* keep *)
    always_ff @(posedge clk) begin
      lane_reset_n[lane] <= reset_trunk_n;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    distributor_reset_n <= reset_trunk_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    order_reset_n <= reset_trunk_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    merge_reset_n <= reset_trunk_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    regs_reset_n <= reset_trunk_n;
  end

  // --------------------------------------------------------------------------
  // Input distributor
  // --------------------------------------------------------------------------

  logic              hold;
  logic              tone_event;
  logic              dropped_event;
  logic              order_push;
  logic [2:0]        order_push_lane;
  logic              order_full;
  logic [7:0]        lane_in_valid;
  logic [7:0]        lane_in_kind;
  logic [7:0]        lane_in_last;
  logic [7:0][7:0]   lane_in_rb;
  logic [7:0][15:0]  lane_in_tag;
  logic [7:0][255:0] lane_in_data;
  logic [7:0]        lane_credit;

  ldl_distributor u_distributor (
    .clk           (clk),
    .rst_n         (distributor_reset_n),
    .est_valid     (est_valid),
    .est_ready     (est_ready),
    .est_data      (est_data),
    .est_kind      (est_kind),
    .est_last      (est_last),
    .est_rb        (est_rb),
    .est_tag       (est_tag),
    .hold          (hold),
    .tone_event    (tone_event),
    .dropped_event (dropped_event),
    .order_push    (order_push),
    .order_lane    (order_push_lane),
    .order_full    (order_full),
    .lane_valid    (lane_in_valid),
    .lane_kind     (lane_in_kind),
    .lane_last     (lane_in_last),
    .lane_rb       (lane_in_rb),
    .lane_tag      (lane_in_tag),
    .lane_data     (lane_in_data),
    .lane_credit   (lane_credit)
  );

  // --------------------------------------------------------------------------
  // Order of tones
  // --------------------------------------------------------------------------

  logic       order_valid;
  logic [2:0] order_lane;
  logic       order_pop;

  ldl_order_fifo u_order_fifo (
    .clk        (clk),
    .rst_n      (order_reset_n),
    .push       (order_push),
    .push_lane  (order_push_lane),
    .full       (order_full),
    .pop        (order_pop),
    .head_valid (order_valid),
    .head_lane  (order_lane)
  );

  // --------------------------------------------------------------------------
  // Output merge
  // --------------------------------------------------------------------------

  logic [7:0]        out_valid;
  logic [7:0]        out_ready;
  logic [7:0]        out_last;
  logic [7:0][15:0]  out_tag;
  logic [7:0]        out_err;
  logic [7:0][127:0] out_data;

  ldl_merge u_merge (
    .clk         (clk),
    .rst_n       (merge_reset_n),
    .order_valid (order_valid),
    .order_lane  (order_lane),
    .order_pop   (order_pop),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_last    (out_last),
    .out_tag     (out_tag),
    .out_err     (out_err),
    .out_data    (out_data),
    .det_valid   (det_valid),
    .det_ready   (det_ready),
    .det_data    (det_data),
    .det_last    (det_last),
    .det_tag     (det_tag),
    .det_err     (det_err)
  );

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  logic             request;
  logic [4:0]       request_index;
  logic             request_write;
  logic [1:0]       request_wdata;
  logic [10:0]      request_rb;
  logic [1:0]       request_store;
  logic             acknowledge;
  logic             refused;
  logic [31:0]      read_data;
  logic [7:0]       stat_tone;
  logic [7:0]       stat_cov;
  logic [7:0]       stat_cov_fault;
  logic [7:0]       stat_unloaded;
  logic [7:0]       stat_faulty;
  logic [7:0]       stat_overflow;
  logic [7:0]       dbg_req;
  logic [7:0][1:0]  dbg_store;
  logic [7:0][7:0]  dbg_rb;
  logic [7:0][1:0]  dbg_word;
  logic [7:0]       dbg_ack;
  logic [7:0][31:0] dbg_rdata;
  logic [7:0][1:0]  dbg_flags;

  ldl_apb u_apb (
    .pclk          (pclk),
    .preset_n      (preset_sync_n),
    .paddr         (paddr),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .clk_reset_n   (regs_reset_n),
    .request       (request),
    .request_index (request_index),
    .request_write (request_write),
    .request_wdata (request_wdata),
    .request_rb    (request_rb),
    .request_store (request_store),
    .acknowledge   (acknowledge),
    .refused       (refused),
    .read_data     (read_data)
  );

  ldl_regs u_regs (
    .clk            (clk),
    .rst_n          (regs_reset_n),
    .request        (request),
    .request_index  (request_index),
    .request_write  (request_write),
    .request_wdata  (request_wdata),
    .request_rb     (request_rb),
    .request_store  (request_store),
    .acknowledge    (acknowledge),
    .refused        (refused),
    .read_data      (read_data),
    .hold           (hold),
    .tone_event     (tone_event),
    .dropped_event  (dropped_event),
    .stat_tone      (stat_tone),
    .stat_cov       (stat_cov),
    .stat_cov_fault (stat_cov_fault),
    .stat_unloaded  (stat_unloaded),
    .stat_faulty    (stat_faulty),
    .stat_overflow  (stat_overflow),
    .dbg_req        (dbg_req),
    .dbg_store      (dbg_store),
    .dbg_rb         (dbg_rb),
    .dbg_word       (dbg_word),
    .dbg_ack        (dbg_ack),
    .dbg_rdata      (dbg_rdata),
    .dbg_flags      (dbg_flags)
  );

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  ldl_lane u_lane0 (
    .clk            (clk),
    .rst_n          (lane_reset_n[0]),
    .in_valid       (lane_in_valid[0]),
    .in_kind        (lane_in_kind[0]),
    .in_last        (lane_in_last[0]),
    .in_rb          (lane_in_rb[0]),
    .in_tag         (lane_in_tag[0]),
    .in_data        (lane_in_data[0]),
    .in_credit      (lane_credit[0]),
    .dbg_req        (dbg_req[0]),
    .dbg_store      (dbg_store[0]),
    .dbg_rb         (dbg_rb[0]),
    .dbg_word       (dbg_word[0]),
    .dbg_ack        (dbg_ack[0]),
    .dbg_rdata      (dbg_rdata[0]),
    .dbg_flags      (dbg_flags[0]),
    .stat_tone      (stat_tone[0]),
    .stat_cov       (stat_cov[0]),
    .stat_cov_fault (stat_cov_fault[0]),
    .stat_unloaded  (stat_unloaded[0]),
    .stat_faulty    (stat_faulty[0]),
    .stat_overflow  (stat_overflow[0]),
    .out_valid      (out_valid[0]),
    .out_ready      (out_ready[0]),
    .out_last       (out_last[0]),
    .out_tag        (out_tag[0]),
    .out_err        (out_err[0]),
    .out_data       (out_data[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0])
  );

  ldl_lane u_lane1 (
    .clk            (clk),
    .rst_n          (lane_reset_n[1]),
    .in_valid       (lane_in_valid[1]),
    .in_kind        (lane_in_kind[1]),
    .in_last        (lane_in_last[1]),
    .in_rb          (lane_in_rb[1]),
    .in_tag         (lane_in_tag[1]),
    .in_data        (lane_in_data[1]),
    .in_credit      (lane_credit[1]),
    .dbg_req        (dbg_req[1]),
    .dbg_store      (dbg_store[1]),
    .dbg_rb         (dbg_rb[1]),
    .dbg_word       (dbg_word[1]),
    .dbg_ack        (dbg_ack[1]),
    .dbg_rdata      (dbg_rdata[1]),
    .dbg_flags      (dbg_flags[1]),
    .stat_tone      (stat_tone[1]),
    .stat_cov       (stat_cov[1]),
    .stat_cov_fault (stat_cov_fault[1]),
    .stat_unloaded  (stat_unloaded[1]),
    .stat_faulty    (stat_faulty[1]),
    .stat_overflow  (stat_overflow[1]),
    .out_valid      (out_valid[1]),
    .out_ready      (out_ready[1]),
    .out_last       (out_last[1]),
    .out_tag        (out_tag[1]),
    .out_err        (out_err[1]),
    .out_data       (out_data[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  ldl_lane u_lane2 (
    .clk            (clk),
    .rst_n          (lane_reset_n[2]),
    .in_valid       (lane_in_valid[2]),
    .in_kind        (lane_in_kind[2]),
    .in_last        (lane_in_last[2]),
    .in_rb          (lane_in_rb[2]),
    .in_tag         (lane_in_tag[2]),
    .in_data        (lane_in_data[2]),
    .in_credit      (lane_credit[2]),
    .dbg_req        (dbg_req[2]),
    .dbg_store      (dbg_store[2]),
    .dbg_rb         (dbg_rb[2]),
    .dbg_word       (dbg_word[2]),
    .dbg_ack        (dbg_ack[2]),
    .dbg_rdata      (dbg_rdata[2]),
    .dbg_flags      (dbg_flags[2]),
    .stat_tone      (stat_tone[2]),
    .stat_cov       (stat_cov[2]),
    .stat_cov_fault (stat_cov_fault[2]),
    .stat_unloaded  (stat_unloaded[2]),
    .stat_faulty    (stat_faulty[2]),
    .stat_overflow  (stat_overflow[2]),
    .out_valid      (out_valid[2]),
    .out_ready      (out_ready[2]),
    .out_last       (out_last[2]),
    .out_tag        (out_tag[2]),
    .out_err        (out_err[2]),
    .out_data       (out_data[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  ldl_lane u_lane3 (
    .clk            (clk),
    .rst_n          (lane_reset_n[3]),
    .in_valid       (lane_in_valid[3]),
    .in_kind        (lane_in_kind[3]),
    .in_last        (lane_in_last[3]),
    .in_rb          (lane_in_rb[3]),
    .in_tag         (lane_in_tag[3]),
    .in_data        (lane_in_data[3]),
    .in_credit      (lane_credit[3]),
    .dbg_req        (dbg_req[3]),
    .dbg_store      (dbg_store[3]),
    .dbg_rb         (dbg_rb[3]),
    .dbg_word       (dbg_word[3]),
    .dbg_ack        (dbg_ack[3]),
    .dbg_rdata      (dbg_rdata[3]),
    .dbg_flags      (dbg_flags[3]),
    .stat_tone      (stat_tone[3]),
    .stat_cov       (stat_cov[3]),
    .stat_cov_fault (stat_cov_fault[3]),
    .stat_unloaded  (stat_unloaded[3]),
    .stat_faulty    (stat_faulty[3]),
    .stat_overflow  (stat_overflow[3]),
    .out_valid      (out_valid[3]),
    .out_ready      (out_ready[3]),
    .out_last       (out_last[3]),
    .out_tag        (out_tag[3]),
    .out_err        (out_err[3]),
    .out_data       (out_data[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  ldl_lane u_lane4 (
    .clk            (clk),
    .rst_n          (lane_reset_n[4]),
    .in_valid       (lane_in_valid[4]),
    .in_kind        (lane_in_kind[4]),
    .in_last        (lane_in_last[4]),
    .in_rb          (lane_in_rb[4]),
    .in_tag         (lane_in_tag[4]),
    .in_data        (lane_in_data[4]),
    .in_credit      (lane_credit[4]),
    .dbg_req        (dbg_req[4]),
    .dbg_store      (dbg_store[4]),
    .dbg_rb         (dbg_rb[4]),
    .dbg_word       (dbg_word[4]),
    .dbg_ack        (dbg_ack[4]),
    .dbg_rdata      (dbg_rdata[4]),
    .dbg_flags      (dbg_flags[4]),
    .stat_tone      (stat_tone[4]),
    .stat_cov       (stat_cov[4]),
    .stat_cov_fault (stat_cov_fault[4]),
    .stat_unloaded  (stat_unloaded[4]),
    .stat_faulty    (stat_faulty[4]),
    .stat_overflow  (stat_overflow[4]),
    .out_valid      (out_valid[4]),
    .out_ready      (out_ready[4]),
    .out_last       (out_last[4]),
    .out_tag        (out_tag[4]),
    .out_err        (out_err[4]),
    .out_data       (out_data[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16])
  );

  ldl_lane u_lane5 (
    .clk            (clk),
    .rst_n          (lane_reset_n[5]),
    .in_valid       (lane_in_valid[5]),
    .in_kind        (lane_in_kind[5]),
    .in_last        (lane_in_last[5]),
    .in_rb          (lane_in_rb[5]),
    .in_tag         (lane_in_tag[5]),
    .in_data        (lane_in_data[5]),
    .in_credit      (lane_credit[5]),
    .dbg_req        (dbg_req[5]),
    .dbg_store      (dbg_store[5]),
    .dbg_rb         (dbg_rb[5]),
    .dbg_word       (dbg_word[5]),
    .dbg_ack        (dbg_ack[5]),
    .dbg_rdata      (dbg_rdata[5]),
    .dbg_flags      (dbg_flags[5]),
    .stat_tone      (stat_tone[5]),
    .stat_cov       (stat_cov[5]),
    .stat_cov_fault (stat_cov_fault[5]),
    .stat_unloaded  (stat_unloaded[5]),
    .stat_faulty    (stat_faulty[5]),
    .stat_overflow  (stat_overflow[5]),
    .out_valid      (out_valid[5]),
    .out_ready      (out_ready[5]),
    .out_last       (out_last[5]),
    .out_tag        (out_tag[5]),
    .out_err        (out_err[5]),
    .out_data       (out_data[5]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:20]),
    .scan_out       (scan_out[23:20])
  );

  ldl_lane u_lane6 (
    .clk            (clk),
    .rst_n          (lane_reset_n[6]),
    .in_valid       (lane_in_valid[6]),
    .in_kind        (lane_in_kind[6]),
    .in_last        (lane_in_last[6]),
    .in_rb          (lane_in_rb[6]),
    .in_tag         (lane_in_tag[6]),
    .in_data        (lane_in_data[6]),
    .in_credit      (lane_credit[6]),
    .dbg_req        (dbg_req[6]),
    .dbg_store      (dbg_store[6]),
    .dbg_rb         (dbg_rb[6]),
    .dbg_word       (dbg_word[6]),
    .dbg_ack        (dbg_ack[6]),
    .dbg_rdata      (dbg_rdata[6]),
    .dbg_flags      (dbg_flags[6]),
    .stat_tone      (stat_tone[6]),
    .stat_cov       (stat_cov[6]),
    .stat_cov_fault (stat_cov_fault[6]),
    .stat_unloaded  (stat_unloaded[6]),
    .stat_faulty    (stat_faulty[6]),
    .stat_overflow  (stat_overflow[6]),
    .out_valid      (out_valid[6]),
    .out_ready      (out_ready[6]),
    .out_last       (out_last[6]),
    .out_tag        (out_tag[6]),
    .out_err        (out_err[6]),
    .out_data       (out_data[6]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[27:24]),
    .scan_out       (scan_out[27:24])
  );

  ldl_lane u_lane7 (
    .clk            (clk),
    .rst_n          (lane_reset_n[7]),
    .in_valid       (lane_in_valid[7]),
    .in_kind        (lane_in_kind[7]),
    .in_last        (lane_in_last[7]),
    .in_rb          (lane_in_rb[7]),
    .in_tag         (lane_in_tag[7]),
    .in_data        (lane_in_data[7]),
    .in_credit      (lane_credit[7]),
    .dbg_req        (dbg_req[7]),
    .dbg_store      (dbg_store[7]),
    .dbg_rb         (dbg_rb[7]),
    .dbg_word       (dbg_word[7]),
    .dbg_ack        (dbg_ack[7]),
    .dbg_rdata      (dbg_rdata[7]),
    .dbg_flags      (dbg_flags[7]),
    .stat_tone      (stat_tone[7]),
    .stat_cov       (stat_cov[7]),
    .stat_cov_fault (stat_cov_fault[7]),
    .stat_unloaded  (stat_unloaded[7]),
    .stat_faulty    (stat_faulty[7]),
    .stat_overflow  (stat_overflow[7]),
    .out_valid      (out_valid[7]),
    .out_ready      (out_ready[7]),
    .out_last       (out_last[7]),
    .out_tag        (out_tag[7]),
    .out_err        (out_err[7]),
    .out_data       (out_data[7]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:28]),
    .scan_out       (scan_out[31:28])
  );

  // Chains 32 to 35 are stitched through the top's own flops by scan insertion
  assign scan_out[35:32] = 4'd0;

endmodule
