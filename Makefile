# Samarskite-PMU build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD := build/pmu
LOGS := $(BUILD)/logs
DESIGN_JSON ?= design.json
export DESIGN_JSON

# Eight threads, fixed, so that placement repeats exactly
OPENROAD := openroad -no_splash -threads 8 -exit
YOSYS := yosys
KLAYOUT := klayout -zz

RTL := $(shell grep -o '"rtl/[^"]*\.sv"' $(DESIGN_JSON) 2>/dev/null | tr -d '"')
SETUP := flow/setup.tcl
SDC := constraints/func.sdc

.PHONY: flow synth floorplan global place cts picture check-floorplan early clean-flow

# ---------------------------------------------------------------------------
# Flow: synthesis through the clock tree

flow: place picture

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
global: $(BUILD)/3_1_global.odb
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_cts.odb
picture: $(BUILD)/3_place.png

$(LOGS):
	mkdir -p $@

$(BUILD)/1_synth.v: flow/synthesis.tcl $(SETUP) $(DESIGN_JSON) $(RTL) | $(LOGS)
	$(YOSYS) -c flow/synthesis.tcl 2>&1 | tee $(LOGS)/1_synth.log > /dev/null

$(BUILD)/2_1_floorplan.odb: flow/floorplan.tcl flow/scan.tcl $(SETUP) $(BUILD)/1_synth.v | $(LOGS)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_1_floorplan.log

$(BUILD)/2_2_macros.odb: flow/macro_placement.tcl $(SETUP) $(BUILD)/2_1_floorplan.odb | $(LOGS)
	$(OPENROAD) flow/macro_placement.tcl 2>&1 | tee $(LOGS)/2_2_macros.log

$(BUILD)/2_3_pins.odb: flow/pin_placement.tcl $(SETUP) $(BUILD)/2_2_macros.odb | $(LOGS)
	$(OPENROAD) flow/pin_placement.tcl 2>&1 | tee $(LOGS)/2_3_pins.log > /dev/null

$(BUILD)/2_floorplan.odb: flow/power_grid.tcl $(SETUP) $(BUILD)/2_3_pins.odb | $(LOGS)
	$(OPENROAD) flow/power_grid.tcl 2>&1 | tee $(LOGS)/2_4_power_grid.log

$(BUILD)/3_1_global.odb: flow/global_placement.tcl flow/scan.tcl $(SETUP) $(SDC) $(BUILD)/2_floorplan.odb | $(LOGS)
	$(OPENROAD) flow/global_placement.tcl 2>&1 | tee $(LOGS)/3_1_global.log > /dev/null

$(BUILD)/3_place.odb: flow/detailed_placement.tcl $(SETUP) $(SDC) $(BUILD)/3_1_global.odb | $(LOGS)
	$(OPENROAD) flow/detailed_placement.tcl 2>&1 | tee $(LOGS)/3_2_detailed.log

$(BUILD)/4_cts.odb: flow/clock_tree.tcl $(SETUP) $(SDC) $(BUILD)/3_place.odb | $(LOGS)
	$(OPENROAD) flow/clock_tree.tcl 2>&1 | tee $(LOGS)/4_cts.log > /dev/null

$(BUILD)/3_place.png: flow/picture.py $(BUILD)/3_place.odb
	$(KLAYOUT) -rd def_file=$(BUILD)/3_place.def -rd png_file=$@ -r flow/picture.py

clean-flow:
	rm -rf $(BUILD)

# ---------------------------------------------------------------------------
# Checks on the placed design

check-floorplan: $(BUILD)/3_place.odb | $(LOGS)
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

early: $(BUILD)/3_place.odb
	signoff run signoff/pmu.toml --early $(BUILD)/3_place.odb

# ---------------------------------------------------------------------------
# Models

# Protocol models, outside CI: about five minutes on four threads
.PHONY: model
model:
	command -v rumur >/dev/null || (apt-get update -qq && apt-get install -y -qq rumur)
	$(MAKE) -C model

# ---------------------------------------------------------------------------
# Testbench

# Four-state run of the RTL: no unknown control output after reset
.PHONY: reset-x
reset-x:
	scripts/check_reset_x.sh

# ---------------------------------------------------------------------------
# Sign-off

# Function checks of the sign-off command: lock, design, bench, coverage and mutants
.PHONY: bench function
bench:
	signoff run signoff/pmu.toml --only lock,design,bench --out build/signoff/bench

function:
	signoff run signoff/pmu.toml --only lock,design,bench,coverage,mutants --out build/signoff/function

# ---------------------------------------------------------------------------
# Continuous integration: function checks, the four-state reset run, the flow
# through placement, the early sign-off on the placed database and the floorplan
# check

.PHONY: ci
ci:
	@passed=0; failed=0; \
	for step in function reset-x place early check-floorplan; do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "=== $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
