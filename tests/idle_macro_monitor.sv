// Clock pin edges of one SRAM macro in the idle window, and its rising edges with ce_in low
module idle_macro_monitor (
  input logic clk,
  input logic ce_in
);

  string macro_name;
  string path;
  int cut;

  // The monitor's own name less its last level is the macro instance. The initial block declares nothing, so
  // that %m names this module and not a block inside it.
  initial begin
    path = $sformatf("%m");
    cut = path.len();
    for (int position = path.len() - 1; position >= 0; position--) begin
      if (path.getc(position) == 8'h2E) begin
        cut = position;
        break;
      end
    end
    macro_name = path.substr(0, cut - 1);
    idle_monitor_pkg::macro_edges[macro_name] = 0;
    idle_monitor_pkg::stray_edges[macro_name] = 0;
  end

  always @(posedge clk or negedge clk)
    if (idle_monitor_pkg::window_open) idle_monitor_pkg::macro_edges[macro_name]++;

  // ce_in is read in a clocked block at the edge, as the model reads it, so it holds the value the macro takes.
  always @(posedge clk)
    if (idle_monitor_pkg::enable_check_open) begin
      idle_monitor_pkg::rising_edges++;
      if (ce_in !== 1'b1) begin
        if (idle_monitor_pkg::stray_edges[macro_name] == 0) idle_monitor_pkg::first_stray[macro_name] = $realtime;
        idle_monitor_pkg::stray_edges[macro_name]++;
      end
    end

endmodule

bind fakeram7_64x256 idle_macro_monitor u_idle_monitor (.clk(clk), .ce_in(ce_in));
bind fakeram_32x46 idle_macro_monitor u_idle_monitor (.clk(clk), .ce_in(ce_in));
bind fakeram7_256x32 idle_macro_monitor u_idle_monitor (.clk(clk), .ce_in(ce_in));
bind fakeram_256x64 idle_macro_monitor u_idle_monitor (.clk(clk), .ce_in(ce_in));
