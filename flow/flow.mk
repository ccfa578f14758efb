# Physical flow of wcc, from RTL through detailed placement

FLOW_DIR := flow
DESIGN_JSON ?= design.json
WORK ?= build/wcc
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB := $(PLATFORM_DIR)/lib/NLDM
KIT_LEF := $(PLATFORM_DIR)/lef
STAMP := python3 $(FLOW_DIR)/stamp.py
OPENROAD := openroad -no_init -no_splash -exit
export TMPDIR := /tmp
export THREADS := 4
export WORK PLATFORM_DIR

# kit views
# Synthesis maps to LVT and RVT only, so that SLVT stays a repair choice under its 25% cap.
# The first Vt gives the flip-flops, taps and tie cells.
VT_LIST := LVT RVT SLVT
SYNTH_VT_LIST := LVT RVT
VT_TAGS := $(patsubst %VT,%,$(VT_LIST))
MACROS := fakeram7_64x256 fakeram_32x46 fakeram7_256x32 fakeram_256x64
export TECH_LEF := $(KIT_LEF)/asap7_tech_1x_201209.lef
export CELL_LEFS := $(foreach vt,$(VT_TAGS),$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_LEFS := $(foreach macro,$(MACROS),$(KIT_LEF)/$(macro).lef)
export MACRO_LIBS := $(foreach macro,$(MACROS),$(KIT_LIB)/$(macro).lib)
CELL_LIB_NAMES := $(foreach vt,$(VT_LIST),asap7sc7p5t_AO_$(vt)_SS_nldm_211120 asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122 \
                  asap7sc7p5t_OA_$(vt)_SS_nldm_211120 asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120)
export CELL_LIBS := $(foreach vt,$(VT_LIST),$(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
                    $(foreach name,$(CELL_LIB_NAMES),$(WORK)/lib/$(name).lib)
export SYNTH_LIBS := $(filter $(foreach vt,$(SYNTH_VT_LIST),%_$(vt)_SS_nldm_211120.lib %_$(vt)_SS_nldm_220122.lib %_$(vt)_SS_nldm_220123.lib),$(CELL_LIBS))
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*
export TAP_CELL := TAPCELL_ASAP7_75t_$(firstword $(VT_TAGS))

# constraints
export SDC_FUNC := constraints/wcc_func.sdc
SDC_SHIFT := constraints/wcc_shift.sdc
SDC_FILES := $(SDC_FUNC) $(SDC_SHIFT) constraints/wcc_common.sdc constraints/grade.sdc
GRADE_OUT := constraints/grade.sdc constraints/grade_cts.tcl

# synthesis
export CLOCK_PERIOD_PS := 1110
RTL_FILES = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
RTL_INCLUDES = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1])).get("inc") or []))' $(DESIGN_JSON))
SYNTH_SETTINGS = $(SYNTH_VT_LIST) | $(DONT_USE_CELLS) | $(CLOCK_PERIOD_PS) | $(RTL_FILES) | $(RTL_INCLUDES)

# scan
export SCAN_EXCLUDE ?= *_sync.* *_sync_*.*
export SCAN_CHAINS := 8
export SCAN_OUT_GATE := AND2x2_ASAP7_75t_R
SCAN_SETTINGS = $(SCAN_EXCLUDE) | $(SCAN_CHAINS) | $(SCAN_OUT_GATE)

# floorplan
# Outline at RTL freeze: 3,946 sites by 526 rows, from the frozen scan netlist at 54% and 3:2
export CORE_WIDTH := 213.084
export CORE_HEIGHT := 142.020
export CORE_MARGIN := 2.16
FLOORPLAN_SETTINGS = $(CORE_WIDTH) | $(CORE_HEIGHT) | $(CORE_MARGIN)

# macros
export MACRO_HALO := 1.08
export PARITY_CHANNEL := 25
export PARITY_EAST_STRIP := 30
export MAP_CHANNEL := 12
MACRO_SETTINGS = $(MACRO_HALO) | $(PARITY_CHANNEL) | $(PARITY_EAST_STRIP) | $(MAP_CHANNEL)

# pins
export PIN_LAYERS_WEST_EAST := M4 M6
export PIN_LAYERS_NORTH_SOUTH := M5 M7
PIN_SETTINGS = $(PIN_LAYERS_WEST_EAST) | $(PIN_LAYERS_NORTH_SOUTH)

