// APB slave on pclk with a four-phase handshake into the core clock. The
// pclk side holds address, data and a request level until the core side
// returns an acknowledge level with the read data and error, then drops the
// request and starts no new one until the acknowledge has fallen. While the
// core is in reset, an access ends in its first access cycle with PSLVERR.
module apb_bridge (
  input  logic        pclk,
  input  logic        preset,
  input  logic        core_reset_pclk,

  input  logic        apb_psel,
  /* verilator lint_off UNUSEDSIGNAL */
  // every access starts from its setup cycle, so PENABLE adds nothing here
  input  logic        apb_penable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        clk,
  input  logic        reset,
  output logic        request_valid,
  output logic        request_write,
  output logic [11:0] request_address,
  output logic [31:0] request_wdata,
  input  logic        response_valid,
  input  logic [31:0] response_rdata,
  input  logic        response_error
);

  // APB side
  logic        request;
  logic        held_write;
  logic [11:0] held_address;
  logic [31:0] held_wdata;
  logic        acknowledge;
  logic        acknowledge_pclk;
  logic [31:0] acknowledge_rdata;
  logic        acknowledge_error;
  logic        access_open;
  logic        start;
  logic        abort;
  logic        finish;

  bit_sync u_acknowledge_sync (
    .clk      (pclk),
    .data_in  (acknowledge),
    .data_out (acknowledge_pclk)
  );

  // An access is open from its setup cycle until the cycle with PREADY
  assign access_open = apb_psel && !apb_pready;
  assign abort = access_open && core_reset_pclk;
  assign start = access_open && !core_reset_pclk && !request && !acknowledge_pclk;
  assign finish = request && acknowledge_pclk;

  always_ff @(posedge pclk) begin
    if (preset) begin
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      if (abort) begin
        request <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
      end else if (start) begin
        request <= 1'b1;
      end else if (finish) begin
        request <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= acknowledge_error;
        apb_prdata <= acknowledge_rdata;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (preset) begin
      held_write <= 1'b0;
      held_address <= 12'd0;
      held_wdata <= 32'd0;
    end else if (start) begin
      held_write <= apb_pwrite;
      held_address <= apb_paddr;
      held_wdata <= apb_pwdata;
    end
  end

  // Core side
  logic request_clk;
  logic request_seen_low;
  logic busy;

  bit_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_clk)
  );

  // A request that is already high when the core leaves reset belongs to an
  // access that the APB side has ended, so it is ignored until it falls.
  always_ff @(posedge clk) begin
    if (reset) begin
      request_seen_low <= 1'b0;
      busy <= 1'b0;
      acknowledge <= 1'b0;
      request_valid <= 1'b0;
    end else begin
      request_valid <= 1'b0;
      if (!request_clk)
        request_seen_low <= 1'b1;
      if (request_clk && request_seen_low && !busy && !acknowledge) begin
        busy <= 1'b1;
        request_valid <= 1'b1;
      end
      if (response_valid) begin
        busy <= 1'b0;
        acknowledge <= 1'b1;
      end
      if (acknowledge && !request_clk)
        acknowledge <= 1'b0;
    end
  end

  // The held fields have been stable for two clk cycles when the
  // synchronized request rises, so they are sampled without synchronizers.
  always_ff @(posedge clk) begin
    if (reset) begin
      request_write <= 1'b0;
      request_address <= 12'd0;
      request_wdata <= 32'd0;
    end else if (request_clk && request_seen_low && !busy && !acknowledge) begin
      request_write <= held_write;
      request_address <= held_address;
      request_wdata <= held_wdata;
    end
  end

  // The APB side sees the core reset some pclk edges after rst_n falls, so an
  // acknowledge already in its synchronizer can still end the access. The
  // reset sets the error at the first clk edge after the fall and leaves the
  // read data as it was, so that access ends with PSLVERR, or with the core's
  // answer when the pclk edge that ends it comes before that clk edge.
  always_ff @(posedge clk) begin
    if (reset) begin
      acknowledge_error <= 1'b1;
    end else if (response_valid) begin
      acknowledge_error <= response_error;
    end
  end

  always_ff @(posedge clk) begin
    if (response_valid) begin
      acknowledge_rdata <= response_rdata;
    end
  end

endmodule
