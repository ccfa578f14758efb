// Idle window flag and macro clock edge counts, shared by the idle testbench and its monitors
package idle_monitor_pkg;

  // Raised a quarter period before the window's first clk edge and dropped a quarter period before its end,
  // so that the flag never changes at a clock edge.
  bit window_open = 1'b0;

  // clock pin edges inside the window, by macro instance
  int unsigned macro_edges[string];

  // Raised as rst_n is released and dropped with window_open, so the edge at which the run ends is not checked.
  bit enable_check_open = 1'b0;

  // rising clock edges in all, and those with ce_in low by macro instance
  longint unsigned rising_edges = 0;
  int unsigned stray_edges[string];
  realtime first_stray[string];

endpackage
