# Idle power of wcc: the idle testbench on the RTL, and the power of the final layout over its idle window

WORK ?= build/wcc
IDLE_WORK ?= build/idle
IDLE_DESIGN = $(if $(filter command line environment override,$(origin CHECK_DESIGN)),$(CHECK_DESIGN),$(WORK)/11_final.odb)
IDLE_LOG = $(IDLE_WORK)/power/idle_power.log

# The idle figure, with the macro figures, must be at least IDLE_SAVING_MW below IDLE_REFERENCE_MW, the idle
# figure of the release that clocks every macro in every cycle: release 2.0's final layout, run r35.
IDLE_REFERENCE_MW ?= 56.615
IDLE_SAVING_MW ?= 18.0

.PHONY: idle-bench idle-power

idle-bench:
	python3 scripts/idle_bench.py --work $(IDLE_WORK)/rtl

# The testbench fails while any macro clock toggles at idle. The power is measured all the same, so that the
# figure is known whatever the verdict.
idle-power:
	@test -f $(IDLE_DESIGN) || { echo "idle-power: FAIL: no database $(IDLE_DESIGN)"; exit 1; }
	@mkdir -p $(IDLE_WORK)/netlist $(IDLE_WORK)/power
	@status=0; bench=0; \
	python3 scripts/idle_bench.py --netlist $(IDLE_DESIGN) --work $(IDLE_WORK)/netlist --vcd $(IDLE_WORK)/netlist/idle.vcd || bench=$$?; \
	if [ $$bench -gt 1 ]; then echo "idle-power: FAIL: the idle testbench did not run to its end"; exit 1; fi; \
	if [ $$bench -ne 0 ]; then echo "idle-power: FAIL: the idle testbench ends with BENCH FAIL"; status=1; fi; \
	IDLE_DB=$(IDLE_DESIGN) IDLE_VCD=$(IDLE_WORK)/netlist/idle.vcd IDLE_OUT=$(IDLE_WORK)/power/idle_power \
	  IDLE_LIMITS=signoff/wcc.limits.toml SDC_FUNC=$(SDC_FUNC) RCX_RULES=$(RCX_RULES) MACRO_LIBS="$(MACRO_LIBS)" \
	  PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_init -no_splash -exit -threads 4 scripts/idle_power.tcl \
	  -log $(IDLE_LOG) > /dev/null 2>&1 || { echo "idle-power: FAIL: scripts/idle_power.tcl failed (log $(IDLE_LOG))"; \
	  grep -m 3 '^Error\|idle power:' $(IDLE_LOG); exit 1; }; \
	grep '^IDLE ' $(IDLE_LOG) | sed 's/^IDLE //'; \
	figure=$$(sed -n 's/^IDLE_POWER_MW \([0-9.]*\)$$/\1/p' $(IDLE_LOG)); \
	if [ -z "$$figure" ]; then echo "idle-power: FAIL: no IDLE_POWER_MW line in $(IDLE_LOG)"; exit 1; fi; \
	if [ -z "$(IDLE_REFERENCE_MW)" ]; then \
	  echo "idle-power: FAIL: IDLE_REFERENCE_MW is empty (flow/idle_power.mk), so the idle figure of $$figure mW has no bar"; \
	  exit 1; \
	fi; \
	awk -v figure=$$figure -v reference="$(IDLE_REFERENCE_MW)" -v saving="$(IDLE_SAVING_MW)" 'BEGIN { \
	  number = "^[0-9]+([.][0-9]*)?$$"; \
	  if (reference !~ number || saving !~ number) { \
	    print "idle-power: FAIL: IDLE_REFERENCE_MW and IDLE_SAVING_MW must be numbers in mW"; exit 1 } \
	  saved = reference - figure; ok = saved >= saving; \
	  printf "idle-power: %s: %.3f mW at idle, %.3f mW below the reference of %.3f mW, at least %.3f mW needed\n", \
	    ok ? "bar met" : "FAIL", figure, saved, reference, saving; \
	  exit !ok }' || status=1; \
	if [ $$status -eq 0 ]; then echo "idle-power: pass"; fi; \
	exit $$status
