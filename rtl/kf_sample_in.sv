// Sample input unit with the strobe, the word buffer and the non-finite flags.
module kf_sample_in
  import kf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_strobe,
  input  logic        smp_valid,
  input  logic [63:0] smp_data,
  output logic        smp_ready,
  input  logic        running,
  input  logic        waiting,
  output logic        sample_start,
  output logic [3:0]  sample_words,
  output logic        sample_u_bad,
  output logic        sample_y_bad,
  output logic        overrun_pulse,
  output logic        extra_word_pulse,
  input  logic [3:0]  read_index_bus,      // t+6
  input  logic [3:0]  read_index_bwrite,   // t+4
  output logic [63:0] read_word_bus,       // t+7, registered
  output logic [63:0] read_word_bwrite     // t+4, from the index in the same cycle
);

  localparam int COMMAND_WORDS = 3;

  // PORT REGISTERS
  // The strobe and the word are qualified with smp_ready of the same cycle, so the
  // registers hold what the port accepted.
  logic        strobe_seen;
  logic        word_accepted;
  logic [63:0] word_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_ready <= 1'b0;
      strobe_seen <= 1'b0;
      word_accepted <= 1'b0;
    end else begin
      smp_ready <= running;
      strobe_seen <= smp_strobe && smp_ready;
      word_accepted <= smp_valid && smp_ready;
    end
  end

  always_ff @(posedge clk) begin
    word_data <= smp_data;
  end

  // STROBE
  assign sample_start = strobe_seen && waiting;
  assign overrun_pulse = strobe_seen && !waiting;

  // WORD COUNT
  // The count starts at nine, so words before the first accepted strobe are discarded.
  logic [3:0] word_index;
  logic       word_stored;

  assign word_index = sample_start ? 4'd0 : sample_words;
  assign word_stored = word_accepted && word_index < 4'(SAMPLE_WORDS);
  assign extra_word_pulse = word_accepted && !word_stored;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_words <= 4'(SAMPLE_WORDS);
    end else if (sample_start || word_stored) begin
      sample_words <= word_index + 4'(word_stored);
    end
  end

  // WORD BUFFER
  logic [63:0] buffer [SAMPLE_WORDS];

  always_ff @(posedge clk) begin
    if (word_stored) begin
      buffer[word_index] <= word_data;
    end
  end

  // READ PORTS
  always_ff @(posedge clk) begin
    read_word_bus <= buffer[read_index_bus];
  end

  assign read_word_bwrite = buffer[read_index_bwrite];

  // NON-FINITE FLAGS
  logic word_bad;
  logic word_is_command;

  assign word_bad = word_data[30:23] == 8'hFF || word_data[62:55] == 8'hFF;
  assign word_is_command = word_index < 4'(COMMAND_WORDS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_u_bad <= 1'b0;
      sample_y_bad <= 1'b0;
    end else begin
      if (sample_start) begin
        sample_u_bad <= 1'b0;
        sample_y_bad <= 1'b0;
      end
      if (word_stored && word_bad && word_is_command) begin
        sample_u_bad <= 1'b1;
      end
      if (word_stored && word_bad && !word_is_command) begin
        sample_y_bad <= 1'b1;
      end
    end
  end

endmodule
