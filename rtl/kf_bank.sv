// Covariance bank with its SRAM port, write source select and read capture register.
module kf_bank
  import kf_pkg::*;
#(
  parameter int BANK_INDEX = 0,
  parameter int LANES = 8
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  bank_request_t   request,
  input  logic [31:0]     lane_store_data [LANES],
  input  logic [31:0]     bwrite_data,
  input  logic [31:0]     host_data,
  output logic [63:0]     capture
);

  localparam int MATRIX_ROWS = 24;

  // OWNING LANES
  // Row q is stored in bank q mod 8 and owned by lane q mod LANES.
  function automatic logic [LANES-1:0] owner_lanes();
    logic [LANES-1:0] owners;
    owners = '0;
    for (int row = BANK_INDEX; row < MATRIX_ROWS; row += NUM_BANKS) begin
      owners[row % LANES] = 1'b1;
    end
    return owners;
  endfunction

  localparam logic [LANES-1:0] OWNERS = owner_lanes();
  localparam bit SINGLE_OWNER = $countones(OWNERS) == 1;

  // WRITE SOURCE SELECT
  // With a single owner the lane number needs no decode, since the sequencer names no
  // other lane for this bank.
  logic [31:0] lane_data;
  logic [31:0] write_value;

  always_comb begin
    lane_data = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (OWNERS[lane] && (SINGLE_OWNER || request.write_lane == 4'(lane))) begin
        lane_data = lane_data | lane_store_data[lane];
      end
    end
  end

  // The host word is held for the whole access, so a local copy taken a cycle early is
  // the same value and keeps the long wire from the AHB slave out of the half cycle.
  logic [31:0] host_data_local;

  always_ff @(posedge clk) begin
    host_data_local <= host_data;
  end

  always_comb begin
    case (request.write_source)
      WRITE_LANE: write_value = lane_data;
      WRITE_BROADCAST: write_value = bwrite_data;
      default: write_value = host_data_local;
    endcase
  end

  // SRAM
  logic [63:0] read_data;

  kf_sram_256x64 u_sram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (request.access),
    .write      (request.write),
    .address    (request.address),
    .write_data ({write_value, write_value}),
    .write_mask (request.write_mask),
    .read_data  (read_data)
  );

  // READ CAPTURE
  logic read_pending;
  logic capture_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= request.access && !request.write;
    end
  end

  kf_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture <= read_data;
  end

endmodule
