# Release 1.3: the refill read repeat, as a metal-only ECO on release 1.2's final database

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_WORK := $(ECO_DIR)/wcc
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch
ECO_CONFIG := signoff/wcc_eco.toml

.PHONY: eco-src eco-synth eco-bench

eco-src: $(ECO_SRC)/design.json

# Patched copy of the sources
# Release 1.2's files stay as they are; the patches apply to a copy, and the copy's
# design.json names the copied files.
$(ECO_DIR)/src.stamp: FORCE
	@$(STAMP) $@ $(ECO_PATCHES) design.json $(RTL_FILES) tb/wcc_tb.sv $(wildcard model/*.py model/*.m) $(wildcard tests/cases/*)

$(ECO_SRC)/design.json: $(ECO_DIR)/src.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model design.json $(ECO_SRC)/
	set -e; for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch; done
	python3 $(ECO_SRC)/model/gen_cases.py
	python3 -c 'import json,sys; src=sys.argv[1]; d=json.load(open(src+"/design.json")); \
	  d["files"]=[src+"/"+f for f in d["files"]]; d["bench"]["files"]=[src+"/"+f for f in d["bench"]["files"]]; \
	  d["bench"]["data"]=[src+"/"+f for f in d["bench"]["data"]]; d["spec"]="doc/interface.rst"; d["model"]=src+"/model/reference.py"; \
	  json.dump(d, open(src+"/design.json","w"), indent=2)' $(ECO_SRC)

# ECO stage
# ECO_START is release 1.2's final database as this checkout builds it.
export ECO_START ?= $(WORK)/11_final.odb
export ECO_WORK
export ECO_SPARES := eco/spares.txt
ECO_FINAL_FILES := $(foreach suffix,odb def v spef sdc lef,$(ECO_WORK)/11_final.$(suffix))
# Release 1.2's rules build the stream, the views and the reports from the ECO's final files; -o keeps them
# from building those files again through release 1.2's stages.
ECO_MAKE = $(MAKE) --no-print-directory WORK=$(ECO_WORK) $(addprefix -o ,$(ECO_FINAL_FILES))
# The view and hand-off rules read the corner libraries without naming them, so they are made first.
ECO_LIBS = $(patsubst $(WORK)/%,$(ECO_WORK)/%,$(CORNER_LIBS))

.PHONY: eco-route eco-final eco-gds eco-views

eco-route: $(ECO_WORK)/10_eco.odb
eco-final: $(ECO_FINAL_FILES)
eco-gds: $(ECO_FINAL_FILES)
	$(ECO_MAKE) gds
# The views target also names the stream, so it waits for eco-gds, which would otherwise write the same file
# beside it under make -j (run r28).
eco-views: $(ECO_FINAL_FILES) eco-gds
	$(ECO_MAKE) $(ECO_LIBS) views

# A make run on the ECO's work folder (ECO_MAKE, eco-synth) takes release 1.2's rules, so these stay out of it.
ifneq ($(WORK),$(ECO_WORK))
$(ECO_WORK)/10_eco.stamp: $(ECO_START) FORCE
	@$(STAMP) $@ $(FLOW_DIR)/common.tcl eco/refill_repeat.tcl $(ECO_SPARES) $(SDC_FILES) $< -- "$(ROUTE_SETTINGS)"

$(ECO_WORK)/10_eco.odb: $(ECO_WORK)/10_eco.stamp $(CORNER_LIBS)
	$(OPENROAD) eco/refill_repeat.tcl -log $(ECO_WORK)/10_eco.log

$(ECO_WORK)/11_final.stamp: $(ECO_WORK)/10_eco.odb FORCE
	@$(STAMP) $@ $(FLOW_DIR)/common.tcl $(FLOW_DIR)/finish.tcl $(SDC_FILES) $< -- "$(FINISH_SETTINGS)"

# Release 1.2's finish stage on the ECO's database: its fill step finds no free site, since the ECO moves and
# adds no cell.
$(ECO_FINAL_FILES) &: $(ECO_WORK)/11_final.stamp $(CORNER_LIBS)
	WORK=$(ECO_WORK) $(OPENROAD) $(FLOW_DIR)/finish.tcl -log $(ECO_WORK)/11_final.log
endif

# Resynthesis of the patched RTL, with release 1.2's synthesis script and settings, for the equivalence checks
eco-synth: $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory DESIGN_JSON=$(ECO_SRC)/design.json WORK=$(ECO_WORK) $(ECO_WORK)/1_synth.v

# Function checks of the sign-off command on the patched RTL and testbench
eco-bench: $(ECO_SRC)/design.json
	signoff run $(ECO_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/eco_bench

# Sign-off of the change: the command on the ECO's layout against release 1.2's start, then the clock report
# and the own checks on that layout
.PHONY: eco-signoff eco-handoff
eco-signoff: eco-synth eco-gds eco-views
	@failed=0; \
	signoff run $(ECO_CONFIG) -D start=$(ECO_START) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/wcc_eco || failed=1; \
	$(ECO_MAKE) clock-report || failed=1; \
	$(MAKE) -k own-checks CHECK_DESIGN=$(ECO_WORK)/11_final.odb OWN_CHECKS=build/ownchecks_eco \
	  USED_SPARES=$(ECO_SPARES) XCHECK_DESIGN=$(ECO_SRC)/design.json || failed=1; \
	$(MAKE) eco-spare-check ECO_CHECK_DB=$(ECO_WORK)/11_final.odb || failed=1; \
	exit $$failed

eco-handoff: $(ECO_FINAL_FILES) eco-gds
	$(ECO_MAKE) $(ECO_LIBS) handoff
