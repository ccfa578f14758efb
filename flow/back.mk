# Physical flow of wcc after detailed placement: clock tree, routing, ECO, fill and the hand-off views

# kit views at the other corners
export FAST_CELL_LIBS := $(subst _SS_,_FF_,$(CELL_LIBS))
export TYPICAL_CELL_LIBS := $(subst _SS_,_TT_,$(CELL_LIBS))
CORNER_LIBS := $(CELL_LIBS) $(FAST_CELL_LIBS) $(TYPICAL_CELL_LIBS)

# clock tree
# The tree is built level by level in flow/cts.tcl (see there). Each level takes at most SIZE loads within a
# box of half-perimeter DIAMETER um. Clock buffers and gates are SLVT to keep the insertion delay down; there
# are about a thousand of them, well inside the SLVT cap.
export CTS_BUFFER := BUFx24_ASAP7_75t_SL
export CTS_LEAF_BUFFER := BUFx16f_ASAP7_75t_SL
export CTS_GATE_CELL := ICGx5_ASAP7_75t_SL
export CTS_WIDE_GATE_CELL := ICGx8DC_ASAP7_75t_SL
export CTS_MACRO_GATE_CELL := ICGx8DC_ASAP7_75t_SL
export CTS_SHARED_SPOKE := u_ingress.u_head_gate.u_cell u_ingress.u_i1_gate.u_cell
export CTS_GATE_DIAMETER := 100
export CTS_LEAF_SIZE := 30
export CTS_LEAF_DIAMETER := 40
export CTS_CROWDED_LEAF_SIZE := 24
export CTS_CROWDED_LEAF_DIAMETER := 24
export CTS_LEAF_ROUTED_SLEW := 38
export CTS_REGION_ROUTED_SLEW := 30
export CTS_BRANCH_SIZE := 8
export CTS_BRANCH_DIAMETER := 70
export CTS_REGION_SIZE := 8
export CTS_REGION_DIAMETER := 80
export CTS_FEED_SIZE := 4
export CTS_FEED_DIAMETER := 100
export CTS_SPOKE_SIZE := 2
export CTS_SPOKE_DIAMETER := 80
export CTS_TAP_FANOUT := 3
export CTS_TRUNK_SPACING := 110
export SETUP_MARGIN := 10
export HOLD_MARGIN := 5
CTS_LEVELS = $(foreach level,LEAF CROWDED_LEAF BRANCH REGION FEED SPOKE,$(CTS_$(level)_SIZE) $(CTS_$(level)_DIAMETER))
CTS_SETTINGS = $(CTS_BUFFER) | $(CTS_LEAF_BUFFER) | $(CTS_GATE_CELL) $(CTS_WIDE_GATE_CELL) $(CTS_GATE_DIAMETER) $(CTS_MACRO_GATE_CELL) | $(CTS_SHARED_SPOKE) | $(CTS_LEVELS) | $(CTS_LEAF_ROUTED_SLEW) $(CTS_REGION_ROUTED_SLEW) | $(CTS_TAP_FANOUT) | $(CTS_TRUNK_SPACING) \
  | $(SETUP_MARGIN) | $(HOLD_MARGIN)

# routing
export ROUTE_THREADS := 8
export ROUTE_ADJUSTMENT := 0.10
export ROUTE_SLACK_FLOOR := 30
export ROUTE_END_ITERATION := 64
# decap
# RVT decap cells leak least and give the same capacitance as the other flavours. Six sites at the west end of
# every free interval stay free for the ECO (doc/physical.rst).
export DECAP_CELLS := $(foreach size,10 6 4 2 1,DECAPx$(size)_ASAP7_75t_R)
export DECAP_KEEP_SITES := 6
ROUTE_SETTINGS = $(SIGNAL_LAYERS) | $(ROUTE_ADJUSTMENT) | $(ROUTE_SLACK_FLOOR) | $(ROUTE_END_ITERATION) | $(SETUP_MARGIN) | $(HOLD_MARGIN) \
  | $(DECAP_CELLS) | $(DECAP_KEEP_SITES)

