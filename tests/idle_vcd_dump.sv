// VCD of the idle window only, from its first clk edge to the end of the run
module idle_vcd_dump (
  input logic clk
);

  string path;

  // The dump runs to $finish, which the testbench calls at the window's last edge, because $dumpoff has no
  // effect in Verilator.
  initial begin
    if (!$value$plusargs("idle_vcd=%s", path)) $fatal(1, "idle_vcd_dump: no +idle_vcd=FILE given");
    wait (idle_monitor_pkg::window_open);
    @(posedge clk);
    $dumpfile(path);
    $dumpvars;
  end

endmodule

bind wcc_idle_tb idle_vcd_dump u_idle_vcd_dump (.clk(clk));
