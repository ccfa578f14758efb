include = "signoff/wcc.limits.toml"
design = "design.json"
patience = 4

# The 900 MHz grade: the core clock at 1.110 ns, and a line-rate bar that one lost cycle in eighteen would fail
[[goal]]
figure = "period_ns"
max = 1.110

[[goal]]
figure = "bench_ingress_gbps"
min = 230.0

# Power at the workload with each macro clocked only in its access cycles
[[goal]]
figure = "power_mw"
max = 66.0

# The final database and GDS; -D final=build/wcc/8_place points the
# netlist checks at an earlier stage while the back end is built
[vars]
work = "build/wcc"
final = "build/wcc/11_final"

[files]
synth = "$work/1_synth.v"
odb = "$final.odb"
gds = "$final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/wcc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wcc_shift.sdc"]

# Memories, with the behavioral models written here
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["rtl/macros/fakeram_32x46.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the nine chains stitched by location after global placement"

# Constant outputs and unread inputs
[[allow]]
what = "constant_output"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]", "axi_awaddr[6]", "axi_awaddr[7]",
         "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]", "axi_araddr[6]", "axi_araddr[7]",
         "axi_awlen", "axi_arlen"]
reason = "every spill burst is eight beats of 32 bytes at a 256-byte aligned slot address, so the low address byte is 0 and both burst lengths are 7"

[[allow]]
what = "unread_input"
names = ["apb_penable", "axi_rlast", "axi_bresp[0]", "axi_rresp[0]",
         "tcpl_data[9]", "tcpl_data[10]", "tcpl_data[11]", "tcpl_data[12]", "tcpl_data[13]", "tcpl_data[14]", "tcpl_data[15]",
         "tcpl_data[32]", "tcpl_data[33]", "tcpl_data[34]", "tcpl_data[35]", "tcpl_data[36]", "tcpl_data[37]", "tcpl_data[38]", "tcpl_data[39]",
         "tcpl_data[40]", "tcpl_data[41]", "tcpl_data[42]", "tcpl_data[43]", "tcpl_data[44]", "tcpl_data[45]", "tcpl_data[46]", "tcpl_data[47]",
         "tcpl_data[48]", "tcpl_data[49]", "tcpl_data[50]", "tcpl_data[51]", "tcpl_data[52]", "tcpl_data[53]", "tcpl_data[54]", "tcpl_data[55]",
         "tcpl_data[56]", "tcpl_data[57]", "tcpl_data[58]", "tcpl_data[59]", "tcpl_data[60]", "tcpl_data[61]", "tcpl_data[62]", "tcpl_data[63]"]
reason = "an APB access always starts from its setup cycle, the burst length is fixed, OKAY and EXOKAY are both good responses, and bits 15:9 and 63:32 of a target completion are reserved"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset pins, each released through a two-stage reset synchronizer in its own domain. The core reset that the APB bridge reads as data passes reset_data_sync, whose flop gives the assertion a full pclk cycle to settle, so every bridge flop sees it on one edge"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "in test mode the reset synchronizers are bypassed so that the tester drives reset from the pins"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request", "u_apb_bridge.acknowledge"]
reason = "four-phase APB request and acknowledge levels, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.held_write", "u_apb_bridge.held_address", "u_apb_bridge.held_wdata", "u_apb_bridge.acknowledge_rdata", "u_apb_bridge.acknowledge_error"]
reason = "held access fields and read data, stable while the synchronized request or acknowledge that qualifies them rises, except acknowledge_error, which the core reset sets at any time; only apb_pslverr takes it, and either value is a stated outcome"

# Stream testbench: paced drain after a refill stop, each reset alone under held sinks, toggling sinks
[[extra_bench]]
top = "wcc_stream_tb"
files = ["tests/wcc_stream_tb.sv"]
plusargs = ["+test=drain", "+test=core_reset", "+test=apb_reset", "+test=toggle", "+test=random +seed=5"]

# Directed testbench: SEALs that wait while a full host completion queue holds the stripe table, random stripes under long hcpl_ready stalls, and APB accesses at the edges of the core reset
[[extra_bench]]
top = "wcc_directed_tb"
files = ["tests/wcc_directed_tb.sv"]
plusargs = ["+test=seal_wait", "+test=seal_wait_random +seed=3", "+test=seal_wait_random +seed=8", "+test=reset_apb_edge"]
