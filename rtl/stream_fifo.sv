// Output stream FIFO with clock-gated storage and a pin-timed output register
//
// The ready pin drives the valid flop's enable and the clock gate of the
// output register's payload, so it sees a few loads instead of one per bit.
// The head pointer and count follow a registered copy of the load, so the
// count is one load behind and never under the true occupancy. The tail entry
// may be written several times before push commits it, while the FIFO is not
// full.
module stream_fifo #(
  parameter int DEPTH = 6,
  parameter int WIDTH = 274,
  parameter logic [WIDTH-1:0] RESET_MASK = '0
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,
  input  logic                       write,
  input  logic                       push,
  input  logic [WIDTH-1:0]           write_data,
  output logic [$clog2(DEPTH+1)-1:0] count,
  input  logic                       out_ready,
  output logic                       out_valid,
  output logic [WIDTH-1:0]           out_data
);

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [DEPTH-1:0]       tail;
  logic [DEPTH-1:0]       head;
  logic [DEPTH-1:0]       head_after;
  logic [DEPTH-1:0]       read_select;
  logic                   loaded;
  logic                   available;
  logic                   load_enable;
  logic                   not_full;
  logic [WIDTH-1:0]       entry_value [DEPTH];
  logic [WIDTH-1:0]       head_value;

  assign not_full = count != COUNT_WIDTH'(DEPTH);

  // storage, one clock gate per entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic gated_clk;
    logic [WIDTH-1:0] value;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write & not_full & tail[i]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= write_data;
    end

    assign entry_value[i] = value;
  end

  // pointers and count
  always_ff @(posedge clk) begin
    if (reset) begin
      tail <= DEPTH'(1);
      head <= DEPTH'(1);
      count <= '0;
      loaded <= 1'b0;
    end else begin
      if (push) begin
        tail <= {tail[DEPTH-2:0], tail[DEPTH-1]};
      end
      head <= read_select;
      count <= count + COUNT_WIDTH'(push) - COUNT_WIDTH'(loaded);
      loaded <= load_enable & available;
    end
  end

  assign head_after = {head[DEPTH-2:0], head[DEPTH-1]};
  assign read_select = loaded ? head_after : head;
  assign available = count > COUNT_WIDTH'(loaded);

  always_comb begin
    head_value = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_value = head_value | (entry_value[i] & {WIDTH{read_select[i]}});
    end
  end

  // output register
  assign load_enable = out_ready | ~out_valid;

  // The valid flop stays on the ungated clock with its own reset. Behind the
  // payload gate, which a stalled sink keeps closed, it would miss the reset
  // and show a stale beat when reset ends.
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (load_enable) begin
      out_valid <= available;
    end
  end

  // Payload behind its own gate, which opens for a real entry and in reset.
  // Framing bits such as last are cleared by reset, so that no control output
  // is unknown while valid is low. The data bits are not reset.
  logic payload_clk;

  clock_gate u_payload_gate (
    .clk         (clk),
    .enable      (reset | (load_enable & available)),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    out_data <= reset ? head_value & ~RESET_MASK : head_value;
  end

  // The checks start after the first reset, because a random start can hold any state before it.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !reset) begin
      assert (!(push && !not_full));
    end
  end

endmodule
