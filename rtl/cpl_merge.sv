// Completion merge. A target completion whose tag is in use frees the tag
// and reads its slot and fragment from the command map bank of tag[8]. A
// tracked one then updates its slot's row in the stripe table, whose single
// port also serves the SEAL, SAVE, LOAD and ERROR requests of the core. Each
// update reads a row and writes it in the next cycle, any waiting update of
// the same slot is merged into that write, and the write that finds the row
// sealed and fully completed clears it and sends a host completion or a slot
// error.
module cpl_merge (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        tcpl_valid,
  output logic        tcpl_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  // bits 15:9 and 63:32 are reserved and ignored
  input  logic [63:0] tcpl_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic        hcpl_valid,
  input  logic        hcpl_ready,
  output logic [31:0] hcpl_data,

  output logic        init_done,

  output logic [8:0]  check_tag,
  input  logic        check_in_use,
  output logic        release_valid,
  output logic [8:0]  release_tag,

  input  logic        map_write_valid,
  input  logic [8:0]  map_write_tag,
  input  logic [7:0]  map_write_slot,
  input  logic [3:0]  map_write_fragment,
  input  logic        map_write_tracked,

  input  logic        table_request_valid,
  output logic        table_request_ready,
  input  logic [1:0]  table_request_op,
  input  logic [7:0]  table_request_slot,
  input  logic [11:0] table_request_arrived,
  input  logic [3:0]  table_request_width,
  input  logic        table_request_errored,

  output logic        table_response_valid,
  output logic [11:0] table_response_arrived,
  output logic [3:0]  table_response_width,
  output logic        table_response_errored,

  output logic        retire_valid,
  output logic [7:0]  retire_slot,

  output logic        count_host_completion,
  output logic        count_errored,
  output logic        count_unknown_tag,
  output logic        slot_error_valid,
  output logic [7:0]  slot_error_slot
);

  localparam logic [1:0] OP_SEAL  = 2'd0;
  localparam logic [1:0] OP_SAVE  = 2'd1;
  localparam logic [1:0] OP_LOAD  = 2'd2;
  localparam logic [1:0] OP_ERROR = 2'd3;

  // Stripe table row
  typedef struct packed {
    logic [2:0]  reserved;
    logic        errored;
    logic        spilled;
    logic        sealed;
    logic [3:0]  width;
    logic [11:0] arrived;
    logic [13:0] error;
    logic [13:0] completed;
    logic [13:0] issued;
  } stripe_row_t;

  // Command map entry
  typedef struct packed {
    logic [18:0] reserved;
    logic        tracked;
    logic [3:0]  fragment;
    logic [7:0]  slot;
  } map_entry_t;

  typedef struct packed {
    logic       failed;
    logic [8:0] tag;
  } target_completion_t;

  typedef struct packed {
    logic       failed;
    logic [3:0] fragment;
    logic [7:0] slot;
  } stripe_completion_t;

  // Table request with its operation decoded and the issued bits of a SEAL
  // worked out when it is buffered, to shorten the merge path
  typedef struct packed {
    logic        seal;
    logic        save;
    logic        load;
    logic        mark_error;
    logic [13:0] issue_mask;
    logic [7:0]  slot;
    logic [11:0] arrived;
    logic [3:0]  width;
    logic        errored;
  } table_request_t;

  typedef struct packed {
    logic [19:0] sequence_number;
    logic [3:0]  width;
    logic [7:0]  slot;
  } host_completion_t;

  localparam int unsigned PENDING_DEPTH = 4;
  localparam int unsigned HOST_DEPTH = 4;

  logic init_sweep;
  logic host_room;

  // Target completion buffer at the pins

  // Two entries, because tcpl_ready is a register and a completion can
  // still arrive in the cycle after the buffer stops the stream.
  target_completion_t tcpl_entry [2];
  logic               tcpl_write_pointer;
  logic               tcpl_read_pointer;
  logic [1:0]         tcpl_count;
  logic [1:0]         tcpl_count_next;
  logic               tcpl_push;
  logic               tcpl_pop;
  target_completion_t tcpl_head;
  logic               tcpl_head_valid;

  assign tcpl_push = tcpl_valid && tcpl_ready;
  assign tcpl_head = tcpl_entry[tcpl_read_pointer];
  assign tcpl_head_valid = tcpl_count != 2'd0;
  assign tcpl_count_next = tcpl_count + {1'b0, tcpl_push} - {1'b0, tcpl_pop};

  always_ff @(posedge clk) begin
    if (tcpl_push)
      tcpl_entry[tcpl_write_pointer] <= {|tcpl_data[31:16], tcpl_data[8:0]};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tcpl_write_pointer <= 1'b0;
      tcpl_read_pointer <= 1'b0;
      tcpl_count <= 2'd0;
      tcpl_ready <= 1'b0;
    end else begin
      if (tcpl_push)
        tcpl_write_pointer <= !tcpl_write_pointer;
      if (tcpl_pop)
        tcpl_read_pointer <= !tcpl_read_pointer;
      tcpl_count <= tcpl_count_next;
      tcpl_ready <= init_done && tcpl_count_next != 2'd2;
    end
  end

  // Tag check and command map read

  // A tag released in the previous cycle still reads as in use for one more
  // cycle, so a repeated completion is caught here rather than read twice.
  logic       tag_known;
  logic       map_read_blocked;
  logic       pending_room;
  logic       map_read;
  logic       tag_drop;
  logic [2:0] pending_count;
  logic       lookup_valid;
  logic       lookup_bank;
  logic       lookup_failed;

  assign check_tag = tcpl_head.tag;
  assign tag_known = check_in_use && !(release_valid && release_tag == tcpl_head.tag);
  assign map_read_blocked = map_write_valid && map_write_tag[8] == tcpl_head.tag[8];

  // Counts only registers, so a read is issued only when the pending queue
  // is sure to have room for its result one cycle later.
  assign pending_room = pending_count + {2'b00, lookup_valid} < 3'(PENDING_DEPTH);

  assign tag_drop = tcpl_head_valid && !tag_known;
  assign map_read = tcpl_head_valid && tag_known && !map_read_blocked && pending_room;
  assign tcpl_pop = tag_drop || map_read;

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid <= 1'b0;
      release_valid <= 1'b0;
      count_unknown_tag <= 1'b0;
    end else begin
      lookup_valid <= map_read;
      release_valid <= map_read;
      count_unknown_tag <= tag_drop;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_bank <= 1'b0;
      lookup_failed <= 1'b0;
      release_tag <= 9'd0;
    end else if (map_read) begin
      lookup_bank <= tcpl_head.tag[8];
      lookup_failed <= tcpl_head.failed;
      release_tag <= tcpl_head.tag;
    end
  end

  // Command map banks
  map_entry_t map_write_entry;
  logic [1:0] map_enable;
  logic [1:0] map_write;
  logic [7:0] map_address [2];
  map_entry_t map_read_data [2];

  assign map_write_entry = {19'd0, map_write_tracked, map_write_fragment, map_write_slot};

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      map_write[bank] = map_write_valid && map_write_tag[8] == 1'(bank);
      map_enable[bank] = map_write[bank] || (map_read && tcpl_head.tag[8] == 1'(bank));
      map_address[bank] = map_write[bank] ? map_write_tag[7:0] : tcpl_head.tag[7:0];
    end
  end

  sram_256x32 u_map_bank0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (map_enable[0]),
    .write      (map_write[0]),
    .address    (map_address[0]),
    .write_data (map_write_entry),
    .read_data  (map_read_data[0])
  );

  sram_256x32 u_map_bank1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (map_enable[1]),
    .write      (map_write[1]),
    .address    (map_address[1]),
    .write_data (map_write_entry),
    .read_data  (map_read_data[1])
  );

  // Pending stripe updates from completions
  /* verilator lint_off UNUSEDSIGNAL */
  // the reserved bits of an entry are never read
  map_entry_t         lookup_entry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic               pending_push;
  logic               pending_pop;
  stripe_completion_t pending_incoming;
  stripe_completion_t pending_entry [PENDING_DEPTH];
  logic [2:0]         pending_kept;
  stripe_completion_t pending_head;
  logic               pending_valid;

  assign lookup_entry = map_read_data[lookup_bank];
  assign pending_push = lookup_valid && lookup_entry.tracked;
  assign pending_incoming = {lookup_failed, lookup_entry.fragment, lookup_entry.slot};
  assign pending_head = pending_entry[0];
  assign pending_valid = pending_count != 3'd0;
  assign pending_kept = pending_count - {2'b00, pending_pop};

  // Shift queue, so the head that feeds the merge comes straight from flops
  always_ff @(posedge clk) begin
    for (int i = 0; i < PENDING_DEPTH; i++) begin
      if (pending_push && pending_kept == 3'(i))
        pending_entry[i] <= pending_incoming;
      else if (pending_pop && i < PENDING_DEPTH - 1)
        pending_entry[i] <= pending_entry[i < PENDING_DEPTH - 1 ? i + 1 : i];
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      pending_count <= 3'd0;
    else
      pending_count <= pending_kept + {2'b00, pending_push};
  end

  // Table request buffer
  table_request_t table_incoming;
  table_request_t table_entry [2];
  logic [1:0]     table_count;
  logic [1:0]     table_kept;
  logic [1:0]     table_count_next;
  logic           table_push;
  logic           table_pop;
  table_request_t table_head;
  logic           table_valid;
  logic [11:0]    data_mask;

  assign table_push = table_request_valid && table_request_ready;
  assign table_head = table_entry[0];
  assign table_valid = table_count != 2'd0;
  assign table_kept = table_count - {1'b0, table_pop};
  assign table_count_next = table_kept + {1'b0, table_push};

  always_comb begin
    for (int i = 0; i < 12; i++)
      data_mask[i] = 4'(i) < table_request_width;
  end

  // P and Q are issued only for a stripe that was not errored when it ended
  always_comb begin
    table_incoming.seal = table_request_op == OP_SEAL;
    table_incoming.save = table_request_op == OP_SAVE;
    table_incoming.load = table_request_op == OP_LOAD;
    table_incoming.mark_error = table_request_op == OP_ERROR;
    table_incoming.issue_mask = {{2{!table_request_errored}}, data_mask};
    table_incoming.slot = table_request_slot;
    table_incoming.arrived = table_request_arrived;
    table_incoming.width = table_request_width;
    table_incoming.errored = table_request_errored;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (table_push && table_kept == 2'(i))
        table_entry[i] <= table_incoming;
      else if (table_pop && i == 0)
        table_entry[i] <= table_entry[1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      table_count <= 2'd0;
      table_request_ready <= 1'b0;
    end else begin
      table_count <= table_count_next;
      table_request_ready <= init_done && table_count_next != 2'd2;
    end
  end

  // Stripe table arbitration

  // The read cycle takes the completion queue or the table buffer in turn.
  // While a row is open for its write, a waiting update of the same slot is
  // merged into that write instead of reading the row again. Only one table
  // request goes into a write, so a second one on the same slot waits and
  // reads the row once it is written.
  logic               open_valid;
  logic [7:0]         open_slot;
  logic               open_has_table;
  logic [13:0]        open_completed;
  logic [13:0]        open_error;
  table_request_t     open_table;
  logic               prefer_table;
  logic               port_free;
  logic               grant_table;
  logic               grant_completion;
  logic               merge_table;
  logic               merge_completion;
  logic [7:0]         grant_slot;
  logic [7:0]         pending_next_slot;
  logic [7:0]         table_next_slot;
  logic               pending_match;
  logic               table_match;

  assign port_free = init_done && !open_valid && host_room;
  assign grant_table = port_free && table_valid && (prefer_table || !pending_valid);
  assign grant_completion = port_free && pending_valid && !grant_table;
  assign grant_slot = grant_table ? table_head.slot : pending_head.slot;

  // The slot compares for a merge are made in the read cycle, against the
  // queue heads that the write cycle will see, and kept in registers. This
  // takes them off the retire path of the write cycle.
  /* verilator lint_off UNUSEDSIGNAL */
  // only the slots of the second entries are needed here
  stripe_completion_t pending_second;
  table_request_t     table_second;
  /* verilator lint_on UNUSEDSIGNAL */

  assign pending_second = pending_entry[1];
  assign table_second = table_entry[1];

  always_comb begin
    if (pending_kept == 3'd0)
      pending_next_slot = pending_incoming.slot;
    else if (pending_pop)
      pending_next_slot = pending_second.slot;
    else
      pending_next_slot = pending_head.slot;
    if (table_kept == 2'd0)
      table_next_slot = table_incoming.slot;
    else if (table_pop)
      table_next_slot = table_second.slot;
    else
      table_next_slot = table_head.slot;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_match <= 1'b0;
      table_match <= 1'b0;
    end else begin
      pending_match <= (pending_kept != 3'd0 || pending_push) && pending_next_slot == grant_slot;
      table_match <= (table_kept != 2'd0 || table_push) && table_next_slot == grant_slot;
    end
  end

  assign merge_table = open_valid && !open_has_table && table_match;
  assign merge_completion = open_valid && pending_match;

  assign table_pop = grant_table || merge_table;
  assign pending_pop = grant_completion || merge_completion;

  always_ff @(posedge clk) begin
    if (reset) begin
      open_valid <= 1'b0;
      prefer_table <= 1'b0;
    end else begin
      open_valid <= grant_table || grant_completion;
      if (grant_table)
        prefer_table <= 1'b0;
      else if (grant_completion)
        prefer_table <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      open_slot <= 8'd0;
      open_has_table <= 1'b0;
      open_completed <= 14'd0;
      open_error <= 14'd0;
      open_table <= '0;
    end else if (grant_table || grant_completion) begin
      open_slot <= grant_slot;
      open_has_table <= grant_table;
      open_completed <= grant_completion ? 14'(1 << pending_head.fragment) : 14'd0;
      open_error <= grant_completion && pending_head.failed ? 14'(1 << pending_head.fragment) : 14'd0;
      open_table <= table_head;
    end
  end

  // Row update in the write cycle
  stripe_row_t    stored_row;
  stripe_row_t    updated_row;
  /* verilator lint_off UNUSEDSIGNAL */
  // the slot of a request is open_slot
  table_request_t request;
  /* verilator lint_on UNUSEDSIGNAL */
  logic           request_valid;
  logic [13:0]    head_completed;
  logic [13:0]    head_error;
  logic           seal;
  logic           save;
  logic           load;
  logic           mark_error;
  logic           retire;
  logic [13:0]    completed_now [2];
  logic [1:0]     retire_sealed;
  logic [1:0]     retire_open_seal;
  logic [1:0]     retire_merged_seal;
  logic           clean;

  assign request = open_has_table ? open_table : table_head;
  assign request_valid = open_has_table || merge_table;
  assign seal = request_valid && request.seal;
  assign save = request_valid && request.save;
  assign load = request_valid && request.load;
  assign mark_error = request_valid && request.mark_error;

  assign head_completed = merge_completion ? 14'(1 << pending_head.fragment) : 14'd0;
  assign head_error = pending_head.failed ? head_completed : 14'd0;

  always_comb begin
    updated_row = stored_row;
    updated_row.reserved = '0;
    updated_row.completed = stored_row.completed | open_completed | head_completed;
    updated_row.error = stored_row.error | open_error | head_error;
    if (seal) begin
      updated_row.issued = request.issue_mask;
      updated_row.width = request.width;
      updated_row.sealed = 1'b1;
      updated_row.errored = stored_row.errored || request.errored;
    end
    if (save) begin
      updated_row.arrived = request.arrived;
      updated_row.width = request.width;
      updated_row.spilled = 1'b1;
      updated_row.errored = stored_row.errored || request.errored;
    end
    if (load)
      updated_row.spilled = 1'b0;
    if (mark_error && stored_row.sealed)
      updated_row.errored = 1'b1;
  end

  // Retirement gates the whole write data, so it is worked out for every
  // outcome of the merge decisions in parallel and selected last. Index 1
  // includes a merged completion.
  assign completed_now[0] = stored_row.completed | open_completed;
  assign completed_now[1] = completed_now[0] | 14'(1 << pending_head.fragment);

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      retire_sealed[i] = stored_row.sealed && completed_now[i] == stored_row.issued;
      retire_open_seal[i] = completed_now[i] == open_table.issue_mask;
      retire_merged_seal[i] = completed_now[i] == table_head.issue_mask;
    end
  end

  always_comb begin
    if (!open_valid)
      retire = 1'b0;
    else if (open_has_table && open_table.seal)
      retire = retire_open_seal[merge_completion];
    else if (merge_table && table_head.seal)
      retire = retire_merged_seal[merge_completion];
    else
      retire = retire_sealed[merge_completion];
  end

  assign clean = updated_row.error == 14'd0 && !updated_row.errored;

  // Stripe table port
  logic [7:0]  sweep_row;
  logic        stripe_enable;
  logic        stripe_write;
  logic [7:0]  stripe_address;
  stripe_row_t stripe_write_data;

  assign init_sweep = !init_done;
  assign stripe_enable = init_sweep || open_valid || grant_table || grant_completion;
  assign stripe_write = init_sweep || open_valid;

  always_comb begin
    if (init_sweep)
      stripe_address = sweep_row;
    else if (open_valid)
      stripe_address = open_slot;
    else if (grant_table)
      stripe_address = table_head.slot;
    else
      stripe_address = pending_head.slot;
  end

  // The retiring write clears the row, so the slot needs no separate clear
  assign stripe_write_data = (init_sweep || retire) ? '0 : updated_row;

  sram_256x64 u_stripe_ram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (stripe_enable),
    .write      (stripe_write),
    .address    (stripe_address),
    .write_data (stripe_write_data),
    .read_data  (stored_row)
  );

  // Init sweep
  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_row <= 8'd0;
      init_done <= 1'b0;
    end else if (init_sweep) begin
      sweep_row <= sweep_row + 8'd1;
      if (sweep_row == 8'hff)
        init_done <= 1'b1;
    end
  end

  // Retirement and load responses
  logic host_push;

  assign host_push = retire && clean;

  always_ff @(posedge clk) begin
    if (reset) begin
      retire_valid <= 1'b0;
      slot_error_valid <= 1'b0;
      count_errored <= 1'b0;
      table_response_valid <= 1'b0;
    end else begin
      retire_valid <= retire;
      slot_error_valid <= retire && !clean;
      count_errored <= retire && !clean;
      table_response_valid <= open_valid && load;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      retire_slot <= 8'd0;
      slot_error_slot <= 8'd0;
    end else if (retire) begin
      retire_slot <= open_slot;
      slot_error_slot <= open_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      table_response_arrived <= 12'd0;
      table_response_width <= 4'd0;
      table_response_errored <= 1'b0;
    end else if (open_valid && load) begin
      table_response_arrived <= updated_row.arrived;
      table_response_width <= updated_row.width;
      table_response_errored <= updated_row.errored;
    end
  end

  // Host completion queue

  // hcpl_valid and hcpl_data are the queue's output register. hcpl_ready
  // drives only its load enable, the read pointer and the sequence count, to
  // fit the port budget. The room check uses the pointers alone.
  host_completion_t host_push_entry;
  host_completion_t host_entry [HOST_DEPTH];
  host_completion_t host_output;
  logic [2:0]       host_write_pointer;
  logic [2:0]       host_read_pointer;
  logic [2:0]       host_count;
  logic             host_empty;
  logic             host_bypass;
  logic             host_store;
  logic             host_load;
  logic [19:0]      host_sequence;

  assign host_push_entry = {host_sequence, updated_row.width, open_slot};
  assign host_count = host_write_pointer - host_read_pointer;
  assign host_empty = host_count == 3'd0;
  assign host_room = host_count != 3'(HOST_DEPTH);
  assign host_bypass = host_push && !hcpl_valid && host_empty;
  assign host_store = host_push && !host_bypass;
  assign host_load = !hcpl_valid || hcpl_ready;

  // The free entry at the write pointer is written in every write cycle,
  // which keeps the retire decision off the storage enables. The grant
  // checked for room, so that entry is never one still to be read.
  always_ff @(posedge clk) begin
    if (open_valid)
      host_entry[host_write_pointer[1:0]] <= host_push_entry;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      host_write_pointer <= 3'd0;
      host_read_pointer <= 3'd0;
      hcpl_valid <= 1'b0;
      host_output <= '0;
      host_sequence <= 20'd0;
      count_host_completion <= 1'b0;
    end else begin
      if (host_store)
        host_write_pointer <= host_write_pointer + 3'd1;
      if (host_load) begin
        hcpl_valid <= !host_empty || host_bypass;
        if (!host_empty) begin
          host_output <= host_entry[host_read_pointer[1:0]];
          host_read_pointer <= host_read_pointer + 3'd1;
        end else if (open_valid) begin
          host_output <= host_push_entry;
        end
      end
      // Sequence numbers are given at the push, in queue order, so that
      // hcpl_ready only loads the output register and never meets an adder.
      if (host_push)
        host_sequence <= host_sequence + 20'd1;
      count_host_completion <= hcpl_valid && hcpl_ready;
    end
  end

  assign hcpl_data = {host_output.sequence_number, host_output.width, host_output.slot};

  // Checks
  // The checks start after the first reset, because a random start can hold any state before it.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (checks_armed && !reset) begin
      assert (!(map_write_valid && map_write_tracked && map_write_fragment > 4'd13));
      assert (!(open_valid && !host_room));
    end
  end

endmodule
