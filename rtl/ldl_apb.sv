// ============================================================================
// ldl_apb.sv
// APB slave with the request side of the handshake
// ============================================================================

module ldl_apb (
  input  logic        pclk,
  input  logic        preset_n,

  // APB
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Main clock side
  input  logic        clk_reset_n,
  output logic        request,
  output logic [4:0]  request_index,
  output logic        request_write,
  output logic [1:0]  request_wdata,
  output logic [10:0] request_rb,
  output logic [1:0]  request_store,
  input  logic        acknowledge,
  input  logic        refused,
  input  logic [31:0] read_data
);

  localparam logic [31:0] IDENTITY = 32'h4C44_4C01;

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------

  logic acknowledge_sync;
  logic refused_sync;
  logic handshake_idle;
  logic clk_reset_sync_n;
  logic clk_in_reset;

  ldl_sync u_acknowledge_sync (
    .clk        (pclk),
    .level      (acknowledge),
    .level_sync (acknowledge_sync)
  );

  ldl_sync u_refused_sync (
    .clk        (pclk),
    .level      (refused),
    .level_sync (refused_sync)
  );

  assign handshake_idle = ~acknowledge_sync & ~refused_sync;

  ldl_sync u_reset_status_sync (
    .clk        (pclk),
    .level      (clk_reset_n),
    .level_sync (clk_reset_sync_n)
  );

  assign clk_in_reset = ~clk_reset_sync_n;

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  logic [4:0] index;
  logic       in_map;
  logic       local_register;
  logic       clk_register;

  assign index   = paddr[6:2];
  assign in_map  = paddr[11:7] == 5'd0;

  always_comb begin
    local_register = 1'b0;
    clk_register   = 1'b0;
    if (in_map) begin
      case (index)
        5'd0, 5'd1, 5'd3: begin
          local_register = 1'b1;
        end
        5'd2, 5'd4, 5'd5, 5'd6, 5'd7, 5'd8, 5'd9, 5'd10, 5'd11,
        5'd16, 5'd17, 5'd18, 5'd19, 5'd20: begin
          clk_register = 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Local registers
  // --------------------------------------------------------------------------

  logic [10:0] rbsel_rb;
  logic [1:0]  rbsel_store;
  logic [31:0] local_value;

  always_comb begin
    case (index)
      5'd0:    local_value = IDENTITY;
      5'd1:    local_value = {31'd0, clk_in_reset};
      default: local_value = {18'd0, rbsel_store, 1'b0, rbsel_rb};
    endcase
  end

  // --------------------------------------------------------------------------
  // Access control
  // --------------------------------------------------------------------------

  typedef enum logic {
    IDLE,
    WAIT
  } state_t;

  state_t state;
  logic   access;

  // pready is cleared by the reset, so no transfer completes before the
  // register file has left reset.
  assign access = psel & penable & ~pready & (state == IDLE);

  always_ff @(posedge pclk) begin
    if (!preset_n) begin
      state       <= IDLE;
      request     <= 1'b0;
      pready      <= 1'b0;
      pslverr     <= 1'b0;
      prdata      <= '0;
      rbsel_rb    <= '0;
      rbsel_store <= '0;
    end else begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
      case (state)
        IDLE: begin
          if (access) begin
            if (local_register) begin
              pready <= 1'b1;
              prdata <= pwrite ? 32'd0 : local_value;
              if (pwrite && index == 5'd3) begin
                rbsel_rb    <= pwdata[10:0];
                rbsel_store <= pwdata[13:12];
              end
            end else if (!clk_register || clk_in_reset) begin
              pready  <= 1'b1;
              pslverr <= 1'b1;
              prdata  <= 32'd0;
            end else if (handshake_idle) begin
              state   <= WAIT;
              request <= 1'b1;
            end
          end
        end
        default: begin
          // A refused request leaves the transfer open, so it starts again
          // from IDLE and then ends with an error if STATUS still shows the
          // reset. An acknowledge cut short by the reset takes precedence.
          if (acknowledge_sync) begin
            state   <= IDLE;
            request <= 1'b0;
            pready  <= 1'b1;
            prdata  <= request_write ? 32'd0 : read_data;
          end else if (refused_sync) begin
            state   <= IDLE;
            request <= 1'b0;
          end
        end
      endcase
    end
  end

  // Loaded only as request rises, and never in reset, so the fields of an
  // access abandoned by presetn stay as the main clock side may still see them.
  always_ff @(posedge pclk) begin
    if (preset_n && access && clk_register && !clk_in_reset && handshake_idle) begin
      request_index <= index;
      request_write <= pwrite;
      request_wdata <= pwdata[1:0];
      request_rb    <= rbsel_rb;
      request_store <= rbsel_store;
    end
  end

endmodule
