# wcc: write context cache, one flat level

SHELL := /bin/bash
CONFIG := signoff/wcc.toml
SIGNOFF_JOBS ?= 8
# --record writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=

.PHONY: all test bench mutants coverage model cases signoff clean picture decap-figures worst-paths

all: place

include flow/flow.mk
-include model/model.mk
-include flow/back.mk
-include flow/handoff.mk
include flow/signoff_checks.mk
include flow/idle_power.mk

# Function checks of the sign-off command, each into its own folder
bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out build/signoff/mutants

coverage:
	signoff run $(CONFIG) --only coverage -j $(SIGNOFF_JOBS) --out build/signoff/coverage

# Whole sign-off: the block rebuilt to GDS, the sign-off command in both modes with every check, and beside it
# the clock report, the own checks and the idle power on the final layout, and the gate enable comparison. The
# command's output is printed once the rest has ended.
signoff: final gds views
	@failed=0; mkdir -p build/signoff; \
	signoff run $(CONFIG) -D work=$(WORK) -D final=$(WORK)/11_final -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/wcc \
	  > build/signoff/wcc.log 2>&1 & command=$$!; \
	$(MAKE) clock-report || failed=1; \
	$(MAKE) clock-gate-fault-check || failed=1; \
	$(MAKE) -k own-checks spare-fault-check idle-power CHECK_DESIGN=$(WORK)/11_final.odb || failed=1; \
	$(MAKE) gate-enables || failed=1; \
	wait $$command || failed=1; \
	cat build/signoff/wcc.log; \
	exit $$failed

# Test inputs written by the reference model
cases:
	python3 model/gen_cases.py tests/cases

# What CI runs on every landing
test:
	bash scripts/test.sh

clean:
	rm -rf build/wcc build/signoff

# Worst setup endpoints of a stage's database, grouped by start and end register
PATHS_DB ?= 8_place.odb
PATHS_OUT ?= build/paths/$(basename $(PATHS_DB))
worst-paths:
	@mkdir -p $(dir $(PATHS_OUT))
	PATHS_DB=$(PATHS_DB) PATHS_OUT=$(PATHS_OUT) $(OPENROAD) scripts/worst_paths.tcl -log $(PATHS_OUT).log
	python3 scripts/path_groups.py $(PATHS_OUT).tsv

# Layout picture for the README, from the latest placed or routed database
PICTURE_DB ?= build/wcc/8_place.odb
PICTURE_PNG ?= runs/layout.png
picture:
	openroad -python -no_splash -exit scripts/layout_picture.py $(PICTURE_DB) $(PICTURE_PNG)

# Supply capacitance and leakage of the kit's DECAP cells, from ngspice
decap-figures:
	PDK_ROOT=$${PDK_ROOT:-/opt/pdk} python3 scripts/decap_spice.py --out build/decap_spice --table doc/decap_figures.csv --check-table doc/decap_inverter_check.csv