# power grid
export TAP_DISTANCE := 25
export MESH_PITCH := 10.8
export MESH_OFFSET := 0.94
export M8_PITCH := 2.16
export MACRO_STRAPS := 0.216 2.16 2.16
export PARITY_STRAPS := 0.12 2.16 4.32
GRID_SETTINGS = $(TAP_CELL) | $(TAP_DISTANCE) | $(MESH_PITCH) | $(MESH_OFFSET) | $(M8_PITCH) | $(MACRO_STRAPS) | $(PARITY_STRAPS)

# placement
export SIGNAL_LAYERS := M2-M7
export CLOCK_LAYERS := M4-M7
export PLACE_DENSITY := 0.62
PLACE_SETTINGS = $(SIGNAL_LAYERS) | $(CLOCK_LAYERS) | $(PLACE_DENSITY)

# spare cells
# Clusters on a grid of SPARE_COLUMNS by SPARE_ROWS points over the core, each with the kinds and counts of
# SPARE_KINDS (doc/physical.rst derives them), all of one Vt, inputs tied low by SPARE_TIE cells.
export SPARE_COLUMNS := 9
export SPARE_ROWS := 6
export SPARE_VT := L
export SPARE_KINDS := INVx2:2 BUFx2:2 NAND2x1:3 NOR2x1:3 AOI22x1:2 OAI22x1:2 XOR2x1:1 XNOR2x1:2 AO22x1:2 SDFHx1:2 ICGx1:1
export SPARE_TIE := TIELOx1
export SPARE_TIE_FANOUT := 8
SPARE_SETTINGS = $(SPARE_COLUMNS) | $(SPARE_ROWS) | $(SPARE_VT) | $(SPARE_KINDS) | $(SPARE_TIE) | $(SPARE_TIE_FANOUT)
# Only the placement check reads SPARE_REACH, so it stays out of the stage's settings and a change to it
# does not place the spares again.
export SPARE_REACH := 25

.PHONY: grade synth scan floorplan macros pins grid global_place place spares check-place early FORCE
FORCE:

grade: $(GRADE_OUT)
synth: $(WORK)/1_synth.v
scan: $(WORK)/2_scan.odb
floorplan: $(WORK)/3_floorplan.odb
macros: $(WORK)/4_macros.odb
pins: $(WORK)/5_pins.odb
grid: $(WORK)/6_grid.odb
global_place: $(WORK)/7_global_place.odb
place: $(WORK)/8_place.odb
spares: $(WORK)/8_spares.odb

$(WORK)/lib/%.lib: $(KIT_LIB)/%.lib.gz
	@mkdir -p $(@D)
	zcat $< > $@

# grade set-up
$(WORK)/grade.stamp: FORCE
	@$(STAMP) $@ $(FLOW_DIR)/grade.py $(TECH_LEF) $(PLATFORM_DIR)/setRC.tcl -- $(MACROS) $(sort $(notdir $(wildcard $(KIT_LIB)/fakeram*)))

$(GRADE_OUT) &: $(WORK)/grade.stamp
	python3 $(FLOW_DIR)/grade.py --kit $(PLATFORM_DIR) --macros "$(MACROS)" --sdc constraints/grade.sdc --cts constraints/grade_cts.tcl

# stages
$(WORK)/1_synth.stamp: $(SYNTH_LIBS) FORCE
	@$(STAMP) $@ $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/abc_speed.script $(DESIGN_JSON) $(RTL_FILES) -- "$(SYNTH_SETTINGS)"

$(WORK)/1_synth.v: $(WORK)/1_synth.stamp
	RTL_FILES="$(RTL_FILES)" RTL_INCLUDES="$(RTL_INCLUDES)" MACROS="$(MACROS)" \
	  yosys -q -c $(FLOW_DIR)/synth.tcl -l $(WORK)/1_synth.log

$(WORK)/2_scan.stamp: $(WORK)/1_synth.v FORCE
	@$(STAMP) $@ $(FLOW_DIR)/common.tcl $(FLOW_DIR)/scan.tcl $< -- "$(SCAN_SETTINGS)"

$(WORK)/2_scan.odb: $(WORK)/2_scan.stamp $(CELL_LIBS)
	$(OPENROAD) $(FLOW_DIR)/scan.tcl -log $(WORK)/2_scan.log

