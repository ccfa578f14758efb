// P and Q partial parity of the 32 contexts, banked by beat[0]
//
// A beat's rows are read in I2, and in I3 the old row (zero for a first
// fragment) is XORed with the data for P and the product for Q. The result is
// written back in I3 itself, from rd_out to wd_in, or sent to the P and Q
// FIFOs for a final fragment. Successive beats alternate banks, refill writes
// come only while I2 and I3 are empty, and spill reads take the bank cycles
// that are left.
module parity_store (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // I2 from ingress
  input  logic         i2_valid,
  input  logic         i2_read,
  input  logic         i2_write,
  input  logic         i2_emit,
  input  logic         i2_first,
  input  logic [1:0]   i2_beat,
  input  logic [4:0]   i2_context,
  input  logic [255:0] i2_data,
  input  logic [7:0]   i2_slot,
  input  logic [8:0]   i2_p_tag,
  input  logic [8:0]   i2_q_tag,
  input  logic [255:0] product,

  // I3 context, for the busy vector
  output logic         i3_busy,
  output logic [4:0]   i3_context,

  // finished parity beats to egress
  output logic         parity_push,
  output logic [255:0] parity_p_data,
  output logic [255:0] parity_q_data,
  output logic [7:0]   parity_slot,
  output logic         parity_last,
  output logic [8:0]   parity_p_tag,
  output logic [8:0]   parity_q_tag,

  // spill reads
  input  logic         spill_read_request,
  input  logic         spill_read_bank,
  input  logic [5:0]   spill_read_row,
  output logic         spill_read_grant,
  output logic [255:0] spill_p_data,
  output logic [255:0] spill_q_data,

  // refill writes
  input  logic         refill_write,
  input  logic         refill_bank,
  input  logic [5:0]   refill_row,
  input  logic [255:0] refill_p_data,
  input  logic [255:0] refill_q_data
);

  // I3 stage
  logic         i3_valid;
  logic         i3_write;
  logic         i3_emit;
  logic [1:0]   i3_beat;
  logic [255:0] i3_data;
  logic [7:0]   i3_slot;
  logic [8:0]   i3_p_tag;
  logic [8:0]   i3_q_tag;
  logic         old_from_even;
  logic         old_from_odd;

  always_ff @(posedge clk) begin
    if (reset) begin
      i3_valid <= 1'b0;
    end else begin
      i3_valid <= i2_valid;
    end
  end

  // The zero select for a first fragment is folded into these two selects,
  // which are registered to keep the read-modify-write path to an AND-OR and
  // an XOR after rd_out.
  always_ff @(posedge clk) begin
    i3_write <= i2_write;
    i3_emit <= i2_emit;
    i3_beat <= i2_beat;
    i3_context <= i2_context;
    i3_data <= i2_data;
    i3_slot <= i2_slot;
    i3_p_tag <= i2_p_tag;
    i3_q_tag <= i2_q_tag;
    old_from_even <= i2_valid & i2_read & ~i2_first & ~i2_beat[0];
    old_from_odd <= i2_valid & i2_read & ~i2_first & i2_beat[0];
  end

  logic         i3_busy_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      i3_busy_q <= 1'b0;
    end else begin
      i3_busy_q <= i2_valid & (i2_read | i2_write);
    end
  end

  assign i3_busy = i3_busy_q;

  // bank schedule
  logic [1:0] line_read;
  logic [1:0] line_write;
  logic [1:0] refill_use;
  logic [1:0] spill_use;
  logic [1:0] bank_enable;
  logic [1:0] bank_write;
  logic [5:0] bank_address [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_schedule
    assign line_read[bank] = i2_valid & i2_read & (i2_beat[0] == 1'(bank));
    assign line_write[bank] = i3_valid & i3_write & (i3_beat[0] == 1'(bank));
    assign refill_use[bank] = refill_write & (refill_bank == 1'(bank));
    assign spill_use[bank] = spill_read_request & (spill_read_bank == 1'(bank))
                             & ~line_read[bank] & ~line_write[bank] & ~refill_use[bank];
    assign bank_enable[bank] = line_read[bank] | line_write[bank] | refill_use[bank] | spill_use[bank];
    assign bank_write[bank] = line_write[bank] | refill_use[bank];

    always_comb begin
      if (line_write[bank]) begin
        bank_address[bank] = {i3_context, i3_beat[1]};
      end else if (line_read[bank]) begin
        bank_address[bank] = {i2_context, i2_beat[1]};
      end else if (refill_use[bank]) begin
        bank_address[bank] = refill_row;
      end else begin
        bank_address[bank] = spill_read_row;
      end
    end
  end

  assign spill_read_grant = |spill_use;

  // read-modify-write
  logic [255:0] p_even_read;
  logic [255:0] p_odd_read;
  logic [255:0] q_even_read;
  logic [255:0] q_odd_read;
  logic [255:0] p_operand;
  logic [255:0] q_operand;
  logic [255:0] p_new;
  logic [255:0] q_new;

  assign p_operand = refill_write ? refill_p_data : i3_data;
  assign q_operand = refill_write ? refill_q_data : product;
  assign p_new = ((p_even_read & {256{old_from_even}}) | (p_odd_read & {256{old_from_odd}})) ^ p_operand;
  assign q_new = ((q_even_read & {256{old_from_even}}) | (q_odd_read & {256{old_from_odd}})) ^ q_operand;

  sram_64x256 u_p_even (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (p_new),
    .read_data  (p_even_read)
  );

  sram_64x256 u_p_odd (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (p_new),
    .read_data  (p_odd_read)
  );

  sram_64x256 u_q_even (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (q_new),
    .read_data  (q_even_read)
  );

  sram_64x256 u_q_odd (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (q_new),
    .read_data  (q_odd_read)
  );

  // finished parity
  assign parity_push = i3_valid & i3_emit;
  assign parity_p_data = p_new;
  assign parity_q_data = q_new;
  assign parity_slot = i3_slot;
  assign parity_last = i3_beat == 2'd3;
  assign parity_p_tag = i3_p_tag;
  assign parity_q_tag = i3_q_tag;

  // spill read data, valid in the cycle after the grant
  logic spill_bank_q;

  always_ff @(posedge clk) begin
    if (spill_read_grant) begin
      spill_bank_q <= spill_read_bank;
    end
  end

  assign spill_p_data = spill_bank_q ? p_odd_read : p_even_read;
  assign spill_q_data = spill_bank_q ? q_odd_read : q_even_read;

  // Rows written by the line in the last two cycles, per bank. A line read
  // of one of them would need forwarding, which the pipeline rules out
  // because a row is read again no sooner than four beats after its write.
  logic       written_valid [2][2];
  logic [5:0] written_row [2][2];

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (reset) begin
        written_valid[bank][0] <= 1'b0;
        written_valid[bank][1] <= 1'b0;
      end else begin
        written_valid[bank][0] <= line_write[bank];
        written_valid[bank][1] <= written_valid[bank][0];
      end
      written_row[bank][0] <= bank_address[bank];
      written_row[bank][1] <= written_row[bank][0];
    end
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
      for (int bank = 0; bank < 2; bank++) begin
        assert (32'(line_read[bank]) + 32'(line_write[bank]) + 32'(refill_use[bank]) <= 1);
        assert (!(line_read[bank] && written_valid[bank][0] && written_row[bank][0] == bank_address[bank]));
        assert (!(line_read[bank] && written_valid[bank][1] && written_row[bank][1] == bank_address[bank]));
      end
    end
  end

endmodule
