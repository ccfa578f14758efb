// Write context cache of one 200G port
module wcc #(
  parameter int SPILL_DEPTH = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // fragment stream in
  input  logic         frag_in_valid,
  output logic         frag_in_ready,
  input  logic [255:0] frag_in_data,
  input  logic [7:0]   frag_in_slot,
  input  logic [3:0]   frag_in_index,
  input  logic         frag_in_last,

  // transport stream out
  output logic         frag_out_valid,
  input  logic         frag_out_ready,
  output logic [255:0] frag_out_data,
  output logic [7:0]   frag_out_slot,
  output logic [3:0]   frag_out_index,
  output logic         frag_out_last,
  output logic [8:0]   frag_out_tag,

  // P parity out
  output logic         par_p_valid,
  input  logic         par_p_ready,
  output logic [255:0] par_p_data,
  output logic [7:0]   par_p_slot,
  output logic         par_p_last,
  output logic [8:0]   par_p_tag,

  // Q parity out
  output logic         par_q_valid,
  input  logic         par_q_ready,
  output logic [255:0] par_q_data,
  output logic [7:0]   par_q_slot,
  output logic         par_q_last,
  output logic [8:0]   par_q_tag,

  // AXI4 master
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [255:0] axi_wdata,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready,

  // target completions in
  input  logic         tcpl_valid,
  output logic         tcpl_ready,
  input  logic [63:0]  tcpl_data,

  // host completions out
  output logic         hcpl_valid,
  input  logic         hcpl_ready,
  output logic [31:0]  hcpl_data,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // ---------------------------------------------------------------------
  // Resets

  logic reset;
  logic preset;
  logic core_reset_pclk;

  reset_sync u_reset_sync_core (
    .clk        (clk),
    .reset_n_in (rst_n),
    .test_mode  (test_mode),
    .reset_out  (reset)
  );

  reset_sync u_reset_sync_apb (
    .clk        (pclk),
    .reset_n_in (presetn),
    .test_mode  (test_mode),
    .reset_out  (preset)
  );

  // The bridge reads the core reset as data in flops that it does not reset,
  // so every one of them must see its assertion on the same pclk edge.
  logic core_reset_pclk_async;

  reset_sync u_reset_sync_core_pclk (
    .clk        (pclk),
    .reset_n_in (rst_n),
    .test_mode  (test_mode),
    .reset_out  (core_reset_pclk_async)
  );

  reset_data_sync u_core_reset_pclk_sync (
    .clk       (pclk),
    .reset_in  (core_reset_pclk_async),
    .reset_out (core_reset_pclk)
  );

  // Every ready and valid output is forced low by its own reset pin, so no
  // transfer completes in the two cycles before the synchronized reset acts.
  logic core_running;
  logic apb_running;

  assign core_running = rst_n | test_mode;
  assign apb_running = presetn | test_mode;

  // The chains are stitched in layout, which connects these ports.
  logic [8:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out = '0;

  // ---------------------------------------------------------------------
  // Internal nets

  // configuration
  logic         enable;
  logic [3:0]   width;
  logic [95:0]  coefficients;
  logic [39:8]  spill_base;
  logic         init_done;

  // APB requests
  logic         request_valid;
  logic         request_write;
  logic [11:0]  request_address;
  logic [31:0]  request_wdata;
  logic         response_valid;
  logic [31:0]  response_rdata;
  logic         response_error;

  // context table
  logic         lookup_read;
  logic [4:0]   lookup_context;
  logic [45:0]  context_read_data;
  logic         update_valid;
  logic [4:0]   update_context;
  logic [45:0]  update_entry;
  logic         entry_read_request;
  logic [4:0]   entry_read_context;
  logic         entry_read_grant;

  // tags and command map
  logic         one_free;
  logic         three_free;
  logic [8:0]   data_tag;
  logic [8:0]   p_tag;
  logic [8:0]   q_tag;
  logic         take_one;
  logic         take_three;
  logic         tag_release_valid;
  logic [8:0]   tag_release_tag;
  logic [8:0]   check_tag;
  logic         check_in_use;
  logic         map_write_valid;
  logic [8:0]   map_write_tag;
  logic [7:0]   map_write_slot;
  logic [3:0]   map_write_fragment;
  logic         map_write_tracked;

  // stripe table requests, one requester side each
  logic         line_request_valid;
  logic         line_request_ready;
  logic [1:0]   line_request_op;
  logic [7:0]   line_request_slot;
  logic [11:0]  line_request_arrived;
  logic [3:0]   line_request_width;
  logic         line_request_errored;
  logic         load_request_valid;
  logic         load_request_ready;
  logic [7:0]   load_request_slot;
  logic         save_request_valid;
  logic         save_request_ready;
  logic [7:0]   save_request_slot;
  logic [11:0]  save_request_arrived;
  logic [3:0]   save_request_width;
  logic         save_request_errored;
  logic         table_request_valid;
  logic         table_request_ready;
  logic [1:0]   table_request_op;
  logic [7:0]   table_request_slot;
  logic [11:0]  table_request_arrived;
  logic [3:0]   table_request_width;
  logic         table_request_errored;
  logic         table_response_valid;
  logic [11:0]  table_response_arrived;
  logic [3:0]   table_response_width;
  logic         table_response_errored;
  logic         retire_valid;
  logic [7:0]   retire_slot;

  // line
  logic         transport_room;
  logic         p_room;
  logic         q_room;
  logic         transport_write;
  logic         transport_push;
  logic [255:0] transport_data;
  logic [7:0]   transport_slot;
  logic [3:0]   transport_index;
  logic         transport_last;
  logic [8:0]   transport_tag;
  logic         i1_valid;
  logic         i1_may_emit;
  logic         matrix_load;
  logic [3:0]   coefficient_index;
  logic         i2_valid;
  logic         i2_read;
  logic         i2_write;
  logic         i2_emit;
  logic         i2_first;
  logic [1:0]   i2_beat;
  logic [4:0]   i2_context;
  logic [255:0] i2_data;
  logic [7:0]   i2_slot;
  logic [8:0]   i2_p_tag;
  logic [8:0]   i2_q_tag;
  logic [255:0] product;
  logic         i3_busy;
  logic [4:0]   i3_context;
  logic         parity_push;
  logic [255:0] parity_p_data;
  logic [255:0] parity_q_data;
  logic [7:0]   parity_slot;
  logic         parity_last;
  logic [8:0]   parity_p_tag;
  logic [8:0]   parity_q_tag;

  // contexts, spill and refill
  logic [31:0]  context_valid;
  logic [31:0]  context_errored;
  logic [255:0] context_slot;
  logic [31:0]  busy;
  logic         release_valid;
  logic [4:0]   release_context;
  logic [7:0]   release_slot;
  logic         spill_read_request;
  logic         spill_read_bank;
  logic [5:0]   spill_read_row;
  logic         spill_read_grant;
  logic [255:0] spill_p_data;
  logic [255:0] spill_q_data;
  logic         refill_start;
  logic [7:0]   refill_slot;
  logic [4:0]   refill_context;
  logic         refill_active;
  logic         refill_done;
  logic [11:0]  refill_arrived;
  logic [3:0]   refill_width;
  logic [3:0]   refill_missing;
  logic         refill_errored;
  logic         refill_write;
  logic         refill_bank;
  logic [5:0]   refill_row;
  logic [255:0] refill_p_data;
  logic [255:0] refill_q_data;

  // AXI4 outputs before the reset gating
  logic         awvalid;
  logic         wvalid;
  logic         bready;
  logic         arvalid;
  logic         rready;

  // stream handshakes before the reset gating
  logic         frag_in_ready_q;
  logic         frag_out_valid_q;
  logic         par_p_valid_q;
  logic         par_q_valid_q;
  logic         tcpl_ready_q;
  logic         hcpl_valid_q;
  logic         apb_pready_q;

  // counters
  logic         count_host_completion;
  logic         count_errored;
  logic         count_bad_fragment;
  logic         count_unknown_tag;
  logic         count_spill;
  logic         count_refill;
  logic         count_axi_error;
  logic         spill_axi_error;
  logic         refill_axi_error;
  logic         slot_error_valid;
  logic [7:0]   slot_error_slot;

  // ---------------------------------------------------------------------
  // Line

  ingress u_ingress (
    .clk                   (clk),
    .reset                 (reset),
    .scan_en               (scan_en),
    .frag_in_valid         (frag_in_valid),
    .frag_in_ready         (frag_in_ready_q),
    .frag_in_data          (frag_in_data),
    .frag_in_slot          (frag_in_slot),
    .frag_in_index         (frag_in_index),
    .frag_in_last          (frag_in_last),
    .enable                (enable),
    .init_done             (init_done),
    .width                 (width),
    .lookup_read           (lookup_read),
    .lookup_context        (lookup_context),
    .context_read_data     (context_read_data),
    .update_valid          (update_valid),
    .update_context        (update_context),
    .update_entry          (update_entry),
    .one_free              (one_free),
    .three_free            (three_free),
    .data_tag              (data_tag),
    .p_tag                 (p_tag),
    .q_tag                 (q_tag),
    .take_one              (take_one),
    .take_three            (take_three),
    .map_write_valid       (map_write_valid),
    .map_write_tag         (map_write_tag),
    .map_write_slot        (map_write_slot),
    .map_write_fragment    (map_write_fragment),
    .map_write_tracked     (map_write_tracked),
    .table_request_valid   (line_request_valid),
    .table_request_ready   (line_request_ready),
    .table_request_op      (line_request_op),
    .table_request_slot    (line_request_slot),
    .table_request_arrived (line_request_arrived),
    .table_request_width   (line_request_width),
    .table_request_errored (line_request_errored),
    .retire_valid          (retire_valid),
    .retire_slot           (retire_slot),
    .transport_room        (transport_room),
    .p_room                (p_room),
    .q_room                (q_room),
    .transport_write       (transport_write),
    .transport_push        (transport_push),
    .transport_data        (transport_data),
    .transport_slot        (transport_slot),
    .transport_index       (transport_index),
    .transport_last        (transport_last),
    .transport_tag         (transport_tag),
    .i1_valid              (i1_valid),
    .i1_may_emit           (i1_may_emit),
    .matrix_load           (matrix_load),
    .coefficient_index     (coefficient_index),
    .i2_valid              (i2_valid),
    .i2_read               (i2_read),
    .i2_write              (i2_write),
    .i2_emit               (i2_emit),
    .i2_first              (i2_first),
    .i2_beat               (i2_beat),
    .i2_context            (i2_context),
    .i2_data               (i2_data),
    .i2_slot               (i2_slot),
    .i2_p_tag              (i2_p_tag),
    .i2_q_tag              (i2_q_tag),
    .i3_busy               (i3_busy),
    .i3_context            (i3_context),
    .context_valid         (context_valid),
    .context_errored       (context_errored),
    .context_slot          (context_slot),
    .busy                  (busy),
    .release_valid         (release_valid),
    .release_context       (release_context),
    .release_slot          (release_slot),
    .refill_start          (refill_start),
    .refill_slot           (refill_slot),
    .refill_context        (refill_context),
    .refill_active         (refill_active),
    .refill_done           (refill_done),
    .refill_arrived        (refill_arrived),
    .refill_width          (refill_width),
    .refill_missing        (refill_missing),
    .refill_errored        (refill_errored),
    .count_bad_fragment    (count_bad_fragment)
  );

  ctx_table u_ctx_table (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .lookup_read        (lookup_read),
    .lookup_context     (lookup_context),
    .read_data          (context_read_data),
    .update_valid       (update_valid),
    .update_context     (update_context),
    .update_entry       (update_entry),
    .spill_read_request (entry_read_request),
    .spill_read_context (entry_read_context),
    .spill_read_grant   (entry_read_grant)
  );

  gf_lanes u_gf_lanes (
    .clk          (clk),
    .matrix_load  (matrix_load),
    .index        (coefficient_index),
    .coefficients (coefficients),
    .data         (i2_data),
    .product      (product)
  );

  parity_store u_parity_store (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .i2_valid           (i2_valid),
    .i2_read            (i2_read),
    .i2_write           (i2_write),
    .i2_emit            (i2_emit),
    .i2_first           (i2_first),
    .i2_beat            (i2_beat),
    .i2_context         (i2_context),
    .i2_data            (i2_data),
    .i2_slot            (i2_slot),
    .i2_p_tag           (i2_p_tag),
    .i2_q_tag           (i2_q_tag),
    .product            (product),
    .i3_busy            (i3_busy),
    .i3_context         (i3_context),
    .parity_push        (parity_push),
    .parity_p_data      (parity_p_data),
    .parity_q_data      (parity_q_data),
    .parity_slot        (parity_slot),
    .parity_last        (parity_last),
    .parity_p_tag       (parity_p_tag),
    .parity_q_tag       (parity_q_tag),
    .spill_read_request (spill_read_request),
    .spill_read_bank    (spill_read_bank),
    .spill_read_row     (spill_read_row),
    .spill_read_grant   (spill_read_grant),
    .spill_p_data       (spill_p_data),
    .spill_q_data       (spill_q_data),
    .refill_write       (refill_write),
    .refill_bank        (refill_bank),
    .refill_row         (refill_row),
    .refill_p_data      (refill_p_data),
    .refill_q_data      (refill_q_data)
  );

  egress u_egress (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .transport_write (transport_write),
    .transport_push  (transport_push),
    .transport_data  (transport_data),
    .transport_slot  (transport_slot),
    .transport_index (transport_index),
    .transport_last  (transport_last),
    .transport_tag   (transport_tag),
    .parity_push     (parity_push),
    .parity_p_data   (parity_p_data),
    .parity_q_data   (parity_q_data),
    .parity_slot     (parity_slot),
    .parity_last     (parity_last),
    .parity_p_tag    (parity_p_tag),
    .parity_q_tag    (parity_q_tag),
    .i1_valid        (i1_valid),
    .i1_may_emit     (i1_may_emit),
    .i2_emit         (i2_valid & i2_emit),
    .transport_room  (transport_room),
    .p_room          (p_room),
    .q_room          (q_room),
    .frag_out_valid  (frag_out_valid_q),
    .frag_out_ready  (frag_out_ready),
    .frag_out_data   (frag_out_data),
    .frag_out_slot   (frag_out_slot),
    .frag_out_index  (frag_out_index),
    .frag_out_last   (frag_out_last),
    .frag_out_tag    (frag_out_tag),
    .par_p_valid     (par_p_valid_q),
    .par_p_ready     (par_p_ready),
    .par_p_data      (par_p_data),
    .par_p_slot      (par_p_slot),
    .par_p_last      (par_p_last),
    .par_p_tag       (par_p_tag),
    .par_q_valid     (par_q_valid_q),
    .par_q_ready     (par_q_ready),
    .par_q_data      (par_q_data),
    .par_q_slot      (par_q_slot),
    .par_q_last      (par_q_last),
    .par_q_tag       (par_q_tag)
  );

  // ---------------------------------------------------------------------
  // Spill and refill

  spill #(
    .SPILL_DEPTH (SPILL_DEPTH)
  ) u_spill (
    .clk                   (clk),
    .reset                 (reset),
    .scan_en               (scan_en),
    .spill_base            (spill_base),
    .context_valid         (context_valid),
    .context_errored       (context_errored),
    .context_slot          (context_slot),
    .busy                  (busy),
    .release_valid         (release_valid),
    .release_context       (release_context),
    .release_slot          (release_slot),
    .entry_read_request    (entry_read_request),
    .entry_read_context    (entry_read_context),
    .entry_read_grant      (entry_read_grant),
    .entry_read_arrived    (context_read_data[11:0]),
    .entry_read_width      (context_read_data[23:20]),
    .entry_read_errored    (context_read_data[28]),
    .read_request          (spill_read_request),
    .read_bank             (spill_read_bank),
    .read_row              (spill_read_row),
    .read_grant            (spill_read_grant),
    .read_p_data           (spill_p_data),
    .read_q_data           (spill_q_data),
    .table_request_valid   (save_request_valid),
    .table_request_ready   (save_request_ready),
    .table_request_slot    (save_request_slot),
    .table_request_arrived (save_request_arrived),
    .table_request_width   (save_request_width),
    .table_request_errored (save_request_errored),
    .axi_awvalid           (awvalid),
    .axi_awready           (axi_awready),
    .axi_awaddr            (axi_awaddr),
    .axi_wvalid            (wvalid),
    .axi_wready            (axi_wready),
    .axi_wdata             (axi_wdata),
    .axi_wlast             (axi_wlast),
    .axi_bvalid            (axi_bvalid),
    .axi_bready            (bready),
    .axi_bresp_error       (axi_bresp[1]),
    .count_spill           (count_spill),
    .count_axi_error       (spill_axi_error)
  );

  refill #(
    .SPILL_DEPTH (SPILL_DEPTH)
  ) u_refill (
    .clk                    (clk),
    .reset                  (reset),
    .scan_en                (scan_en),
    .spill_base             (spill_base),
    .start                  (refill_start),
    .start_slot             (refill_slot),
    .start_context          (refill_context),
    .active                 (refill_active),
    .done                   (refill_done),
    .done_arrived           (refill_arrived),
    .done_width             (refill_width),
    .done_missing           (refill_missing),
    .done_errored           (refill_errored),
    .table_request_valid    (load_request_valid),
    .table_request_ready    (load_request_ready),
    .table_request_slot     (load_request_slot),
    .table_response_valid   (table_response_valid),
    .table_response_arrived (table_response_arrived),
    .table_response_width   (table_response_width),
    .table_response_errored (table_response_errored),
    .axi_arvalid            (arvalid),
    .axi_arready            (axi_arready),
    .axi_araddr             (axi_araddr),
    .axi_rvalid             (axi_rvalid),
    .axi_rready             (rready),
    .axi_rdata              (axi_rdata),
    .axi_rresp_error        (axi_rresp[1]),
    .pipe_empty             (~i2_valid & ~i3_busy),
    .write_valid            (refill_write),
    .write_bank             (refill_bank),
    .write_row              (refill_row),
    .write_p_data           (refill_p_data),
    .write_q_data           (refill_q_data),
    .count_refill           (count_refill),
    .count_axi_error        (refill_axi_error)
  );

  // Both engines count the eight beats of a burst themselves, and OKAY and
  // EXOKAY are both good responses, so RLAST and bit 0 of each response are
  // not needed.
  logic [2:0] unused_axi;

  assign unused_axi = {axi_rlast, axi_rresp[0], axi_bresp[0]};
  assign axi_awlen = 8'd7;
  assign axi_arlen = 8'd7;

  // ---------------------------------------------------------------------
  // Stripe table requests: the line side (SEAL, ERROR), then the refill
  // (LOAD), then the spill (SAVE)

  assign table_request_valid = line_request_valid | load_request_valid | save_request_valid;
  assign line_request_ready = table_request_ready & line_request_valid;
  assign load_request_ready = table_request_ready & ~line_request_valid & load_request_valid;
  assign save_request_ready = table_request_ready & ~line_request_valid & ~load_request_valid;

  always_comb begin
    if (line_request_valid) begin
      table_request_op = line_request_op;
      table_request_slot = line_request_slot;
      table_request_arrived = line_request_arrived;
      table_request_width = line_request_width;
      table_request_errored = line_request_errored;
    end else if (load_request_valid) begin
      table_request_op = 2'd2;
      table_request_slot = load_request_slot;
      table_request_arrived = '0;
      table_request_width = '0;
      table_request_errored = 1'b0;
    end else begin
      table_request_op = 2'd1;
      table_request_slot = save_request_slot;
      table_request_arrived = save_request_arrived;
      table_request_width = save_request_width;
      table_request_errored = save_request_errored;
    end
  end

  // ---------------------------------------------------------------------
  // Completion side

  tag_alloc u_tag_alloc (
    .clk           (clk),
    .reset         (reset),
    .one_free      (one_free),
    .three_free    (three_free),
    .data_tag      (data_tag),
    .p_tag         (p_tag),
    .q_tag         (q_tag),
    .take_one      (take_one),
    .take_three    (take_three),
    .release_valid (tag_release_valid),
    .release_tag   (tag_release_tag),
    .check_tag     (check_tag),
    .check_in_use  (check_in_use)
  );

  cpl_merge u_cpl_merge (
    .clk                    (clk),
    .reset                  (reset),
    .scan_en                (scan_en),
    .tcpl_valid             (tcpl_valid),
    .tcpl_ready             (tcpl_ready_q),
    .tcpl_data              (tcpl_data),
    .hcpl_valid             (hcpl_valid_q),
    .hcpl_ready             (hcpl_ready),
    .hcpl_data              (hcpl_data),
    .init_done              (init_done),
    .check_tag              (check_tag),
    .check_in_use           (check_in_use),
    .release_valid          (tag_release_valid),
    .release_tag            (tag_release_tag),
    .map_write_valid        (map_write_valid),
    .map_write_tag          (map_write_tag),
    .map_write_slot         (map_write_slot),
    .map_write_fragment     (map_write_fragment),
    .map_write_tracked      (map_write_tracked),
    .table_request_valid    (table_request_valid),
    .table_request_ready    (table_request_ready),
    .table_request_op       (table_request_op),
    .table_request_slot     (table_request_slot),
    .table_request_arrived  (table_request_arrived),
    .table_request_width    (table_request_width),
    .table_request_errored  (table_request_errored),
    .table_response_valid   (table_response_valid),
    .table_response_arrived (table_response_arrived),
    .table_response_width   (table_response_width),
    .table_response_errored (table_response_errored),
    .retire_valid           (retire_valid),
    .retire_slot            (retire_slot),
    .count_host_completion  (count_host_completion),
    .count_errored          (count_errored),
    .count_unknown_tag      (count_unknown_tag),
    .slot_error_valid       (slot_error_valid),
    .slot_error_slot        (slot_error_slot)
  );

  // The two engines can report an AXI4 error in the same cycle. Pulses that
  // meet are held and passed on one at a time, so the counter loses none.
  logic [1:0] axi_error_held;
  logic [2:0] axi_error_total;

  assign axi_error_total = 3'(axi_error_held) + 3'(spill_axi_error) + 3'(refill_axi_error);
  assign count_axi_error = axi_error_total != 3'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      axi_error_held <= '0;
    end else begin
      axi_error_held <= count_axi_error ? 2'(axi_error_total - 3'd1) : '0;
    end
  end

  // ---------------------------------------------------------------------
  // Registers and the APB bridge

  regs u_regs (
    .clk                   (clk),
    .reset                 (reset),
    .request_valid         (request_valid),
    .request_write         (request_write),
    .request_address       (request_address),
    .request_wdata         (request_wdata),
    .response_valid        (response_valid),
    .response_rdata        (response_rdata),
    .response_error        (response_error),
    .enable                (enable),
    .width                 (width),
    .coefficients          (coefficients),
    .spill_base            (spill_base),
    .init_done             (init_done),
    .count_host_completion (count_host_completion),
    .count_errored         (count_errored),
    .count_bad_fragment    (count_bad_fragment),
    .count_unknown_tag     (count_unknown_tag),
    .count_spill           (count_spill),
    .count_refill          (count_refill),
    .count_axi_error       (count_axi_error),
    .slot_error_valid      (slot_error_valid),
    .slot_error_slot       (slot_error_slot),
    .scan_en               (scan_en)
  );

  apb_bridge u_apb_bridge (
    .pclk            (pclk),
    .preset          (preset),
    .core_reset_pclk (core_reset_pclk),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready_q),
    .apb_pslverr     (apb_pslverr),
    .clk             (clk),
    .reset           (reset),
    .request_valid   (request_valid),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .response_valid  (response_valid),
    .response_rdata  (response_rdata),
    .response_error  (response_error)
  );

  // ---------------------------------------------------------------------
  // Handshake outputs

  assign frag_in_ready = frag_in_ready_q & core_running;
  assign frag_out_valid = frag_out_valid_q & core_running;
  assign par_p_valid = par_p_valid_q & core_running;
  assign par_q_valid = par_q_valid_q & core_running;
  assign tcpl_ready = tcpl_ready_q & core_running;
  assign hcpl_valid = hcpl_valid_q & core_running;
  assign axi_awvalid = awvalid & core_running;
  assign axi_wvalid = wvalid & core_running;
  assign axi_bready = bready & core_running;
  assign axi_arvalid = arvalid & core_running;
  assign axi_rready = rready & core_running;
  assign apb_pready = apb_pready_q & apb_running;

endmodule
