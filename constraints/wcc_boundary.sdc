# wcc at its pins, for the chip level, functional mode
set core_period 1110
set apb_period 10000

# clocks at the pins
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Scan enable and test mode are tied low in functional use.
set_case_analysis 0 [get_ports scan_en]
# With test mode low, the reset synchronizers are in the path.
set_case_analysis 0 [get_ports test_mode]

# drivers, loads and transitions at the pins
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports pclk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_load 5 [all_outputs]
set_max_transition 80 [current_design]
set_max_transition -clock_path 50 [all_clocks]

# port budgets
# The block was closed with these delays counted from the mean clock arrival at its registers. At chip level
# that is the clock edge at the pin plus the insertion delay of the Liberty view's clock tree path, so the
# chip balances each clock pin against its own registers by that amount and the delays below stay as written.
set budget(fragment) 530
set budget(egress) 590
set budget(axi) 470
set budget(completion) 470
set budget(apb) 4000
set budget(test) 470

proc constrain_interface {clock budget patterns} {
  set inputs [get_ports -filter "direction == input" $patterns]
  set outputs [get_ports -filter "direction == output" $patterns]
  if {[llength $inputs]} {
    set_input_delay -clock $clock -max $budget $inputs
    set_input_delay -clock $clock -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay -clock $clock -max $budget $outputs
    set_output_delay -clock $clock -min 0 $outputs
  }
}

constrain_interface clk $budget(fragment) {frag_in_*}
constrain_interface clk $budget(egress) {frag_out_* par_p_* par_q_*}
constrain_interface clk $budget(axi) {axi_*}
constrain_interface clk $budget(completion) {tcpl_* hcpl_*}
constrain_interface pclk $budget(apb) {apb_*}

# scan and test ports: chains 0 to 7 on clk, chain 8 on pclk
set core_test_ports {scan_en test_mode}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend core_test_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
constrain_interface clk $budget(test) $core_test_ports
constrain_interface pclk $budget(test) {scan_in[8] scan_out[8]}

# asynchronous resets
set_input_delay -clock clk -max 0 [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]
set_input_delay -clock pclk -max 0 [get_ports presetn]
set_input_delay -clock pclk -min 0 [get_ports presetn]
# rst_n is asynchronous at the pin and synchronized inside in each domain. Its wires stay within one core period.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
# No clock launches rst_n, so it has no hold check.
set_false_path -hold -from [get_ports rst_n]
# presetn is asynchronous at the pin and synchronized inside. Its wires stay within one APB period.
set_max_delay -ignore_clock_latency $apb_period -from [get_ports presetn]
# No clock launches presetn, so it has no hold check.
set_false_path -hold -from [get_ports presetn]

# clock relation
# clk and pclk are asynchronous. Inside the block they meet only at the APB bridge's handshake, which bounds
# its own crossing to one core period.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks pclk] -to [get_clocks clk]
# The handshake holds every field until it is acknowledged, so the crossing has no hold check.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# The acknowledge and read data cross back the same way.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks pclk]
# They are held until the next request.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
