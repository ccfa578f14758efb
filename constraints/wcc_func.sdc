# wcc functional mode
set core_period 1110

# Scan enable is held off in functional operation.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off, so the reset synchronizers are in the path.
set_case_analysis 0 [get_ports test_mode]

# port budgets, ps from the mean clock arrival
set budget(fragment) 530
set budget(egress) 590
set budget(axi) 470
set budget(completion) 470
set budget(apb) 4000
set budget(test) 470
set budget(reset) 0

source constraints/wcc_common.sdc
