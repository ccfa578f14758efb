// Spill engine: frees contexts under pressure by saving them to the spill area
//
// When fewer than two contexts are free, a victim is chosen among on-chip
// contexts that are not busy, errored ones first. Its four parity rows are
// read in bank cycles that the line leaves free and written as one
// eight-beat AXI4 burst (repeated once on an error), and a SAVE request then
// releases the context. An errored victim is saved with no write, and a
// victim that becomes busy cancels the spill.
module spill #(
  parameter int SPILL_DEPTH = 4
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [39:8]  spill_base,

  // contexts
  input  logic [31:0]  context_valid,
  input  logic [31:0]  context_errored,
  input  logic [255:0] context_slot,
  input  logic [31:0]  busy,
  output logic         release_valid,
  output logic [4:0]   release_context,
  output logic [7:0]   release_slot,

  // context table
  output logic         entry_read_request,
  output logic [4:0]   entry_read_context,
  input  logic         entry_read_grant,
  input  logic [11:0]  entry_read_arrived,
  input  logic [3:0]   entry_read_width,
  input  logic         entry_read_errored,

  // parity store
  output logic         read_request,
  output logic         read_bank,
  output logic [5:0]   read_row,
  input  logic         read_grant,
  input  logic [255:0] read_p_data,
  input  logic [255:0] read_q_data,

  // stripe table: SAVE
  output logic         table_request_valid,
  input  logic         table_request_ready,
  output logic [7:0]   table_request_slot,
  output logic [11:0]  table_request_arrived,
  output logic [3:0]   table_request_width,
  output logic         table_request_errored,

  // AXI4 write
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [39:0]  axi_awaddr,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [255:0] axi_wdata,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic         axi_bresp_error,

  output logic         count_spill,
  output logic         count_axi_error
);

  localparam int COUNT_WIDTH = $clog2(SPILL_DEPTH + 1);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_ENTRY,
    STATE_ENTRY_DATA,
    STATE_WRITE,
    STATE_RESPONSE,
    STATE_SAVE
  } state_t;

  state_t      state;
  logic        was_idle;
  logic [4:0]  victim;
  logic [7:0]  victim_slot;
  logic [11:0] victim_arrived;
  logic [3:0]  victim_width;
  logic        victim_errored;
  logic        victim_busy;
  logic        cancelled;
  logic        retried;
  logic [2:0]  reads_issued;
  logic        read_in_flight;
  logic        bad_response;
  logic        accepted;
  logic [COUNT_WIDTH-1:0] buffer_count;

  // ---------------------------------------------------------------------
  // Victim pick, registered every cycle

  logic [31:0] candidate;
  logic [31:0] errored_candidate;
  logic [31:0] free_vector;
  logic [4:0]  turn;
  logic [31:0] rotated;
  logic        pick_valid;
  logic [4:0]  pick;
  logic        short_of_contexts;
  logic        errored_found;
  logic [4:0]  errored_pick;
  logic        rotated_found;
  logic [4:0]  rotated_pick;

  assign candidate = context_valid & ~busy;
  assign errored_candidate = candidate & context_errored;
  assign free_vector = ~context_valid;
  assign rotated = (candidate >> turn) | (candidate << (6'd32 - {1'b0, turn}));

  always_comb begin
    errored_found = 1'b0;
    errored_pick = '0;
    rotated_found = 1'b0;
    rotated_pick = '0;
    for (int c = 31; c >= 0; c--) begin
      if (errored_candidate[c]) begin
        errored_found = 1'b1;
        errored_pick = 5'(c);
      end
      if (rotated[c]) begin
        rotated_found = 1'b1;
        rotated_pick = 5'(c);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pick_valid <= 1'b0;
      pick <= '0;
      short_of_contexts <= 1'b0;
      was_idle <= 1'b0;
    end else begin
      pick_valid <= errored_found | rotated_found;
      pick <= errored_found ? errored_pick : rotated_pick + turn;
      short_of_contexts <= ~|(free_vector & (free_vector - 32'd1));
      was_idle <= state == STATE_IDLE;
    end
  end

  // ---------------------------------------------------------------------
  // Control

  logic start;
  logic buffer_room;
  logic b_valid;
  logic b_error;

  assign victim_busy = busy[victim];
  assign start = (state == STATE_IDLE) & was_idle & short_of_contexts & pick_valid
                 & context_valid[pick] & ~busy[pick];
  assign bad_response = b_error;

  // A busy victim withdraws the request in the same cycle, so a hit and the
  // acceptance never meet.
  assign table_request_valid = (state == STATE_SAVE) & ~victim_busy;
  assign accepted = table_request_valid & table_request_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
      turn <= '0;
      cancelled <= 1'b0;
      retried <= 1'b0;
      reads_issued <= '0;
      read_in_flight <= 1'b0;
      axi_awvalid <= 1'b0;
      count_spill <= 1'b0;
      count_axi_error <= 1'b0;
    end else begin
      read_in_flight <= read_grant;
      count_spill <= accepted;
      count_axi_error <= (state == STATE_RESPONSE) & b_valid & bad_response;

      if (state != STATE_IDLE && victim_busy) begin
        cancelled <= 1'b1;
      end

      if (read_grant) begin
        reads_issued <= reads_issued + 3'd1;
      end

      if (axi_awready) begin
        axi_awvalid <= 1'b0;
      end

      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_ENTRY;
            turn <= pick + 5'd1;
            cancelled <= 1'b0;
            retried <= 1'b0;
          end
        end

        STATE_ENTRY: begin
          if (entry_read_grant) begin
            state <= STATE_ENTRY_DATA;
          end
        end

        STATE_ENTRY_DATA: begin
          if (cancelled | victim_busy) begin
            state <= STATE_IDLE;
          end else if (entry_read_errored) begin
            state <= STATE_SAVE;
          end else begin
            state <= STATE_WRITE;
            reads_issued <= '0;
            axi_awvalid <= 1'b1;
          end
        end

        STATE_WRITE: begin
          if (read_grant && reads_issued == 3'd3) begin
            state <= STATE_RESPONSE;
          end
        end

        STATE_RESPONSE: begin
          if (b_valid) begin
            if (cancelled | victim_busy) begin
              state <= STATE_IDLE;
            end else if (!bad_response) begin
              state <= STATE_SAVE;
            end else if (!retried) begin
              state <= STATE_WRITE;
              retried <= 1'b1;
              reads_issued <= '0;
              axi_awvalid <= 1'b1;
            end else begin
              state <= STATE_SAVE;
            end
          end
        end

        STATE_SAVE: begin
          if (accepted | victim_busy) begin
            state <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      victim <= pick;
      victim_slot <= context_slot[8*pick +: 8];
    end
    if (state == STATE_ENTRY_DATA) begin
      victim_arrived <= entry_read_arrived;
      victim_width <= entry_read_width;
      victim_errored <= entry_read_errored;
    end
    if (state == STATE_RESPONSE && b_valid && bad_response && retried) begin
      victim_errored <= 1'b1;
    end
    if (state == STATE_ENTRY_DATA) begin
      axi_awaddr <= {spill_base + {24'd0, victim_slot}, 8'd0};
    end
  end

  assign entry_read_request = state == STATE_ENTRY;
  assign entry_read_context = victim;

  assign release_valid = accepted;
  assign release_context = victim;
  assign release_slot = victim_slot;

  assign table_request_slot = victim_slot;
  assign table_request_arrived = victim_arrived;
  assign table_request_width = victim_width;
  assign table_request_errored = victim_errored;

  // ---------------------------------------------------------------------
  // Parity reads: P and Q of one beat at a time, only with room for both

  logic [COUNT_WIDTH+1:0] committed;

  assign committed = (COUNT_WIDTH+2)'(buffer_count) + (COUNT_WIDTH+2)'({read_in_flight, 1'b0}) + (COUNT_WIDTH+2)'(2);
  assign buffer_room = committed <= (COUNT_WIDTH+2)'(SPILL_DEPTH);
  assign read_request = (state == STATE_WRITE) & (reads_issued != 3'd4) & buffer_room;
  assign read_bank = reads_issued[0];
  assign read_row = {victim, reads_issued[1]};

  // ---------------------------------------------------------------------
  // Spill buffer and the W output register. As in the output FIFOs, the
  // ready pin drives the valid flop's enable and the payload's clock gate,
  // and the head pointer and count follow a registered copy of the load.

  logic [SPILL_DEPTH-1:0] tail;
  logic [SPILL_DEPTH-1:0] tail_after;
  logic [SPILL_DEPTH-1:0] head;
  logic [SPILL_DEPTH-1:0] read_select;
  logic                   loaded;
  logic                   available;
  logic                   load_enable;
  logic [2:0]             beats_loaded;
  logic [255:0]           entry_value [SPILL_DEPTH];
  logic [255:0]           head_value;

  assign tail_after = {tail[SPILL_DEPTH-2:0], tail[SPILL_DEPTH-1]};

  for (genvar i = 0; i < SPILL_DEPTH; i++) begin : g_entry
    logic gated_clk;
    logic [255:0] value;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (read_in_flight & (tail[i] | tail_after[i])),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= tail[i] ? read_p_data : read_q_data;
    end

    assign entry_value[i] = value;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tail <= SPILL_DEPTH'(1);
      head <= SPILL_DEPTH'(1);
      buffer_count <= '0;
      loaded <= 1'b0;
      beats_loaded <= '0;
    end else begin
      if (read_in_flight) begin
        tail <= {tail_after[SPILL_DEPTH-2:0], tail_after[SPILL_DEPTH-1]};
      end
      head <= read_select;
      buffer_count <= buffer_count + (read_in_flight ? COUNT_WIDTH'(2) : '0) - COUNT_WIDTH'(loaded);
      loaded <= load_enable & available;
      beats_loaded <= beats_loaded + 3'(loaded);
    end
  end

  assign read_select = loaded ? {head[SPILL_DEPTH-2:0], head[SPILL_DEPTH-1]} : head;
  assign available = buffer_count > COUNT_WIDTH'(loaded);

  always_comb begin
    head_value = '0;
    for (int i = 0; i < SPILL_DEPTH; i++) begin
      head_value = head_value | (entry_value[i] & {256{read_select[i]}});
    end
  end

  assign load_enable = axi_wready | ~axi_wvalid;

  always_ff @(posedge clk) begin
    if (reset) begin
      axi_wvalid <= 1'b0;
    end else if (load_enable) begin
      axi_wvalid <= available;
    end
  end

  // The valid flop above stays on the ungated clock, as in the output FIFOs.
  logic payload_clk;

  clock_gate u_payload_gate (
    .clk         (clk),
    .enable      (load_enable),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    axi_wdata <= head_value;
    axi_wlast <= (beats_loaded + 3'(loaded)) == 3'd7;
  end

  // ---------------------------------------------------------------------
  // Write response: one burst is open at most, so B is always accepted

  always_ff @(posedge clk) begin
    if (reset) begin
      axi_bready <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      axi_bready <= 1'b1;
      b_valid <= axi_bvalid & axi_bready;
    end
  end

  always_ff @(posedge clk) begin
    b_error <= axi_bresp_error;
  end

endmodule
