// Bank-to-lane crossbar and broadcast bus as one-hot AND-OR selects.
module kf_xbar
  import kf_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic [63:0]  capture [NUM_BANKS],
  input  logic [3:0]   operand_select [LANES],
  input  broadcast_t   broadcast,
  input  bwrite_t      bwrite,
  input  logic [63:0]  sample_word,
  input  logic [63:0]  sample_bwrite_word,
  input  logic [31:0]  divide_result,
  input  logic [31:0]  interp_value,
  input  logic [31:0]  interp_bwrite_value,
  output logic [63:0]  operand_word [LANES],
  output logic [63:0]  bus_word,
  output logic [31:0]  bus_value,
  output logic [31:0]  bwrite_data
);

  localparam logic [3:0] SELECT_BUS = 4'd8;

  // BROADCAST BUS
  logic [NUM_BANKS-1:0] bus_from_bank;
  logic [63:0]          bus_other;

  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      bus_from_bank[bank] = broadcast.source == BUS_BANK && broadcast.bank == 3'(bank);
    end
  end

  assign bus_other = ({64{broadcast.source == BUS_SAMPLE}} & sample_word)
                   | ({64{broadcast.source == BUS_DIVIDE}} & {divide_result, divide_result})
                   | ({64{broadcast.source == BUS_INTERP}} & {interp_value, interp_value});

  always_comb begin
    bus_word = bus_other;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      bus_word = bus_word | ({64{bus_from_bank[bank]}} & capture[bank]);
    end
  end

  assign bus_value = broadcast.high_half ? bus_word[63:32] : bus_word[31:0];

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
  logic [31:0] sample_value;

  assign sample_value = bwrite.sample_high ? sample_bwrite_word[63:32] : sample_bwrite_word[31:0];

  assign bwrite_data = ({32{bwrite.source == BUS_SAMPLE}} & sample_value)
                     | ({32{bwrite.source == BUS_DIVIDE}} & divide_result)
                     | ({32{bwrite.source == BUS_INTERP}} & interp_bwrite_value);

endmodule
