// Context table: one 46-bit entry for each of the 32 contexts
//
// The port serves, in order of priority, the update written in the cycle
// after a beat 0 leaves I1, the lookup read of a beat 0 in I0, and the spill
// engine's read of its victim. The first two never meet, because a beat 0
// reaches I0 no sooner than three cycles after the previous one left I1.
module ctx_table (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        lookup_read,
  input  logic [4:0]  lookup_context,
  output logic [45:0] read_data,

  input  logic        update_valid,
  input  logic [4:0]  update_context,
  input  logic [45:0] update_entry,

  input  logic        spill_read_request,
  input  logic [4:0]  spill_read_context,
  output logic        spill_read_grant
);

  logic        update_pending;
  logic [4:0]  update_context_q;
  logic [45:0] update_entry_q;
  logic        enable;
  logic [4:0]  address;

  always_ff @(posedge clk) begin
    if (reset) begin
      update_pending <= 1'b0;
    end else begin
      update_pending <= update_valid;
    end
  end

  always_ff @(posedge clk) begin
    update_context_q <= update_context;
    update_entry_q <= update_entry;
  end

  assign spill_read_grant = spill_read_request & ~update_pending & ~lookup_read;
  assign enable = update_pending | lookup_read | spill_read_request;

  always_comb begin
    if (update_pending) begin
      address = update_context_q;
    end else if (lookup_read) begin
      address = lookup_context;
    end else begin
      address = spill_read_context;
    end
  end

  sram_32x46 u_context_ram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (enable),
    .write      (update_pending),
    .address    (address),
    .write_data (update_entry_q),
    .read_data  (read_data)
  );

  // The checks start after the first reset, because a random start can hold any state before it.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !reset) begin
      assert (!(update_pending && lookup_read));
    end
  end

endmodule
