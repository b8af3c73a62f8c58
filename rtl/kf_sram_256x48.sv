// Single-port 256x48 SRAM with falling-edge input registers and a gated macro clock.
module kf_sram_256x48 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,       // access in the next cycle
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [47:0] write_data,
  input  logic [1:0]  write_mask,   // bit 0 for bits 31:0, bit 1 for bits 47:32
  output logic [47:0] read_data     // macro output, valid in the cycle after the access
);

  logic        enable_q;
  logic        write_q;
  logic [7:0]  address_q;
  logic [47:0] write_data_q;
  logic [1:0]  write_mask_q;
  logic        macro_clk;
  logic        macro_enable;

  // FALLING-EDGE INPUT REGISTERS
  // The macro needs up to 1.05 ns of input hold. Launching on the falling edge gives half
  // a period of hold margin without delay cells.
  always_ff @(negedge clk) begin
    enable_q <= enable;
    write_q <= write;
    address_q <= address;
    write_data_q <= write_data;
    write_mask_q <= write_mask;
  end

  // MACRO CLOCK GATE
  kf_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable_q),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  // The enable register is on a scan chain, so the macro is held idle while shifting.
  assign macro_enable = enable_q & ~scan_en;

  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK       (macro_clk),
    .A_MEN       (macro_enable),
    .A_WEN       (write_q),
    .A_REN       (~write_q),
    .A_ADDR      (address_q),
    .A_DIN       (write_data_q),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({{16{write_mask_q[1]}}, {32{write_mask_q[0]}}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (48'd0),
    .A_BIST_BM   (48'd0)
  );

endmodule
