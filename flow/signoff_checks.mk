# Own checks of the netlist, beside the sign-off command
# make -f flow/signoff_checks.mk scan-check CHECK_DESIGN=build/wcc/11_final.odb

WORK ?= build/wcc
CHECK_DESIGN ?= $(WORK)/8_place.odb
OWN_CHECKS ?= build/ownchecks
export TMPDIR := /tmp

# A change made from spare cells lists the spares that it uses, one instance a line. Left empty, every spare is
# held to the spare plan and kept off the scan chains.
USED_SPARES ?=
SPARE_OPTION = $(if $(USED_SPARES),--used-spares $(USED_SPARES))
XCHECK_DESIGN ?= design.json

.PHONY: scan-check xcheck cell-mix own-checks floorplan-check spare-fault-check stream-bench stream-bench-netlist

own-checks: scan-check xcheck reset-capture cell-mix floorplan-check stream-bench-netlist

scan-check:
	python3 scripts/scan_shift.py $(CHECK_DESIGN) --work $(OWN_CHECKS)/scan $(SPARE_OPTION)

xcheck:
	python3 scripts/xcheck.py --design $(XCHECK_DESIGN) --work $(OWN_CHECKS)/xcheck

# Core reset assertion captured on pclk with either value by every pclk flop, in two copies of the RTL
RESET_CAPTURE_DESIGN ?= design.json
RESET_CAPTURE_SEED ?= 1
.PHONY: reset-capture
reset-capture:
	python3 scripts/reset_capture.py --design $(RESET_CAPTURE_DESIGN) --work $(OWN_CHECKS)/reset_capture \
	  --seed $(RESET_CAPTURE_SEED)

cell-mix:
	openroad -python -no_splash -exit scripts/cell_mix.py $(CHECK_DESIGN)

# Stream testbench on the RTL of design.json, and on a netlist or database (the final one unless CHECK_DESIGN is given)
STREAM_DESIGN = $(if $(filter file,$(origin CHECK_DESIGN)),$(WORK)/11_final.odb,$(CHECK_DESIGN))

stream-bench:
	python3 scripts/stream_bench.py --work build/stream/rtl

stream-bench-netlist:
	python3 scripts/stream_bench.py --netlist $(STREAM_DESIGN) --work build/stream/netlist

# Floorplan and spare check of any database, outside the flow's stages
floorplan-check:
	openroad -python -no_splash -exit scripts/check_floorplan.py $(CHECK_DESIGN) $(SPARE_OPTION)

# Spare check of a copy of the final database with one spare wired
# The copy must fail with that spare's input among its FAIL lines. Any other outcome, a crash included, fails
# the target.
SPARE_FAULT ?= build/spare_fault
SPARE_FAULT_CELL ?= spare_22_nand2x1_0

spare-fault-check:
	@test -f $(CHECK_DESIGN) || { echo "spare-fault-check: FAIL: no database $(CHECK_DESIGN)"; exit 1; }
	mkdir -p $(SPARE_FAULT)
	SPARE_FAULT_IN=$(CHECK_DESIGN) SPARE_FAULT_OUT=$(SPARE_FAULT)/wired.odb SPARE_FAULT_CELL=$(SPARE_FAULT_CELL) \
	  openroad -no_init -no_splash -exit scripts/wire_spare.tcl -log $(SPARE_FAULT)/wire_spare.log
	@status=0; openroad -python -no_splash -exit scripts/check_floorplan.py $(SPARE_FAULT)/wired.odb \
	  > $(SPARE_FAULT)/wired.log 2>&1 || status=$$?; \
	grep '^FAIL\|^check_floorplan:' $(SPARE_FAULT)/wired.log; \
	if [ $$status -eq 1 ] && grep -q "^FAIL: 1 spare inputs not on a tie net of their cluster: \['$(SPARE_FAULT_CELL)/A on " \
	    $(SPARE_FAULT)/wired.log && grep -q '^check_floorplan: .* failed$$' $(SPARE_FAULT)/wired.log; then \
	  echo "spare-fault-check: pass, the copy with $(SPARE_FAULT_CELL) wired fails the placement check"; \
	else \
	  echo "spare-fault-check: FAIL: the copy with $(SPARE_FAULT_CELL) wired did not fail on it (exit $$status)"; exit 1; \
	fi

# Clock gate enables, the flow's timing of the final layout against the sign-off timing
# A report, run after the sign-off command: it fails only when an enable is missing on either side or a line
# can't be read.
GATE_ENABLES ?= build/gate_enables
SIGNOFF_TIMING ?= build/signoff/wcc/timing/func
.PHONY: gate-enables
gate-enables:
	@mkdir -p $(GATE_ENABLES)
	ENABLES_DB=$(WORK)/11_final.odb ENABLES_SPEF=$(WORK)/11_final.spef ENABLES_OUT=$(GATE_ENABLES)/flow.tsv \
	  openroad -no_init -no_splash -exit -threads 4 scripts/gate_enables.tcl -log $(GATE_ENABLES)/gate_enables.log > /dev/null
	python3 scripts/gate_enables.py $(GATE_ENABLES)/flow.tsv $(SIGNOFF_TIMING)/SS/sta.tsv $(SIGNOFF_TIMING)/FF/sta.tsv \
	  | tee $(GATE_ENABLES)/compare.txt
