// ============================================================================
// ldl_lane_staging.sv
// Twelve-beat staging buffer with credit return
// ============================================================================

module ldl_lane_staging (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Beats from the distributor
  input  logic         in_valid,
  input  logic         in_kind,
  input  logic         in_last,
  input  logic [7:0]   in_rb,
  input  logic [15:0]  in_tag,
  input  logic [255:0] in_data,
  output logic         in_credit,

  // Oldest beat not taken yet
  output logic         head_valid,
  output logic         head_pair,
  output logic         head_kind,
  output logic         head_last,
  output logic [7:0]   head_rb,
  output logic [15:0]  head_tag,
  output logic [11:0]  head_position,
  input  logic         take,
  input  logic         take_keep,

  // Half of a taken beat, one cycle after the request. A kept beat is
  // freed by the read marked last.
  input  logic         read_valid,
  input  logic [11:0]  read_position,
  input  logic         read_half,
  input  logic         read_last,
  output logic [127:0] read_data
);

  localparam int SLOTS = 12;
  localparam int BEAT  = 282;

  logic [SLOTS-1:0] write_select;
  logic [SLOTS-1:0] read_select;
  logic [SLOTS-1:0] read_after;
  logic [SLOTS-1:0] free_select;
  logic [SLOTS-1:0] done;
  logic [3:0]       stored;
  logic [SLOTS*BEAT-1:0] slot_data;

  // Slots, each clocked only when written
  for (genvar i = 0; i < SLOTS; i++) begin : slot
    logic            gclk;
    logic [BEAT-1:0] data;

    ldl_clock_gate u_gate (
      .clk     (clk),
      .enable  (in_valid && write_select[i]),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      data <= {in_kind, in_last, in_rb, in_tag, in_data};
    end

    assign slot_data[BEAT*i +: BEAT] = data;
  end

  // ==========================================================================
  // Head
  // ==========================================================================

  // One-hot pointers, so every read is an AND-OR of the slots
  assign read_after = {read_select[SLOTS-2:0], read_select[SLOTS-1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= SLOTS'(1);
      read_select <= SLOTS'(1);
      stored <= '0;
    end else begin
      if (in_valid) begin
        write_select <= {write_select[SLOTS-2:0], write_select[SLOTS-1]};
      end
      if (take) begin
        read_select <= read_after;
      end
      stored <= stored + 4'(in_valid) - 4'(take);
    end
  end

  assign head_position = read_select;

  // Both candidates use registered selects, and take only picks one. A beat
  // written in this cycle reaches the head one cycle later.
  logic [25:0] head_same;
  logic [25:0] head_next;

  always_comb begin
    head_same = '0;
    head_next = '0;
    for (int i = 0; i < SLOTS; i++) begin
      head_same = head_same | (slot_data[BEAT*i+256 +: 26] & {26{read_select[i]}});
      head_next = head_next | (slot_data[BEAT*i+256 +: 26] & {26{read_after[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_pair <= 1'b0;
    end else begin
      head_valid <= (stored - 4'(take)) != 4'd0;
      head_pair <= (stored - 4'(take)) >= 4'd2;
    end
  end

  always_ff @(posedge clk) begin
    {head_kind, head_last, head_rb, head_tag} <= take ? head_next : head_same;
  end

  // ==========================================================================
  // Layer reads
  // ==========================================================================

  logic [2*SLOTS-1:0]    half_select;
  logic                  read_done;
  logic [SLOTS-1:0]      read_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= read_valid & read_last;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      half_select[2*i] <= read_valid && read_position[i] && !read_half;
      half_select[2*i+1] <= read_valid && read_position[i] && read_half;
    end
    read_slot <= read_position;
  end

  always_comb begin
    read_data = '0;
    for (int i = 0; i < SLOTS; i++) begin
      read_data = read_data | (slot_data[BEAT*i +: 128] & {128{half_select[2*i]}})
                            | (slot_data[BEAT*i+128 +: 128] & {128{half_select[2*i+1]}});
    end
  end

  // ==========================================================================
  // Credit return
  // ==========================================================================

  // Slots are freed in order, so a beat done early waits for the older ones.
  // One slot is freed per cycle at most, and each free returns a credit.
  logic release_slot;

  assign release_slot = (done & free_select) != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_select <= SLOTS'(1);
      done <= '0;
      in_credit <= 1'b0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if ((take && !take_keep && read_select[i]) || (read_done && read_slot[i])) begin
          done[i] <= 1'b1;
        end else if (release_slot && free_select[i]) begin
          done[i] <= 1'b0;
        end
      end
      if (release_slot) begin
        free_select <= {free_select[SLOTS-2:0], free_select[SLOTS-1]};
      end
      in_credit <= release_slot;
    end
  end

endmodule
