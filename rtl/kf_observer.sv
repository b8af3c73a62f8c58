// Newberga-KF Kalman observer top level.
module kf_observer
  import kf_pkg::*;
#(
  parameter int LANES = 4  // set by the trial synthesis count, 4 to 12
) (
  input  logic        core_clk,
  input  logic        fabric_clk,
  input  logic        core_rst_n,
  input  logic        smp_strobe,
  input  logic        smp_valid,
  input  logic [63:0] smp_data,
  output logic        smp_ready,
  output logic        est_valid,
  output logic        est_last,
  output logic        est_error,
  output logic [63:0] est_data,
  input  logic        ahb_hresetn,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic        ahb_hmastlock,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // CORE RESET
  // In test mode the synchronizer is bypassed so that scan controls the reset.
  logic core_reset_synced;
  logic core_reset_n;

  kf_sync u_core_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (1'b1),
    .q     (core_reset_synced)
  );

  assign core_reset_n = test_mode ? core_rst_n : core_reset_synced;

  // SCAN OUTPUTS
  assign scan_out = scan_in & {8{scan_en}};

  // REGISTER PORT
  logic        host_valid;
  logic        host_write;
  logic [15:0] host_address;
  logic [31:0] host_wdata;
  logic        host_done;
  logic [31:0] host_rdata;
  logic        host_error;

  kf_ahb u_ahb (
    .fabric_clk    (fabric_clk),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .core_reset_n  (core_reset_n),
    .host_valid    (host_valid),
    .host_write    (host_write),
    .host_address  (host_address),
    .host_wdata    (host_wdata),
    .host_done     (host_done),
    .host_rdata    (host_rdata),
    .host_error    (host_error)
  );

  // SEQUENCER
  logic                 running;
  logic                 waiting;
  logic                 sample_start;
  logic [3:0]           sample_words;
  logic                 sample_u_bad;
  logic                 sample_y_bad;
  logic                 overrun_pulse;
  logic                 extra_word_pulse;
  bank_request_t        bank_request [NUM_BANKS];
  logic [31:0]          host_bank_data;
  bwrite_t              bwrite;
  lane_op_t             store_op;
  logic [LANES-1:0]     store_active;
  logic [LANES-1:0]     store_high_half;
  lane_op_t             exec_op;
  lane_select_t         lane_select [LANES];
  broadcast_t           broadcast;
  action_t              action;
  logic [63:0]          bus_word;
  logic                 map_host_enable;
  logic                 map_host_write;
  logic [1:0]           map_host_select;
  logic [7:0]           map_host_address;
  logic [63:0]          map_host_wdata;
  logic [1:0]           map_host_mask;
  logic [63:0]          map_host_rdata;
  logic [LANES-1:0]     lane_nonfinite;
  logic [LANES-1:0]     lane_clamped;
  logic                 ds_done;
  logic                 ds_nonfinite;
  logic                 ds_clamped;
  logic                 interp_done;
  logic                 est_sending;
  logic                 est_error_sent;
  logic [31:0]          pivot_floor;
  logic [31:0]          grid_scale_x;
  logic [31:0]          grid_scale_y;
  logic [31:0]          grid_offset_x;
  logic [31:0]          grid_offset_y;
  logic [31:0]          sensor_x [12];
  logic [31:0]          sensor_y [12];

  kf_seq #(
    .LANES (LANES)
  ) u_seq (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .host_valid       (host_valid),
    .host_write       (host_write),
    .host_address     (host_address),
    .host_wdata       (host_wdata),
    .host_done        (host_done),
    .host_rdata       (host_rdata),
    .host_error       (host_error),
    .running          (running),
    .waiting          (waiting),
    .sample_start     (sample_start),
    .sample_words     (sample_words),
    .sample_u_bad     (sample_u_bad),
    .sample_y_bad     (sample_y_bad),
    .overrun_pulse    (overrun_pulse),
    .extra_word_pulse (extra_word_pulse),
    .bank_request     (bank_request),
    .host_bank_data   (host_bank_data),
    .bwrite           (bwrite),
    .store_op         (store_op),
    .store_active     (store_active),
    .store_high_half  (store_high_half),
    .exec_op          (exec_op),
    .lane_select      (lane_select),
    .broadcast        (broadcast),
    .action           (action),
    .bus_word         (bus_word),
    .map_host_enable  (map_host_enable),
    .map_host_write   (map_host_write),
    .map_host_select  (map_host_select),
    .map_host_address (map_host_address),
    .map_host_wdata   (map_host_wdata),
    .map_host_mask    (map_host_mask),
    .map_host_rdata   (map_host_rdata),
    .lane_nonfinite   (lane_nonfinite),
    .lane_clamped     (lane_clamped),
    .ds_done          (ds_done),
    .ds_nonfinite     (ds_nonfinite),
    .ds_clamped       (ds_clamped),
    .interp_done      (interp_done),
    .est_sending      (est_sending),
    .est_error_sent   (est_error_sent),
    .pivot_floor      (pivot_floor),
    .grid_scale_x     (grid_scale_x),
    .grid_scale_y     (grid_scale_y),
    .grid_offset_x    (grid_offset_x),
    .grid_offset_y    (grid_offset_y),
    .sensor_x         (sensor_x),
    .sensor_y         (sensor_y)
  );

  // SAMPLE INPUT
  logic [63:0] sample_word;
  logic [63:0] sample_bwrite_word;

  kf_sample_in u_sample_in (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .smp_strobe        (smp_strobe),
    .smp_valid         (smp_valid),
    .smp_data          (smp_data),
    .smp_ready         (smp_ready),
    .running           (running),
    .waiting           (waiting),
    .sample_start      (sample_start),
    .sample_words      (sample_words),
    .sample_u_bad      (sample_u_bad),
    .sample_y_bad      (sample_y_bad),
    .overrun_pulse     (overrun_pulse),
    .extra_word_pulse  (extra_word_pulse),
    .read_index_bus    (broadcast.sample_word),
    .read_index_bwrite (bwrite.sample_word),
    .read_word_bus     (sample_word),
    .read_word_bwrite  (sample_bwrite_word)
  );

  // CROSSBAR
  logic [63:0] capture [NUM_BANKS];
  logic [3:0]  operand_select [LANES];
  logic [63:0] operand_word [LANES];
  logic [31:0] bus_value;
  logic [31:0] bwrite_data;
  logic [31:0] divide_result;
  logic [31:0] interp_value;
  logic [31:0] interp_bwrite_value;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      operand_select[lane] = lane_select[lane].operand_select;
    end
  end

  kf_xbar #(
    .LANES (LANES)
  ) u_xbar (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .capture             (capture),
    .operand_select      (operand_select),
    .broadcast           (broadcast),
    .bwrite              (bwrite),
    .sample_word         (sample_word),
    .sample_bwrite_word  (sample_bwrite_word),
    .divide_result       (divide_result),
    .interp_value        (interp_value),
    .interp_bwrite_value (interp_bwrite_value),
    .operand_word        (operand_word),
    .bus_word            (bus_word),
    .bus_value           (bus_value),
    .bwrite_data         (bwrite_data)
  );

  // FMA LANES
  logic [31:0] lane_store_data [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    kf_lane #(
      .LANE_INDEX (lane)
    ) u_lane (
      .clk          (core_clk),
      .rst_n        (core_reset_n),
      .scan_en      (scan_en),
      .exec_op      (exec_op),
      .select       (lane_select[lane]),
      .operand_word (operand_word[lane]),
      .store_op     (store_op),
      .store_active (store_active[lane]),
      .store_data   (lane_store_data[lane]),
      .nonfinite    (lane_nonfinite[lane]),
      .clamped      (lane_clamped[lane])
    );
  end

  // COVARIANCE BANKS
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : gen_bank
    kf_bank #(
      .BANK_INDEX (bank),
      .LANES      (LANES)
    ) u_bank (
      .clk             (core_clk),
      .rst_n           (core_reset_n),
      .scan_en         (scan_en),
      .request         (bank_request[bank]),
      .lane_store_data (lane_store_data),
      .bwrite_data     (bwrite_data),
      .host_data       (host_bank_data),
      .capture         (capture[bank])
    );
  end

  // DIVIDE AND SQUARE ROOT
  // The unit has the reciprocal (op 0) and the square root (op 1), so only bit 0 of the
  // DS op field is taken. The diagonal floor is applied by the lanes' MAX operation.
  logic ds_busy;

  kf_divsqrt u_divsqrt (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .start       (action.ds_start),
    .op          (action.ds_op[0]),
    .x           (bus_value),
    .pivot_floor (pivot_floor),
    .busy        (ds_busy),
    .done        (ds_done),
    .result      (divide_result),
    .clamped     (ds_clamped),
    .nonfinite   (ds_nonfinite)
  );

  // INTERPOLATOR
  logic interp_busy;

  kf_interp u_interp (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .position_load      (action.position_load),
    .position_y         (action.position_y),
    .interp_start       (action.interp_start),
    .bus_value          (bus_value),
    .grid_scale_x       (grid_scale_x),
    .grid_scale_y       (grid_scale_y),
    .grid_offset_x      (grid_offset_x),
    .grid_offset_y      (grid_offset_y),
    .sensor_x           (sensor_x),
    .sensor_y           (sensor_y),
    .busy               (interp_busy),
    .done               (interp_done),
    .read_index_bus     (broadcast.interp_index),
    .read_index_bwrite  (bwrite.interp_index),
    .read_value_bus     (interp_value),
    .read_value_bwrite  (interp_bwrite_value),
    .map_host_enable    (map_host_enable),
    .map_host_write     (map_host_write),
    .map_host_select    (map_host_select),
    .map_host_address   (map_host_address),
    .map_host_wdata     (map_host_wdata),
    .map_host_mask      (map_host_mask),
    .map_host_rdata     (map_host_rdata)
  );

  // ESTIMATE OUTPUT
  kf_est_out u_est_out (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .action         (action),
    .bus_value      (bus_value),
    .est_valid      (est_valid),
    .est_last       (est_last),
    .est_error      (est_error),
    .est_data       (est_data),
    .est_sending    (est_sending),
    .est_error_sent (est_error_sent)
  );

endmodule
