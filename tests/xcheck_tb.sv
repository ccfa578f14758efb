// Four-state reset check of the wcc RTL, idle and then through one spill and one refill
`timescale 1ns/1ps

module xcheck_tb;

  localparam realtime CLK_PERIOD = 1.110;
  localparam realtime PCLK_PERIOD = 10.0;
  localparam realtime PCLK_PHASE = 3.3137;
  localparam int RUN_CYCLES = 600;
  localparam int STRIPES = 31;
  localparam int PHASE_CYCLES = 4000;
  localparam int SETTLE_CYCLES = 300;
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] SPILL_COUNT = 12'h030;
  localparam logic [11:0] REFILL_COUNT = 12'h034;
  localparam logic [11:0] AXI_ERROR_COUNT = 12'h038;
  localparam logic [11:0] ERROR_SLOT0 = 12'h040;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  // inputs, all 0 through the idle phase
  logic         frag_in_valid = 1'b0;
  logic [255:0] frag_in_data = '0;
  logic [7:0]   frag_in_slot = '0;
  logic [3:0]   frag_in_index = '0;
  logic         frag_in_last = 1'b0;
  logic         frag_out_ready = 1'b0;
  logic         par_p_ready = 1'b0;
  logic         par_q_ready = 1'b0;
  logic         axi_awready = 1'b0;
  logic         axi_wready = 1'b0;
  logic [1:0]   axi_bresp = '0;
  logic         axi_bvalid = 1'b0;
  logic         axi_arready = 1'b0;
  logic [255:0] axi_rdata = '0;
  logic [1:0]   axi_rresp = '0;
  logic         axi_rlast = 1'b0;
  logic         axi_rvalid = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;

  wire         frag_in_ready;
  wire         frag_out_valid;
  wire [255:0] frag_out_data;
  wire [7:0]   frag_out_slot;
  wire [3:0]   frag_out_index;
  wire         frag_out_last;
  wire [8:0]   frag_out_tag;
  wire         par_p_valid;
  wire [255:0] par_p_data;
  wire [7:0]   par_p_slot;
  wire         par_p_last;
  wire [8:0]   par_p_tag;
  wire         par_q_valid;
  wire [255:0] par_q_data;
  wire [7:0]   par_q_slot;
  wire         par_q_last;
  wire [8:0]   par_q_tag;
  wire [39:0]  axi_awaddr;
  wire [7:0]   axi_awlen;
  wire         axi_awvalid;
  wire [255:0] axi_wdata;
  wire         axi_wlast;
  wire         axi_wvalid;
  wire         axi_bready;
  wire [39:0]  axi_araddr;
  wire [7:0]   axi_arlen;
  wire         axi_arvalid;
  wire         axi_rready;
  wire         tcpl_ready;
  wire         hcpl_valid;
  wire [31:0]  hcpl_data;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire [8:0]   scan_out;

  wcc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .frag_in_valid  (frag_in_valid),
    .frag_in_ready  (frag_in_ready),
    .frag_in_data   (frag_in_data),
    .frag_in_slot   (frag_in_slot),
    .frag_in_index  (frag_in_index),
    .frag_in_last   (frag_in_last),
    .frag_out_valid (frag_out_valid),
    .frag_out_ready (frag_out_ready),
    .frag_out_data  (frag_out_data),
    .frag_out_slot  (frag_out_slot),
    .frag_out_index (frag_out_index),
    .frag_out_last  (frag_out_last),
    .frag_out_tag   (frag_out_tag),
    .par_p_valid    (par_p_valid),
    .par_p_ready    (par_p_ready),
    .par_p_data     (par_p_data),
    .par_p_slot     (par_p_slot),
    .par_p_last     (par_p_last),
    .par_p_tag      (par_p_tag),
    .par_q_valid    (par_q_valid),
    .par_q_ready    (par_q_ready),
    .par_q_data     (par_q_data),
    .par_q_slot     (par_q_slot),
    .par_q_last     (par_q_last),
    .par_q_tag      (par_q_tag),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_wdata      (axi_wdata),
    .axi_wlast      (axi_wlast),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_bresp      (axi_bresp),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .tcpl_valid     (1'b0),
    .tcpl_ready     (tcpl_ready),
    .tcpl_data      (64'd0),
    .hcpl_valid     (hcpl_valid),
    .hcpl_ready     (1'b0),
    .hcpl_data      (hcpl_data),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (9'd0),
    .scan_out       (scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(PCLK_PHASE);
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  // control outputs
  localparam int OUTPUTS = 18;
  string names [OUTPUTS] = '{
    "frag_in_ready", "frag_out_valid", "frag_out_last", "par_p_valid", "par_p_last", "par_q_valid",
    "par_q_last", "axi_awvalid", "axi_wvalid", "axi_wlast", "axi_bready", "axi_arvalid", "axi_rready",
    "tcpl_ready", "hcpl_valid", "apb_pready", "apb_pslverr", "scan_out"};
  logic [8:0] values [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  int unknown_samples [OUTPUTS];
  bit checking = 1'b0;

  always_comb begin
    values[0] = frag_in_ready;
    values[1] = frag_out_valid;
    values[2] = frag_out_last;
    values[3] = par_p_valid;
    values[4] = par_p_last;
    values[5] = par_q_valid;
    values[6] = par_q_last;
    values[7] = axi_awvalid;
    values[8] = axi_wvalid;
    values[9] = axi_wlast;
    values[10] = axi_bready;
    values[11] = axi_arvalid;
    values[12] = axi_rready;
    values[13] = tcpl_ready;
    values[14] = hcpl_valid;
    values[15] = apb_pready;
    values[16] = apb_pslverr;
    values[17] = scan_out;
  end

  task automatic sample();
    for (int index = 0; index < OUTPUTS; index++)
      if ($isunknown(values[index])) begin
        if (unknown_samples[index] == 0)
          first_unknown[index] = $realtime;
        unknown_samples[index]++;
      end
  endtask

  // sampled in the middle of each clock's period, away from both edges
  always @(negedge clk)
    if (checking)
      sample();

  always @(negedge pclk)
    if (checking)
      sample();

  // clk cycles from the release of the resets
  int cycle = 0;
  int deadline = 0;

  always @(posedge clk)
    if (checking)
      cycle++;

  // Inputs change a fifth of a period after the edge, so a ready or valid seen here holds up to the next edge.
  task automatic step();
    @(posedge clk);
    #(0.2 * CLK_PERIOD);
  endtask

  task automatic pstep();
    @(posedge pclk);
    #2.0;
  endtask

  // APB master
  bit apb_error = 1'b0;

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
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0) begin
      $display("APB access to %h (write %b) did not end cleanly (pready %b, pslverr %b)", address, write,
               apb_pready, apb_pslverr);
      apb_error = 1'b1;
    end
    pstep();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    apb_access(1'b1, address, data, ignored);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    apb_access(1'b0, address, 32'd0, data);
  endtask

  // fragment driver
  int fragments_out = 0;

  always @(posedge clk)
    if (frag_out_valid === 1'b1 && frag_out_ready && frag_out_last === 1'b1)
      fragments_out++;

  function automatic logic [255:0] fragment_beat(input logic [7:0] slot, input logic [3:0] index, input int beat);
    return {8{8'hA5, slot, 4'(index), 4'(beat), 8'(slot ^ 8'h3C)}};
  endfunction

  task automatic send_fragment(input logic [7:0] slot, input logic [3:0] index);
    for (int beat = 0; beat < 4; beat++) begin
      frag_in_valid = 1'b1;
      frag_in_data = fragment_beat(slot, index, beat);
      frag_in_slot = slot;
      frag_in_index = index;
      frag_in_last = beat == 3;
      while (frag_in_ready !== 1'b1 && cycle < deadline)
        step();
      step();
    end
    frag_in_valid = 1'b0;
    frag_in_last = 1'b0;
  endtask

  // AXI4 slave
  // Writes are kept per slot and read back, and the first read burst is answered with SLVERR on every beat.
  logic [255:0] spill_area [256][8];
  int write_bursts = 0;
  int read_bursts = 0;
  logic [7:0] first_spill_slot;

  task automatic write_slave();
    logic [7:0] slot;
    forever begin
      axi_awready = 1'b1;
      while (axi_awvalid !== 1'b1)
        step();
      slot = axi_awaddr[15:8];
      step();
      axi_awready = 1'b0;

      axi_wready = 1'b1;
      for (int beat = 0; beat < 8; ) begin
        if (axi_wvalid === 1'b1) begin
          spill_area[slot][beat] = axi_wdata;
          beat++;
        end
        step();
      end
      axi_wready = 1'b0;

      axi_bvalid = 1'b1;
      axi_bresp = 2'b00;
      while (axi_bready !== 1'b1)
        step();
      step();
      axi_bvalid = 1'b0;
      if (write_bursts == 0)
        first_spill_slot = slot;
      write_bursts++;
      $display("spill write of slot %0d answered OKAY at %0.3f ns", slot, $realtime);
    end
  endtask

  task automatic read_slave();
    logic [7:0] slot;
    logic bad;
    forever begin
      axi_arready = 1'b1;
      while (axi_arvalid !== 1'b1)
        step();
      slot = axi_araddr[15:8];
      step();
      axi_arready = 1'b0;

      bad = read_bursts == 0;
      for (int beat = 0; beat < 8; beat++) begin
        axi_rvalid = 1'b1;
        axi_rdata = bad ? {256{1'b1}} : spill_area[slot][beat];
        axi_rresp = bad ? 2'b10 : 2'b00;
        axi_rlast = beat == 7;
        while (axi_rready !== 1'b1)
          step();
        step();
      end
      axi_rvalid = 1'b0;
      axi_rlast = 1'b0;
      axi_rresp = 2'b00;
      read_bursts++;
      if (bad)
        $display("refill read of slot %0d answered SLVERR at %0.3f ns", slot, $realtime);
      else
        $display("refill read of slot %0d answered OKAY at %0.3f ns", slot, $realtime);
    end
  endtask

  initial begin
    realtime rst_ns;
    int preset_periods;
    int failed;
    string missed;
    logic [31:0] spills;
    logic [31:0] refills;
    logic [31:0] axi_errors;
    logic [31:0] error_slots;
    bit counters_wrong;

    // minimum lengths from the Interface specification, and a length of 0 never asserts the reset
    rst_ns = 40.0;
    preset_periods = 4;
    void'($value$plusargs("rst_ns=%f", rst_ns));
    void'($value$plusargs("preset_periods=%d", preset_periods));
    if (rst_ns == 0)
      rst_n = 1'b1;
    if (preset_periods == 0)
      presetn = 1'b1;

    fork
      begin
        #(rst_ns);
        rst_n = 1'b1;
      end
      begin
        repeat (preset_periods) @(posedge pclk);
        #(PCLK_PERIOD / 3);
        presetn = 1'b1;
      end
    join
    $display("resets released at %0.3f ns", $realtime);

    // idle phase
    checking = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);

    // spill under slot pressure
    // One fragment of index 0 in each of 31 stripes of width 12 leaves one context free, below the two
    // that the block keeps, so exactly one stripe is spilled.
    missed = "";
    deadline = cycle + PHASE_CYCLES;
    frag_out_ready = 1'b1;
    par_p_ready = 1'b1;
    par_q_ready = 1'b1;
    fork
      write_slave();
      read_slave();
    join_none
    apb_write(CTRL, 32'h0000_00C1);
    for (int slot = 0; slot < STRIPES; slot++)
      send_fragment(8'(slot), 4'd0);
    while (write_bursts == 0 && cycle < deadline)
      step();
    if (write_bursts == 0)
      missed = "no spill write";

    // refill with a bad first burst
    // The fragment waits a few cycles past the write response, so that it finds the slot spilled.
    if (missed == "") begin
      deadline = cycle + PHASE_CYCLES;
      repeat (16)
        step();
      send_fragment(first_spill_slot, 4'd1);
      while ((read_bursts == 0 || fragments_out < STRIPES + 1) && cycle < deadline)
        step();
      if (read_bursts == 0)
        missed = "no refill read";
      else if (fragments_out < STRIPES + 1)
        missed = $sformatf("%0d of %0d fragments out", fragments_out, STRIPES + 1);
    end

    // settle, then read the counters
    repeat (SETTLE_CYCLES)
      step();
    apb_read(SPILL_COUNT, spills);
    apb_read(REFILL_COUNT, refills);
    apb_read(AXI_ERROR_COUNT, axi_errors);
    apb_read(ERROR_SLOT0, error_slots);
    checking = 1'b0;
    $display("%0d spill writes, %0d refill reads; SPILL_COUNT %0d, REFILL_COUNT %0d, AXI_ERROR_COUNT %0d, ERROR_SLOT0 %h",
             write_bursts, read_bursts, spills, refills, axi_errors, error_slots);

    // counters
    // One refill with one bad burst counts 1 in each on both releases, with a good repeat or none. An unknown
    // that an if statement hides from the ports can still leave its mark here.
    counters_wrong = 1'b0;
    if ($isunknown({spills, refills, axi_errors, error_slots}) || refills != 1 || axi_errors != 1 ||
        read_bursts > 2) begin
      $display("counters wrong: REFILL_COUNT %0d and AXI_ERROR_COUNT %0d, expected 1 and 1, with %0d read bursts",
               refills, axi_errors, read_bursts);
      counters_wrong = 1'b1;
    end

    failed = 0;
    for (int index = 0; index < OUTPUTS; index++)
      if (unknown_samples[index] != 0) begin
        $display("%s is X or Z from %0.3f ns, in %0d samples", names[index], first_unknown[index],
                 unknown_samples[index]);
        failed++;
      end
    $display("%0d control outputs checked over %0d clk cycles after reset, %0d unknown", OUTPUTS, cycle, failed);
    if (missed != "")
      $display("traffic phase incomplete: %s", missed);
    if (apb_error)
      $display("an APB access ended with an error");
    if (failed != 0 || missed != "" || apb_error || counters_wrong)
      $display("XCHECK FAIL");
    else
      $display("XCHECK PASS");
    $finish;
  end

endmodule
