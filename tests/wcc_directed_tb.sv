// Directed testbench of wcc: SEALs that wait for a held stripe table, random stripes under long hcpl_ready stalls, and APB accesses at the core reset's edges
`timescale 1ns/1ps

module wcc_directed_tb;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] SPILL_BASE_LO = 12'h008;
  localparam logic [11:0] SPILL_BASE_HI = 12'h00C;
  localparam logic [11:0] COEF0 = 12'h010;
  localparam logic [11:0] COEF1 = 12'h014;
  localparam logic [11:0] COEF2 = 12'h018;
  localparam logic [11:0] HCPL_COUNT = 12'h020;
  localparam logic [11:0] ERRORED_COUNT = 12'h024;
  localparam logic [11:0] BAD_FRAGMENT_COUNT = 12'h028;
  localparam logic [11:0] UNKNOWN_TAG_COUNT = 12'h02C;
  localparam logic [11:0] SPILL_COUNT = 12'h030;
  localparam logic [11:0] REFILL_COUNT = 12'h034;
  localparam logic [11:0] AXI_ERROR_COUNT = 12'h038;
  localparam logic [11:0] ERROR_SLOT0 = 12'h040;
  localparam logic [39:0] SPILL_BASE = 40'h3C_1234_5600;
  localparam logic [7:0] COEF [12] = '{8'h01, 8'h02, 8'h04, 8'h08, 8'h10, 8'h20, 8'h40, 8'h80,
                                      8'h1D, 8'h3A, 8'h74, 8'hE8};
  localparam logic [31:0] CTRL_RESET = 32'h0000_00C0;
  localparam logic [31:0] COEF_RESET [3] = '{32'h0804_0201, 32'h8040_2010, 32'hE874_3A1D};
  localparam int MAX_STRIPES = 1024;
  localparam int KIND_P = 12;
  localparam int KIND_Q = 13;
  localparam realtime RESET_NS = 40.0;
  localparam realtime PCLK_NS = 10.0;

  // clocks and resets
  real period_ns;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  // Both resets fall just after time 0, so that the synchronizers see an edge from any start.
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  // ports
  logic frag_in_valid = 1'b0;
  wire frag_in_ready;
  logic [255:0] frag_in_data = '0;
  logic [7:0] frag_in_slot = '0;
  logic [3:0] frag_in_index = '0;
  logic frag_in_last = 1'b0;

  wire frag_out_valid;
  logic frag_out_ready = 1'b0;
  wire [255:0] frag_out_data;
  wire [7:0] frag_out_slot;
  wire [3:0] frag_out_index;
  wire frag_out_last;
  wire [8:0] frag_out_tag;

  wire par_p_valid;
  logic par_p_ready = 1'b0;
  wire [255:0] par_p_data;
  wire [7:0] par_p_slot;
  wire par_p_last;
  wire [8:0] par_p_tag;
  wire par_q_valid;
  logic par_q_ready = 1'b0;
  wire [255:0] par_q_data;
  wire [7:0] par_q_slot;
  wire par_q_last;
  wire [8:0] par_q_tag;

  wire [39:0] axi_awaddr;
  wire [7:0] axi_awlen;
  wire axi_awvalid;
  logic axi_awready = 1'b0;
  wire [255:0] axi_wdata;
  wire axi_wlast;
  wire axi_wvalid;
  logic axi_wready = 1'b0;
  logic [1:0] axi_bresp = '0;
  logic axi_bvalid = 1'b0;
  wire axi_bready;
  wire [39:0] axi_araddr;
  wire [7:0] axi_arlen;
  wire axi_arvalid;
  logic axi_arready = 1'b0;
  logic [255:0] axi_rdata = '0;
  logic [1:0] axi_rresp = '0;
  logic axi_rlast = 1'b0;
  logic axi_rvalid = 1'b0;
  wire axi_rready;

  logic tcpl_valid = 1'b0;
  wire tcpl_ready;
  logic [63:0] tcpl_data = '0;
  wire hcpl_valid;
  logic hcpl_ready = 1'b0;
  wire [31:0] hcpl_data;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  wire [8:0] scan_out;

  wcc dut (
    .clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(presetn),
    .frag_in_valid(frag_in_valid), .frag_in_ready(frag_in_ready), .frag_in_data(frag_in_data),
    .frag_in_slot(frag_in_slot), .frag_in_index(frag_in_index), .frag_in_last(frag_in_last),
    .frag_out_valid(frag_out_valid), .frag_out_ready(frag_out_ready), .frag_out_data(frag_out_data),
    .frag_out_slot(frag_out_slot), .frag_out_index(frag_out_index), .frag_out_last(frag_out_last),
    .frag_out_tag(frag_out_tag),
    .par_p_valid(par_p_valid), .par_p_ready(par_p_ready), .par_p_data(par_p_data), .par_p_slot(par_p_slot),
    .par_p_last(par_p_last), .par_p_tag(par_p_tag),
    .par_q_valid(par_q_valid), .par_q_ready(par_q_ready), .par_q_data(par_q_data), .par_q_slot(par_q_slot),
    .par_q_last(par_q_last), .par_q_tag(par_q_tag),
    .axi_awaddr(axi_awaddr), .axi_awlen(axi_awlen), .axi_awvalid(axi_awvalid), .axi_awready(axi_awready),
    .axi_wdata(axi_wdata), .axi_wlast(axi_wlast), .axi_wvalid(axi_wvalid), .axi_wready(axi_wready),
    .axi_bresp(axi_bresp), .axi_bvalid(axi_bvalid), .axi_bready(axi_bready),
    .axi_araddr(axi_araddr), .axi_arlen(axi_arlen), .axi_arvalid(axi_arvalid), .axi_arready(axi_arready),
    .axi_rdata(axi_rdata), .axi_rresp(axi_rresp), .axi_rlast(axi_rlast), .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .tcpl_valid(tcpl_valid), .tcpl_ready(tcpl_ready), .tcpl_data(tcpl_data),
    .hcpl_valid(hcpl_valid), .hcpl_ready(hcpl_ready), .hcpl_data(hcpl_data),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite), .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(9'd0), .scan_out(scan_out)
  );

  // ---------------------------------------------------------------------
  // Run control

  string test_name = "";
  int fail_count = 0;
  bit finished = 1'b0;
  longint cycle = 0;
  longint idle_cycles = 0;
  longint cycle_limit = 40000;
  int watchdog_limit = 6000;
  bit checks_on = 1'b0;

  function automatic void finish_run();
    if (finished) return;
    finished = 1'b1;
    if (fail_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d check(s) failed in run %s", fail_count, test_name);
    $finish;
  endfunction

  function automatic void fail(string text);
    if (finished) return;
    $display("BENCH FAIL at %0.3f ns, cycle %0d: %s", $realtime, cycle, text);
    fail_count++;
    if (fail_count >= 10) finish_run();
  endfunction

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.110;
    if (!$value$plusargs("test=%s", test_name)) test_name = "seal_wait";
  end

  initial begin
    #(0.001);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The APB clock starts at a phase that no multiple of the core period hits.
  initial begin
    #3.3137;
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  // ---------------------------------------------------------------------
  // Random draws, repeatable from +seed

  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int pick(int low, int high);
    if (high <= low) return low;
    return low + int'(random_next() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random_next() % 100) < percent;
  endfunction

  // ---------------------------------------------------------------------
  // Fragment data and parity

  function automatic logic [63:0] mix64(logic [63:0] x);
    logic [63:0] z;
    z = x + 64'h9E3779B97F4A7C15;
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [255:0] beat_data(int stripe, int index, int beat);
    logic [255:0] value;
    for (int word = 0; word < 4; word++)
      value[64 * word +: 64] = mix64({16'hC0DE, 16'(stripe), 8'(index), 8'(beat), 8'(word), 8'h5A});
    return value;
  endfunction

  function automatic logic [7:0] gf_mul(logic [7:0] a, logic [7:0] b);
    logic [7:0] product;
    product = '0;
    for (int bit_number = 0; bit_number < 8; bit_number++) begin
      if (b[bit_number]) product ^= a;
      a = a[7] ? ((a << 1) ^ 8'h1D) : (a << 1);
    end
    return product;
  endfunction

  function automatic logic [255:0] gf_scale(logic [7:0] coefficient, logic [255:0] data);
    logic [255:0] value;
    for (int b = 0; b < 32; b++) value[8 * b +: 8] = gf_mul(coefficient, data[8 * b +: 8]);
    return value;
  endfunction

  // ---------------------------------------------------------------------
  // Stripes

  int st_count = 0;
  string st_name [MAX_STRIPES];
  int st_slot [MAX_STRIPES];
  int st_width [MAX_STRIPES];
  logic [11:0] st_arrived [MAX_STRIPES];
  bit st_finished [MAX_STRIPES];
  bit st_hold [MAX_STRIPES];
  int st_cpl_done [MAX_STRIPES];
  bit st_p_out [MAX_STRIPES];
  bit st_q_out [MAX_STRIPES];
  bit st_retired [MAX_STRIPES];
  longint st_last_cpl [MAX_STRIPES];
  longint st_retire_cycle [MAX_STRIPES];
  logic [255:0] st_p [MAX_STRIPES][4];
  logic [255:0] st_q [MAX_STRIPES][4];
  int slot_stripe [256];
  int slot_reuses = 0;
  int host_count = 0;
  int host_seq = 0;

  function automatic int new_stripe(int slot, int width, string name);
    int stripe;
    if (st_count >= MAX_STRIPES) begin
      fail("bench: too many stripes");
      finish_run();
      return 0;
    end
    if (slot_stripe[slot] >= 0) begin
      fail($sformatf("bench: slot %0d still holds %s", slot, st_name[slot_stripe[slot]]));
      return slot_stripe[slot];
    end
    stripe = st_count++;
    st_name[stripe] = name;
    st_slot[stripe] = slot;
    st_width[stripe] = width;
    st_arrived[stripe] = '0;
    st_finished[stripe] = 1'b0;
    st_hold[stripe] = 1'b0;
    st_cpl_done[stripe] = 0;
    st_p_out[stripe] = 1'b0;
    st_q_out[stripe] = 1'b0;
    st_retired[stripe] = 1'b0;
    st_last_cpl[stripe] = -1;
    st_retire_cycle[stripe] = -1;
    for (int beat = 0; beat < 4; beat++) begin
      st_p[stripe][beat] = '0;
      st_q[stripe][beat] = '0;
    end
    slot_stripe[slot] = stripe;
    return stripe;
  endfunction

  function automatic string stripe_text(int stripe);
    return $sformatf("%s (slot %0d, K = %0d: %0d of %0d data fragments in, P %0s, Q %0s, %0d of %0d target completions taken)",
                     st_name[stripe], st_slot[stripe], st_width[stripe], $countones(st_arrived[stripe]), st_width[stripe],
                     st_p_out[stripe] ? "sent" : "not sent", st_q_out[stripe] ? "sent" : "not sent",
                     st_cpl_done[stripe], st_width[stripe] + 2);
  endfunction

  // the first few of a list of stripes that lack a host completion
  function automatic string missing_text(int stripes[$]);
    string text;
    text = "";
    foreach (stripes[i]) if (i < 4) text = {text, i == 0 ? "" : "; ", stripe_text(stripes[i])};
    return $sformatf("%0d stripe(s) without a host completion: %s%s", stripes.size(), text, stripes.size() > 4 ? "; ..." : "");
  endfunction

  function automatic string waiting_text();
    int stripes[$];
    for (int stripe = 0; stripe < st_count; stripe++) if (st_finished[stripe] && !st_retired[stripe]) stripes.push_back(stripe);
    return stripes.size() == 0 ? "no finished stripe waits for its host completion" : {"finished ", missing_text(stripes)};
  endfunction

  // ---------------------------------------------------------------------
  // Fragment source

  typedef struct {
    int stripe;
    int index;
  } fragment_t;

  fragment_t source_q[$];
  bit source_busy = 1'b0;
  fragment_t source_cur = '{stripe: 0, index: 0};
  int source_beat = 0;
  int source_gap = 0;
  int fragments_taken = 0;
  int contexts_held = 0;
  int contexts_peak = 0;

  function automatic void queue_fragment(int stripe, int index);
    source_q.push_back('{stripe: stripe, index: index});
  endfunction

  // ---------------------------------------------------------------------
  // Expected output streams and tags

  typedef struct {
    int stripe;
    int index;
    logic [255:0] data;
    logic last;
  } beat_t;

  beat_t transport_q[$];
  int p_q[$];
  int q_q[$];
  int out_beat = 0;
  int p_beat = 0;
  int q_beat = 0;
  logic [8:0] out_tag = '0;
  logic [8:0] p_tag = '0;
  logic [8:0] q_tag = '0;

  // tag states: free, on its way out, eligible for a completion, completion on the pins
  localparam int TAG_FREE = 0;
  localparam int TAG_OUT = 1;
  localparam int TAG_DUE = 2;
  localparam int TAG_SENT = 3;
  int tag_state [512];
  int tag_stripe [512];
  int tag_kind [512];
  int due_tags[$];
  int tags_out = 0;

  // target completion policy
  bit cpl_random = 1'b0;
  int cpl_rate = 100;
  int cpl_spacing = 0;
  longint cpl_last = 0;
  bit tc_busy = 1'b0;
  int tc_tag = 0;

  function automatic string kind_text(int kind);
    if (kind == KIND_P) return "P segment";
    if (kind == KIND_Q) return "Q segment";
    return $sformatf("fragment %0d", kind);
  endfunction

  function automatic void tag_take(string stream, logic [8:0] tag, int stripe, int kind);
    if (tag_state[tag] != TAG_FREE) begin
      fail($sformatf("%s tag %0d for %s of %s is still in use by %s of %s", stream, tag, kind_text(kind), st_name[stripe],
                     kind_text(tag_kind[tag]), st_name[tag_stripe[tag]]));
      return;
    end
    tag_state[tag] = TAG_OUT;
    tag_stripe[tag] = stripe;
    tag_kind[tag] = kind;
    tags_out++;
  endfunction

  function automatic void tag_due(logic [8:0] tag);
    if (tag_state[tag] != TAG_OUT) return;
    tag_state[tag] = TAG_DUE;
    due_tags.push_back(int'(tag));
  endfunction

  // ---------------------------------------------------------------------
  // AXI4 slave with a memory of the spill area

  logic [255:0] memory [256][8];
  bit aw_have = 1'b0;
  int aw_slot = 0;
  int w_count = 0;
  logic [255:0] w_buffer [8];
  bit b_wait = 1'b0;
  longint b_due = 0;
  bit ar_open = 1'b0;
  int ar_slot = 0;
  int r_count = 0;
  longint r_due = 0;
  int write_bursts = 0;
  int read_bursts = 0;

  function automatic int spill_slot(logic [39:0] address, logic [7:0] length, string channel);
    logic [39:0] offset;
    offset = address - SPILL_BASE;
    if (offset[7:0] != 8'd0 || offset >= 40'd65536 || length != 8'd7) begin
      fail($sformatf("%s address %h length %0d is not a slot of the spill area", channel, address, length));
      return 0;
    end
    return int'(offset[15:8]);
  endfunction

  // ---------------------------------------------------------------------
  // Values for the inputs, taken at the next edge

  logic next_frag_valid = 1'b0;
  logic [255:0] next_frag_data = '0;
  logic [7:0] next_frag_slot = '0;
  logic [3:0] next_frag_index = '0;
  logic next_frag_last = 1'b0;
  logic next_tcpl_valid = 1'b0;
  logic [63:0] next_tcpl_data = '0;
  logic next_awready = 1'b0;
  logic next_wready = 1'b0;
  logic next_bvalid = 1'b0;
  logic next_arready = 1'b0;
  logic next_rvalid = 1'b0;
  logic [255:0] next_rdata = '0;
  logic next_rlast = 1'b0;
  logic [63:0] junk = 64'h0F1E_2D3C_4B5A_6978;

  // sink readies: percent of cycles high, and the host port under the run's control
  int sink_rate = 100;
  bit host_open = 1'b1;
  logic next_out_ready = 1'b0;
  logic next_p_ready = 1'b0;
  logic next_q_ready = 1'b0;
  logic next_host_ready = 1'b0;

  // ---------------------------------------------------------------------
  // Monitors, late in every clk cycle, when the pins hold what the next edge takes

  typedef struct {
    logic valid;
    logic ready;
    logic [303:0] payload;
  } held_t;

  held_t held [7];
  string held_names [7] = '{"frag_out", "par_p", "par_q", "axi_aw", "axi_w", "axi_ar", "hcpl"};

  function automatic void hold_check(int number, logic valid, logic ready, logic [303:0] payload);
    if (checks_on && held[number].valid && !held[number].ready) begin
      if (!valid) fail($sformatf("%s valid fell before its beat was taken", held_names[number]));
      else if (payload != held[number].payload) fail($sformatf("%s payload changed while valid waited for ready", held_names[number]));
    end
    held[number].valid = valid;
    held[number].ready = ready;
    held[number].payload = payload;
  endfunction

  function automatic void input_beat();
    int stripe;
    int index;
    stripe = source_cur.stripe;
    index = source_cur.index;
    transport_q.push_back('{stripe: stripe, index: index, data: frag_in_data, last: frag_in_last});
    st_p[stripe][source_beat] ^= frag_in_data;
    st_q[stripe][source_beat] ^= gf_scale(COEF[index], frag_in_data);

    // P and Q beat k may leave once beat k of the finishing fragment has passed.
    if (source_beat == 0) begin
      if (st_arrived[stripe] == '0 && st_width[stripe] > 1) contexts_held++;
      if (contexts_held > contexts_peak) contexts_peak = contexts_held;
      st_arrived[stripe][index] = 1'b1;
      if ($countones(st_arrived[stripe]) == st_width[stripe]) begin
        if (st_width[stripe] > 1) contexts_held--;
        st_finished[stripe] = 1'b1;
        p_q.push_back(stripe);
        q_q.push_back(stripe);
      end
    end
    if (source_beat == 3) begin
      source_busy = 1'b0;
      fragments_taken++;
    end
    source_beat++;
  endfunction

  function automatic void transport_beat();
    beat_t expected;
    if (transport_q.size() == 0) begin
      fail($sformatf("frag_out shows slot %0d index %0d with no beat sent", frag_out_slot, frag_out_index));
      return;
    end
    expected = transport_q.pop_front();
    if (frag_out_data != expected.data || frag_out_slot != 8'(st_slot[expected.stripe]) ||
        frag_out_index != 4'(expected.index) || frag_out_last != expected.last)
      fail($sformatf("frag_out beat %0d of %s index %0d differs: slot %0d index %0d last %b data %s", out_beat,
                     st_name[expected.stripe], expected.index, frag_out_slot, frag_out_index, frag_out_last,
                     frag_out_data == expected.data ? "equal" : "different"));
    if (out_beat == 0) begin
      out_tag = frag_out_tag;
      tag_take("frag_out", frag_out_tag, expected.stripe, expected.index);
    end else if (frag_out_tag != out_tag) begin
      fail($sformatf("frag_out tag changes within a fragment of %s (%0d, then %0d)", st_name[expected.stripe], out_tag, frag_out_tag));
    end
    if (out_beat == 3) tag_due(out_tag);
    out_beat = (out_beat + 1) % 4;
  endfunction

  function automatic void parity_beat(bit is_q, logic [255:0] data, logic [7:0] slot, logic last, logic [8:0] tag);
    string stream;
    int stripe;
    int beat;
    logic [255:0] expected;
    stream = is_q ? "par_q" : "par_p";
    beat = is_q ? q_beat : p_beat;
    if ((is_q ? q_q.size() : p_q.size()) == 0) begin
      fail($sformatf("%s shows slot %0d with no finished stripe to explain it", stream, slot));
      return;
    end
    stripe = is_q ? q_q[0] : p_q[0];
    expected = is_q ? st_q[stripe][beat] : st_p[stripe][beat];
    if (data != expected || slot != 8'(st_slot[stripe]) || last != (beat == 3))
      fail($sformatf("%s beat %0d of %s differs: slot %0d last %b data %s", stream, beat, st_name[stripe], slot, last,
                     data == expected ? "equal" : "different"));
    if (beat == 0) begin
      if (is_q) q_tag = tag;
      else p_tag = tag;
      tag_take(stream, tag, stripe, is_q ? KIND_Q : KIND_P);
    end else if (tag != (is_q ? q_tag : p_tag)) begin
      fail($sformatf("%s tag changes within the segment of %s", stream, st_name[stripe]));
    end
    if (beat == 3) begin
      tag_due(tag);
      if (is_q) begin
        st_q_out[stripe] = 1'b1;
        void'(q_q.pop_front());
      end else begin
        st_p_out[stripe] = 1'b1;
        void'(p_q.pop_front());
      end
    end
    if (is_q) q_beat = (q_beat + 1) % 4;
    else p_beat = (p_beat + 1) % 4;
  endfunction

  function automatic void completion_taken();
    int stripe;
    if (tag_state[tc_tag] != TAG_SENT) begin
      fail($sformatf("bench: completion of tag %0d taken in state %0d", tc_tag, tag_state[tc_tag]));
      return;
    end
    stripe = tag_stripe[tc_tag];
    tag_state[tc_tag] = TAG_FREE;
    tags_out--;
    st_cpl_done[stripe]++;
    st_last_cpl[stripe] = cycle;
    tc_busy = 1'b0;
  endfunction

  // Each host completion must belong to a stripe whose K data fragments, P and Q have all completed.
  function automatic void host_beat();
    int slot;
    int stripe;
    slot = int'(hcpl_data[7:0]);
    stripe = slot_stripe[slot];
    if (stripe < 0) begin
      fail($sformatf("host completion for slot %0d, which holds no stripe (a second one for its last stripe?)", slot));
    end else if (!st_finished[stripe] || !st_p_out[stripe] || !st_q_out[stripe] || st_cpl_done[stripe] != st_width[stripe] + 2) begin
      fail($sformatf("host completion for %s before it has completed", stripe_text(stripe)));
    end else begin
      if (hcpl_data[11:8] != 4'(st_width[stripe]))
        fail($sformatf("host completion for %s carries K = %0d", st_name[stripe], hcpl_data[11:8]));
      st_retired[stripe] = 1'b1;
      st_retire_cycle[stripe] = cycle;
      slot_stripe[slot] = -1;
    end
    if (hcpl_data[31:12] != 20'(host_seq))
      fail($sformatf("host completion for slot %0d carries sequence number %0d, expected %0d", slot, hcpl_data[31:12], host_seq));
    host_seq++;
    host_count++;
  endfunction

  function automatic void monitor();
    bit transfer;
    transfer = 1'b0;

    hold_check(0, frag_out_valid, frag_out_ready, {frag_out_data, frag_out_slot, frag_out_index, frag_out_last, frag_out_tag, 26'd0});
    hold_check(1, par_p_valid, par_p_ready, {par_p_data, par_p_slot, par_p_last, par_p_tag, 30'd0});
    hold_check(2, par_q_valid, par_q_ready, {par_q_data, par_q_slot, par_q_last, par_q_tag, 30'd0});
    hold_check(3, axi_awvalid, axi_awready, {axi_awaddr, axi_awlen, 256'd0});
    hold_check(4, axi_wvalid, axi_wready, {axi_wdata, axi_wlast, 47'd0});
    hold_check(5, axi_arvalid, axi_arready, {axi_araddr, axi_arlen, 256'd0});
    hold_check(6, hcpl_valid, hcpl_ready, {hcpl_data, 272'd0});
    if (!checks_on) return;

    if (frag_in_valid && frag_in_ready) begin
      input_beat();
      transfer = 1'b1;
    end
    if (frag_out_valid && frag_out_ready) begin
      transport_beat();
      transfer = 1'b1;
    end
    if (par_p_valid && par_p_ready) begin
      parity_beat(1'b0, par_p_data, par_p_slot, par_p_last, par_p_tag);
      transfer = 1'b1;
    end
    if (par_q_valid && par_q_ready) begin
      parity_beat(1'b1, par_q_data, par_q_slot, par_q_last, par_q_tag);
      transfer = 1'b1;
    end
    if (tcpl_valid && tcpl_ready) begin
      completion_taken();
      transfer = 1'b1;
    end
    if (hcpl_valid && hcpl_ready) begin
      host_beat();
      transfer = 1'b1;
    end

    // AXI4 slave
    if (axi_awvalid && axi_awready) begin
      if (aw_have) fail("a second write burst opens before the first one's response");
      aw_have = 1'b1;
      aw_slot = spill_slot(axi_awaddr, axi_awlen, "AW");
      transfer = 1'b1;
    end
    if (axi_wvalid && axi_wready) begin
      if (axi_wlast != (w_count == 7)) fail($sformatf("axi_wlast is %b on beat %0d", axi_wlast, w_count));
      w_buffer[w_count] = axi_wdata;
      w_count++;
      transfer = 1'b1;
    end
    if (aw_have && w_count == 8 && !b_wait) begin
      b_wait = 1'b1;
      b_due = cycle + 3;
    end
    if (axi_bvalid && axi_bready) begin
      for (int beat = 0; beat < 8; beat++) memory[aw_slot][beat] = w_buffer[beat];
      aw_have = 1'b0;
      w_count = 0;
      b_wait = 1'b0;
      write_bursts++;
      transfer = 1'b1;
    end
    if (axi_arvalid && axi_arready) begin
      if (ar_open) fail("a second read burst opens while one is open");
      ar_open = 1'b1;
      ar_slot = spill_slot(axi_araddr, axi_arlen, "AR");
      r_count = 0;
      r_due = cycle + 4;
      read_bursts++;
      transfer = 1'b1;
    end
    if (axi_rvalid && axi_rready) begin
      r_count++;
      if (r_count == 8) ar_open = 1'b0;
      transfer = 1'b1;
    end

    if (transfer) idle_cycles = 0;
  endfunction

  // Values planned here reach the pins after the coming edge.
  function automatic void plan_inputs();
    junk = mix64(junk);

    // fragment source
    if (!source_busy && source_q.size() != 0) begin
      source_cur = source_q.pop_front();
      source_busy = 1'b1;
      source_beat = 0;
    end
    next_frag_valid = source_busy && !chance(source_gap);
    if (next_frag_valid) begin
      next_frag_data = beat_data(source_cur.stripe, source_cur.index, source_beat);
      next_frag_slot = 8'(st_slot[source_cur.stripe]);
      next_frag_index = 4'(source_cur.index);
      next_frag_last = source_beat == 3;
    end else begin
      next_frag_data = {4{junk}};
      next_frag_slot = junk[7:0];
      next_frag_index = junk[11:8];
      next_frag_last = junk[12];
    end

    // target completions, one on the pins at a time
    if (!tc_busy && due_tags.size() != 0 && chance(cpl_rate) && cycle - cpl_last >= longint'(cpl_spacing)) begin
      int candidates[$];
      foreach (due_tags[i]) begin
        if (!st_hold[tag_stripe[due_tags[i]]]) begin
          candidates.push_back(i);
          if (!cpl_random) break;
        end
      end
      if (candidates.size() != 0) begin
        int chosen;
        chosen = candidates[pick(0, candidates.size() - 1)];
        tc_tag = due_tags[chosen];
        due_tags.delete(chosen);
        tag_state[tc_tag] = TAG_SENT;
        tc_busy = 1'b1;
        cpl_last = cycle;
      end
    end
    next_tcpl_valid = tc_busy;
    next_tcpl_data = tc_busy ? {junk[63:32], 16'd0, junk[15:9], 9'(tc_tag)} : junk;

    // sinks
    next_out_ready = chance(sink_rate);
    next_p_ready = chance(sink_rate);
    next_q_ready = chance(sink_rate);
    next_host_ready = host_open;

    // AXI4 slave
    next_awready = !aw_have;
    next_wready = w_count < 8;
    next_bvalid = b_wait && cycle + 1 >= b_due;
    next_arready = !ar_open;
    next_rvalid = ar_open && cycle + 1 >= r_due && r_count < 8;
    next_rdata = next_rvalid ? memory[ar_slot][r_count] : {4{junk}};
    next_rlast = next_rvalid ? r_count == 7 : junk[3];
  endfunction

  initial begin
    forever begin
      @(posedge clk);
      cycle++;
      #(0.2 * period_ns);
      frag_in_valid = next_frag_valid;
      frag_in_data = next_frag_data;
      frag_in_slot = next_frag_slot;
      frag_in_index = next_frag_index;
      frag_in_last = next_frag_last;
      tcpl_valid = next_tcpl_valid;
      tcpl_data = next_tcpl_data;
      frag_out_ready = next_out_ready;
      par_p_ready = next_p_ready;
      par_q_ready = next_q_ready;
      hcpl_ready = next_host_ready;
      axi_awready = next_awready;
      axi_wready = next_wready;
      axi_bvalid = next_bvalid;
      axi_bresp = next_bvalid ? 2'b00 : junk[5:4];
      axi_arready = next_arready;
      axi_rvalid = next_rvalid;
      axi_rdata = next_rdata;
      axi_rresp = next_rvalid ? 2'b00 : junk[7:6];
      axi_rlast = next_rlast;
      #(0.7 * period_ns);
      monitor();
      plan_inputs();
      idle_cycles++;
      if (checks_on && idle_cycles > longint'(watchdog_limit)) begin
        fail($sformatf("watchdog: no transfer on any port for %0d cycles; %s", watchdog_limit, waiting_text()));
        finish_run();
      end
      if (cycle > cycle_limit) begin
        fail($sformatf("run limit of %0d cycles reached", cycle_limit));
        finish_run();
      end
    end
  end

  // ---------------------------------------------------------------------
  // APB master

  task automatic pstep();
    @(posedge pclk);
    #2.0;
  endtask

  task automatic apb_raw(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                         output logic [31:0] read_data, output bit error);
    int waits;
    pstep();
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    pstep();
    apb_penable = 1'b1;
    waits = 0;
    while (!apb_pready && waits < 200) begin
      pstep();
      waits++;
    end
    read_data = apb_prdata;
    error = !apb_pready || apb_pslverr;
    idle_cycles = 0;
    pstep();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = junk[11:0];
    apb_pwdata = junk[63:32];
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data);
    bit error;
    apb_raw(write, address, write_data, read_data, error);
    if (error) fail($sformatf("APB access to %h (write %b) ends without pready or with pslverr", address, write));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    apb_access(1'b1, address, data, ignored);
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    apb_access(1'b0, address, 32'd0, value);
    if (value != expected) fail($sformatf("%s reads %0d, expected %0d", name, value, expected));
    else $display("%s reads %0d", name, value);
  endtask

  task automatic set_width(input int width);
    apb_write(CTRL, 32'(1 | (width << 4)));
  endtask

  // ---------------------------------------------------------------------
  // Steps

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic power_on();
    logic [31:0] status;
    bit error;
    #(0.01);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_NS + 1.0);
    presetn = 1'b1;
    #(2.0);
    rst_n = 1'b1;
    status = '0;
    // Accesses end with PSLVERR until the bridge sees the core out of reset.
    for (int polls = 0; polls < 40 && !status[0]; polls++) begin
      apb_raw(1'b0, STATUS, 32'd0, status, error);
      if (error) status = '0;
    end
    if (!status[0]) begin
      fail("STATUS.INIT_DONE never reads 1 after the core reset");
      finish_run();
    end
    checks_on = 1'b1;
    apb_write(SPILL_BASE_LO, SPILL_BASE[31:0]);
    apb_write(SPILL_BASE_HI, {24'd0, SPILL_BASE[39:32]});
  endtask

  // CTRL.WIDTH changes only with no fragment held inside the block.
  task automatic wait_stream_idle(input string step);
    longint start;
    start = cycle;
    while (source_busy || source_q.size() != 0 || transport_q.size() != 0) begin
      @(posedge clk);
      if (cycle - start > 20000) begin
        fail($sformatf("%s: the fragment stream never empties (%0d fragments queued, %0d transport beats due)",
                       step, source_q.size() + int'(source_busy), transport_q.size()));
        finish_run();
      end
    end
    cycles(8);
  endtask

  function automatic int released_due();
    int count;
    count = 0;
    foreach (due_tags[i]) if (!st_hold[tag_stripe[due_tags[i]]]) count++;
    return count;
  endfunction

  function automatic bit all_retired(ref int stripes[$]);
    foreach (stripes[i]) if (!st_retired[stripes[i]]) return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_retired(input string step, ref int stripes[$], input int limit);
    longint start;
    int missing[$];
    start = cycle;
    while (!all_retired(stripes) && cycle - start < longint'(limit)) @(posedge clk);
    if (all_retired(stripes)) return;
    foreach (stripes[i]) if (!st_retired[stripes[i]]) missing.push_back(stripes[i]);
    fail($sformatf("%s: after %0d cycles, %s", step, limit, missing_text(missing)));
    finish_run();
  endtask

  task automatic expect_error_slots();
    for (int word = 0; word < 8; word++) apb_expect(ERROR_SLOT0 + 12'(4 * word), 0, $sformatf("ERROR_SLOT%0d", word));
  endtask

  // ---------------------------------------------------------------------
  // Run: a SEAL waits while the host completion queue holds the stripe table

  task automatic run_seal_wait();
    int x [3];
    int w;
    int singles [6];
    int retiring[$];
    int again[$];
    int taken;
    longint start;
    longint last;
    logic [31:0] value;

    cycle_limit = 30000;
    power_on();
    set_width(2);

    // three K = 2 stripes with index 1 alone, completions held
    for (int n = 0; n < 3; n++) begin
      x[n] = new_stripe(8'h21 * (n + 1), 2, $sformatf("X%0d", n));
      st_hold[x[n]] = 1'b1;
      queue_fragment(x[n], 1);
    end
    wait_stream_idle("X0 to X2, index 1");
    set_width(12);
    w = new_stripe(8'hC4, 12, "W");
    st_hold[w] = 1'b1;
    queue_fragment(w, 11);
    wait_stream_idle("W, index 11");

    // six K = 1 stripes fill the host completion queue
    host_open = 1'b0;
    set_width(1);
    for (int n = 0; n < 6; n++) begin
      singles[n] = new_stripe(8'hE0 + n, 1, $sformatf("S%0d", n));
      queue_fragment(singles[n], 0);
    end
    wait_stream_idle("six K = 1 stripes");
    start = cycle;
    while (cycle - start < 2000 && !(p_q.size() == 0 && q_q.size() == 0 && released_due() == 0 && !tc_busy ||
                                     tcpl_valid && !tcpl_ready && cycle - cpl_last > 64))
      @(posedge clk);
    cycles(32);
    taken = 0;
    foreach (singles[n]) taken += st_cpl_done[singles[n]];
    $display("host completion port held: %0d of 18 completions of the K = 1 stripes taken, hcpl_valid %b, %0d host completions so far",
             taken, hcpl_valid, host_count);
    if (!hcpl_valid) fail("no host completion waits at the port with hcpl_ready low");

    // three SEALs back to back, each followed by a plain fragment of W
    start = cycle;
    queue_fragment(x[0], 0);
    queue_fragment(w, 0);
    queue_fragment(x[1], 0);
    queue_fragment(w, 1);
    queue_fragment(x[2], 0);
    queue_fragment(w, 2);
    cycles(300);
    $display("%0d of the 6 fragments taken in the 300 cycles with hcpl_ready low, %0d host completions so far", fragments_taken - 10, host_count);

    // host port open, every completion returned
    host_open = 1'b1;
    foreach (x[n]) st_hold[x[n]] = 1'b0;
    st_hold[w] = 1'b0;
    foreach (x[n]) retiring.push_back(x[n]);
    foreach (singles[n]) retiring.push_back(singles[n]);
    wait_retired("after hcpl_ready rose", retiring, 3000);

    // W has 4 of its 12 fragments, so a host completion for its slot fails at the port.
    cycles(200);
    foreach (x[n])
      $display("%s retired in cycle %0d with P and Q sent", st_name[x[n]], st_retire_cycle[x[n]]);
    apb_expect(HCPL_COUNT, 9, "HCPL_COUNT");
    apb_expect(ERRORED_COUNT, 0, "ERRORED_COUNT");
    apb_expect(BAD_FRAGMENT_COUNT, 0, "BAD_FRAGMENT_COUNT");
    apb_expect(UNKNOWN_TAG_COUNT, 0, "UNKNOWN_TAG_COUNT");
    expect_error_slots();

    // New stripes in the slots of X2, X0 and X1. The first stays alone, with its
    // completions spaced, so its host completion is timed against its last one.
    set_width(2);
    again.push_back(new_stripe(st_slot[x[2]], 2, "X2 again"));
    queue_fragment(again[0], 1);
    queue_fragment(again[0], 0);
    cpl_spacing = 12;
    wait_retired("new stripe in the slot of X2", again, 3000);
    last = st_retire_cycle[again[0]] - st_last_cpl[again[0]];
    $display("host completion of X2 again taken %0d cycles after its last target completion", last);
    if (last > 6) fail($sformatf("host completion of X2 again came %0d cycles after its last target completion, more than 6", last));
    cpl_spacing = 0;
    again.push_back(new_stripe(st_slot[x[0]], 2, "X0 again"));
    again.push_back(new_stripe(st_slot[x[1]], 2, "X1 again"));
    queue_fragment(again[1], 0);
    queue_fragment(again[2], 1);
    queue_fragment(again[1], 1);
    queue_fragment(again[2], 0);
    wait_retired("new stripes in the slots of X0 and X1", again, 3000);
    apb_expect(HCPL_COUNT, 12, "HCPL_COUNT");
    apb_expect(ERRORED_COUNT, 0, "ERRORED_COUNT");
    apb_expect(BAD_FRAGMENT_COUNT, 0, "BAD_FRAGMENT_COUNT");
    apb_access(1'b0, SPILL_COUNT, 32'd0, value);
    if (value != 0) fail($sformatf("SPILL_COUNT reads %0d with at most four stripes open", value));
    if (host_count != 12) fail($sformatf("%0d host completions, expected 12", host_count));
  endtask

  // ---------------------------------------------------------------------
  // Run: random stripes with hcpl_ready held low for long stretches

  bit host_toggling = 1'b0;

  task automatic host_toggler();
    while (host_toggling) begin
      host_open = 1'b0;
      cycles(pick(150, 700));
      host_open = 1'b1;
      cycles(pick(20, 250));
    end
    host_open = 1'b1;
  endtask

  // Stripes with fragments held back stay open and keep their slots, so they are
  // limited to leave slots of the pool free for new stripes.
  function automatic int open_stripes(ref fragment_t later[$]);
    bit seen [int];
    foreach (later[i]) seen[later[i].stripe] = 1'b1;
    return seen.num();
  endfunction

  task automatic run_seal_wait_random();
    int pool[$];
    int stripes[$];
    int total;
    int epochs;
    fragment_t later[$];
    logic [31:0] spills;
    logic [31:0] refills;

    cycle_limit = 100000;
    total = pick(420, 460);
    cpl_random = 1'b1;
    cpl_rate = 60;
    source_gap = 5;
    sink_rate = 90;

    // a pool of 48 slots, so slots are reused often
    while (pool.size() < 48) begin
      int slot;
      bit taken;
      slot = pick(0, 255);
      taken = 1'b0;
      foreach (pool[i]) if (pool[i] == slot) taken = 1'b1;
      if (!taken) pool.push_back(slot);
    end

    power_on();
    set_width(1);
    host_toggling = 1'b1;
    fork
      host_toggler();
    join_none

    epochs = 0;
    while (st_count < total) begin
      int width;
      int opened;
      bit gather;
      fragment_t epoch[$];
      longint start;

      // Some epochs only open stripes and hold most of them back, so that more
      // stripes are open than there are contexts and spills and refills run.
      // Epochs 2 to 5 always do, which is enough to pass 32 open stripes.
      gather = (epochs >= 2 && epochs < 6) || chance(25);
      width = chance(50) && !gather ? pick(1, 3) : pick(4, 12);
      opened = gather ? pick(8, 12) : width <= 3 ? pick(3, 12) : pick(1, 8);
      wait_stream_idle($sformatf("before epoch %0d", epochs));
      set_width(width);

      // fragments held back from earlier stripes
      for (int i = later.size() - 1; i >= 0; i--) begin
        if (!gather && chance(40)) begin
          epoch.push_back(later[i]);
          later.delete(i);
        end
      end

      // new stripes, each in a slot whose last stripe has retired
      for (int n = 0; n < opened && st_count < total; n++) begin
        int slot;
        int stripe;
        int order[$];
        int keep;
        start = cycle;
        slot = -1;
        while (slot < 0) begin
          int free[$];
          foreach (pool[i]) if (slot_stripe[pool[i]] < 0) free.push_back(pool[i]);
          if (free.size() > 0) slot = free[pick(0, free.size() - 1)];
          else begin
            @(posedge clk);
            if (cycle - start > 4000) begin
              fail($sformatf("no slot of the pool retired within 4000 cycles; %s", waiting_text()));
              finish_run();
            end
          end
        end
        foreach (st_slot[i]) if (i < st_count && st_slot[i] == slot) begin
          slot_reuses++;
          break;
        end
        stripe = new_stripe(slot, width, $sformatf("stripe %0d", st_count));
        stripes.push_back(stripe);
        for (int index = 0; index < width; index++) order.insert(pick(0, order.size()), index);
        keep = (width > 1 && open_stripes(later) < 34 && chance(gather ? 90 : 35)) ? pick(1, width - 1) : width;
        foreach (order[i]) begin
          if (i < keep) epoch.push_back('{stripe: stripe, index: order[i]});
          else later.push_back('{stripe: stripe, index: order[i]});
        end
      end

      // shuffled, so the fragments of several stripes interleave
      for (int i = epoch.size() - 1; i > 0; i--) begin
        fragment_t swap;
        int j;
        j = pick(0, i);
        swap = epoch[i];
        epoch[i] = epoch[j];
        epoch[j] = swap;
      end
      foreach (epoch[i]) queue_fragment(epoch[i].stripe, epoch[i].index);
      epochs++;
    end

    // the rest of every stripe, then the host port opened for good
    wait_stream_idle("last epoch");
    foreach (later[i]) queue_fragment(later[i].stripe, later[i].index);
    wait_stream_idle("held-back fragments");
    host_toggling = 1'b0;
    wait_retired("end of the random traffic", stripes, 4000);
    cycles(100);

    $display("%0d stripes in %0d epochs, %0d slot reuses, at most %0d stripes open with a context, %0d spill writes, %0d refill reads, %0d cycles",
             st_count, epochs, slot_reuses, contexts_peak, write_bursts, read_bursts, cycle);
    if (write_bursts == 0) fail("no spill write, so no stripe was open beyond the contexts");
    if (slot_reuses < 50) fail($sformatf("only %0d slot reuses, too few to show that slots return to idle", slot_reuses));
    if (host_count != st_count) fail($sformatf("%0d host completions for %0d stripes", host_count, st_count));
    apb_expect(HCPL_COUNT, 32'(st_count), "HCPL_COUNT");
    apb_expect(ERRORED_COUNT, 0, "ERRORED_COUNT");
    apb_expect(BAD_FRAGMENT_COUNT, 0, "BAD_FRAGMENT_COUNT");
    apb_expect(UNKNOWN_TAG_COUNT, 0, "UNKNOWN_TAG_COUNT");
    apb_expect(AXI_ERROR_COUNT, 0, "AXI_ERROR_COUNT");
    apb_access(1'b0, SPILL_COUNT, 32'd0, spills);
    apb_access(1'b0, REFILL_COUNT, 32'd0, refills);
    if (spills != refills) fail($sformatf("SPILL_COUNT %0d differs from REFILL_COUNT %0d with every stripe retired", spills, refills));
    if (refills != 32'(read_bursts)) fail($sformatf("REFILL_COUNT %0d differs from the %0d read bursts", refills, read_bursts));
    expect_error_slots();
  endtask

  // ---------------------------------------------------------------------
  // Run: APB accesses at the edges of the core reset

  longint pclk_edge = 0;

  initial forever begin
    @(posedge pclk);
    pclk_edge++;
  end

  // An access whose setup cycle ends at the second pclk edge from now. It gives the
  // number of that edge and the access cycle in which pready was high (0 for none).
  task automatic apb_timed(input bit write, input logic [11:0] address, input logic [31:0] write_data, input int limit,
                           output longint setup_end, output int ended, output logic error, output logic [31:0] read_data);
    pstep();
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    setup_end = pclk_edge + 1;
    pstep();
    apb_penable = 1'b1;
    ended = 0;
    for (int access_cycle = 1; access_cycle <= limit && ended == 0; access_cycle++) begin
      if (apb_pready === 1'b1) ended = access_cycle;
      else pstep();
    end
    error = apb_pslverr;
    read_data = apb_prdata;
    idle_cycles = 0;
    pstep();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = junk[11:0];
    apb_pwdata = junk[63:32];
  endtask

  int probe_tally [6] = '{default: 0};
  int release_tally [6][2] = '{default: '{default: 0}};
  longint fall_edge = 0;
  longint rise_edge = 0;

  function automatic longint later_edge(longint first, longint second);
    return first > second ? first : second;
  endfunction

  task automatic expect_reset_values(input string step);
    logic [11:0] addresses [6] = '{CTRL, COEF0, COEF1, COEF2, SPILL_BASE_LO, SPILL_BASE_HI};
    logic [31:0] expected [6] = '{CTRL_RESET, COEF_RESET[0], COEF_RESET[1], COEF_RESET[2], 32'd0, 32'd0};
    logic [31:0] value;
    foreach (addresses[i]) begin
      apb_access(1'b0, addresses[i], 32'd0, value);
      if (value !== expected[i])
        fail($sformatf("%s: register %h reads %h, expected its reset value %h", step, addresses[i], value, expected[i]));
    end
  endtask

  // One core reset with accesses around it. rst_n falls lead ns before the edge that
  // ends the probe's setup cycle (after it for a negative lead), and rises rise_lead ns
  // before edge edges_low after the first edge that follows the fall.
  task automatic reset_trial(input int number, input realtime lead, input int edges_low, input realtime rise_lead,
                             input int release_edge, input bit probe_write);
    logic [11:0] addresses [6] = '{CTRL, COEF2, SPILL_BASE_LO, COEF0, STATUS, COEF1};
    logic [31:0] expected [6] = '{CTRL_RESET, COEF_RESET[2], 32'd0, COEF_RESET[0], 32'd0, COEF_RESET[1]};
    string trial;
    string side;
    string probe;
    int steps;
    realtime fall_delay;
    realtime low_ns;
    longint planned_rise;
    longint target;
    longint setup_end;
    int ended;
    int first;
    int last;
    int reads;
    int clean_after;
    bit placed;
    logic error;
    logic [31:0] value;
    logic [31:0] status;

    side = "before";
    if (lead < 0.0) side = "after";
    probe = "read";
    if (probe_write) probe = "write";
    trial = $sformatf("trial %0d (rst_n falls %0.1f ns %s the edge that ends the probe's setup cycle)", number,
                      lead < 0.0 ? -lead : lead, side);

    // registers away from their reset values
    apb_write(CTRL, 32'(((number % 11) + 1) << 4));
    apb_write(COEF2, {8'(number), 24'h5A_C3_96});
    apb_write(SPILL_BASE_LO, SPILL_BASE[31:0]);

    // rst_n timing from the edge just taken
    @(posedge pclk);
    steps = lead > 0.0 ? int'($floor(lead / PCLK_NS)) + 2 : 2;
    fall_delay = steps * PCLK_NS - lead;
    low_ns = edges_low * PCLK_NS + (PCLK_NS * ($floor(fall_delay / PCLK_NS) + 1.0) - fall_delay) - rise_lead;
    if (low_ns < RESET_NS) begin
      fail($sformatf("bench: %s holds rst_n low for only %0.1f ns", trial, low_ns));
      return;
    end
    fall_edge = 0;
    rise_edge = 0;
    fork
      begin
        #(fall_delay);
        rst_n = 1'b0;
        fall_edge = pclk_edge + 1;
        #(low_ns);
        rst_n = 1'b1;
        rise_edge = pclk_edge + 1;
      end
    join_none

    // probe
    repeat (steps - 2) @(posedge pclk);
    apb_timed(probe_write, CTRL, 32'h0000_0031, 40, setup_end, ended, error, value);
    planned_rise = fall_edge + edges_low;
    first = int'(later_edge(fall_edge + 1, setup_end) + 1 - setup_end);
    last = int'(later_edge(fall_edge + 2, setup_end) + 1 - setup_end);
    if (ended == 0) begin
      fail($sformatf("%s: the probe %s never ends", trial, probe));
      finish_run();
    end
    if (error !== 1'b1 || ended < first || ended > last)
      fail($sformatf("%s: the probe %s ends in access cycle %0d with pslverr %b, expected access cycle %0d%s with pslverr",
                     trial, probe, ended, error, first, last > first ? $sformatf(" or %0d", last) : ""));
    probe_tally[ended < 6 ? ended : 0]++;

    // Reads go on back to back until the rise. One is then placed to end its setup
    // cycle exactly at the trial's edge after the rise, with nothing between.
    target = planned_rise + release_edge - 1;
    placed = 1'b0;
    reads = 0;
    clean_after = 0;
    while (!placed || clean_after < 2) begin
      int slot;
      if (!placed && pclk_edge + 2 < target && (pclk_edge + 2 > planned_rise || pclk_edge + 5 > target))
        repeat (int'(target - pclk_edge - 2)) @(posedge pclk);
      slot = reads % 6;
      apb_timed(1'b0, addresses[slot], 32'd0, 40, setup_end, ended, error, value);
      reads++;
      if (setup_end >= target) placed = 1'b1;
      if (ended == 0) begin
        fail($sformatf("%s: a read of %h whose setup cycle ends at edge %0d after the rise never ends", trial, addresses[slot],
                       setup_end - planned_rise + 1));
        finish_run();
      end
      if (rise_edge != 0 && setup_end >= rise_edge && setup_end < rise_edge + 6)
        release_tally[setup_end - rise_edge][error === 1'b1]++;
      if (rise_edge == 0 || setup_end <= rise_edge) begin
        if (error !== 1'b1 || ended != 1)
          fail($sformatf("%s: a read of %h while the bridge sees the reset ends in access cycle %0d with pslverr %b",
                         trial, addresses[slot], ended, error));
      end else begin
        if (setup_end >= rise_edge + 3) begin
          if (error !== 1'b0) fail($sformatf("%s: a read of %h whose setup cycle ends at edge %0d after the rise ends with pslverr %b",
                                             trial, addresses[slot], setup_end - rise_edge + 1, error));
          clean_after++;
        end
        // The init sweep takes 286 ns, so a read that starts within 150 ns of the rise sees INIT_DONE low.
        if (error === 1'b0 && addresses[slot] == STATUS && setup_end < rise_edge + 15 && value[0] !== 1'b0)
          fail($sformatf("%s: STATUS reads %h %0d pclk edges after the rise, during the init sweep", trial, value,
                         setup_end - rise_edge + 1));
        else if (error === 1'b0 && addresses[slot] != STATUS && value !== expected[slot])
          fail($sformatf("%s: a read of %h after the rise gives %h, expected its reset value %h", trial, addresses[slot],
                         value, expected[slot]));
      end
    end
    if (rise_edge != planned_rise)
      fail($sformatf("bench: %s: rst_n rose before edge %0d after the fall, planned %0d", trial, rise_edge - fall_edge,
                     planned_rise - fall_edge));

    // init sweep done, then the core reset's values
    status = '0;
    for (int polls = 0; polls < 40 && !status[0]; polls++) apb_access(1'b0, STATUS, 32'd0, status);
    if (!status[0]) begin
      fail($sformatf("%s: STATUS.INIT_DONE never reads 1 after the reset", trial));
      finish_run();
    end
    expect_reset_values(trial);
  endtask

  task automatic run_reset_apb_edge();
    realtime in_setup [9] = '{0.3, 0.8, 2.0, 3.5, 5.0, 6.5, 8.0, 9.0, 9.7};
    realtime earlier [12] = '{10.3, 14.0, 19.7, 20.3, 22.0, 25.0, 29.7, 33.0, 47.5, 71.0, 20.05, 39.9};
    realtime in_access [6] = '{-0.4, -2.5, -6.0, -9.6, -13.0, -18.5};
    realtime rise_leads [7] = '{0.3, 2.0, 5.0, 9.0, 9.7, 3.3, 7.1};
    realtime leads[$];
    bit writes[$];

    cycle_limit = 60000;
    power_on();

    // Setup-cycle falls come twice, with a read and with a write probe. A bridge that
    // saw the reset at the first edge after the fall would end these in their first access cycle.
    foreach (in_setup[i]) begin
      leads.push_back(in_setup[i]);
      writes.push_back(1'b0);
    end
    foreach (earlier[i]) begin
      leads.push_back(earlier[i]);
      writes.push_back(i % 3 == 1);
    end
    foreach (in_access[i]) begin
      leads.push_back(in_access[i]);
      writes.push_back(i % 2 == 1);
    end
    foreach (in_setup[i]) begin
      leads.push_back(in_setup[i]);
      writes.push_back(1'b1);
    end

    foreach (leads[i])
      reset_trial(i + 1, leads[i], 5 + (3 * i) % 5, rise_leads[i % 7], 1 + i % 6, writes[i]);

    $display("%0d trials: probes ended in access cycles 1, 2, 3, 4, 5: %0d, %0d, %0d, %0d, %0d", leads.size(),
             probe_tally[1], probe_tally[2], probe_tally[3], probe_tally[4], probe_tally[5]);
    for (int edge_number = 1; edge_number <= 6; edge_number++)
      $display("reads with setup ending at edge %0d after the rise: %0d with pslverr, %0d without", edge_number,
               release_tally[edge_number - 1][1], release_tally[edge_number - 1][0]);
  endtask

  // ---------------------------------------------------------------------

  initial begin
    int seed;
    for (int slot = 0; slot < 256; slot++) begin
      slot_stripe[slot] = -1;
      for (int beat = 0; beat < 8; beat++) memory[slot][beat] = '0;
    end
    for (int tag = 0; tag < 512; tag++) begin
      tag_state[tag] = TAG_FREE;
      tag_stripe[tag] = 0;
      tag_kind[tag] = 0;
    end
    for (int number = 0; number < 7; number++) held[number] = '{valid: 1'b0, ready: 1'b0, payload: '0};
    for (int beat = 0; beat < 8; beat++) w_buffer[beat] = '0;
    for (int stripe = 0; stripe < MAX_STRIPES; stripe++) begin
      st_slot[stripe] = -1;
      st_retired[stripe] = 1'b0;
    end
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) random_state = 32'(seed) * 32'h9E37_79B9 | 32'd1;
    case (test_name)
      "seal_wait": run_seal_wait();
      "seal_wait_random": run_seal_wait_random();
      "reset_apb_edge": run_reset_apb_edge();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    if (source_q.size() != 0 || source_busy || transport_q.size() != 0 || p_q.size() != 0 || q_q.size() != 0)
      fail("the run ends with beats still due");
    if (tags_out != 0) fail($sformatf("the run ends with %0d tags still out", tags_out));
    $display("%0d stripes, %0d host completions, %0d tags still out", st_count, host_count, tags_out);
    finish_run();
  end

endmodule
