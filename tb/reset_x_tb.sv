// Four-state check that every output of the block is known after both resets.
`timescale 1ns/1ps

module reset_x_tb;

  localparam realtime CORE_PERIOD = 6.451;
  localparam realtime FABRIC_PERIOD = 10.0;
  localparam int RESET_CYCLES = 10;     // of fabric_clk, over three of each clock
  localparam int SETTLE_CYCLES = 20;    // of fabric_clk, after both resets end
  localparam int CHECK_CYCLES = 50;     // of fabric_clk

  // PORTS
  logic        core_clk = 1'b0;
  logic        fabric_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        ahb_hresetn = 1'b1;
  wire         smp_ready;
  wire         est_valid;
  wire         est_last;
  wire         est_error;
  wire  [63:0] est_data;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;
  wire  [7:0]  scan_out;

  kf_observer dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .smp_strobe    (1'b0),
    .smp_valid     (1'b0),
    .smp_data      (64'd0),
    .smp_ready     (smp_ready),
    .est_valid     (est_valid),
    .est_last      (est_last),
    .est_error     (est_error),
    .est_data      (est_data),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (16'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hmastlock (1'b0),
    .ahb_hready    (1'b1),
    .ahb_hwdata    (32'd0),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // CLOCKS
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(FABRIC_PERIOD / 2) fabric_clk = ~fabric_clk;

  // OUTPUT CHECK
  // Every output is checked, with none exempt: est_data is 0 while est_valid is low,
  // ahb_hrdata is reset by the bus reset, and scan_out is gated by scan_en.
  int samples;
  int unknown_samples;
  string first_unknown;

  function automatic string unknown_bits(string name, logic [63:0] value, int width);
    int count = 0;
    for (int bit_index = 0; bit_index < width; bit_index++)
      count += $isunknown(value[bit_index]);
    if (count == 0)
      return "";
    if (width == 1)
      return {" ", name};
    return $sformatf(" %s (%0d of %0d bits)", name, count, width);
  endfunction

  function automatic string unknown_outputs();
    return {unknown_bits("smp_ready", smp_ready, 1),
            unknown_bits("est_valid", est_valid, 1),
            unknown_bits("est_last", est_last, 1),
            unknown_bits("est_error", est_error, 1),
            unknown_bits("est_data", est_data, 64),
            unknown_bits("ahb_hreadyout", ahb_hreadyout, 1),
            unknown_bits("ahb_hresp", ahb_hresp, 1),
            unknown_bits("ahb_hrdata", ahb_hrdata, 32),
            unknown_bits("scan_out", scan_out, 8)};
  endfunction

  // RESET, SETTLE AND CHECK
  initial begin
    string found;

    samples = 0;
    unknown_samples = 0;
    first_unknown = "";

    // The block runs a few cycles from its unknown start, which must show at the outputs, or
    // the simulation is not starting from X.
    repeat (3) @(posedge fabric_clk);
    found = unknown_outputs();
    if (found == "")
      $fatal(1, "reset x: every output known before reset, so the start is not unknown");
    $display("reset x: unknown before reset:%s", found);

    // Both resets start together. The bus reset ends just after a rising fabric_clk edge, as
    // the SoC releases it, and the core reset at an unrelated time.
    #1.0;
    core_rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    repeat (RESET_CYCLES) @(posedge fabric_clk);
    #1.0;
    ahb_hresetn = 1'b1;
    #2.3;
    core_rst_n = 1'b1;
    $display("reset x: both resets released at %0.1f ns", $realtime);

    repeat (SETTLE_CYCLES) @(posedge fabric_clk);
    $display("reset x: checking from %0.1f ns", $realtime);
    fork
      begin
        repeat (CHECK_CYCLES) @(posedge fabric_clk);
      end
      forever begin
        @(core_clk or fabric_clk);
        #0.1;
        samples++;
        found = unknown_outputs();
        if (found != "") begin
          unknown_samples++;
          if (first_unknown == "")
            first_unknown = $sformatf("at %0.1f ns:%s", $realtime, found);
        end
      end
    join_any
    disable fork;

    $display("reset x: smp_ready %b, est_valid %b, est_last %b, est_error %b, est_data %h",
             smp_ready, est_valid, est_last, est_error, est_data);
    $display("reset x: ahb_hreadyout %b, ahb_hresp %b, ahb_hrdata %h, scan_out %b",
             ahb_hreadyout, ahb_hresp, ahb_hrdata, scan_out);
    if (samples == 0)
      $fatal(1, "reset x: no output samples taken");
    if (unknown_samples != 0)
      $fatal(1, "reset x: unknown outputs in %0d of %0d samples, first %s", unknown_samples, samples, first_unknown);
    $display("reset x: pass, every output known in %0d samples over %0d fabric_clk cycles", samples, CHECK_CYCLES);
    $finish;
  end

endmodule