# fill, extraction and stream-out
export FILL_CELLS := $(foreach vt,$(VT_TAGS),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
export RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
FINISH_SETTINGS = $(FILL_CELLS)
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# The fakeram macros ship no layout, so their cells stay empty in the GDS.
export GDS_ALLOW_EMPTY := fakeram.*

# clock report limits
# The clock slew limit is read from the specification's limits. Insertion, skew and the layer share are the
# specification's clock targets, which that file does not hold.
export CLOCK_SLEW_LIMIT := $(shell python3 -c 'import tomllib; print(tomllib.load(open("signoff/wcc.limits.toml", "rb"))["limits"]["clock_slew_ps"])')
export CLOCK_INSERTION_LIMIT := 350
export CLOCK_SKEW_LIMIT := 80
export CLOCK_LAYER_SHARE := 90
CLOCK_DB ?= $(WORK)/11_final.odb
CLOCK_SPEF ?= $(WORK)/11_final.spef

.PHONY: cts route eco swap final gds views clock-report

cts: $(WORK)/9_cts.odb
route: $(WORK)/10_route.odb
eco: $(WORK)/10_eco.odb
swap: $(WORK)/10_swap.odb
final: $(WORK)/11_final.odb
gds: $(WORK)/11_final.gds
views: $(WORK)/11_final.gds $(WORK)/11_final.lef $(foreach corner,slow fast typical,$(WORK)/11_final_$(corner).lib)

$(WORK)/9_cts.stamp: $(WORK)/8_spares.odb FORCE
	@$(STAMP) $@ $(FLOW_DIR)/common.tcl $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/scan_restitch.tcl constraints/grade_cts.tcl $(SDC_FILES) $< -- "$(CTS_SETTINGS)"

$(WORK)/9_cts.odb: $(WORK)/9_cts.stamp $(CORNER_LIBS)
	$(OPENROAD) $(FLOW_DIR)/cts.tcl -log $(WORK)/9_cts.log

$(WORK)/10_route.stamp: $(WORK)/9_cts.odb FORCE
	@$(STAMP) $@ $(FLOW_DIR)/common.tcl $(FLOW_DIR)/route.tcl $(FLOW_DIR)/decap.tcl $(SDC_FILES) $< -- "$(ROUTE_SETTINGS)"

$(WORK)/10_route.odb: $(WORK)/10_route.stamp $(CORNER_LIBS)
	$(OPENROAD) $(FLOW_DIR)/route.tcl -log $(WORK)/10_route.log

# ECO
# Repair rounds on the extracted route, each with a detailed route of the nets it touched. A second round
# runs only while violations are left. The slew margin is small, since the wires that the ECO leaves alone
# keep their extraction: at 10% on r10's route, repair_design split a ready net whose loads met the limit,
# and the par_q_ready paths lost 31 ps.
# One round: in run r49 a second round, run for two slew misses, took 56 minutes, left setup 0.7 ps short at one
# endpoint and put a V1.S.2 marker on a trunk-rule clock net that it routed again. What one round leaves is
# repaired by the swap stage below, which changes no wire.
export ECO_SLEW_MARGIN := 5
export ECO_ROUNDS := 1
export ECO_WIRE_BUFFER := BUFx4f_ASAP7_75t_R
ECO_SETTINGS = $(ROUTE_SETTINGS) | $(ECO_SLEW_MARGIN) | $(ECO_ROUNDS) | $(ECO_WIRE_BUFFER)

$(WORK)/10_eco.stamp: $(WORK)/10_route.odb FORCE
	@$(STAMP) $@ $(FLOW_DIR)/common.tcl $(FLOW_DIR)/eco.tcl $(SDC_FILES) $< -- "$(ECO_SETTINGS)"

$(WORK)/10_eco.odb: $(WORK)/10_eco.stamp $(CORNER_LIBS)
	$(OPENROAD) $(FLOW_DIR)/eco.tcl -log $(WORK)/10_eco.log

# Threshold-voltage swap on the ECO's routed database (flow/eco_swap.tcl): the last setup and slew misses, with
# no cell moved and no wire changed, on the ECO stage's extraction. Setup is repaired up to SWAP_SETUP_MARGIN ps at the slow corner.
export SWAP_SETUP_MARGIN := 3
SWAP_SETTINGS = $(SETUP_MARGIN) | $(HOLD_MARGIN) | $(SWAP_SETUP_MARGIN)

$(WORK)/10_swap.stamp: $(WORK)/10_eco.odb FORCE
	@$(STAMP) $@ $(FLOW_DIR)/common.tcl $(FLOW_DIR)/eco_swap.tcl $(SDC_FILES) $< $(WORK)/10_eco_after.spef -- "$(SWAP_SETTINGS)"

$(WORK)/10_swap.odb: $(WORK)/10_swap.stamp $(CORNER_LIBS)
	$(OPENROAD) $(FLOW_DIR)/eco_swap.tcl -log $(WORK)/10_swap.log

$(WORK)/11_final.stamp: $(WORK)/10_swap.odb FORCE
	@$(STAMP) $@ $(FLOW_DIR)/common.tcl $(FLOW_DIR)/finish.tcl $(SDC_FILES) $< -- "$(FINISH_SETTINGS)"

FINAL_FILES := $(foreach suffix,odb def v spef sdc lef,$(WORK)/11_final.$(suffix))

$(FINAL_FILES) &: $(WORK)/11_final.stamp $(CORNER_LIBS)
	$(OPENROAD) $(FLOW_DIR)/finish.tcl -log $(WORK)/11_final.log

# GDS
# KLayout finds the LEFs of its technology file relative to the DEF, and a DEF read without them loses its
# vias with only a warning. A run-time copy of the kit's technology file therefore names every LEF by its full path.
$(WORK)/klayout.lyt: $(KLAYOUT_TECH) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
	sed -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(abspath $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)),<lef-files>$(lef)</lef-files>)|' \
	  -e 's|<base-path>.*</base-path>|<base-path>$(abspath $(PLATFORM_DIR)/KLayout)</base-path>|' $< > $@

