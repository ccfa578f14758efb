// Clock pin edges of one SRAM macro inside the idle window
module idle_macro_monitor (
  input logic clk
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
  end

  always @(posedge clk or negedge clk)
    if (idle_monitor_pkg::window_open) idle_monitor_pkg::macro_edges[macro_name]++;

endmodule

bind fakeram7_64x256 idle_macro_monitor u_idle_monitor (.clk(clk));
bind fakeram_32x46 idle_macro_monitor u_idle_monitor (.clk(clk));
bind fakeram7_256x32 idle_macro_monitor u_idle_monitor (.clk(clk));
bind fakeram_256x64 idle_macro_monitor u_idle_monitor (.clk(clk));
