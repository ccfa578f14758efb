# Write context cache, long-life grade: the specification's limits

kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the 50,000-cell estimate

[limits]
ir_drop_pct = 2.0              # static drop per rail
clock_slew_ps = 50             # clock nets, 50 ps

[routing]
top_layer = "M7"               # signal routing M1 to M7
top_supply_layer = "M9"        # supply mesh on M8 and M9

[power]
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeram_32x46 = 3.0
macro_mw.fakeram7_256x32 = 3.0
macro_mw.fakeram_256x64 = 3.0

[timing]
max_slew_ns = 0.080            # data nets, 80 ps

# Core clock: 850 MHz in the functional mode, 100 MHz in scan shift
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# APB clock, asynchronous to the core clock
[[timing.clock]]
name = "pclk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# Port budgets in the functional mode, each for every signal of its interface
[[timing.port]]
name = ["frag_in_*"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = ["frag_out_*", "par_p_*", "par_q_*"]
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = ["axi_*", "tcpl_*", "hcpl_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# Scan shift at 100 MHz: every port at 40% of the period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads
[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Sustained line rate, from the workload's FIGURE ingress_gbps
[[goal]]
figure = "bench_ingress_gbps"
min = 217.5

# Outline at RTL freeze: cells and macros of the frozen netlist at 54% of the core, 3:2
[[goal]]
figure = "die_area_um2"
min = 31500
max = 31820
