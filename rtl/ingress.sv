// Fragment intake: skid buffer, context lookup, classification and the I1 stall
//
// A beat 0 at the head of the skid buffer (I0) looks up its slot in the tag
// CAM and the slot states, and reads its context entry. In I1 the entry
// classifies the fragment, tags are taken and every stall of the line is
// applied, and beats 1 to 3 reuse the fragment's registers. Bookkeeping
// caused by a beat 0 is applied one cycle late, which is safe because the
// next beat 0 reaches I0 no sooner than three cycles after.
module ingress (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // fragment stream in
  input  logic         frag_in_valid,
  output logic         frag_in_ready,
  input  logic [255:0] frag_in_data,
  input  logic [7:0]   frag_in_slot,
  input  logic [3:0]   frag_in_index,
  input  logic         frag_in_last,

  // configuration
  input  logic         enable,
  input  logic         init_done,
  input  logic [3:0]   width,

  // context table
  output logic         lookup_read,
  output logic [4:0]   lookup_context,
  input  logic [45:0]  context_read_data,
  output logic         update_valid,
  output logic [4:0]   update_context,
  output logic [45:0]  update_entry,

  // command tags and command map
  input  logic         one_free,
  input  logic         three_free,
  input  logic [8:0]   data_tag,
  input  logic [8:0]   p_tag,
  input  logic [8:0]   q_tag,
  output logic         take_one,
  output logic         take_three,
  output logic         map_write_valid,
  output logic [8:0]   map_write_tag,
  output logic [7:0]   map_write_slot,
  output logic [3:0]   map_write_fragment,
  output logic         map_write_tracked,

  // stripe table: SEAL and ERROR
  output logic         table_request_valid,
  input  logic         table_request_ready,
  output logic [1:0]   table_request_op,
  output logic [7:0]   table_request_slot,
  output logic [11:0]  table_request_arrived,
  output logic [3:0]   table_request_width,
  output logic         table_request_errored,
  input  logic         retire_valid,
  input  logic [7:0]   retire_slot,

  // transport FIFO and room flags
  input  logic         transport_room,
  input  logic         p_room,
  input  logic         q_room,
  output logic         transport_write,
  output logic         transport_push,
  output logic [255:0] transport_data,
  output logic [7:0]   transport_slot,
  output logic [3:0]   transport_index,
  output logic         transport_last,
  output logic [8:0]   transport_tag,
  output logic         i1_valid,
  output logic         i1_may_emit,

  // I2 stage
  output logic         matrix_load,
  output logic [3:0]   coefficient_index,
  output logic         i2_valid,
  output logic         i2_read,
  output logic         i2_write,
  output logic         i2_emit,
  output logic         i2_first,
  output logic [1:0]   i2_beat,
  output logic [4:0]   i2_context,
  output logic [255:0] i2_data,
  output logic [7:0]   i2_slot,
  output logic [8:0]   i2_p_tag,
  output logic [8:0]   i2_q_tag,
  input  logic         i3_busy,
  input  logic [4:0]   i3_context,

  // contexts, for the spill engine
  output logic [31:0]  context_valid,
  output logic [31:0]  context_errored,
  output logic [255:0] context_slot,
  output logic [31:0]  busy,
  input  logic         release_valid,
  input  logic [4:0]   release_context,
  input  logic [7:0]   release_slot,

  // refill
  output logic         refill_start,
  output logic [7:0]   refill_slot,
  output logic [4:0]   refill_context,
  input  logic         refill_active,
  input  logic         refill_done,
  input  logic [11:0]  refill_arrived,
  input  logic [3:0]   refill_width,
  input  logic [3:0]   refill_missing,
  input  logic         refill_errored,

  output logic         count_bad_fragment
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] ON_CHIP = 2'd1;
  localparam logic [1:0] SPILLED = 2'd2;
  localparam logic [1:0] SEALED = 2'd3;

  localparam logic [1:0] OP_SEAL = 2'd0;
  localparam logic [1:0] OP_ERROR = 2'd3;

  // Context entry fields
  localparam int ARRIVED_LSB = 0;
  localparam int WIDTH_LSB = 20;
  localparam int MISSING_LSB = 24;
  localparam int ERRORED_BIT = 28;
  localparam int VALID_BIT = 29;

  // ---------------------------------------------------------------------
  // Skid buffer (I0 is its head)

  logic         ready_q;
  logic [1:0]   in_beat;
  logic         push;
  logic         head_valid;
  logic [255:0] head_data;
  logic [7:0]   head_slot;
  logic [3:0]   head_index;
  logic         head_last;
  logic [1:0]   head_beat;
  logic         spare_valid;
  logic [255:0] spare_data;
  logic [7:0]   spare_slot;
  logic [3:0]   spare_index;
  logic         spare_last;
  logic [1:0]   spare_beat;
  logic         i1_load;
  logic         pop;
  logic         head_load;
  logic         spare_valid_next;
  logic [1:0]   in_beat_next;

  assign frag_in_ready = ready_q;
  assign push = frag_in_valid & ready_q;
  assign pop = head_valid & i1_load;
  assign head_load = ~head_valid | pop;
  assign in_beat_next = in_beat + 2'(push);

  always_comb begin
    if (spare_valid) begin
      spare_valid_next = ~pop;
    end else begin
      spare_valid_next = push & head_valid & ~pop;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
      in_beat <= '0;
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      ready_q <= ~spare_valid_next & init_done & (enable | (in_beat_next != 2'd0));
      in_beat <= in_beat_next;
      if (head_load) begin
        head_valid <= spare_valid | push;
      end
      spare_valid <= spare_valid_next;
    end
  end

  // The spare register samples the pins whenever it is empty. When it is
  // full the stream is not ready, so nothing can be lost.
  always_ff @(posedge clk) begin
    if (!spare_valid) begin
      spare_data <= frag_in_data;
      spare_slot <= frag_in_slot;
      spare_index <= frag_in_index;
      spare_last <= frag_in_last;
      spare_beat <= in_beat;
    end
  end

  // The head and I1 data registers load through clock gates. Their load
  // enables follow the I1 stall, which comes late after the context table's
  // read, and a gate enable is one load where 256 enables were a deep tree.
  logic head_clk;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= spare_valid ? spare_data : frag_in_data;
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      if (spare_valid) begin
        head_slot <= spare_slot;
        head_index <= spare_index;
        head_last <= spare_last;
        head_beat <= spare_beat;
      end else begin
        head_slot <= frag_in_slot;
        head_index <= frag_in_index;
        head_last <= frag_in_last;
        head_beat <= in_beat;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Contexts and slot states

  logic [31:0]      cam_valid;
  logic [7:0]       cam_slot [32];
  logic [31:0]      cam_errored;
  logic [1:0]       slot_state [256];
  logic             free_valid;
  logic [4:0]       free_context;

  // line bookkeeping, applied in the cycle after a beat 0 leaves I1
  logic             open_q;
  logic             seal_q;
  logic             mark_q;
  logic [4:0]       bookkeeping_context_q;
  logic [7:0]       bookkeeping_slot_q;
  logic             bookkeeping_errored_q;
  logic             state_write_q;
  logic [1:0]       state_value_q;

  // ---------------------------------------------------------------------
  // I0 lookup

  logic [31:0] match;
  logic        head_beat0;
  logic [4:0]  hit_context;
  logic [1:0]  head_state;

  assign head_beat0 = head_valid & (head_beat == 2'd0);

  always_comb begin
    for (int c = 0; c < 32; c++) begin
      match[c] = cam_valid[c] & (cam_slot[c] == head_slot);
    end
  end

  always_comb begin
    hit_context = '0;
    for (int c = 0; c < 32; c++) begin
      hit_context = hit_context | (5'(c) & {5{match[c]}});
    end
  end

  assign head_state = slot_state[head_slot];
  assign lookup_read = head_beat0;
  assign lookup_context = hit_context;

  // ---------------------------------------------------------------------
  // I1

  logic         advance;
  logic         stall;
  logic         i1_beat0;
  logic [255:0] i1_data;
  logic [7:0]   i1_slot;
  logic [3:0]   i1_index;
  logic         i1_last;
  logic [1:0]   i1_beat;
  logic [1:0]   i1_state;
  logic [4:0]   i1_context;
  logic         i1_has_context;
  logic         i1_fresh;
  logic [29:0]  i1_hold;

  assign i1_load = ~i1_valid | advance;
  assign i1_beat0 = i1_valid & (i1_beat == 2'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      i1_valid <= 1'b0;
      i1_fresh <= 1'b0;
    end else begin
      if (i1_load) begin
        i1_valid <= head_valid;
      end
      i1_fresh <= i1_load & head_beat0;
    end
  end

  logic i1_clk;

  clock_gate u_i1_gate (
    .clk         (clk),
    .enable      (i1_load),
    .test_enable (scan_en),
    .gated_clk   (i1_clk)
  );

  always_ff @(posedge i1_clk) begin
    i1_data <= head_data;
  end

  always_ff @(posedge clk) begin
    if (i1_load) begin
      i1_slot <= head_slot;
      i1_index <= head_index;
      i1_last <= head_last;
      i1_beat <= head_beat;
      i1_state <= head_state;
      i1_context <= hit_context;
      i1_has_context <= head_state == ON_CHIP;
    end else begin
      if (refill_start) begin
        i1_context <= free_context;
        i1_has_context <= 1'b1;
      end
      if (refill_done) begin
        i1_state <= ON_CHIP;
      end
    end
  end

  // The entry is read in the cycle that beat 0 enters I1 and is valid on
  // read_data for that cycle only, so it is held for a stalled beat 0.
  always_ff @(posedge clk) begin
    if (i1_fresh) begin
      i1_hold <= context_read_data[29:0];
    end else if (refill_done) begin
      i1_hold <= {1'b1, refill_errored, refill_missing, refill_width, i1_slot, refill_arrived};
    end
  end

  // entry of the fragment in I1
  logic [29:0] entry;
  logic        opening;
  logic        sealed;
  logic [11:0] entry_arrived;
  logic [3:0]  entry_width;
  logic [3:0]  entry_missing;
  logic        entry_errored;
  logic [11:0] index_bit;

  assign entry = i1_fresh ? context_read_data[29:0] : i1_hold;
  assign opening = i1_state == IDLE;
  assign sealed = i1_state == SEALED;
  assign entry_arrived = opening ? 12'd0 : entry[ARRIVED_LSB +: 12];
  assign entry_width = opening ? width : entry[WIDTH_LSB +: 4];
  assign entry_missing = opening ? width : entry[MISSING_LSB +: 4];
  assign entry_errored = opening ? 1'b0 : entry[ERRORED_BIT];
  assign index_bit = 12'd1 << i1_index;

  // classification of a beat 0
  logic in_range;
  logic duplicate;
  logic good;
  logic final_fragment;
  logic emit;
  logic update;
  logic first;
  logic needs_context;
  logic [4:0] context_now;
  logic has_context_now;

  assign in_range = i1_index < entry_width;
  assign duplicate = |(entry_arrived & index_bit);
  assign good = ~sealed & in_range & ~duplicate;
  assign final_fragment = good & (entry_missing == 4'd1);
  assign emit = final_fragment & ~entry_errored;
  assign update = good & ~entry_errored;
  assign first = entry_arrived == 12'd0;
  assign needs_context = opening & ~final_fragment;
  assign context_now = opening ? free_context : i1_context;
  assign has_context_now = i1_has_context | needs_context;

  // fragment registers, for beats 1 to 3
  logic       frag_active;
  logic       frag_has_context;
  logic [4:0] frag_context;
  logic       frag_read;
  logic       frag_write;
  logic       frag_emit;
  logic       frag_first;
  logic       frag_good;
  logic [7:0] frag_slot;
  logic [3:0] frag_index;
  logic [8:0] frag_data_tag;
  logic [8:0] frag_p_tag;
  logic [8:0] frag_q_tag;
  logic       request_pending;

  // stall
  // A beat 0 waits for a free context, a refill, its tags, the stripe-table
  // request port or FIFO room. Only final_fragment and entry_errored depend on
  // the context table's read data, which comes late, so they select among
  // three terms that need no field of the entry.
  logic wait_refill;
  logic wait_room_rest;
  logic stall_more;
  logic stall_final;
  logic stall_emit;
  logic pass0;

  assign wait_refill = i1_state == SPILLED;
  assign wait_room_rest = ~transport_room | (frag_emit & ~(p_room & q_room));

  assign stall_more = (opening & ~free_valid) | wait_refill | ~one_free | (sealed & request_pending) | ~transport_room;
  assign stall_final = wait_refill | ~one_free | request_pending | ~transport_room;
  assign stall_emit = wait_refill | ~three_free | request_pending | ~transport_room | ~(p_room & q_room);

  always_comb begin
    if (i1_beat != 2'd0) begin
      stall = wait_room_rest;
    end else if (!final_fragment) begin
      stall = stall_more;
    end else if (entry_errored) begin
      stall = stall_final;
    end else begin
      stall = stall_emit;
    end
  end

  assign advance = i1_valid & ~stall;
  assign pass0 = advance & (i1_beat == 2'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      frag_active <= 1'b0;
    end else if (pass0) begin
      frag_active <= 1'b1;
    end else if (advance & (i1_beat == 2'd3)) begin
      frag_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pass0) begin
      frag_has_context <= has_context_now;
      frag_context <= context_now;
      frag_read <= update & ~first;
      frag_write <= update & ~final_fragment;
      frag_emit <= emit;
      frag_first <= first;
      frag_good <= good;
      frag_slot <= i1_slot;
      frag_index <= i1_index;
      frag_data_tag <= data_tag;
      frag_p_tag <= p_tag;
      frag_q_tag <= q_tag;
    end
  end

  // per-beat operation
  logic       beat_read;
  logic       beat_write;
  logic       beat_emit;
  logic       beat_first;
  logic [4:0] beat_context;
  logic [7:0] beat_slot;

  always_comb begin
    if (i1_beat == 2'd0) begin
      beat_read = update & ~first;
      beat_write = update & ~final_fragment;
      beat_emit = emit;
      beat_first = first;
      beat_context = context_now;
      beat_slot = i1_slot;
      transport_tag = data_tag;
      i1_may_emit = i1_valid;
    end else begin
      beat_read = frag_read;
      beat_write = frag_write;
      beat_emit = frag_emit;
      beat_first = frag_first;
      beat_context = frag_context;
      beat_slot = frag_slot;
      transport_tag = frag_data_tag;
      i1_may_emit = i1_valid & frag_emit;
    end
  end

  // transport FIFO: the entry is rewritten while the beat waits
  assign transport_write = i1_valid;
  assign transport_push = advance;
  assign transport_data = i1_data;
  assign transport_slot = i1_slot;
  assign transport_index = i1_index;
  assign transport_last = i1_last;

  // GF matrix, loaded while a beat 0 is in I1
  assign matrix_load = i1_beat0;
  assign coefficient_index = i1_index;

  // I2 stage
  always_ff @(posedge clk) begin
    if (reset) begin
      i2_valid <= 1'b0;
    end else begin
      i2_valid <= advance;
    end
  end

  always_ff @(posedge clk) begin
    i2_read <= beat_read;
    i2_write <= beat_write;
    i2_emit <= beat_emit;
    i2_first <= beat_first;
    i2_beat <= i1_beat;
    i2_context <= beat_context;
    i2_data <= i1_data;
    i2_slot <= beat_slot;
    i2_p_tag <= i1_beat == 2'd0 ? p_tag : frag_p_tag;
    i2_q_tag <= i1_beat == 2'd0 ? q_tag : frag_q_tag;
  end

  // tags and command map writes (data, then P, then Q, one per cycle)
  logic map_data_pending;
  logic map_p_pending;
  logic map_q_pending;

  assign take_one = pass0 & ~emit;
  assign take_three = pass0 & emit;

  always_ff @(posedge clk) begin
    if (reset) begin
      map_data_pending <= 1'b0;
      map_p_pending <= 1'b0;
      map_q_pending <= 1'b0;
    end else begin
      map_data_pending <= pass0;
      map_p_pending <= map_data_pending & frag_emit;
      map_q_pending <= map_p_pending;
    end
  end

  assign map_write_valid = map_data_pending | map_p_pending | map_q_pending;
  assign map_write_slot = frag_slot;

  always_comb begin
    if (map_data_pending) begin
      map_write_tag = frag_data_tag;
      map_write_fragment = frag_index;
      map_write_tracked = frag_good;
    end else if (map_p_pending) begin
      map_write_tag = frag_p_tag;
      map_write_fragment = 4'd12;
      map_write_tracked = 1'b1;
    end else begin
      map_write_tag = frag_q_tag;
      map_write_fragment = 4'd13;
      map_write_tracked = 1'b1;
    end
  end

  // stripe table request: SEAL for a final fragment, ERROR for a bad
  // fragment of a sealed stripe
  always_ff @(posedge clk) begin
    if (reset) begin
      request_pending <= 1'b0;
    end else if (pass0 & (final_fragment | sealed)) begin
      request_pending <= 1'b1;
    end else if (table_request_ready) begin
      request_pending <= 1'b0;
    end
  end

  // The fields load only with a new request. A plain fragment passes while a
  // request waits for the table, and must not rewrite it.
  always_ff @(posedge clk) begin
    if (pass0 & (final_fragment | sealed)) begin
      table_request_op <= final_fragment ? OP_SEAL : OP_ERROR;
      table_request_slot <= i1_slot;
      table_request_arrived <= entry_arrived | index_bit;
      table_request_width <= entry_width;
      table_request_errored <= entry_errored;
    end
  end

  assign table_request_valid = request_pending;

  // context table update for a fragment that keeps its context
  logic [11:0] arrived_after;
  logic [3:0]  missing_after;

  assign arrived_after = good ? entry_arrived | index_bit : entry_arrived;
  assign missing_after = good ? entry_missing - 4'd1 : entry_missing;
  assign update_valid = pass0 & has_context_now & ~final_fragment;
  assign update_context = context_now;
  assign update_entry = {16'd0, 1'b1, entry_errored | ~good, missing_after, entry_width, i1_slot, arrived_after};

  // ---------------------------------------------------------------------
  // Bookkeeping

  always_ff @(posedge clk) begin
    if (reset) begin
      open_q <= 1'b0;
      seal_q <= 1'b0;
      mark_q <= 1'b0;
      state_write_q <= 1'b0;
    end else begin
      open_q <= pass0 & needs_context;
      seal_q <= pass0 & final_fragment & i1_has_context;
      mark_q <= pass0 & ~good & i1_has_context;
      state_write_q <= pass0 & (needs_context | final_fragment);
    end
  end

  always_ff @(posedge clk) begin
    bookkeeping_context_q <= context_now;
    bookkeeping_slot_q <= i1_slot;
    bookkeeping_errored_q <= ~good;
    state_value_q <= final_fragment ? SEALED : ON_CHIP;
  end

  // contexts
  always_ff @(posedge clk) begin
    if (reset) begin
      cam_valid <= '0;
    end else begin
      if (open_q) begin
        cam_valid[bookkeeping_context_q] <= 1'b1;
      end
      if (seal_q) begin
        cam_valid[bookkeeping_context_q] <= 1'b0;
      end
      if (refill_start) begin
        cam_valid[free_context] <= 1'b1;
      end
      if (release_valid) begin
        cam_valid[release_context] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (open_q) begin
      cam_slot[bookkeeping_context_q] <= bookkeeping_slot_q;
    end
    if (refill_start) begin
      cam_slot[free_context] <= i1_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cam_errored <= '0;
    end else begin
      if (open_q) begin
        cam_errored[bookkeeping_context_q] <= bookkeeping_errored_q;
      end
      if (mark_q) begin
        cam_errored[bookkeeping_context_q] <= 1'b1;
      end
      if (refill_start) begin
        cam_errored[free_context] <= 1'b0;
      end
      if (refill_done) begin
        cam_errored[i1_context] <= refill_errored;
      end
    end
  end

  // free context pick, lowest first
  always_ff @(posedge clk) begin
    if (reset) begin
      free_valid <= 1'b0;
      free_context <= '0;
    end else begin
      free_valid <= ~&cam_valid;
      free_context <= '0;
      for (int c = 31; c >= 0; c--) begin
        if (!cam_valid[c]) begin
          free_context <= 5'(c);
        end
      end
    end
  end

  // slot states
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int s = 0; s < 256; s++) begin
        slot_state[s] <= IDLE;
      end
    end else begin
      if (state_write_q) begin
        slot_state[bookkeeping_slot_q] <= state_value_q;
      end
      if (refill_done) begin
        slot_state[i1_slot] <= ON_CHIP;
      end
      if (release_valid) begin
        slot_state[release_slot] <= SPILLED;
      end
      if (retire_valid) begin
        slot_state[retire_slot] <= IDLE;
      end
    end
  end

  // refill of a spilled stripe held in I1
  assign refill_start = i1_beat0 & (i1_state == SPILLED) & ~i1_has_context & ~refill_active & free_valid;
  assign refill_slot = i1_slot;
  assign refill_context = free_context;

  // ---------------------------------------------------------------------
  // Outputs to the spill engine

  logic [31:0] i1_busy;
  logic [31:0] frag_busy;
  logic [31:0] i2_busy;
  logic [31:0] i3_busy_vector;

  always_comb begin
    for (int c = 0; c < 32; c++) begin
      i1_busy[c] = i1_beat0 & i1_has_context & (i1_context == 5'(c));
      frag_busy[c] = frag_active & frag_has_context & (frag_context == 5'(c));
      i2_busy[c] = i2_valid & (i2_read | i2_write) & (i2_context == 5'(c));
      i3_busy_vector[c] = i3_busy & (i3_context == 5'(c));
      context_slot[8*c +: 8] = cam_slot[c];
    end
  end

  assign busy = (match & {32{head_beat0}}) | i1_busy | frag_busy | i2_busy | i3_busy_vector;
  assign context_valid = cam_valid;
  assign context_errored = cam_errored;

  always_ff @(posedge clk) begin
    if (reset) begin
      count_bad_fragment <= 1'b0;
    end else begin
      count_bad_fragment <= pass0 & ~good;
    end
  end

  // ---------------------------------------------------------------------
  // Checks

  // The checks start after the first reset, because a random start can hold any state before it.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !reset) begin
      assert (!(head_beat0 && ((head_state == ON_CHIP) != (|match))));
      assert (!(i1_fresh && i1_state == ON_CHIP && !context_read_data[VALID_BIT]));
    end
  end

endmodule
