// Stream testbench of wcc: paced drain after a refill stop, resets under held sinks, toggling sinks
`timescale 1ns/1ps

module wcc_stream_tb;

  `include "wcc_stream_plan.svh"

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] SPILL_BASE_LO = 12'h008;
  localparam logic [11:0] SPILL_BASE_HI = 12'h00C;
  localparam logic [11:0] HCPL_COUNT = 12'h020;
  localparam logic [11:0] SPILL_COUNT = 12'h030;
  localparam logic [11:0] REFILL_COUNT = 12'h034;
  localparam logic [11:0] AXI_ERROR_COUNT = 12'h038;
  localparam logic [39:0] SPILL_BASE = 40'h21_8765_4300;
  localparam logic [7:0] COEF [12] = '{8'h01, 8'h02, 8'h04, 8'h08, 8'h10, 8'h20, 8'h40, 8'h80,
                                      8'h1D, 8'h3A, 8'h74, 8'hE8};
  localparam int MAX_STRIPES = 512;
  localparam realtime RESET_NS = 40.0;
  localparam realtime PCLK_NS = 10.0;

  // 218 Gb/s port against one 256-bit beat per cycle (the specification, Line rate)
  localparam real SOURCE_GBPS = 218.0;
  localparam real BACKLOG_PER_STOP = 0.9452;
  localparam real DRAIN_PER_STOP = 17.26;
  // The backlog is counted in whole beats while the credit keeps a fraction, so the last beat of the backlog
  // can take up to 1 / 0.0548 = 18.3 cycles longer to drain than the ideal figure.
  localparam int DRAIN_ALLOWANCE = 19;
  localparam int BACKLOG_ALLOWANCE = 2;

  // clocks and resets
  real period_ns;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  // Both resets fall just after time 0, so that the synchronizers see an edge and reset at once from any start.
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

  string test_name;
  int fail_count = 0;
  bit finished = 1'b0;
  longint cycle = 0;
  longint idle_cycles = 0;
  longint cycle_limit = 40000;
  int watchdog_limit = 3000;
  bit checks_on = 1'b0;

  function automatic void finish_run();
    if (finished) return;
    finished = 1'b1;
    $display("FIGURE stream_cycles %0d", cycle);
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
    if (!$value$plusargs("test=%s", test_name)) test_name = "drain";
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

  always @(posedge clk) cycle <= cycle + 1;

  // ---------------------------------------------------------------------
  // Random draws, repeatable from +seed

  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [31:0] random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // ---------------------------------------------------------------------
  // Fragment data

  function automatic logic [63:0] mix64(logic [63:0] x);
    logic [63:0] z;
    z = x + 64'h9E3779B97F4A7C15;
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [255:0] seed_beat(logic [31:0] seed, int beat);
    logic [255:0] value;
    logic [63:0] base;
    base = {28'd0, seed, 4'd0};
    for (int word = 0; word < 4; word++) value[64 * word +: 64] = mix64(base + 64'(beat * 4 + word));
    return value;
  endfunction

  // Traffic sent before a reset carries 16'hDEAD in every 32-bit word, so a stale beat shows at once.
  function automatic logic [255:0] marker_beat(logic [7:0] slot, logic [3:0] index, int beat);
    return {8{16'hDEAD, slot, index, 4'(beat)}};
  endfunction

  function automatic bit is_marker(logic [255:0] data);
    return data[31:16] == 16'hDEAD && data[255:240] == 16'hDEAD;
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
  // Stripes of the current core epoch

  int st_count = 0;
  int st_slot [MAX_STRIPES];
  int st_width [MAX_STRIPES];
  int st_plan [MAX_STRIPES];
  logic [11:0] st_arrived [MAX_STRIPES];
  bit st_finished [MAX_STRIPES];
  bit st_host_done [MAX_STRIPES];
  int st_cpl_done [MAX_STRIPES];
  longint st_last_beat [MAX_STRIPES];
  logic [255:0] st_p [MAX_STRIPES][4];
  logic [255:0] st_q [MAX_STRIPES][4];
  int slot_stripe [256];
  int finished_stripes = 0;
  int host_done_stripes = 0;

  function automatic int new_stripe(int slot, int width, int plan);
    int stripe;
    if (slot_stripe[slot] >= 0) begin
      fail($sformatf("bench: slot %0d already holds stripe %0d", slot, slot_stripe[slot]));
      return slot_stripe[slot];
    end
    stripe = st_count++;
    st_slot[stripe] = slot;
    st_width[stripe] = width;
    st_plan[stripe] = plan;
    st_arrived[stripe] = '0;
    st_finished[stripe] = 1'b0;
    st_host_done[stripe] = 1'b0;
    st_cpl_done[stripe] = 0;
    st_last_beat[stripe] = -100;
    for (int beat = 0; beat < 4; beat++) begin
      st_p[stripe][beat] = '0;
      st_q[stripe][beat] = '0;
    end
    slot_stripe[slot] = stripe;
    return stripe;
  endfunction

  // ---------------------------------------------------------------------
  // Fragment source

  typedef struct {
    int stripe;
    int index;
    bit trigger;
  } fragment_t;

  fragment_t source_q[$];
  bit source_busy = 1'b0;
  fragment_t source_cur;
  int source_beat = 0;
  bit paced = 1'b0;
  real source_gbps = SOURCE_GBPS;
  real credit = 0.0;
  int backlog = 0;

  function automatic logic [255:0] fragment_beat(int stripe, int index, int beat);
    if (st_plan[stripe] >= 0) return seed_beat(PLAN_SEED[12 * st_plan[stripe] + index], beat);
    return marker_beat(8'(st_slot[stripe]), 4'(index), beat);
  endfunction

  function automatic void queue_fragment(int stripe, int index, bit trigger = 1'b0);
    fragment_t entry;
    entry.stripe = stripe;
    entry.index = index;
    entry.trigger = trigger;
    source_q.push_back(entry);
  endfunction

  function automatic int source_beats_left();
    return 4 * source_q.size() + (source_busy ? 4 - source_beat : 0);
  endfunction

  // ---------------------------------------------------------------------
  // Expected output streams

  typedef struct {
    int stripe;
    logic [255:0] data;
    logic [7:0] slot;
    logic [3:0] index;
    logic last;
  } beat_t;

  typedef struct {
    int stripe;
    logic [255:0] data [4];
  } segment_t;

  beat_t transport_q[$];
  segment_t p_q[$];
  segment_t q_q[$];
  int out_beat = 0;
  int p_beat = 0;
  int q_beat = 0;
  logic [8:0] out_tag;
  logic [8:0] p_tag;
  logic [8:0] q_tag;
  bit tag_busy [512];
  int tags_out = 0;
  int host_seq = 0;
  longint beats_checked = 0;

  typedef struct {
    logic [8:0] tag;
    int stripe;
    longint due;
  } completion_t;

  completion_t completion_q[$];
  int completion_latency = 12;
  bit completion_pause = 1'b0;
  bit free_completions = 1'b0;

  // ---------------------------------------------------------------------
  // Sink ready policies

  typedef enum int {READY_ALWAYS, READY_LOW, READY_TOGGLE, READY_RANDOM} ready_mode_t;
  localparam int SINKS = 5;
  localparam int SINK_OUT = 0;
  localparam int SINK_P = 1;
  localparam int SINK_Q = 2;
  localparam int SINK_W = 3;
  localparam int SINK_HOST = 4;
  string sink_names [SINKS] = '{"frag_out", "par_p", "par_q", "axi_w", "hcpl"};
  ready_mode_t sink_mode [SINKS] = '{READY_ALWAYS, READY_ALWAYS, READY_ALWAYS, READY_ALWAYS, READY_ALWAYS};
  bit sink_state [SINKS] = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b0};

  function automatic bit sink_next(int sink);
    case (sink_mode[sink])
      READY_ALWAYS: sink_state[sink] = 1'b1;
      READY_LOW: sink_state[sink] = 1'b0;
      READY_TOGGLE: sink_state[sink] = !sink_state[sink];
      default: sink_state[sink] = random_next() % 2 == 0;
    endcase
    return sink_state[sink];
  endfunction

  // ---------------------------------------------------------------------
  // AXI4 slave with a memory of the spill area

  int read_latency = 4;
  int write_latency = 4;
  bit bad_first_read = 1'b0;
  logic [255:0] memory [256][8];
  bit spilled [256];
  bit repeat_due [256];

  bit aw_open = 1'b0;
  int aw_slot = 0;
  int w_count = 0;
  bit w_checked = 1'b1;
  logic [255:0] w_expect [8];
  logic [255:0] w_buffer [8];
  bit b_wait = 1'b0;
  longint b_due = 0;
  int write_bursts = 0;
  int unchecked_bursts = 0;

  bit ar_open = 1'b0;
  int ar_slot = 0;
  bit r_bad = 1'b0;
  int r_count = 0;
  longint r_first = 0;
  int read_bursts = 0;
  int bad_read_bursts = 0;

  function automatic bit slot_held(int slot);
    return (aw_open || b_wait) && aw_slot == slot;
  endfunction

  // ---------------------------------------------------------------------
  // Paced stop and drain measurement

  bit measuring = 1'b0;
  bit armed = 1'b0;
  bit drained = 1'b0;
  int stop_cycles = 0;
  int other_stops = 0;
  longint first_stop = -1;
  longint last_stop = -1;
  int baseline = 0;
  int backlog_before = 0;
  int peak_backlog = 0;
  longint drain_end = -1;
  int longest_stop = 0;
  int stop_run = 0;

  // ---------------------------------------------------------------------
  // Values for the inputs, taken at the next edge

  logic next_frag_valid = 1'b0;
  logic [255:0] next_frag_data = '0;
  logic [7:0] next_frag_slot = '0;
  logic [3:0] next_frag_index = '0;
  logic next_frag_last = 1'b0;
  logic next_sink [SINKS] = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
  logic next_awready = 1'b0;
  logic next_bvalid = 1'b0;
  logic next_arready = 1'b0;
  logic next_rvalid = 1'b0;
  logic [255:0] next_rdata = '0;
  logic [1:0] next_rresp = '0;
  logic next_rlast = 1'b0;
  logic next_tcpl_valid = 1'b0;
  logic [63:0] next_tcpl_data = '0;
  logic [63:0] junk = 64'h0123_4567_89AB_CDEF;

  // ---------------------------------------------------------------------
  // Monitors, in the last tenth of every clk cycle, when the pins hold what the next edge will take

  typedef struct {
    logic valid;
    logic ready;
    logic [303:0] payload;
  } held_t;

  held_t held [7];
  string held_names [7] = '{"frag_out", "par_p", "par_q", "axi_aw", "axi_w", "axi_ar", "hcpl"};
  bit core_window = 1'b0;
  bit core_quiet = 1'b0;
  bit apb_window = 1'b0;
  bit core_reset_seen = 1'b0;

  function automatic void hold_check(int number, logic valid, logic ready, logic [303:0] payload);
    if (checks_on && !core_window && !core_quiet && rst_n && held[number].valid === 1'b1 && held[number].ready !== 1'b1) begin
      if (valid !== 1'b1) fail($sformatf("%s valid fell before its beat was taken", held_names[number]));
      else if (payload !== held[number].payload) fail($sformatf("%s payload changed while valid waited for ready", held_names[number]));
    end
    held[number].valid = valid;
    held[number].ready = ready;
    held[number].payload = payload;
  endfunction

  function automatic string stale_note(logic [255:0] data);
    return (core_reset_seen && is_marker(data)) ? " (a beat from before the core reset)" : "";
  endfunction

  function automatic void input_beat();
    int stripe;
    int index;
    stripe = source_cur.stripe;
    index = source_cur.index;
    if (source_beat == 0 && source_cur.trigger) armed = 1'b1;
    transport_q.push_back('{stripe: stripe, data: frag_in_data, slot: frag_in_slot, index: frag_in_index, last: frag_in_last});
    st_p[stripe][source_beat] ^= frag_in_data;
    st_q[stripe][source_beat] ^= gf_scale(COEF[index], frag_in_data);
    st_last_beat[stripe] = cycle;
    if (source_beat == 0) st_arrived[stripe][index] = 1'b1;
    if (source_beat == 3) begin
      source_busy = 1'b0;
      if ($countones(st_arrived[stripe]) == st_width[stripe]) stripe_finished(stripe);
    end
    source_beat++;
  endfunction

  function automatic void stripe_finished(int stripe);
    segment_t p;
    segment_t q;
    int plan;
    plan = st_plan[stripe];
    st_finished[stripe] = 1'b1;
    finished_stripes++;
    p.stripe = stripe;
    q.stripe = stripe;
    for (int beat = 0; beat < 4; beat++) begin
      p.data[beat] = plan >= 0 ? PLAN_P[4 * plan + beat] : st_p[stripe][beat];
      q.data[beat] = plan >= 0 ? PLAN_Q[4 * plan + beat] : st_q[stripe][beat];
      if (plan >= 0 && (st_p[stripe][beat] !== p.data[beat] || st_q[stripe][beat] !== q.data[beat]))
        fail($sformatf("bench: own parity of slot %0d beat %0d differs from the reference model", st_slot[stripe], beat));
    end
    p_q.push_back(p);
    q_q.push_back(q);
  endfunction

  function automatic void tag_first(string stream, logic [8:0] tag);
    if ($isunknown(tag)) fail($sformatf("%s tag is unknown", stream));
    else if (tag_busy[tag]) fail($sformatf("%s tag %0d is still outstanding", stream, tag));
    else begin
      tag_busy[tag] = 1'b1;
      tags_out++;
    end
  endfunction

  function automatic void completion_due(logic [8:0] tag, int stripe);
    completion_q.push_back('{tag: tag, stripe: stripe, due: cycle + longint'(completion_latency)});
  endfunction

  function automatic void transport_beat();
    beat_t expected;
    beats_checked++;
    if (transport_q.size() == 0) begin
      fail($sformatf("frag_out shows slot %0d index %0d with no beat sent%s", frag_out_slot, frag_out_index, stale_note(frag_out_data)));
      return;
    end
    expected = transport_q.pop_front();
    if (frag_out_data !== expected.data || frag_out_slot !== expected.slot || frag_out_index !== expected.index ||
        frag_out_last !== expected.last)
      fail($sformatf("frag_out beat %0d of slot %0d index %0d differs: slot %0d index %0d last %b%s",
                     out_beat, expected.slot, expected.index, frag_out_slot, frag_out_index, frag_out_last,
                     stale_note(frag_out_data)));
    if (out_beat == 0) begin
      out_tag = frag_out_tag;
      tag_first("frag_out", frag_out_tag);
    end else if (frag_out_tag !== out_tag) fail($sformatf("frag_out tag changes within a fragment (%0d, then %0d)", out_tag, frag_out_tag));
    if (out_beat == 3) completion_due(out_tag, expected.stripe);
    out_beat = (out_beat + 1) % 4;
  endfunction

  function automatic void parity_beat(string stream, ref segment_t queue[$], ref int beat, ref logic [8:0] tag,
                                      input logic [255:0] data, input logic [7:0] slot, input logic last,
                                      input logic [8:0] out_tag_now);
    beats_checked++;
    if (queue.size() == 0) begin
      fail($sformatf("%s shows slot %0d with no segment due%s", stream, slot, stale_note(data)));
      return;
    end
    if (data !== queue[0].data[beat] || slot !== 8'(st_slot[queue[0].stripe]) || last !== (beat == 3))
      fail($sformatf("%s beat %0d of slot %0d differs: slot %0d last %b%s", stream, beat, st_slot[queue[0].stripe],
                     slot, last, stale_note(data)));
    if (beat == 0) begin
      tag = out_tag_now;
      tag_first(stream, out_tag_now);
    end else if (out_tag_now !== tag) fail($sformatf("%s tag changes within a segment", stream));
    if (beat == 3) begin
      completion_due(tag, queue[0].stripe);
      void'(queue.pop_front());
    end
    beat = (beat + 1) % 4;
  endfunction

  function automatic void host_beat();
    int slot;
    int stripe;
    beats_checked++;
    slot = hcpl_data[7:0];
    stripe = slot_stripe[slot];
    if (stripe < 0) fail($sformatf("hcpl for slot %0d, which holds no stripe", slot));
    else if (!st_finished[stripe] || st_cpl_done[stripe] != st_width[stripe] + 2)
      fail($sformatf("hcpl for slot %0d before its stripe has completed (%0d of %0d completions)", slot,
                     st_cpl_done[stripe], st_width[stripe] + 2));
    else if (hcpl_data[11:8] !== 4'(st_width[stripe]) || hcpl_data[31:12] !== 20'(host_seq))
      fail($sformatf("hcpl for slot %0d carries K %0d and sequence %0d, expected %0d and %0d", slot,
                     hcpl_data[11:8], hcpl_data[31:12], st_width[stripe], host_seq));
    else begin
      st_host_done[stripe] = 1'b1;
      host_done_stripes++;
      slot_stripe[slot] = -1;
    end
    host_seq++;
  endfunction

  function automatic void write_address();
    int stripe;
    aw_slot = int'((axi_awaddr - SPILL_BASE) >> 8) % 256;
    if (axi_awaddr !== SPILL_BASE + 40'(256 * aw_slot) || axi_awlen !== 8'd7)
      fail($sformatf("AW address %h length %0d is not a slot of the spill area", axi_awaddr, axi_awlen));
    stripe = slot_stripe[aw_slot];
    aw_open = 1'b1;
    w_count = 0;
    w_checked = 1'b1;
    if (stripe < 0) begin
      fail($sformatf("spill write of slot %0d, which holds no open stripe", aw_slot));
      return;
    end
    // A fragment taken just before the spill may cancel it, and a cancelled burst may carry a mix of parity.
    w_checked = cycle - st_last_beat[stripe] > 16;
    for (int beat = 0; beat < 4; beat++) begin
      w_expect[2 * beat] = st_p[stripe][beat];
      w_expect[2 * beat + 1] = st_q[stripe][beat];
    end
  endfunction

  function automatic void write_beat();
    beats_checked++;
    if (!aw_open || w_count >= 8) begin
      fail("axi_w beat outside a write burst");
      return;
    end
    if (axi_wlast !== (w_count == 7)) fail($sformatf("axi_wlast is %b on beat %0d", axi_wlast, w_count));
    if (w_checked && axi_wdata !== w_expect[w_count])
      fail($sformatf("axi_w beat %0d of slot %0d differs from the stripe's parity%s", w_count, aw_slot,
                     stale_note(axi_wdata)));
    else if (core_reset_seen && is_marker(axi_wdata)) fail("axi_w shows a beat from before the core reset");
    w_buffer[w_count] = axi_wdata;
    w_count++;
    if (w_count == 8) begin
      aw_open = 1'b0;
      b_wait = 1'b1;
      b_due = cycle + longint'(write_latency);
      write_bursts++;
      if (!w_checked) begin
        unchecked_bursts++;
        $display("note: the spill write of slot %0d follows a fragment of its stripe by at most 16 cycles, so its data is not compared", aw_slot);
      end
    end
  endfunction

  function automatic void read_address();
    int slot;
    slot = int'((axi_araddr - SPILL_BASE) >> 8) % 256;
    if (ar_open) fail("a second read burst opens while one is open");
    if (axi_araddr !== SPILL_BASE + 40'(256 * slot) || axi_arlen !== 8'd7)
      fail($sformatf("AR address %h length %0d is not a slot of the spill area", axi_araddr, axi_arlen));
    if (!spilled[slot]) fail($sformatf("refill read of slot %0d, which was never spilled", slot));
    ar_open = 1'b1;
    ar_slot = slot;
    r_count = 0;
    r_bad = bad_first_read && !repeat_due[slot];
    repeat_due[slot] = r_bad;
    r_first = cycle + 1 + longint'(read_latency);
    completion_pause = 1'b0;
    read_bursts++;
    if (r_bad) bad_read_bursts++;
  endfunction

  function automatic void monitor();
    bit transfer;
    bit take;
    transfer = 1'b0;

    // input beat and the paced source
    take = frag_in_valid === 1'b1 && frag_in_ready === 1'b1;
    if (take) begin
      input_beat();
      transfer = 1'b1;
      if (paced) backlog--;
    end
    if (measuring) begin
      if (frag_in_valid === 1'b1 && !take) begin
        if (!armed || drained) other_stops++;
        else begin
          if (first_stop < 0) begin
            first_stop = cycle;
            baseline = backlog_before;
          end
          last_stop = cycle;
          stop_cycles++;
          stop_run++;
          if (stop_run > longest_stop) longest_stop = stop_run;
        end
      end else stop_run = 0;
      if (armed && first_stop >= 0 && !drained && cycle > last_stop && backlog <= baseline) begin
        drained = 1'b1;
        drain_end = cycle;
      end
      backlog_before = backlog;
    end

    // output streams
    hold_check(0, frag_out_valid, frag_out_ready, {frag_out_data, frag_out_slot, frag_out_index, frag_out_last, frag_out_tag, 26'd0});
    hold_check(1, par_p_valid, par_p_ready, {par_p_data, par_p_slot, par_p_last, par_p_tag, 30'd0});
    hold_check(2, par_q_valid, par_q_ready, {par_q_data, par_q_slot, par_q_last, par_q_tag, 30'd0});
    hold_check(3, axi_awvalid, axi_awready, {axi_awaddr, axi_awlen, 256'd0});
    hold_check(4, axi_wvalid, axi_wready, {axi_wdata, axi_wlast, 47'd0});
    hold_check(5, axi_arvalid, axi_arready, {axi_araddr, axi_arlen, 256'd0});
    hold_check(6, hcpl_valid, hcpl_ready, {hcpl_data, 272'd0});
    if (!checks_on || !rst_n) return;

    if (frag_out_valid === 1'b1 && frag_out_ready) begin
      transport_beat();
      transfer = 1'b1;
    end
    if (par_p_valid === 1'b1 && par_p_ready) begin
      parity_beat("par_p", p_q, p_beat, p_tag, par_p_data, par_p_slot, par_p_last, par_p_tag);
      transfer = 1'b1;
    end
    if (par_q_valid === 1'b1 && par_q_ready) begin
      parity_beat("par_q", q_q, q_beat, q_tag, par_q_data, par_q_slot, par_q_last, par_q_tag);
      transfer = 1'b1;
    end
    if (hcpl_valid === 1'b1 && hcpl_ready) begin
      host_beat();
      transfer = 1'b1;
    end

    // target completions
    if (tcpl_valid && tcpl_ready === 1'b1 && completion_q.size() != 0) begin
      completion_t done;
      done = completion_q.pop_front();
      tag_busy[done.tag] = 1'b0;
      tags_out--;
      st_cpl_done[done.stripe]++;
      transfer = 1'b1;
    end

    // AXI4 slave
    if (axi_awvalid === 1'b1 && axi_awready) begin
      write_address();
      transfer = 1'b1;
    end
    if (axi_wvalid === 1'b1 && axi_wready) begin
      write_beat();
      transfer = 1'b1;
    end
    if (axi_bvalid && axi_bready === 1'b1) begin
      b_wait = 1'b0;
      spilled[aw_slot] = 1'b1;
      for (int beat = 0; beat < 8; beat++) memory[aw_slot][beat] = w_buffer[beat];
      transfer = 1'b1;
    end
    if (axi_arvalid === 1'b1 && axi_arready) begin
      read_address();
      transfer = 1'b1;
    end
    if (axi_rvalid && axi_rready === 1'b1) begin
      r_count++;
      if (r_count == 8) begin
        ar_open = 1'b0;
        if (!r_bad) spilled[ar_slot] = 1'b0;
      end
      transfer = 1'b1;
    end

    if (transfer) idle_cycles = 0;
  endfunction

  // Values planned here reach the pins after the coming edge, so the design takes them at the one after.
  function automatic void plan_inputs();
    longint edge_next;
    edge_next = cycle + 2;
    junk = mix64(junk);

    // fragment source
    if (!source_busy && rst_n) begin
      foreach (source_q[i]) begin
        if (!slot_held(st_slot[source_q[i].stripe])) begin
          source_cur = source_q[i];
          source_q.delete(i);
          source_busy = 1'b1;
          source_beat = 0;
          // Length of the stop takes the stripe-table port to be free, so no completion meets the LOAD.
          if (source_cur.trigger && !free_completions) completion_pause = 1'b1;
          break;
        end
      end
    end
    if (paced && backlog < source_beats_left()) begin
      credit += source_gbps / 256.0 * period_ns;
      if (credit >= 1.0) begin
        credit -= 1.0;
        backlog++;
      end
    end
    if (measuring && backlog > peak_backlog) peak_backlog = backlog;
    next_frag_valid = source_busy && (!paced || backlog > 0);
    if (next_frag_valid) begin
      next_frag_data = fragment_beat(source_cur.stripe, source_cur.index, source_beat);
      next_frag_slot = 8'(st_slot[source_cur.stripe]);
      next_frag_index = 4'(source_cur.index);
      next_frag_last = source_beat == 3;
    end else begin
      next_frag_data = {4{junk}};
      next_frag_slot = junk[7:0];
      next_frag_index = junk[11:8];
      next_frag_last = junk[12];
    end

    // sinks, with wready only inside a write burst
    for (int sink = 0; sink < SINKS; sink++) next_sink[sink] = sink_next(sink);
    next_sink[SINK_W] = next_sink[SINK_W] && aw_open;

    // AXI4 slave
    next_awready = !aw_open && !b_wait && rst_n;
    next_bvalid = b_wait && edge_next >= b_due;
    next_arready = !ar_open && rst_n;
    next_rvalid = ar_open && edge_next >= r_first && r_count < 8;
    if (next_rvalid) begin
      next_rdata = r_bad ? {4{junk}} : memory[ar_slot][r_count];
      next_rresp = r_bad ? 2'b10 : 2'b00;
      next_rlast = r_count == 7;
    end else begin
      next_rdata = {4{junk}};
      next_rresp = junk[1:0];
      next_rlast = junk[2];
    end

    // target
    next_tcpl_valid = completion_q.size() != 0 && completion_q[0].due <= edge_next && !completion_pause && rst_n;
    next_tcpl_data = next_tcpl_valid ? {32'd0, 16'd0, 7'd0, completion_q[0].tag} : {junk[31:0], junk};
  endfunction

  initial begin
    forever begin
      @(negedge clk);
      #(0.4 * period_ns);
      monitor();
      plan_inputs();
      idle_cycles++;
      if (checks_on && idle_cycles > watchdog_limit) begin
        fail($sformatf("watchdog: no transfer on any port for %0d cycles", watchdog_limit));
        finish_run();
      end
      if (cycle > cycle_limit) begin
        fail($sformatf("run limit of %0d cycles reached", cycle_limit));
        finish_run();
      end
    end
  end

  // Inputs change a fifth of a period after the edge.
  always @(posedge clk) begin
    #(0.2 * period_ns);
    frag_in_valid <= next_frag_valid;
    frag_in_data <= next_frag_data;
    frag_in_slot <= next_frag_slot;
    frag_in_index <= next_frag_index;
    frag_in_last <= next_frag_last;
    frag_out_ready <= next_sink[SINK_OUT];
    par_p_ready <= next_sink[SINK_P];
    par_q_ready <= next_sink[SINK_Q];
    axi_wready <= next_sink[SINK_W];
    hcpl_ready <= next_sink[SINK_HOST];
    axi_awready <= next_awready;
    axi_bvalid <= next_bvalid;
    axi_bresp <= next_bvalid ? 2'b00 : junk[5:4];
    axi_arready <= next_arready;
    axi_rvalid <= next_rvalid;
    axi_rdata <= next_rdata;
    axi_rresp <= next_rresp;
    axi_rlast <= next_rlast;
    tcpl_valid <= next_tcpl_valid;
    tcpl_data <= next_tcpl_data;
  end

  // ---------------------------------------------------------------------
  // Valid outputs between edges, during and after a reset

  typedef struct {
    string name;
    realtime at;
  } rise_t;

  rise_t rises[$];

  function automatic void valid_event(string name, logic value);
    if (core_window && value !== 1'b0) rises.push_back('{name: name, at: $realtime});
    else if (core_quiet && value !== 1'b0) fail($sformatf("%s rises after the core reset with nothing sent", name));
    if (apb_window) rises.push_back('{name: name, at: $realtime});
  endfunction

  always @(frag_out_valid) valid_event("frag_out_valid", frag_out_valid);
  always @(par_p_valid) valid_event("par_p_valid", par_p_valid);
  always @(par_q_valid) valid_event("par_q_valid", par_q_valid);
  always @(axi_awvalid) valid_event("axi_awvalid", axi_awvalid);
  always @(axi_wvalid) valid_event("axi_wvalid", axi_wvalid);
  always @(axi_arvalid) valid_event("axi_arvalid", axi_arvalid);
  always @(hcpl_valid) valid_event("hcpl_valid", hcpl_valid);

  always @(apb_pready or presetn)
    if (checks_on && presetn === 1'b0 && apb_pready !== 1'b0) fail("apb_pready is not low while presetn is low");

  // ---------------------------------------------------------------------
  // APB master

  task automatic pstep();
    @(posedge pclk);
    #2.0;
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data);
    int waits;
    pstep();
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    pstep();
    apb_penable = 1'b1;
    waits = 0;
    while (apb_pready !== 1'b1 && waits < 200) begin
      pstep();
      waits++;
    end
    read_data = apb_prdata;
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0)
      fail($sformatf("APB access to %h (write %b) ends with pready %b pslverr %b", address, write, apb_pready, apb_pslverr));
    idle_cycles = 0;
    pstep();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = junk[11:0];
    apb_pwdata = junk[63:32];
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    apb_access(1'b1, address, data, ignored);
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    apb_access(1'b0, address, 32'd0, value);
    if (value !== expected) fail($sformatf("%s reads %0d, expected %0d", name, value, expected));
    else $display("%s reads %0d", name, value);
  endtask

  task automatic wait_init();
    logic [31:0] status;
    status = '0;
    for (int polls = 0; polls < 40 && status[0] !== 1'b1; polls++) apb_access(1'b0, STATUS, 32'd0, status);
    if (status[0] !== 1'b1) fail("STATUS.INIT_DONE never reads 1 after the core reset");
  endtask

  task automatic configure(input int width);
    apb_write(SPILL_BASE_LO, SPILL_BASE[31:0]);
    apb_write(SPILL_BASE_HI, {24'd0, SPILL_BASE[39:32]});
    apb_write(CTRL, 32'(1 | (width << 4)));
  endtask

  // ---------------------------------------------------------------------
  // Steps

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit quiet();
    if (source_busy || source_q.size() != 0 || transport_q.size() != 0 || p_q.size() != 0 || q_q.size() != 0) return 1'b0;
    if (completion_q.size() != 0 || aw_open || b_wait || ar_open) return 1'b0;
    return finished_stripes == host_done_stripes;
  endfunction

  task automatic wait_quiet(input string step);
    longint start;
    start = cycle;
    while (!quiet() && !finished) begin
      @(posedge clk);
      if (cycle - start > 20000) begin
        fail($sformatf("%s: the block never goes quiet (%0d beats, %0d P and %0d Q segments, %0d completions, %0d host completions due)",
                       step, transport_q.size(), p_q.size(), q_q.size(), completion_q.size(),
                       finished_stripes - host_done_stripes));
        finish_run();
      end
    end
    cycles(8);
  endtask

  function automatic logic output_valid(int sink);
    case (sink)
      SINK_OUT: return frag_out_valid;
      SINK_P: return par_p_valid;
      SINK_Q: return par_q_valid;
      SINK_W: return axi_wvalid;
      default: return hcpl_valid;
    endcase
  endfunction

  task automatic wait_valid(input int sink, input int limit);
    longint start;
    start = cycle;
    while (output_valid(sink) !== 1'b1) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s_valid never rises with its ready held low", sink_names[sink]));
        finish_run();
      end
    end
  endtask

  function automatic void epoch_flush();
    source_q.delete();
    source_busy = 1'b0;
    transport_q.delete();
    p_q.delete();
    q_q.delete();
    completion_q.delete();
    out_beat = 0;
    p_beat = 0;
    q_beat = 0;
    for (int tag = 0; tag < 512; tag++) tag_busy[tag] = 1'b0;
    tags_out = 0;
    for (int slot = 0; slot < 256; slot++) begin
      slot_stripe[slot] = -1;
      spilled[slot] = 1'b0;
      repeat_due[slot] = 1'b0;
    end
    finished_stripes = 0;
    host_done_stripes = 0;
    host_seq = 0;
    aw_open = 1'b0;
    b_wait = 1'b0;
    ar_open = 1'b0;
    completion_pause = 1'b0;
  endfunction

  task automatic power_on();
    epoch_flush();
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_NS + 1.0);
    presetn = 1'b1;
    #(2.0);
    rst_n = 1'b1;
    wait_init();
    checks_on = 1'b1;
  endtask

  function automatic void set_sinks(ready_mode_t mode);
    for (int sink = 0; sink < SINKS; sink++) sink_mode[sink] = mode;
  endfunction

  // stripes of the plan and of the marker pattern
  function automatic int plan_stripe(int plan);
    return new_stripe(PLAN_SLOT[plan], PLAN_WIDTH[plan], plan);
  endfunction

  function automatic int marker_stripe(int slot, int width);
    return new_stripe(slot, width, -1);
  endfunction

  // ---------------------------------------------------------------------
  // Run: paced source and drain after a refill with a repeat

  task automatic run_drain();
    int stripes [PLAN_PACED_COUNT];
    int victim;
    int order[$];
    real ratio;
    real backlog_bound;
    real drain_bound;
    int drain_cycles;
    int stop_bound;

    void'($value$plusargs("read_latency=%d", read_latency));
    void'($value$plusargs("completion_latency=%d", completion_latency));
    free_completions = $test$plusargs("free_completions");
    void'($value$plusargs("source_gbps=%f", source_gbps));
    bad_first_read = 1'b1;
    power_on();
    set_sinks(READY_ALWAYS);
    configure(12);

    // 31 open stripes leave one context free, so one is spilled
    for (int number = 0; number < PLAN_PACED_COUNT; number++) begin
      stripes[number] = plan_stripe(PLAN_PACED_FIRST + number);
      queue_fragment(stripes[number], 0);
    end
    wait_quiet("open 31 stripes");
    for (int waited = 0; waited < 2000 && (write_bursts == 0 || b_wait); waited++) @(posedge clk);
    cycles(8);
    victim = -1;
    for (int number = 0; number < PLAN_PACED_COUNT; number++) if (spilled[PLAN_SLOT[PLAN_PACED_FIRST + number]]) victim = number;
    if (write_bursts != 1 || victim < 0) begin
      fail($sformatf("%0d spill writes with 31 stripes open, expected 1", write_bursts));
      finish_run();
    end
    $display("slot %0d is spilled", st_slot[stripes[victim]]);

    // Two stripes finish, then the spilled stripe's fragment 1 starts the refill, then the rest.
    for (int number = 0; number < PLAN_PACED_COUNT; number++) if (number != victim) order.push_back(number);
    for (int position = 0; position < order.size(); position++) begin
      for (int index = 1; index < 12; index++)
        queue_fragment(stripes[order[position]], index);
      if (position == 1) queue_fragment(stripes[victim], 1, 1'b1);
    end
    for (int index = 2; index < 12; index++) queue_fragment(stripes[victim], index);
    paced = 1'b1;
    credit = 0.0;
    backlog = 0;
    measuring = 1'b1;
    wait_quiet("paced traffic");
    measuring = 1'b0;
    paced = 1'b0;

    apb_expect(REFILL_COUNT, 1, "REFILL_COUNT");
    apb_expect(AXI_ERROR_COUNT, 1, "AXI_ERROR_COUNT");
    apb_expect(SPILL_COUNT, 1, "SPILL_COUNT");
    apb_expect(HCPL_COUNT, PLAN_PACED_COUNT, "HCPL_COUNT");
    if (read_bursts != 2 || bad_read_bursts != 1)
      fail($sformatf("%0d read bursts with %0d bad, expected one bad burst and its repeat", read_bursts, bad_read_bursts));
    if (host_done_stripes != PLAN_PACED_COUNT) fail($sformatf("%0d host completions, expected %0d", host_done_stripes, PLAN_PACED_COUNT));

    stop_bound = 38 + 2 * read_latency;
    drain_cycles = int'(drain_end - last_stop);
    $display("FIGURE drain_stop_cycles %0d", stop_cycles);
    $display("FIGURE drain_cycles %0d", drain_cycles);
    $display("FIGURE drain_backlog_beats %0d", peak_backlog);
    if (stop_cycles == 0 || !drained) begin
      fail($sformatf("no stop or no drain seen (stop %0d cycles, drained %b)", stop_cycles, drained));
      return;
    end
    ratio = real'(drain_cycles) / real'(stop_cycles);
    $display("FIGURE drain_ratio %0.2f", ratio);
    $display("stop of %0d cycles (longest run %0d) from cycle %0d to %0d, backlog %0d before it and %0d at its peak, drained at cycle %0d",
             stop_cycles, longest_stop, first_stop, last_stop, baseline, peak_backlog, drain_end);
    if (other_stops != 0) fail($sformatf("%0d stop cycles outside the refill's stop and drain", other_stops));
    if (stop_cycles > stop_bound)
      fail($sformatf("stop of %0d cycles exceeds 38 + 2L = %0d at L = %0d", stop_cycles, stop_bound, read_latency));
    backlog_bound = BACKLOG_PER_STOP * real'(stop_cycles) + real'(BACKLOG_ALLOWANCE);
    if (real'(peak_backlog) > backlog_bound)
      fail($sformatf("peak backlog of %0d beats exceeds 0.9452 S + 2 = %0.2f", peak_backlog, backlog_bound));
    drain_bound = DRAIN_PER_STOP * real'(stop_cycles) + real'(DRAIN_ALLOWANCE);
    if (real'(drain_cycles) > drain_bound)
      fail($sformatf("drain of %0d cycles exceeds 17.26 S + %0d = %0.1f (D / S = %0.2f)", drain_cycles,
                     DRAIN_ALLOWANCE, drain_bound, ratio));
  endtask

  // ---------------------------------------------------------------------
  // Runs: one reset alone in mid-traffic, every sink held low

  // With reuse set, slot 77 takes the place of slot 30, so the good stripe after a core reset lands on a slot
  // that held an open stripe.
  task automatic fill_every_stream(input bit reuse);
    int stripe;

    // a host completion waits behind hcpl_ready
    sink_mode[SINK_HOST] = READY_LOW;
    configure(1);
    stripe = marker_stripe(200, 1);
    queue_fragment(stripe, 0);
    wait_valid(SINK_HOST, 2000);
    wait_quiet_streams("host completion");

    // a spill write waits behind axi_wready
    apb_write(CTRL, 32'(1 | (12 << 4)));
    sink_mode[SINK_W] = READY_LOW;
    for (int slot = 0; slot < 31; slot++) queue_fragment(marker_stripe(reuse && slot == 30 ? 77 : slot, 12), 0);
    wait_valid(SINK_W, 3000);
    wait_quiet_streams("31 open stripes");

    // transport, P and Q wait behind their readys
    sink_mode[SINK_OUT] = READY_LOW;
    sink_mode[SINK_P] = READY_LOW;
    sink_mode[SINK_Q] = READY_LOW;
    apb_write(CTRL, 32'(1 | (1 << 4)));
    for (int slot = 100; slot < 106; slot++) queue_fragment(marker_stripe(slot, 1), 0);
    wait_valid(SINK_OUT, 2000);
    wait_valid(SINK_P, 2000);
    wait_valid(SINK_Q, 2000);
    cycles(40);
    if (!source_busy || frag_in_ready !== 1'b0) fail("the block still takes fragments with every sink held low");
    $display("every output stream holds a beat: frag_out %b par_p %b par_q %b axi_w %b hcpl %b",
             frag_out_valid, par_p_valid, par_q_valid, axi_wvalid, hcpl_valid);
  endtask

  // input and transport side quiet, the held streams aside
  task automatic wait_quiet_streams(input string step);
    longint start;
    start = cycle;
    while ((source_busy || source_q.size() != 0) && !finished) begin
      @(posedge clk);
      if (cycle - start > 3000) begin
        fail($sformatf("%s: the source never empties", step));
        finish_run();
      end
    end
    cycles(30);
  endtask

  task automatic check_rises(input string reset_name, input realtime edge_time);
    foreach (rises[i])
      if (rises[i].at < edge_time)
        fail($sformatf("%s changes at %0.3f ns, before the first clk edge after %s ends (%0.3f ns)",
                       rises[i].name, rises[i].at, reset_name, edge_time));
    rises.delete();
  endtask

  task automatic good_stripe(input string after);
    int stripe;
    stripe = plan_stripe(PLAN_GOOD_FIRST);
    for (int index = 0; index < PLAN_WIDTH[PLAN_GOOD_FIRST]; index++) queue_fragment(stripe, index);
    wait_quiet($sformatf("good stripe after %s", after));
    if (!st_host_done[stripe]) fail($sformatf("the good stripe after %s has no host completion", after));
    else $display("good stripe in slot %0d after %s: transport, P, Q, completions and host completion checked", st_slot[stripe], after);
  endtask

  task automatic run_core_reset();
    realtime edge_time;
    power_on();
    fill_every_stream(1'b1);

    // rst_n alone for its minimum length, a third of a period after an edge
    @(posedge clk);
    #(period_ns / 3.0);
    rises.delete();
    core_window = 1'b1;
    rst_n = 1'b0;
    epoch_flush();
    #(RESET_NS);
    rst_n = 1'b1;
    @(posedge clk);
    edge_time = $realtime;
    #(0.05 * period_ns);
    core_window = 1'b0;
    core_quiet = 1'b1;
    core_reset_seen = 1'b1;
    check_rises("rst_n", edge_time);
    if (frag_out_valid !== 1'b0 || par_p_valid !== 1'b0 || par_q_valid !== 1'b0 || axi_awvalid !== 1'b0 ||
        axi_wvalid !== 1'b0 || axi_arvalid !== 1'b0 || hcpl_valid !== 1'b0)
      fail($sformatf("a stream still shows a beat after the core reset: frag_out %b par_p %b par_q %b axi_aw %b axi_w %b axi_ar %b hcpl %b",
                     frag_out_valid, par_p_valid, par_q_valid, axi_awvalid, axi_wvalid, axi_arvalid, hcpl_valid));
    cycles(30);
    set_sinks(READY_ALWAYS);
    wait_init();
    cycles(30);
    core_quiet = 1'b0;
    configure(PLAN_WIDTH[PLAN_GOOD_FIRST]);
    good_stripe("rst_n");
  endtask

  task automatic run_apb_reset();
    realtime edge_time;
    logic [31:0] ctrl_value;
    power_on();
    fill_every_stream(1'b0);

    // presetn alone for its minimum length, a third of a pclk period after a pclk edge
    @(posedge pclk);
    #(PCLK_NS / 3.0);
    rises.delete();
    apb_window = 1'b1;
    presetn = 1'b0;
    #(RESET_NS);
    presetn = 1'b1;
    @(posedge clk);
    edge_time = $realtime;
    #(0.05 * period_ns);
    apb_window = 1'b0;
    check_rises("presetn", edge_time);
    cycles(30);
    if (frag_out_valid !== 1'b1 || par_p_valid !== 1'b1 || par_q_valid !== 1'b1 || axi_wvalid !== 1'b1 || hcpl_valid !== 1'b1)
      fail($sformatf("a core stream lost its beat over presetn: frag_out %b par_p %b par_q %b axi_w %b hcpl %b",
                     frag_out_valid, par_p_valid, par_q_valid, axi_wvalid, hcpl_valid));
    apb_access(1'b0, CTRL, 32'd0, ctrl_value);
    if (ctrl_value !== 32'h0000_0011) fail($sformatf("CTRL reads %h after presetn, expected 00000011", ctrl_value));

    // the held beats leave intact once the sinks are ready
    set_sinks(READY_ALWAYS);
    wait_quiet("held streams after presetn");
    $display("held beats delivered after presetn: %0d beats checked, %0d host completions", beats_checked, host_done_stripes);
    apb_write(CTRL, 32'(1 | (PLAN_WIDTH[PLAN_GOOD_FIRST] << 4)));
    good_stripe("presetn");
  endtask

  // ---------------------------------------------------------------------
  // Runs: one sink at a time whose ready toggles or is drawn at random

  task automatic run_sinks(input ready_mode_t mode);
    int per_phase;
    int first;
    int stripes [34];
    per_phase = PLAN_TOGGLE_COUNT / SINKS;
    power_on();
    configure(4);
    for (int sink = 0; sink < SINKS; sink++) begin
      longint start;
      int checked;
      set_sinks(READY_ALWAYS);
      sink_mode[sink] = mode;
      start = cycle;
      checked = int'(beats_checked);
      first = PLAN_TOGGLE_FIRST + sink * per_phase;
      for (int number = 0; number < per_phase; number++) begin
        stripes[number] = plan_stripe(first + number);
        queue_fragment(stripes[number], 0);
      end
      for (int index = 1; index < 4; index++)
        for (int number = 0; number < per_phase; number++) queue_fragment(stripes[number], index);
      wait_quiet($sformatf("%s ready %s", sink_names[sink], mode == READY_TOGGLE ? "toggling" : "random"));
      $display("%s ready %s: %0d stripes, %0d output beats checked, %0d spill writes and %0d refill reads so far, %0d cycles",
               sink_names[sink], mode == READY_TOGGLE ? "toggling" : "random", per_phase,
               int'(beats_checked) - checked, write_bursts, read_bursts, cycle - start);
    end
    if (unchecked_bursts != 0) $display("note: %0d spill writes not compared", unchecked_bursts);
    if (write_bursts == 0) fail("no spill write, so axi_w was not exercised");
  endtask

  // ---------------------------------------------------------------------

  initial begin
    int seed;
    for (int slot = 0; slot < 256; slot++) slot_stripe[slot] = -1;
    for (int number = 0; number < 7; number++) held[number] = '{valid: 1'b0, ready: 1'b0, payload: '0};
    if ($value$plusargs("seed=%d", seed)) random_state = 32'(seed) * 32'h9E37_79B9 | 32'd1;
    #(0.01);
    case (test_name)
      "drain": run_drain();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "toggle": run_sinks(READY_TOGGLE);
      "random": run_sinks(READY_RANDOM);
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    if (!quiet()) fail("the run ends with beats or completions still due");
    $display("%0d output beats checked, %0d host completions, %0d spill writes, %0d read bursts",
             beats_checked, host_done_stripes, write_bursts, read_bursts);
    finish_run();
  end

endmodule
