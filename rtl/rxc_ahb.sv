// ==============================================================================
// rxc_ahb.sv : AHB-Lite slave, registers and request side
// ==============================================================================

module rxc_ahb #(
  parameter int ENGINES = 8
) (
  input  logic               hclk,
  input  logic               rst_n,
  input  logic               rst_sync_n,
  input  logic               core_rst_n,
  input  logic               scan_mode,

  input  logic               ahb_hsel,
  input  logic [15:0]        ahb_haddr,

  // Only htrans[1] is decoded
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]         ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic               ahb_hwrite,
  input  logic [2:0]         ahb_hsize,
  input  logic [31:0]        ahb_hwdata,
  input  logic               ahb_hready,
  output logic               ahb_hreadyout,
  output logic [31:0]        ahb_hrdata,
  output logic               ahb_hresp,

  output logic [ENGINES:0]   control,
  input  logic [ENGINES-1:0] core_drained,

  output logic               request,
  output logic [15:2]        request_address,
  output logic               request_write,
  output logic [31:0]        request_write_data,
  input  logic               core_ack,
  input  logic               core_ack_error,
  input  logic [31:0]        core_ack_read_data,
  input  logic               core_retired
);

  localparam logic [31:0] ID_VALUE = {16'h5258, 8'h04, 8'(ENGINES)};

  // ---------------------------------------------------------------------------
  // Crossings from the core domain
  // ---------------------------------------------------------------------------
  logic               core_alive;
  logic [1:0]         ready_stage;
  logic               core_ready;
  logic               ack;
  logic [ENGINES-1:0] drained;
  logic               retired_set;

  // Core reset seen in hclk
  rxc_reset_sync u_core_alive_sync (
    .clk       (hclk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_alive)
  );

  // core_ready rises two edges after both resets are released and falls in
  // the same cycle as either. The fall takes the flop output rst_sync_n so
  // that no request is raised at the edge that resets this domain.
  always_ff @(posedge hclk) begin
    if (!rst_n || !core_alive) begin
      ready_stage <= 2'b00;
    end else begin
      ready_stage <= {ready_stage[0], 1'b1};
    end
  end

  assign core_ready = ready_stage[1] & core_alive & rst_sync_n;

  // Level synchronizers
  rxc_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk      (hclk),
    .data_in  (core_ack),
    .data_out (ack)
  );

  rxc_sync #(
    .WIDTH (ENGINES)
  ) u_drained_sync (
    .clk      (hclk),
    .data_in  (core_drained),
    .data_out (drained)
  );

  rxc_sync #(
    .WIDTH (1)
  ) u_retired_sync (
    .clk      (hclk),
    .data_in  (core_retired),
    .data_out (retired_set)
  );

  // ---------------------------------------------------------------------------
  // Address phase decode
  // ---------------------------------------------------------------------------
  logic               transfer;
  logic               bad_size;
  logic               is_register;
  logic               is_counter;
  logic               is_action;
  logic               is_engine;
  logic [3:0]         engine_index;
  logic               mirror_entry;
  logic               needs_core;
  logic               refuse;
  logic               control_pending;
  logic [ENGINES:0]   control_write;
  logic [ENGINES:0]   control_now;
  logic [15:0]        control_wide;
  logic               retired;
  logic [31:0]        register_value;

  // Transfer and region decode
  assign transfer     = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign bad_size     = (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00);
  assign is_register  = ahb_haddr[15:4] == 12'h000;
  assign is_counter   = (ahb_haddr[15:4] == 12'h001) | (ahb_haddr[15:2] == 14'h0008);
  assign is_action    = ahb_haddr[15:12] == 4'h1;
  assign engine_index = ahb_haddr[15:12] - 4'd4;
  assign is_engine    = (ahb_haddr[15:12] >= 4'd4) & ({1'b0, engine_index} < 5'(ENGINES));
  assign mirror_entry = ahb_haddr[11:7] == 5'b10000;
  assign needs_core   = is_counter | is_action | is_engine;

  // Engine enables and bit 16
  assign control_write = {ahb_hwdata[16], ahb_hwdata[ENGINES-1:0]};

  // A CONTROL write still in its data phase counts for the next address phase
  assign control_now  = control_pending ? control_write : control;
  assign control_wide = 16'(control_now[ENGINES-1:0]);

  // Refused transfers
  assign refuse = bad_size
                | (needs_core & ~core_ready)
                | (is_engine & control_wide[engine_index])
                | (is_engine & ahb_hwrite & mirror_entry);

  // Register read data
  always_comb begin
    case (ahb_haddr[3:2])
      2'd0:    register_value = ID_VALUE;
      2'd1:    register_value = {15'd0, control_now[ENGINES], control_wide};
      2'd2:    register_value = {core_ready, retired, 30'(drained & {ENGINES{core_ready}})};
      default: register_value = 32'd0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Retired flag
  // ---------------------------------------------------------------------------
  // A change of bit 16 holds RETIRED low for six hclk cycles, one more than
  // the round trip through both synchronizers under the crossings' maximum
  // delays. Otherwise a second change made before the core domain took the
  // first would be compared with a value from the old set.
  localparam logic [2:0] SETTLE_CYCLES = 3'd6;

  logic       nomatch_flip;
  logic [2:0] settle_count;

  // Bit 16 change and flag
  assign nomatch_flip = control_pending & (control_write[ENGINES] != control[ENGINES]);
  assign retired      = (retired_set == control[ENGINES]) & ~nomatch_flip & (settle_count == 3'd0) & core_ready;

  // Survives an hclk reset alone
  always_ff @(posedge hclk) begin
    if (!rst_n && !core_alive) begin
      settle_count <= 3'd0;
    end else if (nomatch_flip) begin
      settle_count <= SETTLE_CYCLES;
    end else if (settle_count != 3'd0) begin
      settle_count <= settle_count - 3'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Transfer state
  // ---------------------------------------------------------------------------
  typedef enum logic [1:0] {
    READY     = 2'd0,
    WAIT_CORE = 2'd1,
    WAIT_ACK  = 2'd2,
    ERROR     = 2'd3
  } state_t;

  state_t      state;
  logic        hreadyout_q;
  logic        hresp_q;
  logic [31:0] hrdata_q;
  logic [15:2] pending_address;
  logic        pending_write;
  logic        raise;

  assign raise = (state == WAIT_CORE) & core_ready & ~request & ~ack;

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      state                <= READY;
      hreadyout_q          <= 1'b1;
      hresp_q              <= 1'b0;
      hrdata_q             <= 32'd0;
      control[ENGINES-1:0] <= '0;
      control_pending      <= 1'b0;

      // Bit 16 clears only while the core domain is in reset too, as at
      // power-up, so that offset-error headers keep the running set.
      if (!core_alive) begin
        control[ENGINES] <= 1'b0;
      end
    end else begin
      // CONTROL data phase
      control_pending <= 1'b0;
      if (control_pending) begin
        control <= control_write;
      end

      // Transfer states
      case (state)
        READY: begin
          hreadyout_q <= 1'b1;
          hresp_q     <= 1'b0;
          hrdata_q    <= 32'd0;
          if (transfer) begin
            if (refuse) begin
              state       <= ERROR;
              hreadyout_q <= 1'b0;
              hresp_q     <= 1'b1;
            end else if (needs_core) begin
              state       <= WAIT_CORE;
              hreadyout_q <= 1'b0;
            end else if (is_register && ahb_hwrite) begin
              control_pending <= ahb_haddr[3:2] == 2'd1;
            end else if (is_register) begin
              hrdata_q <= register_value;
            end
          end
        end
        WAIT_CORE: begin
          if (!core_ready) begin
            state   <= ERROR;
            hresp_q <= 1'b1;
          end else if (raise) begin
            state <= WAIT_ACK;
          end
        end
        WAIT_ACK: begin
          if (!core_ready || (ack && core_ack_error)) begin
            state   <= ERROR;
            hresp_q <= 1'b1;
          end else if (ack) begin
            state       <= READY;
            hreadyout_q <= 1'b1;
            hrdata_q    <= pending_write ? 32'd0 : core_ack_read_data;
          end
        end
        default: begin
          state       <= READY;
          hreadyout_q <= 1'b1;
          hresp_q     <= 1'b1;
        end
      endcase
    end
  end

  // Address phase capture
  always_ff @(posedge hclk) begin
    if (state == READY && transfer) begin
      pending_address <= ahb_haddr[15:2];
      pending_write   <= ahb_hwrite;
    end
  end

  // ---------------------------------------------------------------------------
  // Request to the core domain
  // ---------------------------------------------------------------------------
  // The core reset clears the request, not the hclk reset, so an access in
  // flight completes in the core domain after an hclk reset. A new one waits
  // until that handshake has closed on both sides.
  always_ff @(posedge hclk) begin
    if (!core_alive) begin
      request <= 1'b0;
    end else if (request && ack) begin
      request <= 1'b0;
    end else if (raise) begin
      request <= 1'b1;
    end
  end

  // Request payload
  always_ff @(posedge hclk) begin
    if (raise) begin
      request_address    <= pending_address;
      request_write      <= pending_write;
      request_write_data <= ahb_hwdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------
  // Registered outputs take their reset values one edge after reset asserts.
  // Gating them with the reset would add a path from hrst_n to the outputs
  // through both port budgets.
  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp     = hresp_q;
  assign ahb_hrdata    = hrdata_q;

endmodule
