// Idle testbench of wcc: a K = 12 workload with spills and refills, then 2,000 clk cycles with every port idle
`timescale 1ns/1ps

module wcc_idle_tb;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] SPILL_BASE_LO = 12'h008;
  localparam logic [11:0] SPILL_BASE_HI = 12'h00C;
  localparam logic [11:0] HCPL_COUNT = 12'h020;
  localparam logic [11:0] ERRORED_COUNT = 12'h024;
  localparam logic [11:0] BAD_FRAGMENT_COUNT = 12'h028;
  localparam logic [11:0] SPILL_COUNT = 12'h030;
  localparam logic [11:0] REFILL_COUNT = 12'h034;
  localparam logic [11:0] AXI_ERROR_COUNT = 12'h038;

  localparam logic [39:0] SPILL_BASE = 40'h3A_5C00_0000;
  localparam logic [7:0] COEF [12] = '{8'h01, 8'h02, 8'h04, 8'h08, 8'h10, 8'h20, 8'h40, 8'h80,
                                      8'h1D, 8'h3A, 8'h74, 8'hE8};
  localparam int WIDTH = 12;
  localparam int MACROS = 8;
  localparam int IDLE_CYCLES = 2000;

  // 36 stripes against 32 contexts, so opening them all spills some, and their later fragments refill them
  localparam int STRIPES = 36;
  localparam int GROUP = 4;
  localparam int COMPLETION_LATENCY = 10;
  localparam int READ_LATENCY = 4;
  localparam int WRITE_LATENCY = 4;

  localparam realtime RESET_NS = 60.0;
  localparam realtime PCLK_NS = 10.0;
  localparam int WORKLOAD_CYCLES = 20000;
  localparam int STALL_CYCLES = 3000;

  // clocks and resets
  real period_ns;
  logic clk = 1'b0;
  logic pclk = 1'b0;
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
  logic frag_out_ready = 1'b1;
  wire [255:0] frag_out_data;
  wire [7:0] frag_out_slot;
  wire [3:0] frag_out_index;
  wire frag_out_last;
  wire [8:0] frag_out_tag;

  wire par_p_valid;
  logic par_p_ready = 1'b1;
  wire [255:0] par_p_data;
  wire [7:0] par_p_slot;
  wire par_p_last;
  wire [8:0] par_p_tag;
  wire par_q_valid;
  logic par_q_ready = 1'b1;
  wire [255:0] par_q_data;
  wire [7:0] par_q_slot;
  wire par_q_last;
  wire [8:0] par_q_tag;

  wire [39:0] axi_awaddr;
  wire [7:0] axi_awlen;
  wire axi_awvalid;
  logic axi_awready = 1'b1;
  wire [255:0] axi_wdata;
  wire axi_wlast;
  wire axi_wvalid;
  logic axi_wready = 1'b1;
  logic [1:0] axi_bresp = '0;
  logic axi_bvalid = 1'b0;
  wire axi_bready;
  wire [39:0] axi_araddr;
  wire [7:0] axi_arlen;
  wire axi_arvalid;
  logic axi_arready = 1'b1;
  logic [255:0] axi_rdata = '0;
  logic [1:0] axi_rresp = '0;
  logic axi_rlast = 1'b0;
  logic axi_rvalid = 1'b0;
  wire axi_rready;

  logic tcpl_valid = 1'b0;
  wire tcpl_ready;
  logic [63:0] tcpl_data = '0;
  wire hcpl_valid;
  logic hcpl_ready = 1'b1;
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
  // Clocks

  // The period is read in the clock's own process. With --trace-vcd, Verilator 5.046 fails on a delay loop that
  // reads a period set by another initial block.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.110;
    #0.25;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The APB clock runs at a phase that no multiple of the core period meets.
  initial begin
    #3.7071;
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  // ---------------------------------------------------------------------
  // Errors and the verdict

  int errors = 0;
  bit workload_done = 1'b0;

  function automatic void error(string text);
    errors++;
    if (errors <= 20) $display("ERROR at %0.3f ns: %s", $realtime, text);
  endfunction

  // ---------------------------------------------------------------------
  // Fragment data and parity

  function automatic logic [63:0] scramble(logic [63:0] value);
    value = value + 64'h9E37_79B9_7F4A_7C15;
    value = (value ^ (value >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    value = (value ^ (value >> 27)) * 64'h94D0_49BB_1331_11EB;
    return value ^ (value >> 31);
  endfunction

  function automatic logic [255:0] beat_data(int stripe, int index, int beat);
    logic [255:0] data;
    for (int word = 0; word < 4; word++)
      data[64 * word +: 64] = scramble(64'((stripe * 16 + index) * 16 + beat * 4 + word));
    return data;
  endfunction

  function automatic logic [7:0] gf_multiply(logic [7:0] a, logic [7:0] b);
    logic [7:0] product;
    product = '0;
    for (int position = 0; position < 8; position++) begin
      if (b[position]) product ^= a;
      a = a[7] ? (a << 1) ^ 8'h1D : a << 1;
    end
    return product;
  endfunction

  function automatic logic [255:0] gf_scale(logic [7:0] coefficient, logic [255:0] data);
    logic [255:0] scaled;
    for (int lane = 0; lane < 32; lane++) scaled[8 * lane +: 8] = gf_multiply(coefficient, data[8 * lane +: 8]);
    return scaled;
  endfunction

  function automatic logic [7:0] stripe_slot(int stripe);
    return 8'(5 + 7 * stripe);
  endfunction

  // ---------------------------------------------------------------------
  // Stripes

  logic [11:0] arrived [STRIPES];
  logic [255:0] parity_p [STRIPES][4];
  logic [255:0] parity_q [STRIPES][4];
  int completions_done [STRIPES];
  bit host_done [STRIPES];
  int slot_stripe [256];
  int host_completions = 0;

  // fragment source
  typedef struct {
    int stripe;
    int index;
  } fragment_t;

  fragment_t source_queue[$];
  fragment_t source_fragment;
  bit source_busy = 1'b0;
  int source_beat = 0;

  // expected output beats
  typedef struct {
    logic [255:0] data;
    logic [7:0] slot;
    logic [3:0] index;
    logic last;
    int stripe;
  } beat_t;

  beat_t transport_expected[$];
  int p_segments[$];
  int q_segments[$];
  int transport_beat = 0;
  int p_beat = 0;
  int q_beat = 0;
  logic [8:0] transport_tag;
  logic [8:0] p_tag;
  logic [8:0] q_tag;
  bit tag_out [512];

  // target completions, in the order their last beats left
  typedef struct {
    logic [8:0] tag;
    int stripe;
    longint due;
  } completion_t;

  completion_t completion_queue[$];

  // ---------------------------------------------------------------------
  // AXI4 slave of fixed latency over the spill area

  logic [255:0] spill_memory [256][8];
  bit spill_written [256];
  bit write_address_open = 1'b0;
  int write_slot = 0;
  int write_beats = 0;
  logic [255:0] write_buffer [8];
  bit response_due = 1'b0;
  longint response_edge = 0;
  int write_bursts = 0;

  bit read_open = 1'b0;
  int read_slot = 0;
  int read_beats = 0;
  longint read_edge = 0;
  int read_bursts = 0;

  function automatic int area_slot(logic [39:0] address, logic [7:0] length, string channel);
    logic [39:0] offset;
    offset = address - SPILL_BASE;
    if ($isunknown(address) || address < SPILL_BASE || offset >= 40'd65536 || offset[7:0] != 8'd0 || length !== 8'd7) begin
      error($sformatf("%s address %h length %0d is not a slot of the spill area", channel, address, length));
      return -1;
    end
    return int'(offset[15:8]);
  endfunction

  // ---------------------------------------------------------------------
  // Idle window bookkeeping

  localparam int INTERFACES = 11;
  string interface_names [INTERFACES] = '{"frag_in", "frag_out", "par_p", "par_q", "tcpl", "hcpl",
                                          "axi_aw", "axi_w", "axi_b", "axi_ar", "axi_r"};
  int window_transfers [INTERFACES];
  int request_rises = 0;
  string first_window_event = "";
  realtime window_from = 0.0;
  realtime window_to = 0.0;
  realtime enable_check_from = 0.0;
  realtime enable_check_to = 0.0;

  function automatic void window_transfer(int number, bit valid, bit ready);
    if (!(valid && ready) || !idle_monitor_pkg::window_open) return;
    if (window_transfers[number] == 0 && first_window_event == "")
      first_window_event = $sformatf("%s at %0.3f ns", interface_names[number], $realtime);
    window_transfers[number]++;
  endfunction

  always @(posedge axi_awvalid) if (idle_monitor_pkg::window_open) request_rises++;
  always @(posedge axi_arvalid) if (idle_monitor_pkg::window_open) request_rises++;
  always @(posedge axi_wvalid) if (idle_monitor_pkg::window_open) request_rises++;

  // ---------------------------------------------------------------------
  // Port model: inputs change a fifth of a period after each clk edge, and the pins are read a tenth of a
  // period before the next edge, when they hold what that edge takes.

  longint cycle = 0;
  longint last_transfer = 0;

  logic next_frag_valid = 1'b0;
  logic [255:0] next_frag_data = '0;
  logic [7:0] next_frag_slot = '0;
  logic [3:0] next_frag_index = '0;
  logic next_frag_last = 1'b0;
  logic next_tcpl_valid = 1'b0;
  logic [63:0] next_tcpl_data = '0;
  logic next_bvalid = 1'b0;
  logic next_arready = 1'b1;
  logic next_rvalid = 1'b0;
  logic [255:0] next_rdata = '0;
  logic next_rlast = 1'b0;

  function automatic void take_input_beat();
    int stripe;
    int index;
    stripe = source_fragment.stripe;
    index = source_fragment.index;
    transport_expected.push_back('{data: frag_in_data, slot: frag_in_slot, index: frag_in_index,
                                   last: frag_in_last, stripe: stripe});
    parity_p[stripe][source_beat] ^= frag_in_data;
    parity_q[stripe][source_beat] ^= gf_scale(COEF[index], frag_in_data);
    source_beat++;
    if (source_beat == 4) begin
      source_busy = 1'b0;
      arrived[stripe][index] = 1'b1;
      if (arrived[stripe] == 12'hFFF) begin
        p_segments.push_back(stripe);
        q_segments.push_back(stripe);
      end
    end
  endfunction

  function automatic void tag_taken(string stream, logic [8:0] tag);
    if ($isunknown(tag)) error($sformatf("%s tag is unknown", stream));
    else if (tag_out[tag]) error($sformatf("%s tag %0d is still outstanding", stream, tag));
    else tag_out[tag] = 1'b1;
  endfunction

  function automatic void completion_due(logic [8:0] tag, int stripe);
    completion_queue.push_back('{tag: tag, stripe: stripe, due: cycle + 1 + COMPLETION_LATENCY});
  endfunction

  function automatic void check_transport();
    beat_t expected;
    if (transport_expected.size() == 0) begin
      error($sformatf("frag_out beat of slot %0d with no beat sent", frag_out_slot));
      return;
    end
    expected = transport_expected.pop_front();
    if (frag_out_data !== expected.data || frag_out_slot !== expected.slot || frag_out_index !== expected.index ||
        frag_out_last !== expected.last)
      error($sformatf("frag_out beat %0d of slot %0d index %0d differs (slot %0d index %0d last %b)", transport_beat,
                      expected.slot, expected.index, frag_out_slot, frag_out_index, frag_out_last));
    if (transport_beat == 0) begin
      transport_tag = frag_out_tag;
      tag_taken("frag_out", frag_out_tag);
    end else if (frag_out_tag !== transport_tag) error("frag_out tag changes within a fragment");
    if (transport_beat == 3) completion_due(transport_tag, expected.stripe);
    transport_beat = (transport_beat + 1) % 4;
  endfunction

  function automatic void check_parity(string stream, ref int segments[$], ref int beat, ref logic [8:0] tag,
                                       input bit is_q, input logic [255:0] data, input logic [7:0] slot,
                                       input logic last, input logic [8:0] beat_tag);
    int stripe;
    logic [255:0] expected;
    if (segments.size() == 0) begin
      error($sformatf("%s beat of slot %0d with no segment due", stream, slot));
      return;
    end
    stripe = segments[0];
    expected = is_q ? parity_q[stripe][beat] : parity_p[stripe][beat];
    if (data !== expected || slot !== stripe_slot(stripe) || last !== (beat == 3))
      error($sformatf("%s beat %0d of slot %0d differs (slot %0d last %b)", stream, beat, stripe_slot(stripe), slot, last));
    if (beat == 0) begin
      tag = beat_tag;
      tag_taken(stream, beat_tag);
    end else if (beat_tag !== tag) error($sformatf("%s tag changes within a segment", stream));
    if (beat == 3) begin
      completion_due(tag, stripe);
      void'(segments.pop_front());
    end
    beat = (beat + 1) % 4;
  endfunction

  function automatic void check_host();
    int slot;
    int stripe;
    slot = int'(hcpl_data[7:0]);
    stripe = $isunknown(hcpl_data[7:0]) ? -1 : slot_stripe[slot];
    if (stripe < 0) error($sformatf("hcpl for slot %h, which holds no stripe", hcpl_data[7:0]));
    else if (completions_done[stripe] != WIDTH + 2)
      error($sformatf("hcpl for slot %0d after %0d of its %0d completions", slot, completions_done[stripe], WIDTH + 2));
    else if (hcpl_data[11:8] !== 4'(WIDTH) || hcpl_data[31:12] !== 20'(host_completions))
      error($sformatf("hcpl for slot %0d carries K %0d and sequence %0d, expected %0d and %0d", slot, hcpl_data[11:8],
                      hcpl_data[31:12], WIDTH, host_completions));
    else begin
      host_done[stripe] = 1'b1;
      slot_stripe[slot] = -1;
    end
    host_completions++;
  endfunction

  function automatic void take_completion();
    completion_t done;
    done = completion_queue.pop_front();
    tag_out[done.tag] = 1'b0;
    completions_done[done.stripe]++;
  endfunction

  function automatic void write_address();
    if (write_address_open || response_due) error("a second write burst opens while one is open");
    write_address_open = 1'b1;
    write_slot = area_slot(axi_awaddr, axi_awlen, "AW");
  endfunction

  function automatic void write_data();
    if (write_beats >= 8) begin
      error("axi_w beat beyond the eighth of a burst");
      return;
    end
    if (axi_wlast !== (write_beats == 7)) error($sformatf("axi_wlast is %b on beat %0d", axi_wlast, write_beats));
    write_buffer[write_beats] = axi_wdata;
    write_beats++;
  endfunction

  function automatic void write_response();
    response_due = 1'b0;
    write_address_open = 1'b0;
    write_beats = 0;
    write_bursts++;
    if (write_slot >= 0) begin
      for (int beat = 0; beat < 8; beat++) spill_memory[write_slot][beat] = write_buffer[beat];
      spill_written[write_slot] = 1'b1;
    end
  endfunction

  function automatic void read_address();
    if (read_open) error("a second read burst opens while one is open");
    read_slot = area_slot(axi_araddr, axi_arlen, "AR");
    if (read_slot >= 0 && !spill_written[read_slot]) error($sformatf("refill read of slot %0d, which was never written", read_slot));
    read_open = 1'b1;
    read_beats = 0;
    read_edge = cycle + 1 + READ_LATENCY;
    read_bursts++;
  endfunction

  function automatic void read_data();
    read_beats++;
    if (read_beats == 8) read_open = 1'b0;
  endfunction

  // every transfer at the coming edge
  function automatic void observe();
    bit frag_in_take;
    bit any;
    frag_in_take = frag_in_valid && frag_in_ready === 1'b1;
    window_transfer(0, frag_in_valid, frag_in_ready === 1'b1);
    window_transfer(1, frag_out_valid === 1'b1, frag_out_ready);
    window_transfer(2, par_p_valid === 1'b1, par_p_ready);
    window_transfer(3, par_q_valid === 1'b1, par_q_ready);
    window_transfer(4, tcpl_valid, tcpl_ready === 1'b1);
    window_transfer(5, hcpl_valid === 1'b1, hcpl_ready);
    window_transfer(6, axi_awvalid === 1'b1, axi_awready);
    window_transfer(7, axi_wvalid === 1'b1, axi_wready);
    window_transfer(8, axi_bvalid, axi_bready === 1'b1);
    window_transfer(9, axi_arvalid === 1'b1, axi_arready);
    window_transfer(10, axi_rvalid, axi_rready === 1'b1);
    if (!rst_n) return;

    any = 1'b0;
    if (frag_in_take) begin
      if (source_busy) take_input_beat();
      else error("the block takes a beat that was not offered");
      any = 1'b1;
    end
    if (frag_out_valid === 1'b1 && frag_out_ready) begin
      check_transport();
      any = 1'b1;
    end
    if (par_p_valid === 1'b1 && par_p_ready) begin
      check_parity("par_p", p_segments, p_beat, p_tag, 1'b0, par_p_data, par_p_slot, par_p_last, par_p_tag);
      any = 1'b1;
    end
    if (par_q_valid === 1'b1 && par_q_ready) begin
      check_parity("par_q", q_segments, q_beat, q_tag, 1'b1, par_q_data, par_q_slot, par_q_last, par_q_tag);
      any = 1'b1;
    end
    if (tcpl_valid && tcpl_ready === 1'b1) begin
      take_completion();
      any = 1'b1;
    end
    if (hcpl_valid === 1'b1 && hcpl_ready) begin
      check_host();
      any = 1'b1;
    end
    if (axi_awvalid === 1'b1 && axi_awready) begin
      write_address();
      any = 1'b1;
    end
    if (axi_wvalid === 1'b1 && axi_wready) begin
      write_data();
      any = 1'b1;
    end
    if (axi_bvalid && axi_bready === 1'b1) begin
      write_response();
      any = 1'b1;
    end
    if (axi_arvalid === 1'b1 && axi_arready) begin
      read_address();
      any = 1'b1;
    end
    if (axi_rvalid && axi_rready === 1'b1) begin
      read_data();
      any = 1'b1;
    end
    if (write_address_open && write_beats == 8 && !response_due) begin
      response_due = 1'b1;
      response_edge = cycle + 1 + WRITE_LATENCY;
    end
    if (any) last_transfer = cycle;
  endfunction

  // Values chosen here are driven after the coming edge, so the block samples them at the edge after it.
  function automatic void plan();
    longint sampled_at;
    sampled_at = cycle + 2;

    if (!source_busy && source_queue.size() != 0 && !idle_monitor_pkg::window_open) begin
      source_fragment = source_queue.pop_front();
      source_busy = 1'b1;
      source_beat = 0;
    end
    next_frag_valid = source_busy;
    if (source_busy) begin
      next_frag_data = beat_data(source_fragment.stripe, source_fragment.index, source_beat);
      next_frag_slot = stripe_slot(source_fragment.stripe);
      next_frag_index = 4'(source_fragment.index);
      next_frag_last = source_beat == 3;
    end else begin
      // Idle inputs hold still, because the block's skid buffer samples the pins while it is empty.
      next_frag_data = '0;
      next_frag_slot = '0;
      next_frag_index = '0;
      next_frag_last = 1'b0;
    end

    next_tcpl_valid = completion_queue.size() != 0 && completion_queue[0].due <= sampled_at;
    next_tcpl_data = next_tcpl_valid ? {48'd0, 7'd0, completion_queue[0].tag} : '0;

    next_bvalid = response_due && response_edge <= sampled_at;
    next_arready = !read_open;
    next_rvalid = read_open && read_edge <= sampled_at && read_beats < 8;
    next_rdata = next_rvalid ? spill_memory[read_slot < 0 ? 0 : read_slot][read_beats] : '0;
    next_rlast = next_rvalid && read_beats == 7;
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
      axi_bvalid = next_bvalid;
      axi_arready = next_arready;
      axi_rvalid = next_rvalid;
      axi_rdata = next_rdata;
      axi_rlast = next_rlast;
      #(0.7 * period_ns);
      observe();
      plan();
    end
  end

  // ---------------------------------------------------------------------
  // APB master

  task automatic apb_step();
    @(posedge pclk);
    #2.0;
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output bit failed);
    int waits;
    apb_step();
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    apb_step();
    apb_penable = 1'b1;
    for (waits = 0; apb_pready !== 1'b1 && waits < 100; waits++) apb_step();
    read_data = apb_prdata;
    failed = apb_pready !== 1'b1 || apb_pslverr !== 1'b0;
    apb_step();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit failed;
    apb_access(1'b1, address, data, ignored, failed);
    if (failed) error($sformatf("APB write of %h to %h fails", data, address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit failed;
    apb_access(1'b0, address, 32'd0, data, failed);
    if (failed) error($sformatf("APB read of %h fails", address));
  endtask

  // ---------------------------------------------------------------------
  // Workload

  task automatic reset_block();
    #1.0;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_NS);
    presetn = 1'b1;
    #2.0;
    rst_n = 1'b1;
    idle_monitor_pkg::enable_check_open = 1'b1;
    enable_check_from = $realtime;
    #100.0;
  endtask

  task automatic wait_init();
    logic [31:0] status;
    status = '0;
    for (int polls = 0; polls < 50 && status[0] !== 1'b1; polls++) apb_read(STATUS, status);
    if (status[0] !== 1'b1) error("STATUS.INIT_DONE never reads 1 after the reset");
  endtask

  // Every stripe opens with fragment 0, then groups of four stripes send fragments 1 to 11 interleaved.
  task automatic queue_workload();
    for (int stripe = 0; stripe < STRIPES; stripe++) source_queue.push_back('{stripe: stripe, index: 0});
    for (int first = 0; first < STRIPES; first += GROUP)
      for (int index = 1; index < WIDTH; index++)
        for (int stripe = first; stripe < first + GROUP && stripe < STRIPES; stripe++)
          source_queue.push_back('{stripe: stripe, index: index});
  endtask

  function automatic bit stripes_done();
    for (int stripe = 0; stripe < STRIPES; stripe++) if (!host_done[stripe]) return 1'b0;
    return 1'b1;
  endfunction

  task automatic run_workload();
    longint start;
    start = cycle;
    queue_workload();
    while (!stripes_done()) begin
      @(posedge clk);
      if (cycle - start > WORKLOAD_CYCLES) begin
        error($sformatf("the workload has not finished after %0d cycles", WORKLOAD_CYCLES));
        return;
      end
      if (cycle - last_transfer > STALL_CYCLES) begin
        error($sformatf("no transfer on any port for %0d cycles", STALL_CYCLES));
        return;
      end
    end
    $display("workload: %0d stripes of K = %0d in %0d cycles, %0d spill writes and %0d refill reads seen on AXI4",
             STRIPES, WIDTH, cycle - start, write_bursts, read_bursts);
  endtask

  task automatic read_counters(output int spills, output int refills);
    logic [31:0] value;
    apb_read(HCPL_COUNT, value);
    if (value !== 32'(STRIPES)) error($sformatf("HCPL_COUNT reads %0d, expected %0d", value, STRIPES));
    apb_read(ERRORED_COUNT, value);
    if (value !== 32'd0) error($sformatf("ERRORED_COUNT reads %0d, expected 0", value));
    apb_read(BAD_FRAGMENT_COUNT, value);
    if (value !== 32'd0) error($sformatf("BAD_FRAGMENT_COUNT reads %0d, expected 0", value));
    apb_read(AXI_ERROR_COUNT, value);
    if (value !== 32'd0) error($sformatf("AXI_ERROR_COUNT reads %0d, expected 0", value));
    apb_read(SPILL_COUNT, value);
    spills = int'(value);
    apb_read(REFILL_COUNT, value);
    refills = int'(value);
    if (refills != read_bursts) error($sformatf("REFILL_COUNT reads %0d against %0d read bursts", refills, read_bursts));
  endtask

  // ---------------------------------------------------------------------
  // Idle window and verdict

  task automatic idle_window();
    @(negedge clk);
    #(period_ns / 4.0);
    idle_monitor_pkg::window_open = 1'b1;
    @(posedge clk);
    window_from = $realtime;
    repeat (IDLE_CYCLES - 1) @(posedge clk);
    @(negedge clk);
    #(period_ns / 4.0);
    idle_monitor_pkg::window_open = 1'b0;
    idle_monitor_pkg::enable_check_open = 1'b0;
    enable_check_to = $realtime;
    @(posedge clk);
    window_to = $realtime;
  endtask

  function automatic void verdict(int spills, int refills);
    int completed;
    int transfers;
    int toggled;
    bit check_a;
    bit check_b;
    bit check_c;
    bit check_d;
    int strays;

    completed = 0;
    for (int stripe = 0; stripe < STRIPES; stripe++) completed += host_done[stripe];
    check_a = completed == STRIPES && errors == 0 && workload_done;
    $display("FIGURE idle_from_ns %0.3f", window_from);
    $display("FIGURE idle_to_ns %0.3f", window_to);
    $display("(a) %s: %0d of %0d stripes completed before the window with their host completions, %0d errors in the workload (%0d spills, %0d refills)",
             check_a ? "PASS" : "FAIL", completed, STRIPES, errors, spills, refills);

    transfers = request_rises;
    foreach (window_transfers[number]) transfers += window_transfers[number];
    check_b = transfers == 0;
    if (check_b)
      $display("(b) PASS: no transfer on any of the %0d valid/ready interfaces and no AXI4 valid rise in %0d cycles",
               INTERFACES, IDLE_CYCLES);
    else begin
      $display("(b) FAIL: %0d transfers and %0d AXI4 valid rises in the window, the first %s", transfers - request_rises,
               request_rises, first_window_event == "" ? "a valid rise" : first_window_event);
      foreach (window_transfers[number])
        if (window_transfers[number] != 0) $display("    %s transfers: %0d", interface_names[number], window_transfers[number]);
    end

    toggled = 0;
    foreach (idle_monitor_pkg::macro_edges[name]) if (idle_monitor_pkg::macro_edges[name] != 0) toggled++;
    check_c = toggled == 0 && idle_monitor_pkg::macro_edges.num() == MACROS;
    if (idle_monitor_pkg::macro_edges.num() != MACROS)
      $display("(c) FAIL: %0d macro monitors are bound, expected %0d, so the macro clocks are not all watched",
               idle_monitor_pkg::macro_edges.num(), MACROS);
    else
      $display("(c) %s: %0d of %0d macro clock pins toggle in the window", check_c ? "PASS" : "FAIL", toggled, MACROS);
    foreach (idle_monitor_pkg::macro_edges[name])
      if (idle_monitor_pkg::macro_edges[name] != 0)
        $display("    %s: %0d clock edges", name, idle_monitor_pkg::macro_edges[name]);

    // enable at every macro clock rise
    strays = 0;
    foreach (idle_monitor_pkg::stray_edges[name]) if (idle_monitor_pkg::stray_edges[name] != 0) strays++;
    check_d = strays == 0 && idle_monitor_pkg::stray_edges.num() == MACROS;
    if (idle_monitor_pkg::stray_edges.num() != MACROS)
      $display("(d) FAIL: %0d macro monitors are bound, expected %0d, so the macro enables are not all watched",
               idle_monitor_pkg::stray_edges.num(), MACROS);
    else
      $display("(d) %s: %0d of %0d macro clock pins rise with ce_in low, of %0d rises from %0.3f to %0.3f ns",
               check_d ? "PASS" : "FAIL", strays, MACROS, idle_monitor_pkg::rising_edges, enable_check_from,
               enable_check_to);
    foreach (idle_monitor_pkg::stray_edges[name])
      if (idle_monitor_pkg::stray_edges[name] != 0)
        $display("    %s: %0d rising edges with ce_in low, the first at %0.3f ns", name,
                 idle_monitor_pkg::stray_edges[name], idle_monitor_pkg::first_stray[name]);

    if (check_a && check_b && check_c && check_d) $display("BENCH PASS");
    else $display("BENCH FAIL");
  endfunction

  // The run must end at the window's last edge, so that a VCD of the window stops there.
  initial begin
    int spills;
    int refills;
    for (int slot = 0; slot < 256; slot++) slot_stripe[slot] = -1;
    for (int stripe = 0; stripe < STRIPES; stripe++) begin
      slot_stripe[stripe_slot(stripe)] = stripe;
      arrived[stripe] = '0;
      for (int beat = 0; beat < 4; beat++) begin
        parity_p[stripe][beat] = '0;
        parity_q[stripe][beat] = '0;
      end
    end
    spills = 0;
    refills = 0;

    reset_block();
    wait_init();
    apb_write(SPILL_BASE_LO, SPILL_BASE[31:0]);
    apb_write(SPILL_BASE_HI, {24'd0, SPILL_BASE[39:32]});
    apb_write(CTRL, 32'(1 | (WIDTH << 4)));
    last_transfer = cycle;
    run_workload();
    workload_done = stripes_done();
    read_counters(spills, refills);

    // The APB handshake drops its request and acknowledge within a few pclk cycles of the last access.
    repeat (64) @(posedge clk);
    idle_window();
    verdict(spills, refills);
    $finish;
  end

  initial begin
    #(real'(WORKLOAD_CYCLES + IDLE_CYCLES + 2000) * period_ns + 20000.0);
    $display("ERROR: watchdog: the run did not end by %0.1f ns", $realtime);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
