// ==============================================================================
// rxc_bridge.sv : core side of the register port and counters
// ==============================================================================

module rxc_bridge #(
  parameter int ENGINES = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     request,
  input  logic [15:2]              request_address,
  input  logic                     request_write,
  input  logic [31:0]              request_write_data,
  output logic                     ack,
  output logic                     ack_error,
  output logic [31:0]              ack_read_data,

  input  logic [ENGINES:0]         control,
  output logic [ENGINES-1:0]       engine_enable,
  output logic                     offset_nomatch,
  input  logic [ENGINES-1:0]       drained,
  output logic [ENGINES-1:0]       table_busy,

  output logic                     table_valid,
  output logic [ENGINES-1:0]       table_engine,
  output logic                     table_write,
  output logic [8:0]               table_address,
  output logic                     table_half,
  output logic [63:0]              table_write_data,
  input  logic [ENGINES-1:0][31:0] table_read_data,

  output logic                     action_request,
  input  logic                     action_grant,
  output logic                     action_write,
  output logic [8:0]               action_address,
  output logic [33:0]              action_write_data,
  input  logic                     action_read_valid,
  input  logic [33:0]              action_read_data,

  input  logic                     event_header,
  input  logic                     event_first,
  input  logic                     event_result,
  input  logic                     event_dropped,
  input  logic                     event_offset_error,
  input  logic                     event_cut,

  output logic                     nomatch_retired
);

  // ---------------------------------------------------------------------------
  // Crossings from hclk
  // ---------------------------------------------------------------------------
  logic request_seen;

  rxc_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_seen)
  );

  rxc_sync #(
    .WIDTH (ENGINES)
  ) u_enable_sync (
    .clk      (clk),
    .data_in  (control[ENGINES-1:0]),
    .data_out (engine_enable)
  );

  // Offset-error no-match set
  rxc_sync #(
    .WIDTH (1)
  ) u_nomatch_sync (
    .clk      (clk),
    .data_in  (control[ENGINES]),
    .data_out (offset_nomatch)
  );

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------
  logic [31:0] count_headers;
  logic [31:0] count_results;
  logic [31:0] count_dropped;
  logic [31:0] count_offset_errors;
  logic [31:0] count_cut_chains;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_headers       <= 32'd0;
      count_results       <= 32'd0;
      count_dropped       <= 32'd0;
      count_offset_errors <= 32'd0;
      count_cut_chains    <= 32'd0;
    end else begin
      count_headers       <= count_headers + {31'd0, event_header};
      count_results       <= count_results + {31'd0, event_result};
      count_dropped       <= count_dropped + {31'd0, event_dropped};
      count_offset_errors <= count_offset_errors + {31'd0, event_offset_error};
      count_cut_chains    <= count_cut_chains + {31'd0, event_cut};
    end
  end

  // ---------------------------------------------------------------------------
  // Retired no-match set
  // ---------------------------------------------------------------------------
  // outstanding counts headers from the first beat to the result transfer, at
  // most 39 (32 reorder slots, two results in the output path and five headers
  // ahead of dispatch). earlier counts those whose first beat came no later
  // than the edge at which the current bit 16 arrived. Results leave in order,
  // so nomatch_retired is the synchronized bit 16 once earlier reaches zero and
  // its complement until then.
  logic       nomatch_last;
  logic       nomatch_change;
  logic [5:0] outstanding;
  logic [5:0] outstanding_next;
  logic [5:0] earlier;
  logic [5:0] earlier_next;

  assign nomatch_change   = offset_nomatch ^ nomatch_last;
  assign outstanding_next = outstanding + {5'd0, event_first} - {5'd0, event_result};

  // Earlier count update
  always_comb begin
    if (nomatch_change) begin
      earlier_next = outstanding_next;
    end else if (earlier != 6'd0) begin
      earlier_next = earlier - {5'd0, event_result};
    end else begin
      earlier_next = 6'd0;
    end
  end

  // Count registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 6'd0;
      earlier     <= 6'd0;
    end else begin
      outstanding <= outstanding_next;
      earlier     <= earlier_next;
    end
  end

  // Retired flag
  always_ff @(posedge clk) begin
    nomatch_last    <= offset_nomatch;
    nomatch_retired <= offset_nomatch ^ (earlier_next != 6'd0);
  end

  // ---------------------------------------------------------------------------
  // Access decode
  // ---------------------------------------------------------------------------
  typedef enum logic [2:0] {
    IDLE        = 3'd0,
    EXECUTE     = 3'd1,
    ACTION_WAIT = 3'd2,
    ACTION_READ = 3'd3,
    ENGINE_WAIT = 3'd4,
    ENGINE_READ = 3'd5,
    DONE        = 3'd6
  } state_t;

  state_t             state;
  logic [15:2]        address;
  logic               write;
  logic [31:0]        write_data;
  logic [31:0]        holding;
  logic               holding_valid;
  logic               is_counter;
  logic               is_action;
  logic               is_engine;
  logic [3:0]         engine_index;
  logic [ENGINES-1:0] engine_onehot;
  logic               low_word;
  logic [31:0]        counter_value;
  logic [31:0]        engine_word;

  // Region decode
  assign is_counter   = (address[15:4] == 12'h001) | (address[15:2] == 14'h0008);
  assign is_action    = address[15:12] == 4'h1;
  assign engine_index = address[15:12] - 4'd4;
  assign is_engine    = (address[15:12] >= 4'd4) & ({1'b0, engine_index} < 5'(ENGINES));
  assign low_word     = ~address[2];

  // Engine select
  always_comb begin
    for (int k = 0; k < ENGINES; k++) begin
      engine_onehot[k] = is_engine & (engine_index == 4'(k));
    end
  end

  // Counter read mux
  always_comb begin
    case (address[5:2])
      4'h4:    counter_value = count_headers;
      4'h5:    counter_value = count_results;
      4'h6:    counter_value = count_dropped;
      4'h7:    counter_value = count_offset_errors;
      4'h8:    counter_value = count_cut_chains;
      default: counter_value = 32'd0;
    endcase
  end

  // Engine read mux
  always_comb begin
    engine_word = 32'd0;
    for (int k = 0; k < ENGINES; k++) begin
      engine_word = engine_word | (table_read_data[k] & {32{engine_onehot[k]}});
    end
  end

  // Shared table bus
  assign action_write      = table_write;
  assign action_address    = table_address;
  assign action_write_data = table_write_data[33:0];

  // An engine stays out of dispatch from the drained check to its bank write.
  // The flag is decoded from the held request, one cycle ahead of the check.
  logic [3:0]         request_index;
  logic [ENGINES-1:0] request_onehot;

  assign request_index = request_address[15:12] - 4'd4;

  always_comb begin
    for (int k = 0; k < ENGINES; k++) begin
      request_onehot[k] = (request_address[15:12] >= 4'd4) & (request_index == 4'(k));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_busy <= '0;
    end else if (state == IDLE && request_seen) begin
      table_busy <= request_onehot;
    end else if (state == DONE && !table_valid) begin
      table_busy <= '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Access sequence
  // ---------------------------------------------------------------------------
  // The register port reads ack_error, like ack_read_data, on its synchronized
  // acknowledge, which goes on reading 1 for two hclk edges after ack falls.
  // The reset therefore holds ack_error rather than clearing it: the flag
  // changes only at the start of an access and in EXECUTE, while the
  // synchronized acknowledge is low, and a refused access keeps its ERROR
  // when a core reset meets its acknowledge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= IDLE;
      ack            <= 1'b0;
      holding        <= 32'd0;
      holding_valid  <= 1'b0;
      table_valid    <= 1'b0;
      action_request <= 1'b0;
    end else begin
      table_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (request_seen) begin
            state     <= EXECUTE;
            ack_error <= 1'b0;
          end
        end
        EXECUTE: begin
          if (is_counter) begin
            state <= DONE;
          end else if (is_action) begin
            if (write && low_word) begin
              holding       <= write_data;
              holding_valid <= 1'b1;
              state         <= DONE;
            end else if (write && !holding_valid) begin
              ack_error <= 1'b1;
              state     <= DONE;
            end else begin
              holding_valid  <= holding_valid & ~write;
              action_request <= 1'b1;
              state          <= ACTION_WAIT;
            end
          end else if (is_engine) begin
            if ((drained & engine_onehot) == '0) begin
              ack_error <= 1'b1;
              state     <= DONE;
            end else if (write && low_word) begin
              holding       <= write_data;
              holding_valid <= 1'b1;
              state         <= DONE;
            end else if (write && !holding_valid) begin
              ack_error <= 1'b1;
              state     <= DONE;
            end else begin
              holding_valid <= holding_valid & ~write;
              table_valid   <= 1'b1;
              state         <= write ? DONE : ENGINE_WAIT;
            end
          end else begin
            state <= DONE;
          end
        end
        ACTION_WAIT: begin
          if (action_grant) begin
            action_request <= 1'b0;
            state          <= write ? DONE : ACTION_READ;
          end
        end
        ACTION_READ: begin
          if (action_read_valid) begin
            state <= DONE;
          end
        end
        ENGINE_WAIT: begin
          state <= ENGINE_READ;
        end
        ENGINE_READ: begin
          state <= DONE;
        end
        default: begin
          if (!ack) begin
            ack <= 1'b1;
          end else if (!request_seen) begin
            ack   <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Request capture and read data
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (state == IDLE && request_seen) begin
      address    <= request_address;
      write      <= request_write;
      write_data <= request_write_data;
    end
  end

  // Read data
  always_ff @(posedge clk) begin
    if (state == EXECUTE) begin
      if (is_counter && !write) begin
        ack_read_data <= counter_value;
      end else begin
        ack_read_data <= 32'd0;
      end
    end else if (state == ACTION_READ && action_read_valid) begin
      ack_read_data <= low_word ? action_read_data[31:0] : {30'd0, action_read_data[33:32]};
    end else if (state == ENGINE_READ) begin
      ack_read_data <= engine_word;
    end
  end

  // Table bus registers
  always_ff @(posedge clk) begin
    if (state == EXECUTE) begin
      table_engine      <= engine_onehot;
      table_write       <= write;
      table_address     <= address[11:3];
      table_half        <= address[2];
      table_write_data  <= {write_data, holding};
    end
  end

endmodule
