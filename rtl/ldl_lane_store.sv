// ============================================================================
// ldl_lane_store.sv
// Covariance and factor macros, RB flags, readback
// ============================================================================

module ldl_lane_store (
  input  logic         clk,
  input  logic         rst_n,

  // Covariance write, one 128-bit word at a time
  input  logic         covariance_write_low,
  input  logic         covariance_write_high,
  input  logic [7:0]   covariance_rb,
  input  logic [127:0] covariance_word,

  // Factor read of both words, and write of one word at a time
  input  logic         factor_read,
  input  logic         factor_write_low,
  input  logic         factor_write_high,
  input  logic [7:0]   factor_rb,
  input  logic [1:0]   factor_tag,
  input  logic [127:0] factor_write_word,
  output logic [3:0]   factor_valid_slot,
  output logic [255:0] factor_word,

  // RB flags of query_rb, registered. query_valid tells that they belong to
  // the present query_rb and that no flag changed since the lookup.
  input  logic [7:0]   query_rb,
  output logic         query_valid,
  output logic         query_loaded,
  output logic         query_faulty,
  input  logic         flag_set,
  input  logic [7:0]   flag_rb,
  input  logic         flag_faulty,

  // Readback
  input  logic         dbg_req,
  input  logic [1:0]   dbg_store,
  input  logic [7:0]   dbg_rb,
  input  logic [1:0]   dbg_word,
  output logic         dbg_ack,
  output logic [31:0]  dbg_rdata,
  output logic [1:0]   dbg_flags
);

  localparam logic [1:0] COVARIANCE0 = 2'd0;
  localparam logic [1:0] COVARIANCE1 = 2'd1;
  localparam logic [1:0] FACTOR0     = 2'd2;
  localparam logic [1:0] FACTOR1     = 2'd3;

  logic [255:0] loaded;
  logic [255:0] faulty;
  logic [3:0]   datapath_busy;
  logic [3:0]   enable;
  logic [127:0] read_data [4];
  logic         read_busy;
  logic         read_issue;
  logic [1:0]   read_stage;
  logic [15:0]  read_select;
  logic [7:0]   read_rb;
  logic [1:0]   factor_stage;
  logic [1:0][1:0] factor_stage_tag;
  logic [7:0]   flag_address;
  logic         lookup_loaded;
  logic         lookup_faulty;

  // Macro access
  assign datapath_busy[COVARIANCE0] = covariance_write_low;
  assign datapath_busy[COVARIANCE1] = covariance_write_high;
  assign datapath_busy[FACTOR0] = factor_read | factor_write_low;
  assign datapath_busy[FACTOR1] = factor_read | factor_write_high;

  // The request is registered at the pins
  logic       request;
  logic [1:0] request_store;
  logic [7:0] request_rb;
  logic [1:0] request_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= dbg_req;
    end
  end

  always_ff @(posedge clk) begin
    request_store <= dbg_store;
    request_rb <= dbg_rb;
    request_word <= dbg_word;
  end

  assign read_issue = request && !read_busy && !datapath_busy[request_store];

  for (genvar m = 0; m < 4; m++) begin : access
    assign enable[m] = datapath_busy[m] | (read_issue && request_store == 2'(m));
  end

  ldl_sram u_cov0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (enable[COVARIANCE0]),
    .write      (covariance_write_low),
    .address    (covariance_write_low ? covariance_rb : request_rb),
    .write_data (covariance_word),
    .read_data  (read_data[COVARIANCE0])
  );

  ldl_sram u_cov1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (enable[COVARIANCE1]),
    .write      (covariance_write_high),
    .address    (covariance_write_high ? covariance_rb : request_rb),
    .write_data (covariance_word),
    .read_data  (read_data[COVARIANCE1])
  );

  ldl_sram u_fac0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (enable[FACTOR0]),
    .write      (factor_write_low),
    .address    (datapath_busy[FACTOR0] ? factor_rb : request_rb),
    .write_data (factor_write_word),
    .read_data  (read_data[FACTOR0])
  );

  ldl_sram u_fac1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (enable[FACTOR1]),
    .write      (factor_write_high),
    .address    (datapath_busy[FACTOR1] ? factor_rb : request_rb),
    .write_data (factor_write_word),
    .read_data  (read_data[FACTOR1])
  );

  // Factor read return: macro inputs, macro read, read register. The
  // tag returns decoded, as the load enable of its slot.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      factor_stage <= '0;
      factor_valid_slot <= '0;
    end else begin
      factor_stage <= {factor_stage[0], factor_read};
      for (int s = 0; s < 4; s++) begin
        factor_valid_slot[s] <= factor_stage[1] && factor_stage_tag[1] == 2'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    factor_stage_tag[0] <= factor_tag;
    factor_stage_tag[1] <= factor_stage_tag[0];
    factor_word <= {read_data[FACTOR1], read_data[FACTOR0]};
  end

  // ==========================================================================
  // RB flags
  // ==========================================================================

  // Only loaded is cleared by reset. The faulty bit of an RB is read through
  // its loaded bit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded <= '0;
    end else if (flag_set) begin
      loaded[flag_rb] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (flag_set) begin
      faulty[flag_rb] <= flag_faulty;
    end
  end

  // The readback takes the lookup in its capture cycle
  logic       query_busy;
  logic       query_fresh;
  logic [7:0] query_seen;

  assign query_busy = read_stage[1];
  assign flag_address = query_busy ? read_rb : query_rb;
  assign lookup_loaded = loaded[flag_address];
  assign lookup_faulty = faulty[flag_address] & lookup_loaded;

  always_ff @(posedge clk) begin
    query_loaded <= lookup_loaded;
    query_faulty <= lookup_faulty;
    query_seen <= query_rb;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      query_fresh <= 1'b0;
    end else begin
      query_fresh <= !query_busy && !flag_set;
    end
  end

  assign query_valid = query_fresh && query_seen == query_rb;

  // ==========================================================================
  // Readback
  // ==========================================================================

  // Issue, macro read, capture, acknowledge. dbg_req is ignored in the
  // acknowledge cycle, so its registered copy is not looked at again until
  // two cycles after the acknowledge.
  logic acknowledged;

  assign read_busy = read_stage != 2'd0 || dbg_ack || acknowledged;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage <= '0;
      dbg_ack <= 1'b0;
      acknowledged <= 1'b0;
    end else begin
      read_stage <= {read_stage[0], read_issue};
      dbg_ack <= read_stage[1];
      acknowledged <= dbg_ack;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      for (int i = 0; i < 16; i++) begin
        read_select[i] <= request_store == 2'(i / 4) && request_word == 2'(i % 4);
      end
      read_rb <= request_rb;
    end
  end

  // Store and word in one AND-OR
  logic [31:0] returned;

  always_comb begin
    returned = '0;
    for (int i = 0; i < 16; i++) begin
      returned = returned | (read_data[i / 4][32*(i%4) +: 32] & {32{read_select[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (read_stage[1]) begin
      dbg_rdata <= returned;
      dbg_flags <= {lookup_faulty, lookup_loaded};
    end
  end

endmodule
