// Estimate output buffer and the 12-word stream.
module kf_est_out
  import kf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  action_t     action,
  input  logic [31:0] bus_value,
  output logic        est_valid,
  output logic        est_last,
  output logic        est_error,
  output logic [63:0] est_data,
  output logic        est_sending,
  output logic        est_error_sent
);

  localparam int VALUES = 24;
  localparam int WORDS = VALUES / 2;

  // VALUE BUFFER
  logic [31:0] values [VALUES];

  always_ff @(posedge clk) begin
    if (action.out_value) begin
      values[action.out_index] <= bus_value;
    end
  end

  // STREAM
  // OUT_SEND restarts the stream from word 0. The sequencer stalls a second OUT_SEND
  // until the first stream is out, so a restart is never seen in use.
  logic       show;
  logic [3:0] word_index;
  logic [3:0] next_index;

  assign show = action.out_send || (est_valid && !est_last);
  assign next_index = action.out_send ? 4'd0 : word_index + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_index <= '0;
      est_valid <= 1'b0;
      est_last <= 1'b0;
      est_error <= 1'b0;
      est_data <= '0;
    end else begin
      if (show) begin
        word_index <= next_index;
      end
      est_valid <= show;
      est_last <= show && next_index == 4'(WORDS - 1);
      est_error <= show && (action.out_send ? action.out_error : est_error);
      est_data <= show ? {values[{next_index, 1'b1}], values[{next_index, 1'b0}]} : '0;
    end
  end

  assign est_sending = est_valid;
  assign est_error_sent = est_last && est_error;

endmodule
