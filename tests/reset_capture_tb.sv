// Split capture of the core reset assertion on pclk, in two copies of wcc
`timescale 1ns/1ps

// Both copies share every input but rst_n, and only the APB outputs are read.
`define WCC_COPY(name, reset_pin, prdata, pready, pslverr) \
  wcc name ( \
    .clk (clk), .rst_n (reset_pin), .pclk (pclk), .presetn (presetn), \
    .frag_in_valid (1'b0), .frag_in_ready (), .frag_in_data (256'd0), .frag_in_slot (8'd0), \
    .frag_in_index (4'd0), .frag_in_last (1'b0), \
    .frag_out_valid (), .frag_out_ready (1'b1), .frag_out_data (), .frag_out_slot (), .frag_out_index (), \
    .frag_out_last (), .frag_out_tag (), \
    .par_p_valid (), .par_p_ready (1'b1), .par_p_data (), .par_p_slot (), .par_p_last (), .par_p_tag (), \
    .par_q_valid (), .par_q_ready (1'b1), .par_q_data (), .par_q_slot (), .par_q_last (), .par_q_tag (), \
    .axi_awaddr (), .axi_awlen (), .axi_awvalid (), .axi_awready (1'b0), .axi_wdata (), .axi_wlast (), \
    .axi_wvalid (), .axi_wready (1'b0), .axi_bresp (2'd0), .axi_bvalid (1'b0), .axi_bready (), \
    .axi_araddr (), .axi_arlen (), .axi_arvalid (), .axi_arready (1'b0), .axi_rdata (256'd0), \
    .axi_rresp (2'd0), .axi_rlast (1'b0), .axi_rvalid (1'b0), .axi_rready (), \
    .tcpl_valid (1'b0), .tcpl_ready (), .tcpl_data (64'd0), \
    .hcpl_valid (), .hcpl_ready (1'b1), .hcpl_data (), \
    .apb_psel (apb_psel), .apb_penable (apb_penable), .apb_pwrite (apb_pwrite), .apb_paddr (apb_paddr), \
    .apb_pwdata (apb_pwdata), .apb_prdata (prdata), .apb_pready (pready), .apb_pslverr (pslverr), \
    .scan_en (1'b0), .test_mode (1'b0), .scan_in (9'd0), .scan_out () \
  );

module reset_capture_tb;

  // Edge times are kept in integer ps, and clk has an edge at every multiple of 555 ps.
  localparam realtime CLK_HALF = 0.555;
  localparam realtime PCLK_PHASE = 3.314;
  localparam realtime PCLK_PERIOD = 10.0;
  localparam longint CLK_HALF_PS = 555;
  localparam longint PCLK_PERIOD_PS = 10000;

  // The falls stand at least 3 ps from a clk edge and 2 ps from the pclk edge, so an arrival edge needs 8 ps
  // clear of clk on either side.
  localparam longint CLEAR_PS = 8;

  // rst_n low time, the Interface minimum plus up to 40 ns
  localparam longint RESET_LOW_PS = 40000;
  localparam int RESET_EXTRA_PS = 40000;

  // init sweep after the core reset's release, with a margin
  localparam int SWEEP_CYCLES = 2 + 258 + 10;

  // bounds in pclk cycles
  localparam int ACCESS_CYCLES = 20;
  localparam int EARLY_WAITS = 2;

  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] COEF0 = 12'h010;
  localparam logic [31:0] COEF0_RESET = 32'h0804_0201;

  typedef enum int {SETUP, WAITING, ENDING, IDLE} position_t;

  typedef struct packed {
    bit          write;
    bit          ended;
    int          waits;
    logic        error;
    logic [31:0] read_data;
    longint      start_ps;
    longint      end_ps;
  } access_t;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic dut_rst_n = 1'b0;
  logic shadow_rst_n = 1'b0;

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;

  wire [31:0] dut_prdata;
  wire        dut_pready;
  wire        dut_pslverr;
  wire [31:0] shadow_prdata;
  wire        shadow_pready;
  wire        shadow_pslverr;

  `WCC_COPY(dut, dut_rst_n, dut_prdata, dut_pready, dut_pslverr)
  `WCC_COPY(shadow, shadow_rst_n, shadow_prdata, shadow_pready, shadow_pslverr)

  always #(CLK_HALF) clk = ~clk;

  initial begin
    #(PCLK_PHASE);
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  // time in ps
  // The time is read into a variable first, because Verilator rounds $realtime to the unit inside $rtoi.
  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return longint'($rtoi(now * 1000.0 + 0.5));
  endfunction

  task automatic wait_until(input longint time_ps);
    if (time_ps > now_ps())
      #((time_ps - now_ps()) / 1000.0);
  endtask

  longint last_pclk_ps = 0;

  always @(posedge pclk)
    last_pclk_ps = now_ps();

  // APB inputs change 2 ns after a pclk edge
  task automatic pstep();
    @(posedge pclk);
    #2.0;
  endtask

  // results
  int seed = 1;
  int failures = 0;
  bit hung = 1'b0;
  int hung_trial = -1;
  int trial = -1;

  task automatic report(input string message);
    failures++;
    if (failures <= 20)
      $display("trial %0d: %s", trial, message);
  endtask

  task automatic report_hang(input string message);
    report(message);
    if (!hung)
      hung_trial = trial;
    hung = 1'b1;
  endtask

  // lockstep
  // Once a trial's split is made, the copies must agree at every pclk cycle.
  int lockstep_errors = 0;

  always @(negedge pclk)
    if ({dut_pready, dut_pslverr, dut_prdata} !== {shadow_pready, shadow_pslverr, shadow_prdata}) begin
      lockstep_errors++;
      if (lockstep_errors <= 5)
        $display("trial %0d: APB outputs of the copies differ at %0.3f ns", trial, $realtime);
    end

  // core side of the handshake
  longint acknowledge_ps = -1;

  always @(posedge dut.u_apb_bridge.acknowledge)
    acknowledge_ps = now_ps();

  // APB master
  // Called 2 ns after a pclk edge, it opens the setup cycle at once and returns 2 ns after the edge that ends
  // the access, or after ACCESS_CYCLES cycles without PREADY.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output access_t access);
    access.write = write;
    access.start_ps = now_ps();
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    pstep();
    apb_penable = 1'b1;
    access.waits = 0;
    while (dut_pready !== 1'b1 && access.waits < ACCESS_CYCLES) begin
      pstep();
      access.waits++;
    end
    access.ended = dut_pready === 1'b1;
    access.error = dut_pslverr;
    access.read_data = dut_prdata;
    pstep();
    access.end_ps = last_pclk_ps;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  function automatic string describe(input access_t access, input logic [11:0] address);
    string kind_name;
    kind_name = access.write ? "write" : "read";
    return $sformatf("%s of %h started at %0.3f ns", kind_name, address, access.start_ps / 1000.0);
  endfunction

  task automatic check_normal(input access_t access, input logic [11:0] address, input logic [31:0] expected);
    if (!access.ended) begin
      report_hang($sformatf("%s never ended (no PREADY in %0d cycles)", describe(access, address),
                            ACCESS_CYCLES));
    end else if (access.error !== 1'b0)
      report($sformatf("%s ended with PSLVERR", describe(access, address)));
    else if (!access.write && access.read_data !== expected)
      report($sformatf("%s returned %h, expected %h", describe(access, address), access.read_data, expected));
  endtask

  task automatic read_check(input logic [11:0] address, input logic [31:0] expected);
    access_t access;
    apb_access(1'b0, address, 32'd0, access);
    check_normal(access, address, expected);
  endtask

  task automatic write_check(input logic [11:0] address, input logic [31:0] data);
    access_t access;
    apb_access(1'b1, address, data, access);
    check_normal(access, address, 32'd0);
  endtask

  function automatic int random_below(input int limit);
    return int'($unsigned($random(seed)) % limit);
  endfunction

  // pclk flip-flops
  int flop_registers = 0;
  int flop_bits = 0;

  task automatic count_flops();
`define WCC_PCLK_FLOP(path, width) \
    begin \
      flop_registers++; \
      flop_bits += width; \
    end
`include "pclk_flops.svh"
`undef WCC_PCLK_FLOP
  endtask

  // split capture
  // Every bit that differs between the copies takes the late copy's value at random, and the late copy is
  // then set equal to the early one.
  task automatic split_capture(output int differing, output int taken);
    differing = 0;
    taken = 0;
`define WCC_PCLK_FLOP(path, width) \
    begin \
      logic [width-1:0] own; \
      logic [width-1:0] late; \
      logic [width-1:0] pick; \
      own = dut.path; \
      late = shadow.path; \
      for (int index = 0; index < width; index++) begin \
        pick[index] = random_below(2); \
        if (own[index] !== late[index]) begin \
          differing++; \
          taken += pick[index]; \
        end \
      end \
      dut.path = (own & ~pick) | (late & pick); \
      shadow.path = dut.path; \
    end
`include "pclk_flops.svh"
`undef WCC_PCLK_FLOP
  endtask

  task automatic compare_flops(output int differing);
    differing = 0;
`define WCC_PCLK_FLOP(path, width) \
    if (dut.path !== shadow.path) begin \
      differing++; \
      $display("trial %0d: %s differs between the copies (%h, %h)", trial, `"path`", dut.path, shadow.path); \
    end
`include "pclk_flops.svh"
`undef WCC_PCLK_FLOP
  endtask

  // arrival edge
  function automatic bit clear_of_clk(input longint edge_ps);
    longint phase;
    phase = edge_ps % CLK_HALF_PS;
    return phase >= CLEAR_PS && CLK_HALF_PS - phase >= CLEAR_PS;
  endfunction

  // trial state
  position_t kind;
  position_t position;
  int wait_cycles;
  bit in_flight_done;
  bit split_done;
  longint arrival_ps;
  longint dut_fall_ps;
  longint release_ps;
  int split_bits;
  int split_taken;
  int position_count [4];
  int split_trials = 0;
  int reset_accesses = 0;
  int early_accesses = 0;
  int normal_accesses = 0;
  logic [31:0] coefficient = COEF0_RESET;
  int slowest_abort = 0;
  int trials_run = 0;

  // reset of the trial
  task automatic reset_pulse();
    longint before_ps;
    longint after_ps;
    longint shadow_fall_ps;
    int waited;

    // position of the access at the arrival edge
    waited = 0;
    forever begin
      @(posedge pclk);
      #3.0;
      if (kind == IDLE || in_flight_done)
        break;
      if (kind == SETUP && apb_psel && !apb_penable)
        break;
      if (kind == ENDING && apb_penable && dut_pready === 1'b1)
        break;
      if (kind == WAITING && apb_penable && dut_pready !== 1'b1) begin
        if (waited == wait_cycles)
          break;
        waited++;
      end
    end
    arrival_ps = last_pclk_ps + PCLK_PERIOD_PS;
    while (!clear_of_clk(arrival_ps))
      arrival_ps += PCLK_PERIOD_PS;

    // falls on either side of the arrival edge, with no clk edge between them
    before_ps = arrival_ps % CLK_HALF_PS;
    after_ps = CLK_HALF_PS - before_ps;
    dut_fall_ps = arrival_ps - 2 - random_below(int'(before_ps) - 4);
    shadow_fall_ps = arrival_ps + 2 + random_below(int'(after_ps) - 5);
    release_ps = shadow_fall_ps + RESET_LOW_PS + random_below(RESET_EXTRA_PS);

    wait_until(dut_fall_ps);
    dut_rst_n = 1'b0;
    if (!apb_psel)
      position = IDLE;
    else if (!apb_penable)
      position = SETUP;
    else if (dut_pready !== 1'b1)
      position = WAITING;
    else
      position = ENDING;
    wait_until(shadow_fall_ps);
    shadow_rst_n = 1'b0;
    #0.001;
    split_capture(split_bits, split_taken);
    split_done = 1'b1;

    wait_until(release_ps);
    dut_rst_n = 1'b1;
    shadow_rst_n = 1'b1;
  endtask

  // APB side of the trial
  task automatic trial_accesses();
    access_t in_flight;
    access_t during;
    bit in_flight_write;
    logic [31:0] in_flight_data;
    bit late;

    // access in flight at the arrival edge
    in_flight_write = random_below(2);
    in_flight_data = $random(seed);
    if (kind != IDLE) begin
      pstep();
      apb_access(in_flight_write, COEF0, in_flight_data, in_flight);
      in_flight_done = 1'b1;
    end
    wait (split_done);

    // An access that ended before rst_n fell is an ordinary one. One in flight ends with PSLVERR, or normally
    // once the core has answered it before the fall, and then a read returns the register.
    if (kind != IDLE) begin
      if (in_flight.ended && in_flight.end_ps < dut_fall_ps) begin
        check_normal(in_flight, COEF0, coefficient);
        if (in_flight.write)
          coefficient = in_flight_data;
      end else if (!in_flight.ended) begin
        report_hang($sformatf("%s, in flight when rst_n fell, never ended", describe(in_flight, COEF0)));
      end else if (in_flight.error !== 1'b1) begin
        if (!(acknowledge_ps > in_flight.start_ps && acknowledge_ps < dut_fall_ps))
          report($sformatf("%s, in flight when rst_n fell and not answered by the core, ended without PSLVERR",
                           describe(in_flight, COEF0)));
        else if (!in_flight.write && in_flight.read_data !== coefficient)
          report($sformatf("%s, in flight when rst_n fell, ended without PSLVERR and returned %h, expected %h",
                           describe(in_flight, COEF0), in_flight.read_data, coefficient));
      end
    end

    // access while the core is in reset, in half of the trials
    // Its setup cycle ends before rst_n rises. Once the arrival edge is two pclk cycles behind the setup
    // cycle, the bridge has seen the reset and the access ends in its first access cycle. Such an access
    // also clears a request left high by a split capture, so the other half of the trials go without it.
    pstep();
    if (random_below(2) && last_pclk_ps + PCLK_PERIOD_PS < release_ps) begin
      late = last_pclk_ps >= arrival_ps + 2 * PCLK_PERIOD_PS;
      apb_access(random_below(2), COEF0, $random(seed), during);
      reset_accesses++;
      if (!late)
        early_accesses++;
      if (!during.ended) begin
        report_hang($sformatf("%s, while rst_n was low, never ended", describe(during, COEF0)));
      end else if (during.error !== 1'b1)
        report($sformatf("%s, while rst_n was low, ended without PSLVERR", describe(during, COEF0)));
      else if (during.waits > (late ? 0 : EARLY_WAITS))
        report($sformatf("%s, while rst_n was low, took %0d wait states", describe(during, COEF0),
                         during.waits));
      if (during.waits > slowest_abort)
        slowest_abort = during.waits;
    end
  endtask

  initial begin
    int trials;
    int differing;
    logic [31:0] value;

    trials = 200;
    void'($value$plusargs("trials=%d", trials));
    void'($value$plusargs("seed=%d", seed));
    count_flops();
    $display("%0d pclk flip-flop bits in %0d registers, %0d trials, seed %0d", flop_bits, flop_registers,
             trials, seed);

    // both copies out of reset
    repeat (4) @(posedge pclk);
    #(PCLK_PERIOD / 3);
    presetn = 1'b1;
    #20.0;
    dut_rst_n = 1'b1;
    shadow_rst_n = 1'b1;
    #(SWEEP_CYCLES * 2 * CLK_HALF);
    pstep();
    read_check(STATUS, 32'd1);
    read_check(COEF0, COEF0_RESET);

    for (trial = 0; trial < trials && !hung; trial++) begin
      repeat (random_below(16))
        pstep();

      // three setup trials in eight, where the split can leave a request with no access open
      case (random_below(8))
        0, 1, 2: kind = SETUP;
        3, 4:    kind = WAITING;
        5:       kind = ENDING;
        default: kind = IDLE;
      endcase
      wait_cycles = random_below(5);
      in_flight_done = 1'b0;
      split_done = 1'b0;
      fork
        reset_pulse();
        trial_accesses();
      join
      trials_run++;
      position_count[position]++;
      $display("trial %0d: %s at the arrival edge %0.3f ns, falls %0d ps before it, %0d of %0d split bits from the late copy",
               trial, position.name(), arrival_ps / 1000.0, arrival_ps - dut_fall_ps, split_taken, split_bits);
      if (split_bits != 0)
        split_trials++;

      // after the init sweep
      if (!hung) begin
        wait_until(release_ps + longint'(SWEEP_CYCLES) * 2 * CLK_HALF_PS);
        pstep();
        coefficient = COEF0_RESET;
        value = $random(seed);
        read_check(STATUS, 32'd1);
        read_check(COEF0, coefficient);
        write_check(COEF0, value);
        coefficient = value;
        read_check(COEF0, coefficient);
        normal_accesses += 4;
        compare_flops(differing);
        if (differing != 0)
          report($sformatf("%0d pclk registers differ between the copies", differing));
      end
    end

    // coverage of the positions
    if (!hung) begin
      if (position_count[SETUP] < trials / 8 || position_count[WAITING] == 0 || position_count[ENDING] == 0 ||
          position_count[IDLE] == 0)
        report("positions at the arrival edge not all covered");
      if (reset_accesses < trials / 4 || early_accesses == 0 || early_accesses == reset_accesses)
        report("too few accesses while rst_n was low");
      if (split_trials == 0)
        report("no pclk flip-flop took two values at an arrival edge");
    end
    if (lockstep_errors != 0)
      report($sformatf("APB outputs of the copies differed in %0d pclk cycles", lockstep_errors));

    $display("%0d trials: %0d setup, %0d waiting, %0d ending, %0d idle at the arrival edge; %0d with a split",
             trials_run, position_count[SETUP], position_count[WAITING], position_count[ENDING], position_count[IDLE],
             split_trials);
    $display("%0d accesses while rst_n was low (%0d early, at most %0d wait states), %0d after the init sweep",
             reset_accesses, early_accesses, slowest_abort, normal_accesses);
    if (failures == 0) begin
      $display("RESET CAPTURE PASS: %0d trials, every access after the core reset ended normally", trials_run);
      $finish;
    end else begin
      if (hung)
        $display("RESET CAPTURE FAIL: %0d failures in %0d trials, an APB access never ended in trial %0d", failures,
                 trials_run, hung_trial);
      else
        $display("RESET CAPTURE FAIL: %0d failures in %0d trials", failures, trials_run);
      $fatal(1, "reset capture failed");
    end
  end

endmodule
