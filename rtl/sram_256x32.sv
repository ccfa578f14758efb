// Single-port 256x32 SRAM, clocked only in a cycle with an access, read data valid in the cycle after the read
module sram_256x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic        macro_clk;
  logic        read_held;
  logic [31:0] macro_read_data;

  // The gate stays closed through scan shift, so the macro keeps its contents and draws no clock there.
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable & ~scan_en),
    .test_enable (1'b0),
    .gated_clk   (macro_clk)
  );

  fakeram7_256x32 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (macro_read_data)
  );

  // A closed gate leaves the macro holding its last read. Read data is unknown after any other cycle than a
  // read, as the ungated macro gave it, so a design that uses it late still fails in simulation. Synthesis
  // takes the unknown as free and keeps the macro's output alone.
  always_ff @(posedge clk) begin
    read_held <= enable & ~write;
  end

  assign read_data = read_held ? macro_read_data : 'x;

endmodule