$(WORK)/11_final.gds: $(WORK)/11_final.def $(WORK)/klayout.lyt $(CELL_GDS)
	klayout -zz -rd design_name=wcc -rd in_def=$(WORK)/11_final.def -rd in_files="$(CELL_GDS)" -rd seal_file= \
	  -rd out_file=$(WORK)/11_final.partial.gds -rd tech_file=$(WORK)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	  > $(WORK)/11_final_gds.log 2>&1 || { tail -n 20 $(WORK)/11_final_gds.log; exit 1; }
	python3 -c '$(VIA_CHECK)' $(WORK)/11_final.partial.gds
	mv $(WORK)/11_final.partial.gds $@

# The routing vias of the technology LEF (VIA12 to VIA67) must come out as non-empty cells of the stream.
# Without the LEFs, KLayout keeps only the vias that the DEF defines itself, which are the supply vias.
VIA_CHECK := import sys, klayout.db as db; \
  layout = db.Layout(); layout.read(sys.argv[1]); \
  missing = [via for via in ("VIA12", "VIA23", "VIA34", "VIA45", "VIA56", "VIA67") \
             if not layout.has_cell("VIA_" + via) or layout.cell("VIA_" + via).is_empty()]; \
  sys.exit(f"{sys.argv[1]} lacks the routing vias {missing}") if missing else print("routing vias VIA12 to VIA67 are in the stream")

# Liberty views, one OpenROAD run for each corner, so that no view takes another corner's clock-to-output
VIEW_LIBS_slow = $(CELL_LIBS)
VIEW_LIBS_fast = $(FAST_CELL_LIBS)
VIEW_LIBS_typical = $(TYPICAL_CELL_LIBS)

# write_timing_model counts the driving cell of the clock port into every arc, so the views are written from
# run-time copies of the functional constraints without the driving cells; the top's own drivers take their place.
$(WORK)/view_common.sdc: constraints/wcc_common.sdc
	sed '/^set_driving_cell /d' $< > $@

$(WORK)/view_func.sdc: $(SDC_FUNC) $(WORK)/view_common.sdc
	sed 's|^source constraints/wcc_common.sdc$$|source $(WORK)/view_common.sdc|' $< > $@
	grep -q '^source $(WORK)/view_common.sdc$$' $@

