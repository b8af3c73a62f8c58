// AHB-Lite register port with a four-phase handshake into the core clock domain.
module kf_ahb (
  input  logic        fabric_clk,
  input  logic        ahb_hresetn,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,       // bit 1 tells a transfer from IDLE and BUSY
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  ahb_hburst,       // bursts are served as single transfers
  input  logic [3:0]  ahb_hprot,
  input  logic        ahb_hmastlock,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  input  logic        core_clk,
  // The raw core reset reaches the fabric side only as the data of the flag
  // synchronizer, and the flag clears the request.
  input  logic        core_rst_n,
  // The synchronized core reset clears the core side asynchronously, and the
  // acknowledge synchronously.
  /* verilator lint_off SYNCASYNCNET */
  input  logic        core_reset_n,
  /* verilator lint_on SYNCASYNCNET */
  output logic        host_valid,
  output logic        host_write,
  output logic [15:0] host_address,
  output logic [31:0] host_wdata,
  input  logic        host_done,
  input  logic [31:0] host_rdata,
  input  logic        host_error
);

  // CORE RESET FLAG
  // Both edges of core_rst_n pass through the two stages. The stages have no reset of
  // their own, so an AHB reset alone leaves the flag as it is.
  logic core_running;
  logic core_in_reset;

  kf_sync u_core_reset_sync (
    .clk   (fabric_clk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_running)
  );

  assign core_in_reset = !core_running;

  // ACKNOWLEDGE SYNCHRONIZER
  // No reset of its own, so it always follows acknowledge_core, across an AHB reset and
  // a core reset alike. The core reset clears acknowledge_core on a core_clk edge, and
  // leaves read_data_core and error_core as they are, so no fabric_clk register sees a
  // core reset but through the core-in-reset flag.
  logic acknowledge_core;
  logic acknowledge_sync;

  kf_sync u_acknowledge_sync (
    .clk   (fabric_clk),
    .rst_n (1'b1),
    .d     (acknowledge_core),
    .q     (acknowledge_sync)
  );

  // FABRIC STATE
  typedef enum logic [2:0] {
    IDLE,
    ERROR_LAST,
    ERROR_FIRST,
    START,
    REQUEST
  } state_t;

  state_t      state;
  logic        request_fabric;
  logic [13:0] phase_address;       // address phase of the transfer being served
  logic        phase_write;
  logic [13:0] held_address;        // stable from the request's rise
  logic        held_write;
  logic [31:0] held_wdata;
  logic [31:0] read_data_core;
  logic        error_core;
  logic        slave_ready;
  logic        transfer;
  logic        transfer_bad;
  logic        request_start;

  assign slave_ready = state == IDLE || state == ERROR_LAST;
  assign transfer = slave_ready && ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign transfer_bad = ahb_hsize != 3'd2 || ahb_haddr[1:0] != 2'd0 || core_in_reset;
  assign request_start = state == START && !core_in_reset && !request_fabric && !acknowledge_sync;

  // The flag comes before the acknowledge, so a transfer still waiting for the core when
  // the flag rises ends with ERROR and leaves ahb_hrdata as it is.
  always_ff @(posedge fabric_clk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE, ERROR_LAST: begin
          if (transfer) begin
            state <= transfer_bad ? ERROR_FIRST : START;
          end else begin
            state <= IDLE;
          end
        end
        START: begin
          if (core_in_reset) begin
            state <= ERROR_FIRST;
          end else if (request_start) begin
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (core_in_reset) begin
            state <= ERROR_FIRST;
          end else if (acknowledge_sync) begin
            state <= error_core ? ERROR_FIRST : IDLE;
          end
        end
        default: begin
          state <= ERROR_LAST;
        end
      endcase
    end
  end

  // REQUEST
  // Cleared by the core reset alone, through the core-in-reset flag, so the request is a
  // plain fabric_clk register whose clear is released in step with fabric_clk. A request
  // that an AHB reset interrupts stays up until the core acknowledges it, so the core
  // never sees a request fall early, and the next request waits until that handshake is
  // complete. An acknowledge can therefore only ever complete its own request, whatever
  // the clock ratio or the length of the core access.
  always_ff @(posedge fabric_clk) begin
    if (core_in_reset) begin
      request_fabric <= 1'b0;
    end else if (request_start) begin
      request_fabric <= 1'b1;
    end else if (acknowledge_sync) begin
      request_fabric <= 1'b0;
    end
  end

  // HELD FIELDS
  // The address phase goes to its own register first and reaches the held fields only
  // when a new request rises. A request left up by an AHB reset therefore keeps its own
  // fields until the core has acknowledged it.
  always_ff @(posedge fabric_clk) begin
    if (transfer) begin
      phase_address <= ahb_haddr[15:2];
      phase_write <= ahb_hwrite;
    end
    if (request_start) begin
      held_address <= phase_address;
      held_write <= phase_write;
      held_wdata <= ahb_hwdata;
    end
  end

  always_ff @(posedge fabric_clk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      ahb_hrdata <= '0;
    end else if (state == REQUEST && acknowledge_sync && !core_in_reset) begin
      ahb_hrdata <= read_data_core;
    end
  end

  assign ahb_hreadyout = slave_ready;
  assign ahb_hresp = state == ERROR_FIRST || state == ERROR_LAST;

  // CORE SIDE
  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_BUSY,
    CORE_ACK
  } core_state_t;

  core_state_t core_state;
  logic        request_sync;

  kf_sync u_request_sync (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .d     (request_fabric),
    .q     (request_sync)
  );

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      core_state <= CORE_IDLE;
      host_valid <= 1'b0;
    end else begin
      host_valid <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          if (request_sync) begin
            host_valid <= 1'b1;
            core_state <= CORE_BUSY;
          end
        end
        CORE_BUSY: begin
          if (host_done) begin
            core_state <= CORE_ACK;
          end
        end
        default: begin
          if (!request_sync) begin
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // The acknowledge is high in CORE_ACK. Its reset is synchronous, so it changes only on
  // core_clk edges, falling at the first one inside a core reset, and its synchronizer
  // needs no reset.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      acknowledge_core <= 1'b0;
    end else if (core_state == CORE_BUSY && host_done) begin
      acknowledge_core <= 1'b1;
    end else if (core_state != CORE_IDLE && core_state != CORE_BUSY && !request_sync) begin
      acknowledge_core <= 1'b0;
    end
  end

  // The held fields have been stable since the request rose, so they are taken here and
  // kept for the whole access. The read data and the error flag have no reset: they are
  // read only while the acknowledge is high, and a core reset must not change them then.
  always_ff @(posedge core_clk) begin
    if (core_state == CORE_IDLE && request_sync) begin
      host_address <= {held_address, 2'b00};
      host_write <= held_write;
      host_wdata <= held_wdata;
    end
    if (core_state == CORE_BUSY && host_done) begin
      read_data_core <= host_rdata;
      error_core <= host_error;
    end
  end

endmodule
