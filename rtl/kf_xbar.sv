// Bank-to-lane crossbar and broadcast bus as one-hot AND-OR selects.
module kf_xbar
  import kf_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [63:0]  capture [NUM_BANKS],      // t+7
  input  logic [3:0]   operand_select [LANES],   // t+7
  input  broadcast_t   broadcast,                // t+6
  input  bwrite_t      bwrite,                   // t+4
  input  logic [63:0]  sample_word,              // t+7, registered in the sample unit
  input  logic [63:0]  sample_bwrite_word,       // t+4
  input  logic [31:0]  divide_result,
  input  logic [31:0]  interp_value,             // t+7, registered in the interpolator
  input  logic [31:0]  interp_bwrite_value,      // t+4
  output logic [63:0]  operand_word [LANES],     // t+7
  output logic [63:0]  bus_word,                 // t+7
  output logic [31:0]  bus_value,                // t+7
  output logic [31:0]  bwrite_data               // t+5
);

  localparam logic [3:0] SELECT_BUS = 4'd8;

  // BUS SELECT REGISTERS
  logic [NUM_BANKS-1:0] bus_from_bank;
  logic                 bus_from_sample;
  logic                 bus_from_divide;
  logic                 bus_from_interp;
  logic                 bus_high_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_from_bank <= '0;
      bus_from_sample <= 1'b0;
      bus_from_divide <= 1'b0;
      bus_from_interp <= 1'b0;
      bus_high_half <= 1'b0;
    end else begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        bus_from_bank[bank] <= broadcast.source == BUS_BANK && broadcast.bank == 3'(bank);
      end
      bus_from_sample <= broadcast.source == BUS_SAMPLE;
      bus_from_divide <= broadcast.source == BUS_DIVIDE;
      bus_from_interp <= broadcast.source == BUS_INTERP;
      bus_high_half <= broadcast.high_half;
    end
  end

  // BROADCAST BUS
  logic [63:0] bus_other;

  assign bus_other = ({64{bus_from_sample}} & sample_word)
                   | ({64{bus_from_divide}} & {divide_result, divide_result})
                   | ({64{bus_from_interp}} & {interp_value, interp_value});

  always_comb begin
    bus_word = bus_other;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      bus_word = bus_word | ({64{bus_from_bank[bank]}} & capture[bank]);
    end
  end

  assign bus_value = bus_high_half ? bus_word[63:32] : bus_word[31:0];

  // LANE OPERANDS
  // A lane that takes the bus gets the bank captures through its own select terms, so
  // every capture reaches a lane operand register through one AND-OR level.
  logic [NUM_BANKS-1:0] lane_from_bank [LANES];
  logic                 lane_from_bus [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_from_bus[lane] = operand_select[lane] == SELECT_BUS;
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        lane_from_bank[lane][bank] = operand_select[lane] == 4'(bank)
                                  || (lane_from_bus[lane] && bus_from_bank[bank]);
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      operand_word[lane] = {64{lane_from_bus[lane]}} & bus_other;
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        operand_word[lane] = operand_word[lane] | ({64{lane_from_bank[lane][bank]}} & capture[bank]);
      end
    end
  end

  // BWRITE VALUE
  // Every source is read in t+4 and registered, so the banks' falling-edge data registers
  // see a register. The sequencer issues a BWRITE of the divide result late enough for the
  // result to be in its register by t+4.
  logic [31:0] sample_value;
  logic [31:0] bwrite_value;

  assign sample_value = bwrite.sample_high ? sample_bwrite_word[63:32] : sample_bwrite_word[31:0];

  always_ff @(posedge clk) begin
    bwrite_value <= ({32{bwrite.source == BUS_SAMPLE}} & sample_value)
                  | ({32{bwrite.source == BUS_INTERP}} & interp_bwrite_value)
                  | ({32{bwrite.source == BUS_DIVIDE}} & divide_result);
  end

  assign bwrite_data = bwrite_value;

endmodule
