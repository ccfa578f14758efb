// Refill engine: reloads a spilled stripe into the context taken for it
//
// A LOAD request reads the stripe's saved arrival bitmap, width and errored
// flag back from the stripe table. Unless the stripe is errored, one eight-beat
// AXI4 read (P0, Q0, P1, Q1 and so on) then fills the refill buffer, and each
// P and Q pair is written into its bank while the line is stopped. A burst
// with a bad response on any beat is read once more from the same address
// after its last pair is written, and a second bad burst makes the stripe
// errored.
module refill #(
  parameter int SPILL_DEPTH = 4
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [39:8]  spill_base,

  // from ingress
  input  logic         start,
  input  logic [7:0]   start_slot,
  input  logic [4:0]   start_context,
  output logic         active,
  output logic         done,
  output logic [11:0]  done_arrived,
  output logic [3:0]   done_width,
  output logic [3:0]   done_missing,
  output logic         done_errored,

  // stripe table: LOAD
  output logic         table_request_valid,
  input  logic         table_request_ready,
  output logic [7:0]   table_request_slot,
  input  logic         table_response_valid,
  input  logic [11:0]  table_response_arrived,
  input  logic [3:0]   table_response_width,
  input  logic         table_response_errored,

  // AXI4 read
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [39:0]  axi_araddr,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [255:0] axi_rdata,
  input  logic         axi_rresp_error,

  // parity store
  input  logic         pipe_empty,
  output logic         write_valid,
  output logic         write_bank,
  output logic [5:0]   write_row,
  output logic [255:0] write_p_data,
  output logic [255:0] write_q_data,

  output logic         count_refill,
  output logic         count_axi_error
);

  localparam int COUNT_WIDTH = $clog2(SPILL_DEPTH + 1);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_LOAD,
    STATE_RESPONSE,
    STATE_READ,
    STATE_DONE
  } state_t;

  state_t     state;
  logic [7:0] slot;
  logic [4:0] context_number;
  logic [2:0] pairs_written;
  logic       read_error;
  logic       read_issued;
  logic       read_repeat;
  logic       burst_end;
  logic       repeat_read;

  assign active = state != STATE_IDLE;
  assign done = state == STATE_DONE;
  assign table_request_valid = state == STATE_LOAD;
  assign table_request_slot = slot;

  // number of indexes still missing after the reload
  logic [3:0] arrived_count;

  always_comb begin
    arrived_count = '0;
    for (int i = 0; i < 12; i++) begin
      arrived_count = arrived_count + 4'(table_response_arrived[i]);
    end
  end

  assign burst_end = write_valid & (pairs_written == 3'd3);
  assign repeat_read = burst_end & read_error & ~read_repeat;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
      axi_arvalid <= 1'b0;
      count_refill <= 1'b0;
      count_axi_error <= 1'b0;
    end else begin
      count_refill <= state == STATE_DONE;
      count_axi_error <= ((state == STATE_DONE) & read_issued & read_error) | repeat_read;

      if (axi_arready) begin
        axi_arvalid <= 1'b0;
      end

      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_LOAD;
          end
        end

        STATE_LOAD: begin
          if (table_request_ready) begin
            state <= STATE_RESPONSE;
          end
        end

        STATE_RESPONSE: begin
          if (table_response_valid) begin
            if (table_response_errored) begin
              state <= STATE_DONE;
            end else begin
              state <= STATE_READ;
              axi_arvalid <= 1'b1;
            end
          end
        end

        STATE_READ: begin
          if (repeat_read) begin
            axi_arvalid <= 1'b1;
          end else if (burst_end) begin
            state <= STATE_DONE;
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
      slot <= start_slot;
      context_number <= start_context;
    end
    if (state == STATE_RESPONSE) begin
      done_arrived <= table_response_arrived;
      done_width <= table_response_width;
      done_missing <= table_response_width - arrived_count;
      done_errored <= table_response_errored;
      read_issued <= ~table_response_errored;
      axi_araddr <= {spill_base + {24'd0, slot}, 8'd0};
    end
    if (state == STATE_READ && pairs_written == 3'd3 && write_valid) begin
      done_errored <= read_error;
    end
  end

  // ---------------------------------------------------------------------
  // R channel, registered at the pins

  logic         r_valid;
  logic [255:0] r_data;
  logic         r_error;

  always_ff @(posedge clk) begin
    if (reset) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= axi_rvalid & axi_rready;
    end
  end

  always_ff @(posedge clk) begin
    r_data <= axi_rdata;
    r_error <= axi_rresp_error;
  end

  // Repeat flag
  // It has no reset term. Every refill clears it when its stripe-table row
  // returns, before the first burst, which also covers a core reset in the
  // middle of a repeat.
  always_ff @(posedge clk) begin
    if (state == STATE_RESPONSE) begin
      read_repeat <= 1'b0;
    end else if (repeat_read) begin
      read_repeat <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_RESPONSE || repeat_read) begin
      read_error <= 1'b0;
    end else if (r_valid & r_error) begin
      read_error <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------
  // Refill buffer, emptied one P and Q pair at a time

  logic [COUNT_WIDTH-1:0] buffer_count;
  logic [COUNT_WIDTH-1:0] count_next;
  logic [SPILL_DEPTH-1:0] tail;
  logic [SPILL_DEPTH-1:0] head;
  logic [SPILL_DEPTH-1:0] head_after;
  logic [255:0]           entry_value [SPILL_DEPTH];

  for (genvar i = 0; i < SPILL_DEPTH; i++) begin : g_entry
    logic gated_clk;
    logic [255:0] value;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (r_valid & tail[i]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= r_data;
    end

    assign entry_value[i] = value;
  end

  assign head_after = {head[SPILL_DEPTH-2:0], head[SPILL_DEPTH-1]};
  assign write_valid = (state == STATE_READ) & (buffer_count >= COUNT_WIDTH'(2)) & pipe_empty;
  assign write_bank = pairs_written[0];
  assign write_row = {context_number, pairs_written[1]};
  assign count_next = buffer_count + COUNT_WIDTH'(r_valid) - (write_valid ? COUNT_WIDTH'(2) : '0);

  always_comb begin
    write_p_data = '0;
    write_q_data = '0;
    for (int i = 0; i < SPILL_DEPTH; i++) begin
      write_p_data = write_p_data | (entry_value[i] & {256{head[i]}});
      write_q_data = write_q_data | (entry_value[i] & {256{head_after[i]}});
    end
  end

  // Ready is registered, so it is given only with room for the beat that may
  // be accepted in this cycle as well as the next one.
  always_ff @(posedge clk) begin
    if (reset) begin
      tail <= SPILL_DEPTH'(1);
      head <= SPILL_DEPTH'(1);
      buffer_count <= '0;
      pairs_written <= '0;
      axi_rready <= 1'b0;
    end else begin
      if (r_valid) begin
        tail <= {tail[SPILL_DEPTH-2:0], tail[SPILL_DEPTH-1]};
      end
      if (write_valid) begin
        head <= {head_after[SPILL_DEPTH-2:0], head_after[SPILL_DEPTH-1]};
        pairs_written <= pairs_written + 3'd1;
      end
      if (state == STATE_RESPONSE || repeat_read) begin
        pairs_written <= '0;
      end
      buffer_count <= count_next;
      axi_rready <= (state == STATE_READ || (state == STATE_RESPONSE && table_response_valid && !table_response_errored))
                    && ({1'b0, count_next} + (COUNT_WIDTH+1)'(axi_rready) + (COUNT_WIDTH+1)'(1) <= (COUNT_WIDTH+1)'(SPILL_DEPTH));
    end
  end

endmodule
