// Idle window flag and macro clock edge counts, shared by the idle testbench and its monitors
package idle_monitor_pkg;

  // Raised a quarter period before the window's first clk edge and dropped a quarter period before its end,
  // so that the flag never changes at a clock edge.
  bit window_open = 1'b0;

  // clock pin edges inside the window, by macro instance
  int unsigned macro_edges[string];

endpackage