$(WORK)/11_final_%.lib: $(WORK)/11_final.odb $(WORK)/11_final.spef $(WORK)/view_func.sdc
	printf '%s\n' 'source flow/common.tcl' 'read_db $(WORK)/11_final.odb' \
	  'foreach lib {$(VIEW_LIBS_$*) $(MACRO_LIBS)} { read_liberty $$lib }' \
	  'set ::clock_tree_built 1' 'read_constraints $(WORK)/view_func.sdc' 'read_spef $(WORK)/11_final.spef' \
	  'write_timing_model -library_name wcc_$* -cell_name wcc $@' \
	  | openroad -no_init -no_splash > $(WORK)/11_final_$*_lib.log 2>&1
	@test -s $@ || { tail -n 20 $(WORK)/11_final_$*_lib.log; exit 1; }

# clock report on the final layout, every mode at every corner
clock-report: $(CLOCK_DB) $(CLOCK_SPEF) $(CORNER_LIBS)
	@failed=0; \
	for mode in func shift; do for corner in ss tt ff; do \
	  CLOCK_MODE=$$mode CLOCK_CORNER=$$corner CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) \
	  CLOCK_REPORT=$(WORK)/clock_$${mode}_$${corner}.rpt CLOCK_LAYER_REPORT=$(WORK)/clock_layers.rpt \
	    $(OPENROAD) scripts/clock_report.tcl -log $(WORK)/clock_$${mode}_$${corner}.log > /dev/null || failed=1; \
	  echo "clock report $$mode $$corner: $$(tail -n 1 $(WORK)/clock_$${mode}_$${corner}.rpt 2>/dev/null || echo FAILED, no report)"; \
	done; done; \
	cat $(WORK)/clock_layers.rpt 2>/dev/null || { echo "no clock-layer report"; failed=1; }; \
	exit $$failed

# Clock report of a copy of the final database with one macro gate's enable tied low
# The copy must fail in the functional mode at SS with that macro's clock pin among its misses. Any other
# outcome, a crash included, fails the target.
GATE_FAULT ?= build/gate_fault
GATE_FAULT_MACRO ?= u_parity_store.u_q_odd.u_macro
.PHONY: clock-gate-fault-check
clock-gate-fault-check: $(CLOCK_DB) $(CLOCK_SPEF) $(CORNER_LIBS)
	mkdir -p $(GATE_FAULT)
	GATE_FAULT_IN=$(CLOCK_DB) GATE_FAULT_OUT=$(GATE_FAULT)/tied.odb GATE_FAULT_MACRO=$(GATE_FAULT_MACRO) \
	  $(OPENROAD) scripts/tie_gate_enable.tcl -log $(GATE_FAULT)/tie_gate_enable.log
	@status=0; CLOCK_MODE=func CLOCK_CORNER=ss CLOCK_DB=$(GATE_FAULT)/tied.odb CLOCK_SPEF=$(CLOCK_SPEF) \
	  CLOCK_REPORT=$(GATE_FAULT)/clock_func_ss.rpt CLOCK_LAYER_REPORT=$(GATE_FAULT)/clock_layers.rpt \
	  $(OPENROAD) scripts/clock_report.tcl -log $(GATE_FAULT)/clock_func_ss.log > /dev/null || status=$$?; \
	grep '^no clock arrival\|^only \|^FAILED\|^PASSED' $(GATE_FAULT)/clock_func_ss.rpt; \
	if [ $$status -eq 1 ] && grep -qx 'no clock arrival at $(GATE_FAULT_MACRO)/clk' $(GATE_FAULT)/clock_func_ss.rpt \
	    && grep -q '^FAILED' $(GATE_FAULT)/clock_func_ss.rpt; then \
	  echo "clock-gate-fault-check: pass, the copy with the gate of $(GATE_FAULT_MACRO) tied closed fails the clock report"; \
	else \
	  echo "clock-gate-fault-check: FAIL: the copy with the gate of $(GATE_FAULT_MACRO) tied closed did not fail on it (exit $$status)"; exit 1; \
	fi
