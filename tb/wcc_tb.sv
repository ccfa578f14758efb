// Self-checking top-level testbench of wcc, driven by a command file from tests/cases
`timescale 1ns/1ps

module wcc_tb;

  localparam int MAX_STRIPES = 8192;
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
  localparam logic [31:0] COEF1_RESET = 32'h80402010;
  localparam logic [31:0] COEF2_RESET = 32'hE8743A1D;

  // clocks and resets
  real period_ns;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  // fragment stream in
  logic frag_in_valid = 1'b0;
  wire frag_in_ready;
  logic [255:0] frag_in_data = '0;
  logic [7:0] frag_in_slot = '0;
  logic [3:0] frag_in_index = '0;
  logic frag_in_last = 1'b0;

  // transport stream out
  wire frag_out_valid;
  logic frag_out_ready = 1'b0;
  wire [255:0] frag_out_data;
  wire [7:0] frag_out_slot;
  wire [3:0] frag_out_index;
  wire frag_out_last;
  wire [8:0] frag_out_tag;

  // parity streams out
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

  // AXI4 master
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

  // completions
  logic tcpl_valid = 1'b0;
  wire tcpl_ready;
  logic [63:0] tcpl_data = '0;
  wire hcpl_valid;
  logic hcpl_ready = 1'b0;
  wire [31:0] hcpl_data;

  // APB
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  // test
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;

  wcc dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .frag_in_valid(frag_in_valid),
    .frag_in_ready(frag_in_ready),
    .frag_in_data(frag_in_data),
    .frag_in_slot(frag_in_slot),
    .frag_in_index(frag_in_index),
    .frag_in_last(frag_in_last),
    .frag_out_valid(frag_out_valid),
    .frag_out_ready(frag_out_ready),
    .frag_out_data(frag_out_data),
    .frag_out_slot(frag_out_slot),
    .frag_out_index(frag_out_index),
    .frag_out_last(frag_out_last),
    .frag_out_tag(frag_out_tag),
    .par_p_valid(par_p_valid),
    .par_p_ready(par_p_ready),
    .par_p_data(par_p_data),
    .par_p_slot(par_p_slot),
    .par_p_last(par_p_last),
    .par_p_tag(par_p_tag),
    .par_q_valid(par_q_valid),
    .par_q_ready(par_q_ready),
    .par_q_data(par_q_data),
    .par_q_slot(par_q_slot),
    .par_q_last(par_q_last),
    .par_q_tag(par_q_tag),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wlast(axi_wlast),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .tcpl_valid(tcpl_valid),
    .tcpl_ready(tcpl_ready),
    .tcpl_data(tcpl_data),
    .hcpl_valid(hcpl_valid),
    .hcpl_ready(hcpl_ready),
    .hcpl_data(hcpl_data),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // ---------------------------------------------------------------------
  // Run control

  string test_name;
  int max_fail;
  bit verbose;
  int fail_count = 0;
  longint cycle = 0;
  longint idle_cycles = 0;
  int watchdog_limit = 4000;
  longint cycle_limit = 400000;
  int line_number = 0;
  bit checks_on = 1'b0;

  bit finished = 1'b0;

  function automatic void finish_run();
    if (finished) return;
    finished = 1'b1;
    $display("FIGURE cycles %0d", cycle);
    if (fail_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d check(s) failed in run %s", fail_count, test_name);
    end
    $finish;
  endfunction

  function automatic void fail(string text);
    if (finished) return;
    $display("BENCH FAIL at %0.3f ns, cycle %0d, case line %0d: %s", $realtime, cycle, line_number, text);
    fail_count++;
    if (fail_count >= max_fail) finish_run();
  endfunction

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("maxfail=%d", max_fail)) max_fail = 1;
    verbose = $test$plusargs("verbose");
  end

  always begin
    #(period_ns / 2.0);
    clk = ~clk;
  end

  // The APB clock starts at a phase that no multiple of the core period hits.
  initial begin
    #3.3137;
    forever #5.0 pclk = ~pclk;
  end

  // ---------------------------------------------------------------------
  // Knobs set from the case file

  int cpl_min = 8;
  int cpl_max = 8;
  int cpl_gap = 0;
  int cpl_shuffle = 0;
  int in_gap = 0;
  int junk = 0;
  int rdy_out = 100;
  int rdy_p = 100;
  int rdy_q = 100;
  int rdy_h = 100;
  int out_hold = 0;
  int out_hold_every = 1;
  int aw_rdy = 100;
  int w_rdy = 100;
  int ar_rdy = 100;
  int b_lat_min = 4;
  int b_lat_max = 4;
  int r_lat_min = 4;
  int r_lat_max = 4;
  int r_gap = 0;
  int werr = 0;
  int rerr = 0;
  int rerr_beat = 0;
  int rerr_all = 0;
  int hold_exact = 0;
  int holds_compared = 0;
  int exokay = 0;
  int tagwait = -1;
  int hcpl_lat = 0;
  int no_write = 0;
  int b_hold = 0;
  int stale_delay = 0;

  function automatic int pick(int low, int high);
    if (high <= low) return low;
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom_range(99)) < percent;
  endfunction

  // ---------------------------------------------------------------------
  // Scoreboard state

  // stripes, indexed by the case file's stripe number
  int st_slot [MAX_STRIPES];
  int st_width [MAX_STRIPES];
  bit st_file_err [MAX_STRIPES];
  bit st_axi_err [MAX_STRIPES];
  bit st_adjusted [MAX_STRIPES];
  bit st_finished [MAX_STRIPES];
  bit st_parity [MAX_STRIPES];
  int st_need [MAX_STRIPES];
  int st_done [MAX_STRIPES];
  bit st_failed [MAX_STRIPES];
  bit st_host_ready [MAX_STRIPES];
  bit st_host_done [MAX_STRIPES];
  longint st_last_cpl [MAX_STRIPES];
  bit st_either [MAX_STRIPES];
  longint st_bad_cycle [MAX_STRIPES];
  int slot_stripe [256];

  typedef struct {
    int stripe;
    bit good;
    int slot;
    int index;
    logic [31:0] seed;
    logic [15:0] status;
    int group;
  } frag_t;

  typedef struct {
    logic [255:0] data;
    logic [7:0] slot;
    logic [3:0] index;
    logic last;
  } beat_t;

  typedef struct {
    int stripe;
    logic [255:0] data [4];
    logic [15:0] status;
    int group;
  } segment_t;

  typedef struct {
    int tag;
    logic [15:0] status;
    int group;
    longint due;
    int stripe;
    bit counted;
    bit stale;
    bit unknown;
  } cpl_t;

  frag_t frag_q[$];
  beat_t beat_q[$];
  segment_t p_q[$];
  segment_t q_q[$];
  cpl_t pend[$];
  bit released [int];
  bit tag_busy [512];
  int tags_out = 0;

  frag_t drive_frag;
  int in_beat = 0;
  int out_beat = 0;
  int p_beat = 0;
  int q_beat = 0;
  int out_tag = 0;
  int p_tag = 0;
  int q_tag = 0;
  segment_t p_cur = '{stripe: -1, default: '0};
  segment_t q_cur = '{stripe: -1, default: '0};

  bit tc_busy = 1'b0;
  cpl_t tc_cur;

  // expectations that the bench adds to the reference model's figures
  int host_seq = 0;
  int host_received = 0;
  int host_waiting = 0;
  int stale_count = 0;
  int host_adjust = 0;
  int errored_adjust = 0;
  logic [31:0] err_adjust [8];
  logic [31:0] err_cleared [8];
  int axi_error_bursts = 0;
  int read_bursts = 0;
  logic [31:0] spill_mark = '0;
  logic [31:0] refill_mark_count = '0;
  logic [31:0] axi_error_mark = '0;
  int read_bursts_mark = 0;
  int bad_reads = 0;
  int bad_writes = 0;
  int repeated_reads = 0;
  int errored_reads = 0;
  int stripes_opened = 0;
  int stripe_floor = 0;

  // duplicate sent to a spill victim
  int hit_slot = -1;
  int hit_reads = 0;
  longint hit_beat_cycle = 0;
  longint hit_b_cycle = 0;
  bit b_now = 1'b0;

  // last register write and the first tcpl_ready after a core reset, in core cycles
  longint write_start = 0;
  longint write_end = 0;
  longint tcpl_open = -1;

  // register shadows
  logic [31:0] ctrl_shadow = 32'h000000C0;
  logic [39:0] spill_base = '0;
  logic [31:0] coef2_shadow = COEF2_RESET;
  bit enable_seen = 1'b0;

  // reset bookkeeping
  longint core_release_cycle = 0;
  longint core_fall_cycle = 0;
  bit core_released = 1'b0;
  bit first_reset_done = 1'b0;
  bit cut = 1'b0;
  bit cut_armed = 1'b0;
  bit reset_done = 1'b0;
  string trigger_event = "";
  int trigger_beat = 0;
  bit trigger_hit = 1'b0;

  // register write timed to an AXI4 event
  string write_event = "";
  int write_beat = 0;
  bit write_hit = 1'b0;
  bit timed_write_open = 1'b0;

  // rate measurement
  bit measuring = 1'b0;
  longint measured_beats = 0;
  realtime measure_first;
  realtime measure_last;

  // steady-state window, as the specification's Port budget defines it
  localparam int TAG_POOL = 512;
  localparam int WINDOW_STRIPES = 128;
  bit st_entered [MAX_STRIPES];
  longint owed_completions = 0;
  int stream_count = 0;
  int stream_first = 0;
  int entry_stream[$];
  int entry_place[$];
  int entry_width[$];
  longint entry_cycle[$];
  longint entry_beats[$];
  longint entry_owed[$];
  longint entry_gap[$];
  logic [1:0] entry_pins[$];

  // stop test window
  bit disabled_window = 1'b0;
  longint in_accepted = 0;
  longint stall_cycles = 0;

  initial begin
    for (int i = 0; i < 256; i++) slot_stripe[i] = -1;
    for (int i = 0; i < 512; i++) tag_busy[i] = 1'b0;
    for (int i = 0; i < 8; i++) begin
      err_adjust[i] = '0;
      err_cleared[i] = '0;
    end
    for (int i = 0; i < MAX_STRIPES; i++) begin
      st_slot[i] = -1;
      st_width[i] = 0;
      st_file_err[i] = 1'b0;
      st_axi_err[i] = 1'b0;
      st_adjusted[i] = 1'b0;
      st_finished[i] = 1'b0;
      st_parity[i] = 1'b0;
      st_need[i] = 0;
      st_done[i] = 0;
      st_failed[i] = 1'b0;
      st_host_ready[i] = 1'b0;
      st_host_done[i] = 1'b0;
      st_last_cpl[i] = 0;
      st_either[i] = 1'b0;
      st_bad_cycle[i] = 0;
      st_entered[i] = 1'b0;
    end
  end

  // fragment data, shared with the reference model
  function automatic logic [63:0] mix64(logic [63:0] x);
    logic [63:0] z;
    z = x + 64'h9E3779B97F4A7C15;
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [255:0] fragment_beat(logic [31:0] seed, int beat);
    logic [255:0] value;
    logic [63:0] base;
    base = {28'd0, seed, 4'd0};
    for (int word = 0; word < 4; word++) begin
      value[64 * word +: 64] = mix64(base + 64'(beat * 4 + word));
    end
    return value;
  endfunction

  // A stripe that the bench marks errored, where the model counted it good,
  // moves one count from HCPL_COUNT to ERRORED_COUNT and sets its ERROR_SLOT bit.
  function automatic void update_adjust(int stripe);
    bit wanted;
    wanted = st_axi_err[stripe] && !st_file_err[stripe];
    if (wanted == st_adjusted[stripe]) return;
    st_adjusted[stripe] = wanted;
    if (wanted) begin
      host_adjust++;
      errored_adjust++;
      err_adjust[st_slot[stripe] / 32][st_slot[stripe] % 32] = 1'b1;
    end else begin
      host_adjust--;
      errored_adjust--;
    end
  endfunction

  // first beat of a stripe
  // A stripe that finds nothing owed starts a new stream. The owed count
  // leaves out this edge's completion, whose handshake the pin state shows.
  function automatic void stripe_entry(int stripe);
    st_entered[stripe] = 1'b1;
    if (owed_completions <= 0 || entry_cycle.size() == 0) begin
      if (owed_completions < 0) owed_completions = 0;
      stream_count++;
      stream_first = entry_cycle.size();
    end
    entry_stream.push_back(stream_count);
    entry_place.push_back(entry_cycle.size() - stream_first);
    entry_width.push_back(st_width[stripe]);
    entry_gap.push_back(entry_cycle.size() == stream_first ? -1 : cycle - entry_cycle[$]);
    entry_cycle.push_back(cycle);
    entry_beats.push_back(in_accepted - 1);
    entry_owed.push_back(owed_completions);
    entry_pins.push_back({tcpl_valid, tcpl_ready});
    owed_completions += longint'(st_width[stripe] + 2);
  endfunction

  function automatic void clear_entries();
    entry_stream.delete();
    entry_place.delete();
    entry_width.delete();
    entry_cycle.delete();
    entry_beats.delete();
    entry_owed.delete();
    entry_gap.delete();
    entry_pins.delete();
  endfunction

  function automatic bit stripe_clean(int stripe);
    return !st_file_err[stripe] && !st_axi_err[stripe] && !st_failed[stripe];
  endfunction

  function automatic void check_host_ready(int stripe);
    if (st_host_ready[stripe] || st_host_done[stripe]) return;
    if (st_finished[stripe] && st_parity[stripe] && st_done[stripe] == st_need[stripe] && stripe_clean(stripe)) begin
      st_host_ready[stripe] = 1'b1;
      host_waiting++;
    end
  endfunction

  function automatic void mark_errored(int slot, string why);
    int stripe;
    segment_t kept[$];
    stripe = slot_stripe[slot];
    if (stripe < 0) begin
      fail($sformatf("%s for slot %0d, which holds no open stripe", why, slot));
      return;
    end
    if (st_axi_err[stripe]) return;
    if (st_host_done[stripe]) begin
      fail($sformatf("%s for slot %0d after its host completion", why, slot));
      return;
    end
    st_axi_err[stripe] = 1'b1;
    $display("note: %s; the stripe in slot %0d is now errored", why, slot);
    if (st_host_ready[stripe]) begin
      st_host_ready[stripe] = 1'b0;
      host_waiting--;
    end
    kept = {};
    foreach (p_q[i]) if (p_q[i].stripe != stripe) kept.push_back(p_q[i]);
    p_q = kept;
    kept = {};
    foreach (q_q[i]) if (q_q[i].stripe != stripe) kept.push_back(q_q[i]);
    q_q = kept;
    if (st_finished[stripe] && st_parity[stripe]) begin
      st_parity[stripe] = 1'b0;
      st_need[stripe] = st_width[stripe];
    end
    update_adjust(stripe);
  endfunction

  function automatic void push_completion(int tag, logic [15:0] status, int group, int stripe, bit counted);
    cpl_t entry;
    entry.tag = tag;
    entry.status = status;
    entry.group = group;
    entry.due = cycle + longint'(pick(cpl_min, cpl_max));
    entry.stripe = stripe;
    entry.counted = counted;
    entry.stale = 1'b0;
    entry.unknown = 1'b0;
    pend.push_back(entry);
  endfunction

  function automatic bit eligible(cpl_t entry);
    if (entry.stale) return stale_delay == 0 || (tcpl_open >= 0 && cycle >= tcpl_open + longint'(stale_delay));
    if (entry.unknown) return 1'b1;
    if (tagwait >= 0) return 1'b0;
    if (entry.group != 0 && !released.exists(entry.group)) return 1'b0;
    return entry.due <= cycle;
  endfunction

  function automatic int released_pending();
    int count;
    count = 0;
    foreach (pend[i]) begin
      if (pend[i].stale || pend[i].unknown || pend[i].group == 0 || released.exists(pend[i].group)) count++;
    end
    return count;
  endfunction

  function automatic string state_text();
    return $sformatf("sent-not-out %0d beats, P %0d Q %0d segments expected, %0d completions pending (%0d released), %0d tags out, %0d host completions due, frag_in valid %0b ready %0b",
                     beat_q.size(), p_q.size(), q_q.size(), pend.size() + int'(tc_busy), released_pending(),
                     tags_out, host_waiting, frag_in_valid, frag_in_ready);
  endfunction

  // ---------------------------------------------------------------------
  // A core reset drops every expectation in flight. Completions that the
  // target still owes are sent later as stale ones and must be counted.

  function automatic void core_flush();
    frag_q.delete();
    beat_q.delete();
    p_q.delete();
    q_q.delete();
    foreach (pend[i]) pend[i].stale = 1'b1;
    if (tc_busy) tc_cur.stale = 1'b1;
    for (int i = 0; i < 512; i++) tag_busy[i] = 1'b0;
    tags_out = 0;
    for (int i = 0; i < 256; i++) slot_stripe[i] = -1;
    in_beat = 0;
    out_beat = 0;
    p_beat = 0;
    q_beat = 0;
    host_seq = 0;
    host_received = 0;
    host_waiting = 0;
    stale_count = 0;
    host_adjust = 0;
    errored_adjust = 0;
    for (int i = 0; i < 8; i++) begin
      err_adjust[i] = '0;
      err_cleared[i] = '0;
    end
    axi_error_bursts = 0;
    read_bursts = 0;
    spill_mark = '0;
    refill_mark_count = '0;
    axi_error_mark = '0;
    read_bursts_mark = 0;
    bad_reads = 0;
    bad_writes = 0;
    repeated_reads = 0;
    errored_reads = 0;
    hit_slot = -1;
    hit_reads = 0;
    stripe_floor = stripes_opened;
    owed_completions = 0;
    ctrl_shadow = 32'h000000C0;
    spill_base = '0;
    coef2_shadow = COEF2_RESET;
    enable_seen = 1'b0;
    tagwait = -1;
    p_cur.stripe = -1;
    q_cur.stripe = -1;
    axi_reset();
    if (cut_armed) cut = 1'b1;
  endfunction

  always @(negedge rst_n) begin
    core_released = 1'b0;
    tcpl_open = -1;
    core_fall_cycle = cycle;
    core_flush();
  end

  always @(posedge rst_n) begin
    core_released = 1'b1;
    core_release_cycle = cycle;
  end

  // ---------------------------------------------------------------------
  // AXI4 slave with a memory of the spill area

  logic [255:0] memory [256][8];
  bit spilled [256];
  int write_fails [256];
  bit aw_open = 1'b0;
  bit aw_have = 1'b0;
  int aw_slot = 0;
  int w_count = 0;
  logic [255:0] w_buffer [8];
  bit b_scheduled = 1'b0;
  longint b_due = 0;
  logic [1:0] b_resp_next = '0;
  bit ar_open = 1'b0;
  int ar_slot = 0;
  int r_beat = 0;
  longint r_due = 0;
  bit r_error = 1'b0;
  bit r_bad = 1'b0;
  int error_flip = 0;

  // refill from its first AR to the end of its last burst
  bit refill_open = 1'b0;
  bit repeat_due = 1'b0;
  bit read_repeat = 1'b0;
  bit refill_fails = 1'b0;
  logic [39:0] refill_address = '0;
  longint refill_ar_cycle = 0;
  longint refill_latency = 0;
  int closed_slot = -1;
  int closed_bursts = 0;
  longint repeat_ar_cycle = 0;
  longint repeat_latency = 0;

  // Beats in the order of acceptance: the cycle of each of the last 256, and
  // the count of transport beats taken, which leave in the same order.
  longint accept_cycles [256];
  longint out_taken = 0;

  // The beat 0 that starts a refill is the first of its slot taken after the
  // slot's good spill write response (index in acceptance order, or -1).
  longint load_beat0 [256];

  // stalled beat 0 of the open or last refill, timed to its transport beat
  longint hold_index = -1;
  longint hold_accept = 0;
  int hold_slot = 0;
  bit hold_prompt = 1'b0;

  // SPILL_BASE write aimed at the LOAD of the next refill (write_load)
  bit aim_armed = 1'b0;
  int aim_offset = 0;
  logic [11:0] aim_addr = '0;
  logic [31:0] aim_data = '0;
  bit aim_pending = 1'b0;
  bit aim_alt_valid = 1'b0;
  int aim_slot = 0;
  longint aim_accept = 0;
  longint aim_edge = 0;
  logic [39:0] aim_old = '0;
  logic [39:0] aim_new = '0;
  longint apb_setup_cycle = 0;
  longint aim_delay = -1;
  int apb_setups = 0;
  bit ready_watch = 1'b0;
  longint ready_rise = -1;

  initial begin
    for (int i = 0; i < 256; i++) load_beat0[i] = -1;
  end

  function automatic void axi_reset();
    aw_open = 1'b0;
    aw_have = 1'b0;
    w_count = 0;
    b_scheduled = 1'b0;
    ar_open = 1'b0;
    r_beat = 0;
    refill_open = 1'b0;
    repeat_due = 1'b0;
    read_repeat = 1'b0;
    refill_fails = 1'b0;
    closed_slot = -1;
    hold_index = -1;
    aim_pending = 1'b0;
    out_taken = in_accepted;
    for (int i = 0; i < 256; i++) begin
      spilled[i] = 1'b0;
      write_fails[i] = 0;
      load_beat0[i] = -1;
    end
  endfunction

  // While an aimed SPILL_BASE write is open, a spill may already use its new
  // base, so the write channel accepts either.
  function automatic int spill_slot(logic [39:0] addr, string channel);
    logic [39:0] offset;
    offset = addr - spill_base;
    if (aim_alt_valid && (offset[7:0] != 8'd0 || offset >= 40'd65536)) offset = addr - aim_new;
    if (offset[7:0] != 8'd0 || offset >= 40'd65536) begin
      fail($sformatf("%s address %h is not a slot's spill area (SPILL_BASE %h)", channel, addr, spill_base));
      return 0;
    end
    return int'(offset[15:8]);
  endfunction

  function automatic logic [1:0] error_resp();
    error_flip++;
    return (error_flip % 2 != 0) ? 2'b10 : 2'b11;
  endfunction

  function automatic logic [1:0] good_resp();
    return (exokay != 0 && chance(50)) ? 2'b01 : 2'b00;
  endfunction

  // From the beat 0 that starts a refill to the refill's first AR, only the
  // two beats behind it may be taken, which fill the skid buffer while the
  // beat stalls in I1 (the specification, Stalls and Skid buffer). The beat's
  // transport beat is then timed for the length of the stop.
  function automatic void load_check(int slot);
    longint first;
    longint behind;
    first = load_beat0[slot];
    load_beat0[slot] = -1;
    hold_index = -1;
    if (first < 0) begin
      fail($sformatf("first AR of a refill of slot %0d, with no beat 0 of the slot taken since its spill write response", slot));
      return;
    end
    behind = in_accepted - first - 1;
    if (behind > 2) begin
      fail($sformatf("fragment beat accepted in cycle %0d during the LOAD of the refill of slot %0d: %0d beats taken between its beat 0 in cycle %0d and its first AR in cycle %0d, where the skid buffer holds 2",
                     behind < 250 ? accept_cycles[(first + 3) % 256] : -1, slot, behind, behind < 250 ? accept_cycles[first % 256] : -1, cycle));
      return;
    end
    hold_index = first;
    hold_accept = accept_cycles[first % 256];
    hold_slot = slot;
    hold_prompt = (ar_rdy == 100 && r_gap == 0 && rdy_out == 100 && out_hold == 0);
    if (aim_pending && hold_accept != aim_accept)
      fail($sformatf("beat 0 of slot %0d taken in cycle %0d, not in cycle %0d as the SPILL_BASE write was aimed", slot, hold_accept, aim_accept));
  endfunction

  // The stalled beat 0 leaves I1 in cycle H of the stop (the specification,
  // Length of the stop: cycle 0 is its first cycle in I1). It was taken from
  // the pins into I0 at the edge that the acceptance shows, entered I1 at the
  // next edge, and after the cycle in which it leaves I1 its transport FIFO
  // entry is written at one edge, the output register loads at the next, and
  // the transport beat is taken at the one after. So H is the cycle of the
  // transport beat less the cycle of the acceptance less 4.
  function automatic void hold_measured(longint now);
    longint held;
    longint expected;
    string figure;
    hold_index = -1;
    if ((refill_open && ar_slot == hold_slot) || closed_slot != hold_slot) begin
      fail($sformatf("beat 0 of slot %0d left the block before the end of its refill", hold_slot));
      return;
    end
    held = now - hold_accept - 4;
    if (closed_bursts == 2) begin
      expected = 38 + refill_latency + repeat_latency;
      figure = $sformatf("38 + %0d + %0d", refill_latency, repeat_latency);
    end else begin
      expected = 22 + refill_latency;
      figure = $sformatf("22 + %0d", refill_latency);
    end
    $display("note: beat 0 of slot %0d left I1 in cycle %0d of the stop, against %s = %0d for a free stripe-table port, %0s",
             hold_slot, held, figure, expected, hold_exact != 0 ? "compared" : "not compared");
    if (hold_exact != 0) begin
      holds_compared++;
      if (!hold_prompt)
        fail($sformatf("the hold of beat 0 of slot %0d was to be compared, but the slave or the transport sink did not answer at once", hold_slot));
      else if (held > expected)
        fail($sformatf("stalled beat 0 of slot %0d held %0d cycles in I1, more than %s = %0d", hold_slot, held, figure, expected));
      else if (held != expected)
        fail($sformatf("stalled beat 0 of slot %0d held %0d cycles in I1, not %s = %0d", hold_slot, held, figure, expected));
    end
  endfunction

  function automatic logic [39:0] base_after(logic [39:0] base, logic [11:0] addr, logic [31:0] data);
    if (addr == SPILL_BASE_LO) return {base[39:32], data[31:8], 8'h00};
    if (addr == SPILL_BASE_HI) return {data[7:0], base[31:8], 8'h00};
    return base;
  endfunction

  // The address register takes SPILL_BASE at every edge while the LOAD
  // response is awaited, last at the edge that ends the response cycle, and
  // that edge raises arvalid, so with arready high the edge that takes AR is
  // the next one. regs takes a write at the edge that ends its request, so a
  // write taken at an earlier edge moves both bursts, and one taken at that
  // edge or later moves neither (the specification, Refill engine).
  function automatic void aim_check();
    longint last_load;
    longint offset;
    bit moved;
    logic [39:0] expected;
    string relation;
    aim_pending = 1'b0;
    last_load = cycle - 1;
    offset = aim_edge - last_load;
    moved = offset < 0;
    expected = (moved ? aim_new : aim_old) + {24'd0, 8'(aim_slot), 8'h00};
    relation = (offset == 0) ? "in the LOAD response cycle" :
               (offset < 0) ? $sformatf("%0d cycle(s) before the LOAD response cycle", -offset) :
               $sformatf("%0d cycle(s) after the LOAD response cycle", offset);
    $display("note: SPILL_BASE write for slot %0d requested %s; first AR in cycle %0d from %h, the %s base",
             aim_slot, relation, cycle, axi_araddr, moved ? "new" : "old");
    if (cycle != aim_accept + 7)
      fail($sformatf("first AR of slot %0d came %0d cycles after its beat 0 was taken, where the aim took 7 from the Length of the stop", aim_slot, cycle - aim_accept));
    if (axi_araddr != expected)
      fail($sformatf("first read of slot %0d from %h, expected %h: the SPILL_BASE write was requested %s", aim_slot, axi_araddr, expected, relation));
  endfunction

  function automatic void note_event(string name, int beat);
    if (trigger_event == name && trigger_beat == beat) trigger_hit = 1'b1;
    if (write_event == name && write_beat == beat) write_hit = 1'b1;
  endfunction

  // ---------------------------------------------------------------------
  // Monitors and responders, all sampled at the core clock edge

  bit prev_valid_out, prev_ready_out;
  logic [280:0] prev_out;
  bit prev_valid_p, prev_ready_p, prev_valid_q, prev_ready_q;
  logic [273:0] prev_p, prev_q;
  bit prev_valid_h, prev_ready_h;
  logic [31:0] prev_h;
  bit prev_aw, prev_aw_ready, prev_w, prev_w_ready, prev_ar, prev_ar_ready;
  logic [47:0] prev_aw_payload, prev_ar_payload;
  logic [256:0] prev_w_payload;
  bit prev_rst = 1'b0;

  always @(posedge clk) begin
    bit progress;
    logic [280:0] out_payload;
    logic [273:0] p_payload, q_payload;
    cycle++;
    idle_cycles++;
    progress = 1'b0;

    if (cycle > cycle_limit) fail("cycle limit reached");
    if (checks_on && idle_cycles > longint'(watchdog_limit)) fail($sformatf("watchdog: no transfer for %0d cycles; %s", idle_cycles, state_text()));

    // outputs held low by the reset pin
    // In test mode the pin goes to the flip-flops without the gating of the
    // outputs, which clear at the first edge, so the check starts an edge later.
    if (!rst_n && checks_on && !(test_mode && cycle == core_fall_cycle + 1)) begin
      if (frag_in_ready) fail("frag_in_ready high while rst_n is low");
      if (tcpl_ready) fail("tcpl_ready high while rst_n is low");
      if (frag_out_valid) fail("frag_out_valid high while rst_n is low");
      if (par_p_valid) fail("par_p_valid high while rst_n is low");
      if (par_q_valid) fail("par_q_valid high while rst_n is low");
      if (hcpl_valid) fail("hcpl_valid high while rst_n is low");
      if (axi_awvalid) fail("axi_awvalid high while rst_n is low");
      if (axi_wvalid) fail("axi_wvalid high while rst_n is low");
      if (axi_bready) fail("axi_bready high while rst_n is low");
      if (axi_arvalid) fail("axi_arvalid high while rst_n is low");
      if (axi_rready) fail("axi_rready high while rst_n is low");
    end

    // constant outputs
    if (first_reset_done) begin
      if (scan_out != 9'd0) fail($sformatf("scan_out %h in functional mode", scan_out));
      if (axi_awlen != 8'd7) fail($sformatf("axi_awlen %0d", axi_awlen));
      if (axi_arlen != 8'd7) fail($sformatf("axi_arlen %0d", axi_arlen));
    end

    // init sweep and enable
    if (rst_n && core_released && cycle - core_release_cycle < 256) begin
      if (tcpl_ready) fail($sformatf("tcpl_ready high %0d cycles after rst_n rose, inside the init sweep", cycle - core_release_cycle));
      if (frag_in_ready) fail("frag_in_ready high inside the init sweep");
    end
    if (rst_n && !enable_seen && frag_in_ready) fail("frag_in_ready high before CTRL.ENABLE was set");
    if (ready_watch && frag_in_ready && ready_rise < 0) ready_rise = cycle;

    out_payload = {frag_out_data, frag_out_slot, frag_out_index, frag_out_last, frag_out_tag, 3'd0};
    p_payload = {par_p_data, par_p_slot, par_p_last, par_p_tag};
    q_payload = {par_q_data, par_q_slot, par_q_last, par_q_tag};

    // valid and payload held until ready
    if (rst_n && prev_rst) begin
      if (prev_valid_out && !prev_ready_out && (!frag_out_valid || out_payload != prev_out))
        fail("frag_out_valid or payload changed before frag_out_ready");
      if (prev_valid_p && !prev_ready_p && (!par_p_valid || p_payload != prev_p))
        fail("par_p_valid or payload changed before par_p_ready");
      if (prev_valid_q && !prev_ready_q && (!par_q_valid || q_payload != prev_q))
        fail("par_q_valid or payload changed before par_q_ready");
      if (prev_valid_h && !prev_ready_h && (!hcpl_valid || hcpl_data != prev_h))
        fail("hcpl_valid or hcpl_data changed before hcpl_ready");
      if (prev_aw && !prev_aw_ready && (!axi_awvalid || {axi_awaddr, axi_awlen} != prev_aw_payload))
        fail("axi_awvalid or address changed before axi_awready");
      if (prev_w && !prev_w_ready && (!axi_wvalid || {axi_wdata, axi_wlast} != prev_w_payload))
        fail("axi_wvalid or data changed before axi_wready");
      if (prev_ar && !prev_ar_ready && (!axi_arvalid || {axi_araddr, axi_arlen} != prev_ar_payload))
        fail("axi_arvalid or address changed before axi_arready");
    end

    // fragment stream in
    if (frag_in_valid && frag_in_ready) begin
      beat_t beat;
      progress = 1'b1;
      stall_cycles = 0;
      if (disabled_window) fail("beat accepted while CTRL.ENABLE is 0");
      if (refill_open)
        fail($sformatf("fragment beat accepted during the refill of slot %0d, %s", ar_slot,
                       repeat_due ? "after its bad read burst and before the repeat" : read_repeat ? "in the repeat" : "in its read burst"));
      accept_cycles[in_accepted % 256] = cycle;
      if (in_beat == 0 && spilled[frag_in_slot] && load_beat0[frag_in_slot] < 0) load_beat0[frag_in_slot] = in_accepted;
      in_accepted++;
      if (in_beat == 0) begin
        if (drive_frag.stripe >= 0 && !st_entered[drive_frag.stripe]) stripe_entry(drive_frag.stripe);
        frag_q.push_back(drive_frag);
        if (!drive_frag.good && drive_frag.stripe >= 0) st_bad_cycle[drive_frag.stripe] = cycle;
      end
      beat.data = frag_in_data;
      beat.slot = frag_in_slot;
      beat.index = frag_in_index;
      beat.last = frag_in_last;
      beat_q.push_back(beat);
      in_beat = (in_beat + 1) % 4;
      if (measuring) begin
        if (measured_beats == 0) measure_first = $realtime;
        measure_last = $realtime;
        measured_beats++;
      end
    end else if (frag_in_valid) begin
      stall_cycles++;
    end

    // transport stream out
    if (frag_out_valid && frag_out_ready) begin
      beat_t beat;
      progress = 1'b1;
      if (beat_q.size() == 0) begin
        fail($sformatf("transport beat (slot %0d index %0d) that was never sent", frag_out_slot, frag_out_index));
      end else begin
        beat = beat_q.pop_front();
        if (out_taken == hold_index) hold_measured(cycle);
        out_taken++;
        if (frag_out_data != beat.data || frag_out_slot != beat.slot || frag_out_index != beat.index || frag_out_last != beat.last)
          fail($sformatf("transport beat differs: slot %0d/%0d index %0d/%0d last %0b/%0b data %0s",
                         frag_out_slot, beat.slot, frag_out_index, beat.index, frag_out_last, beat.last,
                         frag_out_data == beat.data ? "equal" : $sformatf("%h, expected %h", frag_out_data, beat.data)));
        if (out_beat == 0) begin
          if (tag_busy[frag_out_tag]) fail($sformatf("transport tag %0d is still outstanding", frag_out_tag));
          tag_busy[frag_out_tag] = 1'b1;
          tags_out++;
          out_tag = int'(frag_out_tag);
        end else if (int'(frag_out_tag) != out_tag) begin
          fail($sformatf("transport tag changed inside a fragment (%0d then %0d)", out_tag, frag_out_tag));
        end
        if (out_beat == 3) begin
          frag_t f;
          f = frag_q.pop_front();
          push_completion(out_tag, f.status, f.group, f.stripe, f.good);
        end
        out_beat = (out_beat + 1) % 4;
      end
    end

    // P parity stream
    if (par_p_valid && par_p_ready) begin
      progress = 1'b1;
      if (p_beat == 0) begin
        if (p_q.size() == 0) begin
          fail($sformatf("P segment for slot %0d that no finished stripe explains", par_p_slot));
          p_cur.stripe = -1;
        end else begin
          p_cur = p_q.pop_front();
          if (tag_busy[par_p_tag]) fail($sformatf("P tag %0d is still outstanding", par_p_tag));
          tag_busy[par_p_tag] = 1'b1;
          tags_out++;
          p_tag = int'(par_p_tag);
        end
      end
      if (p_cur.stripe >= 0) begin
        if (par_p_data != p_cur.data[p_beat]) fail($sformatf("P beat %0d of slot %0d differs from the reference", p_beat, st_slot[p_cur.stripe]));
        if (int'(par_p_slot) != st_slot[p_cur.stripe]) fail($sformatf("P segment slot %0d, expected %0d", par_p_slot, st_slot[p_cur.stripe]));
        if (par_p_last != (p_beat == 3)) fail($sformatf("par_p_last %0b on beat %0d", par_p_last, p_beat));
        if (int'(par_p_tag) != p_tag) fail("P tag changed inside a segment");
        if (p_beat == 3) push_completion(p_tag, p_cur.status, p_cur.group, p_cur.stripe, 1'b1);
      end
      p_beat = (p_beat + 1) % 4;
    end

    // Q parity stream
    if (par_q_valid && par_q_ready) begin
      progress = 1'b1;
      if (q_beat == 0) begin
        if (q_q.size() == 0) begin
          fail($sformatf("Q segment for slot %0d that no finished stripe explains", par_q_slot));
          q_cur.stripe = -1;
        end else begin
          q_cur = q_q.pop_front();
          if (tag_busy[par_q_tag]) fail($sformatf("Q tag %0d is still outstanding", par_q_tag));
          tag_busy[par_q_tag] = 1'b1;
          tags_out++;
          q_tag = int'(par_q_tag);
        end
      end
      if (q_cur.stripe >= 0) begin
        if (par_q_data != q_cur.data[q_beat]) fail($sformatf("Q beat %0d of slot %0d differs from the reference", q_beat, st_slot[q_cur.stripe]));
        if (int'(par_q_slot) != st_slot[q_cur.stripe]) fail($sformatf("Q segment slot %0d, expected %0d", par_q_slot, st_slot[q_cur.stripe]));
        if (par_q_last != (q_beat == 3)) fail($sformatf("par_q_last %0b on beat %0d", par_q_last, q_beat));
        if (int'(par_q_tag) != q_tag) fail("Q tag changed inside a segment");
        if (q_beat == 3) push_completion(q_tag, q_cur.status, q_cur.group, q_cur.stripe, 1'b1);
      end
      q_beat = (q_beat + 1) % 4;
    end

    if (rst_n && tcpl_ready && tcpl_open < 0) tcpl_open = cycle;

    // target completions
    if (tcpl_valid && tcpl_ready) begin
      progress = 1'b1;
      tc_busy = 1'b0;
      if (tc_cur.stale) begin
        stale_count++;
      end else if (!tc_cur.unknown) begin
        if (!tag_busy[tc_cur.tag]) fail($sformatf("completion of tag %0d (data %h), which the bench holds as free", tc_cur.tag, tcpl_data));
        tag_busy[tc_cur.tag] = 1'b0;
        tags_out--;
        owed_completions--;
        if (tc_cur.counted) begin
          st_done[tc_cur.stripe]++;
          st_last_cpl[tc_cur.stripe] = cycle;
          if (tc_cur.status != 16'd0) st_failed[tc_cur.stripe] = 1'b1;
          check_host_ready(tc_cur.stripe);
        end
      end
    end

    // host completions
    if (hcpl_valid && hcpl_ready) begin
      int slot;
      int stripe;
      progress = 1'b1;
      slot = int'(hcpl_data[7:0]);
      stripe = slot_stripe[slot];
      if (stripe < 0) begin
        fail($sformatf("host completion for slot %0d, which holds no stripe", slot));
      end else if (st_host_done[stripe]) begin
        fail($sformatf("second host completion for the stripe in slot %0d", slot));
      end else if (st_either[stripe] && st_finished[stripe] && st_parity[stripe] && st_done[stripe] == st_need[stripe]
                   && !st_failed[stripe] && !st_axi_err[stripe]) begin
        // The bad fragment's mark reached the row after the retire, so the
        // stripe retired clean and the fragment was only counted.
        $display("note: slot %0d retired clean; its bad fragment came %0d cycles before the last completion",
                 slot, st_last_cpl[stripe] - st_bad_cycle[stripe]);
        if (st_bad_cycle[stripe] + 10 <= st_last_cpl[stripe])
          fail($sformatf("host completion for slot %0d, whose bad fragment came %0d cycles before the last completion",
                         slot, st_last_cpl[stripe] - st_bad_cycle[stripe]));
        if (int'(hcpl_data[11:8]) != st_width[stripe]) fail($sformatf("host completion K %0d for slot %0d, expected %0d", hcpl_data[11:8], slot, st_width[stripe]));
        if (st_host_ready[stripe]) begin
          st_host_ready[stripe] = 1'b0;
          host_waiting--;
        end
        st_host_done[stripe] = 1'b1;
        host_adjust--;
        errored_adjust--;
        err_cleared[slot / 32][slot % 32] = 1'b1;
      end else if (!st_host_ready[stripe]) begin
        fail($sformatf("host completion for slot %0d before its stripe completed cleanly (finished %0b, %0d of %0d completions, errored %0b)",
                       slot, st_finished[stripe], st_done[stripe], st_need[stripe], !stripe_clean(stripe)));
      end else begin
        if (int'(hcpl_data[11:8]) != st_width[stripe]) fail($sformatf("host completion K %0d for slot %0d, expected %0d", hcpl_data[11:8], slot, st_width[stripe]));
        if (hcpl_lat != 0) begin
          $display("note: host completion for slot %0d taken %0d cycles after its last completion", slot, cycle - st_last_cpl[stripe]);
          if (cycle - st_last_cpl[stripe] > 6) fail($sformatf("host completion %0d cycles after the stripe's last completion", cycle - st_last_cpl[stripe]));
        end
        st_host_done[stripe] = 1'b1;
        st_host_ready[stripe] = 1'b0;
        host_waiting--;
      end
      if (int'(hcpl_data[31:12]) != host_seq) fail($sformatf("host completion sequence %0d, expected %0d", hcpl_data[31:12], host_seq));
      host_seq = (host_seq + 1) % (1 << 20);
      host_received++;
    end

    // AXI4 write address and data
    if (axi_awvalid && axi_awready && rst_n) begin
      progress = 1'b1;
      if (aw_open) fail("a second write burst opened before the first one's response");
      aw_open = 1'b1;
      aw_have = 1'b1;
      aw_slot = spill_slot(axi_awaddr, "write");
      if (no_write != 0) fail($sformatf("spill write burst for slot %0d while an idle errored stripe was on chip", aw_slot));
    end
    if (axi_wvalid && axi_wready && rst_n) begin
      progress = 1'b1;
      if (w_count >= 8) begin
        fail("more than eight W beats in a burst");
      end else begin
        w_buffer[w_count] = axi_wdata;
        if (axi_wlast != (w_count == 7)) fail($sformatf("axi_wlast %0b on W beat %0d", axi_wlast, w_count));
        w_count++;
        note_event("wbeat", w_count);
      end
    end
    if (aw_have && w_count == 8 && !b_scheduled && b_hold == 0) begin
      b_scheduled = 1'b1;
      b_due = b_now ? cycle : cycle + longint'(pick(b_lat_min, b_lat_max));
      b_now = 1'b0;
      if (werr > 0) begin
        b_resp_next = error_resp();
        if (werr < 999) werr--;
      end else begin
        b_resp_next = good_resp();
      end
    end

    // AXI4 write response
    if (axi_bvalid && axi_bready && rst_n) begin
      progress = 1'b1;
      if (aw_slot == hit_slot) hit_b_cycle = cycle;
      if (axi_bresp[1]) begin
        axi_error_bursts++;
        bad_writes++;
        if (refill_open) $display("note: write response error for slot %0d in cycle %0d, during the refill of slot %0d", aw_slot, cycle, ar_slot);
        write_fails[aw_slot]++;
        if (write_fails[aw_slot] == 2) mark_errored(aw_slot, "a spill write failed twice");
      end else begin
        for (int i = 0; i < 8; i++) memory[aw_slot][i] = w_buffer[i];
        spilled[aw_slot] = 1'b1;
        load_beat0[aw_slot] = -1;
        write_fails[aw_slot] = 0;
      end
      aw_open = 1'b0;
      aw_have = 1'b0;
      w_count = 0;
      b_scheduled = 1'b0;
      axi_bvalid <= 1'b0;
    end else if (b_scheduled && !axi_bvalid && cycle >= b_due && rst_n) begin
      axi_bvalid <= 1'b1;
      axi_bresp <= b_resp_next;
    end

    // AXI4 read address
    // A bad burst is read once more from the address of the first one,
    // whatever SPILL_BASE holds by then, and a refill reads at most twice.
    if (axi_arvalid && axi_arready && rst_n) begin
      int slot;
      progress = 1'b1;
      if (ar_open) fail("a second read burst opened before the first one ended");
      if (repeat_due) begin
        longint gap;
        slot = ar_slot;
        gap = cycle - refill_ar_cycle;
        if (axi_araddr != refill_address)
          fail($sformatf("repeat read of slot %0d from %h, expected %h as in its first burst", slot, axi_araddr, refill_address));
        if (timed_write_open && write_hit)
          fail($sformatf("repeat of slot %0d sent before the timed register write ended", slot));
        $display("note: repeat read of slot %0d in cycle %0d, %0d cycles after the first, at a read latency of %0d", slot, cycle, gap, refill_latency);

        // The specification derives 16 + L cycles for a slave that answers at once.
        if (r_gap == 0 && ar_rdy == 100 && gap > 16 + refill_latency)
          fail($sformatf("repeat read of slot %0d sent %0d cycles after the first, more than 16 + %0d", slot, gap, refill_latency));
        repeat_due = 1'b0;
        read_repeat = 1'b1;
        repeated_reads++;
        repeat_ar_cycle = cycle;
        hold_prompt &= (ar_rdy == 100 && r_gap == 0);
      end else begin
        if (aim_pending) begin
          slot = aim_slot;
          aim_check();
        end else begin
          slot = spill_slot(axi_araddr, "read");
        end
        if (!spilled[slot] && slot == closed_slot && closed_bursts == 2)
          fail($sformatf("third read burst for the refill of slot %0d", slot));
        else if (!spilled[slot])
          fail($sformatf("refill of slot %0d without a good spill write since its last refill", slot));
        if (aw_open && aw_slot == slot) fail($sformatf("refill of slot %0d while its spill write is open", slot));
        spilled[slot] = 1'b0;
        if (slot == hit_slot) hit_reads++;
        refill_open = 1'b1;
        read_repeat = 1'b0;
        refill_address = axi_araddr;
        refill_ar_cycle = cycle;
        refill_fails = (rerr_all > 0);
        if (rerr_all > 0) rerr_all--;
        read_bursts++;
        load_check(slot);
      end
      ar_open = 1'b1;
      ar_slot = slot;
      r_beat = 0;
      r_due = cycle + longint'(pick(r_lat_min, r_lat_max));
      r_bad = 1'b0;
      r_error = refill_fails;
      if (!r_error && rerr > 0) begin
        r_error = 1'b1;
        rerr--;
      end
      note_event(read_repeat ? "rrepeat" : "ar", 0);
    end

    // AXI4 read data
    if (axi_rvalid && axi_rready && rst_n) begin
      progress = 1'b1;
      if (r_beat == 0 && !read_repeat) refill_latency = cycle - refill_ar_cycle;
      if (r_beat == 0 && read_repeat) repeat_latency = cycle - repeat_ar_cycle;
      if (axi_rresp[1]) r_bad = 1'b1;
      r_beat++;
      note_event("rbeat", r_beat);
      if (read_repeat) note_event("rrepeat", r_beat);
      if (r_beat == 8) begin
        ar_open = 1'b0;
        if (r_bad) begin
          axi_error_bursts++;
          bad_reads++;
        end
        if (r_bad && !read_repeat) begin
          repeat_due = 1'b1;
          $display("note: read burst of slot %0d failed, its repeat is due", ar_slot);
        end else begin
          if (r_bad) begin
            errored_reads++;
            mark_errored(ar_slot, "both read bursts of a refill failed");
          end
          refill_open = 1'b0;
          closed_slot = ar_slot;
          closed_bursts = read_repeat ? 2 : 1;
          read_repeat = 1'b0;
        end
      end
    end

    // A bad burst carries inverted data, so the parity comes out right only
    // if the repeat rewrites every pair.
    if (rst_n && ar_open && cycle >= r_due && (!axi_rvalid || axi_rready) && !chance(r_gap)) begin
      axi_rvalid <= 1'b1;
      axi_rdata <= r_error ? ~memory[ar_slot][r_beat] : memory[ar_slot][r_beat];
      axi_rresp <= (r_error && r_beat == rerr_beat) ? error_resp() : good_resp();
      axi_rlast <= (r_beat == 7);
    end else if (axi_rvalid && axi_rready) begin
      axi_rvalid <= 1'b0;
    end

    // tag stall check and target release
    if (tagwait >= 0 && stall_cycles >= 100) begin
      if (tags_out != tagwait) fail($sformatf("stream stalled with %0d tags out, expected %0d", tags_out, tagwait));
      $display("note: stream stalled with %0d tags out at cycle %0d; target released", tags_out, cycle);
      tagwait = -1;
    end

    // next target completion
    if (!tc_busy && !chance(cpl_gap)) begin
      int chosen;
      int candidates[$];
      chosen = -1;
      candidates.delete();
      foreach (pend[i]) begin
        if (eligible(pend[i])) begin
          candidates.push_back(i);
          if (cpl_shuffle == 0) break;
        end
      end
      if (candidates.size() > 0) chosen = candidates[$urandom_range(candidates.size() - 1)];
      if (chosen >= 0) begin
        tc_cur = pend[chosen];
        pend.delete(chosen);
        tc_busy = 1'b1;
        tcpl_data <= {$urandom(), tc_cur.status, 7'($urandom()), 9'(tc_cur.tag)};
      end
    end
    tcpl_valid <= tc_busy;

    // the slave model shares rst_n
    if (!rst_n) begin
      axi_bvalid <= 1'b0;
      axi_rvalid <= 1'b0;
    end

    // sink and slave readies
    frag_out_ready <= chance(rdy_out) && !(out_hold > 0 && (cycle % longint'(out_hold_every)) < longint'(out_hold));
    par_p_ready <= chance(rdy_p);
    par_q_ready <= chance(rdy_q);
    hcpl_ready <= chance(rdy_h);
    axi_awready <= rst_n && chance(aw_rdy);
    axi_wready <= rst_n && chance(w_rdy);
    axi_arready <= rst_n && chance(ar_rdy);

    if (progress) idle_cycles = 0;

    prev_valid_out = frag_out_valid;
    prev_ready_out = frag_out_ready;
    prev_out = out_payload;
    prev_valid_p = par_p_valid;
    prev_ready_p = par_p_ready;
    prev_p = p_payload;
    prev_valid_q = par_q_valid;
    prev_ready_q = par_q_ready;
    prev_q = q_payload;
    prev_valid_h = hcpl_valid;
    prev_ready_h = hcpl_ready;
    prev_h = hcpl_data;
    prev_aw = axi_awvalid;
    prev_aw_ready = axi_awready;
    prev_aw_payload = {axi_awaddr, axi_awlen};
    prev_w = axi_wvalid;
    prev_w_ready = axi_wready;
    prev_w_payload = {axi_wdata, axi_wlast};
    prev_ar = axi_arvalid;
    prev_ar_ready = axi_arready;
    prev_ar_payload = {axi_araddr, axi_arlen};
    prev_rst = rst_n;
  end

  // APB ready is held low by presetn
  int apb_ends = 0;
  int presetn_falls = 0;
  logic [31:0] apb_sample_data;
  bit apb_sample_err;

  always @(posedge pclk) begin
    if (!presetn && checks_on && apb_pready) fail("apb_pready high while presetn is low");
    if (apb_psel && apb_penable && apb_pready) begin
      apb_ends++;
      apb_sample_data = apb_prdata;
      apb_sample_err = apb_pslverr;
    end
  end

  always @(negedge presetn) presetn_falls++;

  // Garbage on idle inputs, changed in the middle of each cycle
  // The values come from a counter of their own, so the random draws of a
  // run stay as they were.
  longint garbage_count = 0;

  function automatic logic [255:0] garbage();
    logic [255:0] value;
    for (int word = 0; word < 4; word++) begin
      value[64 * word +: 64] = mix64(64'(garbage_count) ^ 64'hA5A5_0000_0000_0000);
      garbage_count++;
    end
    return value;
  endfunction

  always @(posedge clk) begin
    logic [255:0] value;
    #(0.6 * period_ns);
    if (!frag_in_valid) begin
      value = garbage();
      frag_in_data = garbage();
      frag_in_slot = value[7:0];
      frag_in_index = value[11:8];
      frag_in_last = value[12];
    end
    if (!tcpl_valid) tcpl_data <= garbage() >> 192;
    if (!axi_rvalid) begin
      value = garbage();
      axi_rdata <= garbage();
      axi_rresp <= value[1:0];
      axi_rlast <= value[2];
    end
    if (!axi_bvalid) axi_bresp <= garbage() >> 254;
  end

  always @(posedge pclk) begin
    logic [255:0] value;
    #6.0;
    if (!apb_psel) begin
      value = garbage();
      apb_paddr = value[11:0];
      apb_pwdata = value[63:32];
      apb_pwrite = value[12];
    end
  end

  // Bench threads change inputs a fifth of a period after the edge, and read
  // what the monitors recorded at the edge, so no input moves at a clock edge.
  realtime last_step = 0.0;

  task automatic step();
    @(posedge clk);
    #(0.2 * period_ns);
    last_step = $realtime;
  endtask

  task automatic pstep();
    @(posedge pclk);
    #2.0;
  endtask

  // ---------------------------------------------------------------------
  // APB master

  bit apb_lock = 1'b0;
  logic [31:0] apb_rdata;
  bit apb_err;
  int apb_waits;
  bit apb_aborted;

  task automatic apb_acquire();
    while (apb_lock) pstep();
    apb_lock = 1'b1;
  endtask

  task automatic apb_release();
    apb_lock = 1'b0;
  endtask

  // One access, started at the next pclk edge. The access is abandoned when
  // presetn falls, as the master shares that reset.
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata);
    int ends;
    int falls;
    pstep();
    apb_psel = 1'b1;
    apb_setup_cycle = cycle;
    apb_setups++;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    if (write && addr == CTRL && wdata[0]) enable_seen = 1'b1;
    falls = presetn_falls;
    pstep();
    apb_penable = 1'b1;
    apb_waits = 0;
    apb_aborted = 1'b0;
    ends = apb_ends;
    forever begin
      pstep();
      apb_waits++;
      if (apb_ends != ends) break;
      if (!presetn || presetn_falls != falls) begin
        apb_aborted = 1'b1;
        break;
      end
      if (apb_waits > 200) begin
        fail($sformatf("APB access to %h never ends", addr));
        break;
      end
    end
    idle_cycles = 0;
    apb_rdata = apb_sample_data;
    apb_err = apb_sample_err;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  function automatic void shadow_write(logic [11:0] addr, logic [31:0] data);
    if (addr == CTRL) begin
      ctrl_shadow[0] = data[0];
      if (data[7:4] >= 4'd1 && data[7:4] <= 4'd12) ctrl_shadow[7:4] = data[7:4];
    end else if (addr == SPILL_BASE_LO) begin
      spill_base[31:8] = data[31:8];
    end else if (addr == SPILL_BASE_HI) begin
      spill_base[39:32] = data[7:0];
    end else if (addr == COEF2) begin
      coef2_shadow = data;
    end else if (addr >= ERROR_SLOT0 && addr < ERROR_SLOT0 + 12'h020) begin
      err_adjust[(addr - ERROR_SLOT0) / 4] &= ~data;
      err_cleared[(addr - ERROR_SLOT0) / 4] &= ~data;
    end
  endfunction

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    apb_acquire();
    write_start = cycle;
    apb_access(1'b1, addr, data);
    write_end = cycle;
    apb_release();
    if (apb_err || apb_aborted) fail($sformatf("APB write of %h to %h ended with an error", data, addr));
    shadow_write(addr, data);
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    apb_acquire();
    apb_access(1'b0, addr, 32'd0);
    apb_release();
    if (apb_err || apb_aborted) fail($sformatf("APB read of %h ended with an error", addr));
    data = apb_rdata;
  endtask

  task automatic reg_check(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask, string name);
    logic [31:0] data;
    reg_read(addr, data);
    if (((data ^ expected) & mask) != 32'd0) fail($sformatf("%s (%h) reads %h, expected %h", name, addr, data, expected));
  endtask

  // ---------------------------------------------------------------------
  // Fragment driver

  task automatic wait_cycles(int count);
    repeat (count) begin
      step();
      if (cut) return;
    end
  endtask

  task automatic send_fragment(frag_t f);
    longint accepted;
    if (last_step != $realtime) step();
    for (int beat = 0; beat < 4; beat++) begin
      if (cut) break;
      while (chance(in_gap)) begin
        frag_in_valid = 1'b0;
        step();
      end
      if (beat == 0 && aim_armed && spilled[f.slot]) aim_refill(f);
      drive_frag = f;
      frag_in_valid = 1'b1;
      frag_in_data = fragment_beat(f.seed, beat);
      frag_in_last = (beat == 3);
      if (beat == 0 || junk == 0) begin
        frag_in_slot = 8'(f.slot);
        frag_in_index = 4'(f.index);
      end else begin
        frag_in_slot = 8'($urandom());
        frag_in_index = 4'($urandom());
      end
      accepted = in_accepted;
      do step(); while (in_accepted == accepted && !cut);
    end
    frag_in_valid = 1'b0;
  endtask

  // Quiet means every sent beat and expected segment has left, the target
  // owes nothing that it may send, and no host completion is due.
  function automatic bit busy();
    return beat_q.size() != 0 || p_q.size() != 0 || q_q.size() != 0 || p_beat != 0 || q_beat != 0 || tc_busy || released_pending() != 0 || host_waiting != 0 || frag_in_valid;
  endfunction

  task automatic sync(int margin);
    int quiet;
    quiet = 0;
    while (quiet < margin) begin
      step();
      if (cut) return;
      quiet = busy() ? 0 : quiet + 1;
    end
  endtask

  // ---------------------------------------------------------------------
  // SPILL_BASE write aimed at the LOAD of a refill
  //
  // The cycle in which an APB write reaches regs is not visible at the pins,
  // but it lies a fixed number of core cycles after the setup of an access
  // that starts at the same phase of pclk against clk. The rising edges of
  // pclk come 8.503 core periods apart, so every other one falls at nearly
  // the same phase, and one in a band of 0.1 to 0.29 of a core period after
  // a rising edge of clk keeps every pclk edge of the access, and its setup
  // 2 ns later, clear of the core edges.

  task automatic pclk_phase_align();
    real phase;
    forever begin
      pstep();
      phase = ($realtime - 2.0 + 10.0) / period_ns - 0.5;
      phase = phase - $floor(phase);
      if (phase >= 0.1 && phase <= 0.29) break;
    end
  endtask

  // The offset is found with CTRL.ENABLE: while it is clear and the next beat
  // is a beat 0, frag_in_ready is low. regs takes the write that sets it at
  // an edge W, ready for the next cycle is computed from it in the cycle
  // after W and registered at W + 1, and the testbench sees it high at the
  // edge W + 2 (the specification, Skid buffer).
  task automatic aim_calibrate(output longint offset);
    int waited;
    longint setup;
    offset = 0;
    reg_write(CTRL, {ctrl_shadow[31:1], 1'b0});
    repeat (8) step();
    if (frag_in_ready) fail("frag_in_ready high with CTRL.ENABLE clear and a beat 0 next");
    pclk_phase_align();
    ready_rise = -1;
    ready_watch = 1'b1;
    reg_write(CTRL, {ctrl_shadow[31:1], 1'b1});
    setup = apb_setup_cycle;
    waited = 0;
    while (ready_rise < 0 && waited < 200) begin
      step();
      waited++;
    end
    ready_watch = 1'b0;
    if (ready_rise < 0) fail("frag_in_ready never rose after CTRL.ENABLE was set");
    offset = ready_rise - 2 - setup;
  endtask

  // Quiet but for the P and Q segments of the stripe that the fragment about
  // to be sent finishes, which its X line has already announced.
  function automatic bit busy_before(int stripe);
    bit others;
    others = 1'b0;
    foreach (p_q[i]) if (p_q[i].stripe != stripe) others = 1'b1;
    foreach (q_q[i]) if (q_q[i].stripe != stripe) others = 1'b1;
    return others || beat_q.size() != 0 || p_beat != 0 || q_beat != 0 || tc_busy || released_pending() != 0 || host_waiting != 0;
  endfunction

  // With the block quiet, the write is started at a pclk edge in the band,
  // and the beat 0 of the spilled slot is driven so that it is taken the
  // given number of cycles before the edge at which regs takes the write.
  // With the stripe-table port free, the LOAD response cycle is cycle 4 of
  // the stop and ends 6 cycles after that beat is taken (Length of the stop),
  // so an offset of 6 aims the request at the response cycle and 5 at the
  // cycle before it.
  task automatic aim_refill(frag_t f);
    longint offset;
    longint target;
    int setups;
    int slot;
    slot = f.slot;
    aim_armed = 1'b0;
    while (busy_before(f.stripe) && !cut) step();
    repeat (16) step();
    aim_calibrate(offset);
    if (aim_delay >= 0 && offset != aim_delay)
      fail($sformatf("an APB write from the same pclk phase reached regs %0d cycles after its setup, and %0d at an earlier aim", offset, aim_delay));
    aim_delay = offset;
    aim_old = spill_base;
    aim_new = base_after(spill_base, aim_addr, aim_data);
    pclk_phase_align();
    setups = apb_setups;
    aim_alt_valid = 1'b1;
    fork
      begin
        reg_write(aim_addr, aim_data);
        aim_alt_valid = 1'b0;
        $display("note: aimed write of %h to %h ran from cycle %0d to %0d, taken by regs at the edge of cycle %0d", aim_data, aim_addr, write_start, write_end, aim_edge);
      end
    join_none
    while (apb_setups == setups) step();
    aim_edge = apb_setup_cycle + offset;
    target = aim_edge - longint'(aim_offset);
    $display("note: SPILL_BASE write set up in cycle %0d, reaching regs %0d cycles later; beat 0 of slot %0d aimed at cycle %0d", apb_setup_cycle, offset, slot, target);
    if (cycle >= target - 1) begin
      fail($sformatf("the beat 0 of slot %0d cannot be aimed at cycle %0d, which is not after cycle %0d", slot, target, cycle));
      return;
    end
    while (cycle < target - 1) step();
    aim_slot = slot;
    aim_accept = target;
    aim_pending = 1'b1;
  endtask

  // ---------------------------------------------------------------------
  // Resets

  // Wait until the core has come out of reset and swept its stripe table,
  // then let the target return what it still owes from before the reset.
  task automatic after_core_reset();
    int polls;
    logic [31:0] data;
    longint released_at;
    released_at = core_release_cycle;
    polls = 0;
    forever begin
      apb_access(1'b0, STATUS, 32'd0);
      polls++;
      if (!apb_err && apb_rdata[0]) break;
      if (polls > 200) begin
        fail("STATUS.INIT_DONE never set after rst_n");
        break;
      end
    end
    if (cycle - released_at < 250) fail($sformatf("STATUS.INIT_DONE read as set %0d cycles after rst_n rose", cycle - released_at));
    if (apb_rdata != 32'd1) fail($sformatf("STATUS reads %h", apb_rdata));
    while (pend.size() != 0 || tc_busy) step();
  endtask

  // Assert a reset for length_ns at a point away from any clock edge, then
  // start an access in the first pclk cycle after the release.
  task automatic pulse_reset(string kind, real length_ns);
    logic [31:0] previous_coef2;
    logic [31:0] value;
    bit core;
    bit first_err;
    core = (kind == "core" || kind == "both");
    previous_coef2 = coef2_shadow;
    step();
    #(0.13 * period_ns);
    if (core) rst_n = 1'b0;
    if (kind == "apb" || kind == "both") presetn = 1'b0;
    #(length_ns);
    presetn = 1'b1;
    rst_n = 1'b1;
    value = 32'h5AC31E87 ^ 32'($urandom());
    apb_access(1'b1, COEF2, value);
    first_err = apb_err;
    if (!core && first_err) fail("write in the first cycle after presetn ended with PSLVERR");
    if (core) after_core_reset();
    apb_access(1'b0, COEF2, 32'd0);
    if (apb_err) fail("COEF2 read after a reset ended with an error");
    if (!first_err && apb_rdata != value) fail($sformatf("COEF2 reads %h after a write of %h in the first cycle after the reset", apb_rdata, value));
    if (first_err && apb_rdata != (core ? COEF2_RESET : previous_coef2)) fail($sformatf("COEF2 reads %h after a refused write", apb_rdata));
    apb_access(1'b1, COEF2, core ? COEF2_RESET : previous_coef2);
    if (apb_err) fail("COEF2 restore ended with an error");
    coef2_shadow = core ? COEF2_RESET : previous_coef2;
    reset_done = 1'b1;
  endtask

  // Accesses while rst_n is low end at once with PSLVERR and change nothing.
  task automatic apb_during_reset();
    apb_acquire();
    step();
    #(0.13 * period_ns);
    rst_n = 1'b0;
    repeat (3) pstep();
    for (int n = 0; n < 6; n++) begin
      logic [11:0] addr;
      addr = (n == 0) ? CTRL : (n == 1) ? COEF0 : (n == 2) ? STATUS : (n == 3) ? 12'h3FC : (n == 4) ? ERROR_SLOT0 : SPILL_BASE_LO;
      apb_access(n % 2 == 0, addr, 32'hFFFFFFFF);
      if (!apb_err || apb_waits != 1) fail($sformatf("APB access to %h during a core reset: PSLVERR %0b after %0d access cycles", addr, apb_err, apb_waits));
    end
    #(7.77);
    rst_n = 1'b1;
    after_core_reset();
    apb_access(1'b0, CTRL, 32'd0);
    if (apb_err || apb_rdata != 32'h000000C0) fail($sformatf("CTRL reads %h after writes during a core reset", apb_rdata));
    apb_access(1'b0, COEF0, 32'd0);
    if (apb_err || apb_rdata != 32'h08040201) fail($sformatf("COEF0 reads %h after writes during a core reset", apb_rdata));
    apb_release();
  endtask

  // A reset of the given kind lands in every core clock cycle of an access,
  // once for a write and once for a read.
  task automatic reset_sweep(string kind);
    int length;
    longint start;
    bit core;
    logic [31:0] kept;
    core = (kind == "core");
    apb_acquire();
    apb_access(1'b0, COEF1, 32'd0);
    kept = apb_rdata;
    start = cycle;
    apb_access(1'b1, COEF1, kept);
    length = int'(cycle - start) + 6;
    for (int pass = 0; pass < 2; pass++) begin
      for (int delay = 0; delay <= length; delay++) begin
        logic [31:0] value;
        bit write;
        bit done;
        write = (pass == 0);
        value = 32'($urandom());
        done = 1'b0;
        fork
          begin
            apb_access(write, COEF1, value);
            done = 1'b1;
          end
          begin
            pstep();
            repeat (delay) step();
            #(0.13 * period_ns);
            if (core) rst_n = 1'b0;
            else presetn = 1'b0;
            #40.0;
            rst_n = 1'b1;
            presetn = 1'b1;
          end
        join
        if (!done) fail("APB access cut by a reset never ended");
        if (core && !apb_err && !write && apb_rdata != kept && apb_rdata != COEF1_RESET)
          fail($sformatf("read cut by a core reset returned %h", apb_rdata));
        if (core) begin
          apb_access(1'b0, COEF1, 32'd0);
          for (int tries = 0; apb_err && tries < 20; tries++) apb_access(1'b0, COEF1, 32'd0);
          if (apb_rdata != COEF1_RESET) fail($sformatf("COEF1 reads %h after a core reset during an access (delay %0d)", apb_rdata, delay));
          apb_access(1'b1, COEF1, kept);
          if (apb_err) fail("COEF1 write after a core reset ended with an error");
        end else begin
          apb_access(1'b0, COEF1, 32'd0);
          if (apb_err) fail("read after presetn ended with an error");
          if (apb_rdata != kept && !(write && apb_rdata == value))
            fail($sformatf("COEF1 reads %h after presetn cut an access (delay %0d)", apb_rdata, delay));
          apb_access(1'b1, COEF1, kept);
          if (apb_err) fail("COEF1 restore after presetn ended with an error");
        end
      end
    end
    if (core) after_core_reset();
    apb_access(1'b0, CTRL, 32'd0);
    if (apb_err || apb_rdata != ctrl_shadow) fail($sformatf("CTRL reads %h after the reset sweep, expected %h", apb_rdata, ctrl_shadow));
    apb_release();
  endtask

  // ---------------------------------------------------------------------
  // CTRL.ENABLE cleared in mid-stream

  task automatic disable_after(int cycles);
    int waited;
    repeat (cycles) step();
    apb_acquire();
    apb_access(1'b1, CTRL, {ctrl_shadow[31:1], 1'b0});
    if (apb_err) fail("CTRL write ended with an error");
    waited = 0;
    while (in_beat != 0 && waited < 200) begin
      step();
      waited++;
    end
    if (in_beat != 0) fail("stream stopped inside a fragment after CTRL.ENABLE was cleared");
    step();
    disabled_window = 1'b1;
    repeat (200) step();
    disabled_window = 1'b0;
    if (!frag_in_valid) fail("the stop test ran out of fragments to hold back");
    apb_access(1'b1, CTRL, ctrl_shadow);
    if (apb_err) fail("CTRL write ended with an error");
    apb_release();
  endtask

  // ---------------------------------------------------------------------
  // Case file interpreter

  int case_file;
  string line;
  string op;

  task automatic send_unknown(int count);
    for (int n = 0; n < count; n++) begin
      cpl_t entry;
      int tag;
      bit taken;
      do begin
        tag = int'($urandom_range(511));
        taken = tag_busy[tag];
        foreach (pend[i]) if (pend[i].tag == tag) taken = 1'b1;
      end while (taken);
      entry.tag = tag;
      entry.status = 16'($urandom());
      entry.group = 0;
      entry.due = cycle;
      entry.stripe = -1;
      entry.counted = 1'b0;
      entry.stale = 1'b0;
      entry.unknown = 1'b1;
      pend.push_back(entry);
    end
    forever begin
      bit waiting;
      waiting = tc_busy && tc_cur.unknown;
      foreach (pend[i]) if (pend[i].unknown) waiting = 1'b1;
      if (!waiting) break;
      step();
    end
  endtask

  task automatic set_knob(string name, string value);
    int low;
    int high;
    if ($sscanf(value, "%d:%d", low, high) != 2) begin
      void'($sscanf(value, "%d", low));
      high = low;
    end
    case (name)
      "cpl_min": cpl_min = low;
      "cpl_max": cpl_max = low;
      "cpl_gap": cpl_gap = low;
      "cpl_shuffle": cpl_shuffle = low;
      "in_gap": in_gap = low;
      "junk": junk = low;
      "rdy_out": rdy_out = low;
      "rdy_p": rdy_p = low;
      "rdy_q": rdy_q = low;
      "rdy_h": rdy_h = low;
      "out_hold": out_hold = low;
      "out_hold_every": out_hold_every = low;
      "aw_rdy": aw_rdy = low;
      "w_rdy": w_rdy = low;
      "ar_rdy": ar_rdy = low;
      "b_lat": begin b_lat_min = low; b_lat_max = high; end
      "r_lat": begin r_lat_min = low; r_lat_max = high; end
      "r_gap": r_gap = low;
      "werr": werr = low;
      "rerr": rerr = low;
      "rerr_beat": rerr_beat = low;
      "rerr_all": rerr_all = low;
      "hold_exact": begin
        if (hold_exact != 0 && low == 0 && holds_compared == 0) fail("hold_exact was set, but no stalled beat 0 was timed");
        hold_exact = low;
        holds_compared = 0;
      end
      "exokay": exokay = low;
      "tagwait": tagwait = low;
      "hcpl_lat": hcpl_lat = low;
      "no_write": no_write = low;
      "b_hold": b_hold = low;
      "stale_delay": stale_delay = low;
      "test_mode": test_mode = (low != 0);
      default: fail($sformatf("unknown knob %s", name));
    endcase
  endtask

  task automatic check_counters(int hcpl, int errored, int bad, int unknown, int spill_mode);
    logic [31:0] spills;
    logic [31:0] refills;
    reg_check(HCPL_COUNT, 32'(hcpl - host_adjust), 32'hFFFFFFFF, "HCPL_COUNT");
    if (hcpl - host_adjust != host_received) fail($sformatf("%0d host completions received, the reference expects %0d", host_received, hcpl - host_adjust));
    reg_check(ERRORED_COUNT, 32'(errored + errored_adjust), 32'hFFFFFFFF, "ERRORED_COUNT");
    reg_check(BAD_FRAGMENT_COUNT, 32'(bad), 32'hFFFFFFFF, "BAD_FRAGMENT_COUNT");
    reg_check(UNKNOWN_TAG_COUNT, 32'(unknown + stale_count), 32'hFFFFFFFF, "UNKNOWN_TAG_COUNT");
    reg_check(AXI_ERROR_COUNT, 32'(axi_error_bursts), 32'hFFFFFFFF, "AXI_ERROR_COUNT");
    reg_read(SPILL_COUNT, spills);
    reg_read(REFILL_COUNT, refills);
    if (spill_mode == 0 && (spills != 0 || refills != 0))
      fail($sformatf("SPILL_COUNT %0d and REFILL_COUNT %0d with too few stripes open to spill", spills, refills));
    if ((spill_mode == 1 || spill_mode == 3) && spills != refills)
      fail($sformatf("SPILL_COUNT %0d differs from REFILL_COUNT %0d with no stripe open", spills, refills));
    if (spill_mode == 3 && spills == 0) fail("SPILL_COUNT is 0 after more than 32 stripes were open at once");
    if (spill_mode == 2 && spills < refills)
      fail($sformatf("SPILL_COUNT %0d below REFILL_COUNT %0d", spills, refills));
    if (refills < 32'(read_bursts)) fail($sformatf("REFILL_COUNT %0d below the %0d refills seen on AR", refills, read_bursts));
    $display("note: line %0d: %0d host completions, SPILL_COUNT %0d, REFILL_COUNT %0d, %0d AXI4 error bursts, %0d stale completions",
             line_number, host_received, spills, refills, axi_error_bursts, stale_count);
  endtask

  // figures of the rates run, held to the steady-state window
  function automatic bit steady_figure(string name);
    return name == "k1_gbps" || name == "k4_gbps" || name == "k1_shuffled_gbps";
  endfunction

  // Both ends of the window are first beats of one stream with the same
  // owed completions, gap to the first beat before and tcpl_valid and
  // tcpl_ready, the earlier one past the warm-up. The pair furthest apart
  // counts, the earliest of equals.
  function automatic void check_steady_rate(string name);
    int width;
    int warmup;
    int start;
    int stop;
    int first_index [string];
    string key;
    longint beats;
    longint cycles;
    int port_cycles;
    int allowed;
    real gbps;

    if (entry_width.size() == 0) begin
      fail($sformatf("%s: no stripe entered since the last measurement", name));
      return;
    end
    width = entry_width[0];
    foreach (entry_width[i]) begin
      if (entry_width[i] != width) begin
        fail($sformatf("%s: the stripes mix K = %0d and K = %0d", name, width, entry_width[i]));
        clear_entries();
        return;
      end
    end
    warmup = (TAG_POOL + width + 1) / (width + 2);

    // longest pair
    start = 0;
    stop = 0;
    foreach (entry_owed[j]) begin
      if (entry_place[j] < warmup) continue;
      key = $sformatf("%0d %0d %0d %0d", entry_stream[j], entry_owed[j], entry_gap[j], entry_pins[j]);
      if (!first_index.exists(key)) first_index[key] = j;
      else if (j - first_index[key] > stop - start) begin
        start = first_index[key];
        stop = j;
      end
    end
    if (stop - start < WINDOW_STRIPES) begin
      fail($sformatf("%s: no two matching first beats %0d stripes apart after a warm-up of %0d, over %0d stripes in %0d stream(s)",
                     name, WINDOW_STRIPES, warmup, entry_owed.size(), entry_stream[$] - entry_stream[0] + 1));
      clear_entries();
      return;
    end

    // rate against 4K/(2K+6), or the line rate from K = 3 up
    // Where the stripe table sets the rate, the window may close up to one
    // cycle late, inside an update that the pins do not show.
    beats = entry_beats[stop] - entry_beats[start];
    cycles = entry_cycle[stop] - entry_cycle[start];
    port_cycles = (2 * width + 6 > 4 * width) ? 2 * width + 6 : 4 * width;
    allowed = (2 * width + 6 >= 4 * width) ? 1 : 0;
    gbps = real'(beats) * 256.0 / (real'(cycles) * period_ns);
    $display("FIGURE %s %0.2f", name, gbps);
    $display("note: %s at K = %0d over stripes %0d to %0d of its stream (%0d owed, gap %0d, tcpl valid and ready %b at both ends): %0d beats in %0d cycles, %0.4f of the line rate against %0.4f",
             name, width, entry_place[start], entry_place[stop], entry_owed[start], entry_gap[start], entry_pins[start],
             beats, cycles, real'(beats) / real'(cycles), real'(4 * width) / real'(port_cycles));
    if (beats * longint'(port_cycles) < (cycles - longint'(allowed)) * longint'(4 * width))
      fail($sformatf("%s: %0d beats in %0d cycles is below %0d/%0d of the line rate", name, beats, cycles, 4 * width, port_cycles));
    clear_entries();
  endfunction

  task automatic run_line();
    int count;
    int stripe;
    int slot;
    int width;
    int index;
    int group;
    int good;
    int value;
    logic [31:0] seed;
    logic [15:0] status;
    logic [31:0] data;
    logic [31:0] mask;
    string name;
    string text;
    real length_ns;
    int cycles;
    frag_t f;

    if ($sscanf(line, "%s", op) != 1) return;
    if (op.substr(0, 0) == "#") return;
    if (cut && op != "resume") return;
    if (verbose && op != "X") $display("%0.3f ns line %0d: %s", $realtime, line_number, line.substr(0, line.len() - 2));

    case (op)
      "set": begin
        void'($sscanf(line, "%s %s %s", op, name, text));
        set_knob(name, text);
      end

      "apbw": begin
        void'($sscanf(line, "%s %h %h", op, value, data));
        reg_write(12'(value), data);
      end

      "apbr": begin
        void'($sscanf(line, "%s %h %h %h", op, value, data, mask));
        if (12'(value) >= ERROR_SLOT0 && 12'(value) < ERROR_SLOT0 + 12'h020) data = (data | err_adjust[(12'(value) - ERROR_SLOT0) / 4]) & ~err_cleared[(12'(value) - ERROR_SLOT0) / 4];
        reg_check(12'(value), data, mask, "register");
      end

      "apbx": begin
        void'($sscanf(line, "%s %h %d", op, value, good));
        apb_acquire();
        apb_access(good != 0, 12'(value), 32'hFFFFFFFF);
        apb_release();
        if (!apb_err) fail($sformatf("access to unmapped address %h ended without PSLVERR", value));
      end

      "I": begin
        void'($sscanf(line, "%s %d %d %d", op, stripe, slot, width));
        if (stripe >= MAX_STRIPES) begin
          fail("too many stripes in the case file");
          return;
        end
        // A slot is reused only after its previous stripe has retired, which
        // for a clean stripe is seen as its host completion.
        if (slot_stripe[slot] >= 0 && slot_stripe[slot] != stripe) begin
          int previous;
          previous = slot_stripe[slot];
          while (!cut && st_finished[previous] && st_parity[previous] && stripe_clean(previous) && !st_host_done[previous]) step();
          if (st_axi_err[previous] && !st_file_err[previous]) begin
            while (!cut && st_done[previous] != st_need[previous]) step();
            wait_cycles(32);
          end
        end
        st_slot[stripe] = slot;
        st_width[stripe] = width;
        slot_stripe[slot] = stripe;
        if (stripe >= stripes_opened) stripes_opened = stripe + 1;
      end

      "X": begin
        int has_parity;
        int p_group;
        int q_group;
        logic [15:0] p_status;
        logic [15:0] q_status;
        segment_t p_seg;
        segment_t q_seg;
        void'($sscanf(line, "%s %d %d %h %d %h %d %h %h %h %h %h %h %h %h", op, stripe, has_parity,
                      p_status, p_group, q_status, q_group,
                      p_seg.data[0], p_seg.data[1], p_seg.data[2], p_seg.data[3],
                      q_seg.data[0], q_seg.data[1], q_seg.data[2], q_seg.data[3]));
        st_finished[stripe] = 1'b1;
        st_parity[stripe] = (has_parity != 0) && !st_axi_err[stripe];
        st_need[stripe] = st_width[stripe] + (st_parity[stripe] ? 2 : 0);
        if (has_parity != 0 && (p_status != 16'd0 || q_status != 16'd0)) begin
          st_file_err[stripe] = 1'b1;
          update_adjust(stripe);
        end
        if (st_parity[stripe]) begin
          p_seg.stripe = stripe;
          p_seg.status = p_status;
          p_seg.group = p_group;
          q_seg.stripe = stripe;
          q_seg.status = q_status;
          q_seg.group = q_group;
          p_q.push_back(p_seg);
          q_q.push_back(q_seg);
        end
        check_host_ready(stripe);
      end

      "F": begin
        void'($sscanf(line, "%s %d %d %d %h %h %d %d", op, stripe, slot, index, seed, status, group, good));
        f.stripe = stripe;
        f.good = (good != 0);
        f.slot = slot;
        f.index = index;
        f.seed = seed;
        f.status = status;
        f.group = group;
        if (!f.good || status != 16'd0) begin
          st_file_err[stripe] = 1'b1;
          update_adjust(stripe);
          if (st_host_ready[stripe]) begin
            st_host_ready[stripe] = 1'b0;
            host_waiting--;
          end
        end
        send_fragment(f);
      end

      "release": begin
        void'($sscanf(line, "%s %d", op, group));
        released[group] = 1'b1;
      end

      "release_tags": begin
        int first;
        int last;
        int stride;
        int matched;
        void'($sscanf(line, "%s %d %d %d %d", op, group, first, last, stride));
        matched = 0;
        foreach (pend[i]) begin
          if (pend[i].group == group && !pend[i].stale && pend[i].tag >= first && pend[i].tag <= last && (pend[i].tag - first) % stride == 0) begin
            pend[i].group = 0;
            matched++;
          end
        end
        if (matched != (last - first) / stride + 1)
          fail($sformatf("%0d of the tags %0d to %0d in steps of %0d are held in group %0d, expected all %0d",
                         matched, first, last, stride, group, (last - first) / stride + 1));
      end

      "outstanding": begin
        void'($sscanf(line, "%s %d", op, count));
        if (tags_out != count) fail($sformatf("%0d tags outstanding, expected %0d; %s", tags_out, count, state_text()));
      end

      "release_after": begin
        void'($sscanf(line, "%s %d %d", op, cycles, group));
        fork
          begin
            repeat (cycles) step();
            released[group] = 1'b1;
          end
        join_none
      end

      "sync": begin
        void'($sscanf(line, "%s %d", op, count));
        sync(count);
        if (aim_armed) begin
          fail("a SPILL_BASE write was aimed at a refill, but no fragment of a spilled slot followed");
          aim_armed = 1'b0;
        end
        if (aim_pending) begin
          fail($sformatf("the beat 0 of slot %0d was aimed at a refill, but no read followed", aim_slot));
          aim_pending = 1'b0;
        end
      end

      "wait": begin
        void'($sscanf(line, "%s %d", op, count));
        wait_cycles(count);
      end

      "unknown": begin
        void'($sscanf(line, "%s %d", op, count));
        send_unknown(count);
      end

      "counters": begin
        int hcpl;
        int errored;
        int bad;
        int unknown;
        int spill_mode;
        void'($sscanf(line, "%s %d %d %d %d %d", op, hcpl, errored, bad, unknown, spill_mode));
        check_counters(hcpl, errored, bad, unknown, spill_mode);
      end

      "spill_mark": begin
        reg_read(SPILL_COUNT, spill_mark);
      end

      "refill_mark": begin
        reg_read(REFILL_COUNT, refill_mark_count);
        reg_read(AXI_ERROR_COUNT, axi_error_mark);
        read_bursts_mark = read_bursts;
        bad_reads = 0;
        bad_writes = 0;
        repeated_reads = 0;
        errored_reads = 0;
      end

      // Refills since refill_mark. The victims are the block's choice, so
      // REFILL_COUNT is held to the refills seen on AR, and the file gives a
      // floor for them and the exact bad bursts, repeats and errored stripes.
      "refilled": begin
        int least;
        int read_bad;
        int write_bad;
        int repeats;
        int errored;
        int seen;
        void'($sscanf(line, "%s %d %d %d %d %d", op, least, read_bad, write_bad, repeats, errored));
        seen = read_bursts - read_bursts_mark;
        reg_read(REFILL_COUNT, data);
        if (data - refill_mark_count != 32'(seen)) fail($sformatf("REFILL_COUNT rose by %0d over %0d refills seen on AR", data - refill_mark_count, seen));
        if (seen < least) fail($sformatf("%0d refills seen on AR, expected at least %0d", seen, least));
        reg_read(AXI_ERROR_COUNT, data);
        if (data - axi_error_mark != 32'(read_bad + write_bad))
          fail($sformatf("AXI_ERROR_COUNT rose by %0d, expected %0d", data - axi_error_mark, read_bad + write_bad));
        if (bad_reads != read_bad) fail($sformatf("%0d bad read bursts, expected %0d", bad_reads, read_bad));
        if (bad_writes != write_bad) fail($sformatf("%0d bad write responses, expected %0d", bad_writes, write_bad));
        if (repeated_reads != repeats) fail($sformatf("%0d repeated read bursts, expected %0d", repeated_reads, repeats));
        if (errored_reads != errored) fail($sformatf("%0d stripes errored by a refill, expected %0d", errored_reads, errored));
        $display("note: line %0d: %0d refills, %0d bad read bursts, %0d bad write responses, %0d repeats, %0d errored",
                 line_number, seen, bad_reads, bad_writes, repeated_reads, errored_reads);
      end

      "spilled": begin
        void'($sscanf(line, "%s %d", op, count));
        reg_read(SPILL_COUNT, data);
        // A victim that took its write response before the duplicate was
        // spilled and then refilled, which costs one more spill.
        if (data - spill_mark != 32'(count + hit_reads))
          fail($sformatf("SPILL_COUNT rose by %0d, expected %0d and %0d refill(s) of the hit slot", data - spill_mark, count, hit_reads));
        if (hit_slot >= 0) begin
          longint ahead;
          ahead = hit_beat_cycle - hit_b_cycle;
          $display("note: duplicate to spill victim slot %0d, write response %0d cycles before its beat 0: %s",
                   hit_slot, ahead, hit_reads != 0 ? "spilled, then refilled" : "spill cancelled");
          if (hit_reads == 0 && ahead >= 6) fail($sformatf("slot %0d stayed on chip though its write response came %0d cycles before the duplicate", hit_slot, ahead));
          if (hit_reads != 0 && ahead <= -6) fail($sformatf("slot %0d was refilled though its write response came %0d cycles after the duplicate", hit_slot, -ahead));
          hit_slot = -1;
        end
        hit_reads = 0;
        spill_mark = data;
      end

      "hit": begin
        int ahead;
        int waited;
        longint accepted;
        void'($sscanf(line, "%s %d %d %h", op, ahead, index, seed));
        waited = 0;
        while (!(aw_have && w_count == 8) && waited < 2000 && !cut) begin
          step();
          waited++;
        end
        if (!(aw_have && w_count == 8)) begin
          fail("no spill write burst to aim the duplicate at");
          b_hold = 0;
          return;
        end
        f.slot = aw_slot;
        f.stripe = slot_stripe[aw_slot];
        f.good = 1'b0;
        f.index = index;
        f.seed = seed;
        f.status = 16'd0;
        f.group = 0;
        if (f.stripe < 0) begin
          fail($sformatf("spill write for slot %0d, which holds no open stripe", aw_slot));
          b_hold = 0;
          return;
        end
        hit_slot = aw_slot;
        hit_reads = 0;
        mark_errored(aw_slot, "a duplicate went to the spill victim");

        // A response released now is taken two edges later, and a beat
        // driven now is taken at the next edge.
        if (ahead >= -1) begin
          b_now = 1'b1;
          b_hold = 0;
          repeat (ahead + 1) step();
          send_fragment(f);
        end else begin
          accepted = in_accepted;
          fork
            send_fragment(f);
            begin
              while (in_accepted == accepted && !cut) step();
              repeat (-ahead - 2) step();
              b_now = 1'b1;
              b_hold = 0;
            end
          join
        end
        while (aw_have && !cut) step();
        hit_beat_cycle = st_bad_cycle[f.stripe];
      end

      "either": begin
        void'($sscanf(line, "%s %d", op, stripe));
        st_either[stripe] = 1'b1;
      end

      "errslot": begin
        logic [31:0] free;
        logic [31:0] expected;
        free = '0;
        void'($sscanf(line, "%s %d %h %h", op, index, data, free));
        expected = (data | err_adjust[index]) & ~err_cleared[index];
        reg_read(ERROR_SLOT0 + 12'(4 * index), data);
        if (((data ^ expected) & ~free) != 32'd0)
          fail($sformatf("ERROR_SLOT%0d reads %h, expected %h (free bits %h)", index, data, expected, free));

        // A W1C clear that meets the retire of an errored stripe of the same
        // slot may land on either side of it, but not against the order
        // that the port timing shows.
        for (int position = 0; position < 32; position++) begin
          if (free[position]) begin
            longint last;
            slot = 32 * index + position;
            last = st_last_cpl[slot_stripe[slot]];
            $display("note: slot %0d ERROR_SLOT bit %0b, clear written %0d to %0d cycles after the last completion",
                     slot, data[position], write_start - last, write_end - last);
            if (!data[position] && write_end < last)
              fail($sformatf("ERROR_SLOT bit of slot %0d cleared by a write that ended before the stripe's last completion", slot));
            if (data[position] && write_start > last + 6)
              fail($sformatf("ERROR_SLOT bit of slot %0d set after a clear that started %0d cycles after the last completion", slot, write_start - last));
          end
        end
      end

      "measure": begin
        void'($sscanf(line, "%s %s %s %f", op, text, name, length_ns));
        if (text == "start") begin
          measuring = 1'b1;
          measured_beats = 0;
        end else begin
          real gbps;
          real line_rate;
          measuring = 1'b0;
          line_rate = 256.0 / period_ns;
          gbps = (measured_beats > 1) ? real'(measured_beats) * 256.0 / (measure_last - measure_first) : 0.0;
          if (steady_figure(name)) begin
            $display("note: %s from the first to the last accepted beat is %0.2f Gb/s, %0.4f of the line rate over %0d beats, not compared",
                     name, gbps, gbps / line_rate, measured_beats);
            check_steady_rate(name);
          end else begin
            $display("FIGURE %s %0.2f", name, gbps);
            $display("note: %s over %0d beats is %0.4f of the line rate; the floor is %0.4f", name, measured_beats, gbps / line_rate, length_ns);
            if (gbps < length_ns * line_rate) fail($sformatf("%s %0.2f Gb/s is below %0.2f Gb/s", name, gbps, length_ns * line_rate));
          end
        end
      end

      "reset": begin
        void'($sscanf(line, "%s %s %f", op, text, length_ns));
        apb_acquire();
        pulse_reset(text, length_ns);
        apb_release();
      end

      "reset_at", "reset_on": begin
        int beat;
        if (op == "reset_at") begin
          void'($sscanf(line, "%s %s %f %d", op, text, length_ns, cycles));
          trigger_event = "";
        end else begin
          void'($sscanf(line, "%s %s %d %s %f", op, name, beat, text, length_ns));
          trigger_event = name;
          trigger_beat = beat;
          cycles = 0;
        end
        cut_armed = (text != "apb");
        reset_done = 1'b0;
        trigger_hit = 1'b0;
        fork
          begin
            if (trigger_event == "") begin
              repeat (cycles) step();
            end else begin
              while (!trigger_hit) step();
            end
            trigger_event = "";
            apb_acquire();
            pulse_reset(text, length_ns);
            apb_release();
          end
        join_none
      end

      "resume": begin
        while (!reset_done) step();
        frag_in_valid = 1'b0;
        cut_armed = 1'b0;
        cut = 1'b0;
      end

      "reset_wait": begin
        while (!reset_done) step();
      end

      // A SPILL_BASE write aimed at the LOAD of the next refill, the request
      // landing the given number of cycles after the refill's beat 0 is taken.
      "write_load": begin
        void'($sscanf(line, "%s %d %h %h", op, count, value, data));
        aim_armed = 1'b1;
        aim_offset = count;
        aim_addr = 12'(value);
        aim_data = data;
      end

      "write_on": begin
        int beat;
        void'($sscanf(line, "%s %s %d %h %h", op, name, beat, value, data));
        write_event = name;
        write_beat = beat;
        write_hit = 1'b0;
        timed_write_open = 1'b1;
        fork
          begin
            while (!write_hit) step();
            write_event = "";
            reg_write(12'(value), data);
            timed_write_open = 1'b0;
            $display("note: write of %h to %h, started at the %s event, ran from cycle %0d to %0d", data, value, name, write_start, write_end);
          end
        join_none
      end

      "pulse": begin
        void'($sscanf(line, "%s %s %f %d", op, text, length_ns, cycles));
        fork
          begin
            repeat (cycles) step();
            apb_acquire();
            pulse_reset(text, length_ns);
            apb_release();
          end
        join_none
      end

      "disable_after": begin
        void'($sscanf(line, "%s %d", op, cycles));
        fork
          disable_after(cycles);
        join_none
      end

      "call": begin
        void'($sscanf(line, "%s %s %s", op, name, text));
        if (name == "apb_during_reset") apb_during_reset();
        else if (name == "reset_sweep") reset_sweep(text);
        else fail($sformatf("unknown routine %s", name));
      end

      "end": begin
        sync(16);
        if (pend.size() != 0 || tc_busy) fail($sformatf("%0d completions never released", pend.size()));
        if (tags_out != 0) fail($sformatf("%0d tags still outstanding at the end", tags_out));

        // outcome of every stripe since the last core reset
        for (int stripe = stripe_floor; stripe < stripes_opened; stripe++) begin
          if (!st_finished[stripe]) fail($sformatf("stripe in slot %0d never finished", st_slot[stripe]));
          else if (stripe_clean(stripe) && !st_host_done[stripe]) fail($sformatf("no host completion for the clean stripe in slot %0d (K = %0d)", st_slot[stripe], st_width[stripe]));
          else if (!stripe_clean(stripe) && st_host_done[stripe] && !st_either[stripe]) fail($sformatf("host completion for the errored stripe in slot %0d", st_slot[stripe]));
        end
        if (host_waiting != 0) fail($sformatf("%0d host completions never sent", host_waiting));
        while (apb_lock) pstep();
        finish_run();
      end

      default: fail($sformatf("unknown command %s", op));
    endcase
  endtask

  // Case files are read from tests/cases beside this source's own folder, so
  // the patched copy under build/eco/src reads the cases generated with it.
  function automatic string case_folder();
    string source;
    int cuts;
    source = `__FILE__;
    cuts = 0;
    for (int i = source.len() - 1; i >= 0; i--) begin
      if (source[i] == "/") begin
        cuts++;
        if (cuts == 2) return {source.substr(0, i), "tests/cases/"};
      end
    end
    return "tests/cases/";
  endfunction

  initial begin : main
    string path;
    #0;
    void'($urandom(32'h5EED0000 ^ test_name.len()));
    if ($value$plusargs("case=%s", path)) test_name = path;
    else path = {case_folder(), test_name, ".txt"};
    case_file = $fopen(path, "r");
    if (case_file == 0) begin
      fail($sformatf("cannot open %s", path));
      finish_run();
    end

    // power-on reset
    #(20.0 + 3.0 * period_ns);
    checks_on = 1'b1;
    #(40.0);
    presetn = 1'b1;
    #(7.3);
    rst_n = 1'b1;
    apb_acquire();
    after_core_reset();
    apb_release();
    first_reset_done = 1'b1;

    while (!$feof(case_file) && !finished) begin
      if ($fgets(line, case_file) == 0) break;
      line_number++;
      run_line();
    end
    if (finished) begin
      step();
      $finish;
    end
    fail("case file ended without an end command");
    finish_run();
  end

endmodule