$(WORK)/3_floorplan.stamp: $(WORK)/2_scan.odb FORCE
	@$(STAMP) $@ $(FLOW_DIR)/common.tcl $(FLOW_DIR)/floorplan.tcl $< -- "$(FLOORPLAN_SETTINGS)"

$(WORK)/3_floorplan.odb: $(WORK)/3_floorplan.stamp
	$(OPENROAD) $(FLOW_DIR)/floorplan.tcl -log $(WORK)/3_floorplan.log

$(WORK)/4_macros.stamp: $(WORK)/3_floorplan.odb FORCE
	@$(STAMP) $@ $(FLOW_DIR)/common.tcl $(FLOW_DIR)/macros.tcl $< -- "$(MACRO_SETTINGS)"

$(WORK)/4_macros.odb: $(WORK)/4_macros.stamp
	$(OPENROAD) $(FLOW_DIR)/macros.tcl -log $(WORK)/4_macros.log

$(WORK)/5_pins.stamp: $(WORK)/4_macros.odb FORCE
	@$(STAMP) $@ $(FLOW_DIR)/common.tcl $(FLOW_DIR)/pins.tcl $(FLOW_DIR)/pin_plan.tcl $< -- "$(PIN_SETTINGS)" "$(MACRO_SETTINGS)"

$(WORK)/5_pins.odb: $(WORK)/5_pins.stamp
	$(OPENROAD) $(FLOW_DIR)/pins.tcl -log $(WORK)/5_pins.log

$(WORK)/6_grid.stamp: $(WORK)/5_pins.odb FORCE
	@$(STAMP) $@ $(FLOW_DIR)/common.tcl $(FLOW_DIR)/grid.tcl $(FLOW_DIR)/grid_pdn.tcl $< -- "$(GRID_SETTINGS)" "$(MACRO_SETTINGS)"

$(WORK)/6_grid.odb: $(WORK)/6_grid.stamp
	$(OPENROAD) $(FLOW_DIR)/grid.tcl -log $(WORK)/6_grid.log

$(WORK)/7_global_place.stamp: $(WORK)/6_grid.odb $(GRADE_OUT) FORCE
	@$(STAMP) $@ $(FLOW_DIR)/common.tcl $(FLOW_DIR)/global_place.tcl $(FLOW_DIR)/pin_plan.tcl $(FLOW_DIR)/scan_stitch.tcl $(SDC_FILES) $< -- "$(PLACE_SETTINGS)" "$(SCAN_SETTINGS)" "$(PIN_SETTINGS)"

$(WORK)/7_global_place.odb: $(WORK)/7_global_place.stamp
	$(OPENROAD) $(FLOW_DIR)/global_place.tcl -log $(WORK)/7_global_place.log

$(WORK)/8_place.stamp: $(WORK)/7_global_place.odb FORCE
	@$(STAMP) $@ $(FLOW_DIR)/common.tcl $(FLOW_DIR)/detail_place.tcl $(SDC_FILES) $< -- "$(PLACE_SETTINGS)"

$(WORK)/8_place.odb: $(WORK)/8_place.stamp
	$(OPENROAD) $(FLOW_DIR)/detail_place.tcl -log $(WORK)/8_place.log

$(WORK)/8_spares.stamp: $(WORK)/8_place.odb FORCE
	@$(STAMP) $@ $(FLOW_DIR)/common.tcl $(FLOW_DIR)/spares.tcl $(SDC_FILES) $< -- "$(SPARE_SETTINGS)"

$(WORK)/8_spares.odb: $(WORK)/8_spares.stamp
	$(OPENROAD) $(FLOW_DIR)/spares.tcl -log $(WORK)/8_spares.log

# checks on the placed database
# check_setup runs here in the functional mode. In scan shift only the clocks of the registers are checked, and
# the early sign-off run judges both modes.
CHECK_DB ?= 8_spares.odb
check-place: $(WORK)/$(CHECK_DB)
	CHECK_DB=$(CHECK_DB) $(OPENROAD) $(FLOW_DIR)/check_place.tcl -log $(WORK)/check_place.log
	openroad -python -no_splash -exit scripts/check_floorplan.py $(WORK)/$(CHECK_DB) $(SPARE_OPTION)

early: $(WORK)/$(CHECK_DB)
	signoff run signoff/wcc.toml --early $(WORK)/$(CHECK_DB) --out build/early
