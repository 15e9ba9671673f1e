# Samarskite-PMU build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD := build/pmu
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps
REPORTS := $(BUILD)/reports
DESIGN_JSON ?= design.json
export DESIGN_JSON

# Eight threads, fixed, so that placement repeats exactly
OPENROAD := openroad -no_splash -threads 8 -exit
YOSYS := yosys
KLAYOUT := klayout -zz

RTL := $(shell grep -o '"rtl/[^"]*\.sv"' $(DESIGN_JSON) 2>/dev/null | tr -d '"')
SETUP := flow/setup.tcl
SDC := constraints/func.sdc

.PHONY: flow synth floorplan global spares place cts route repair test-enable finish gds picture pictures check-floorplan early clean-flow

# ---------------------------------------------------------------------------
# Flow: synthesis through the clock tree

flow: place picture

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
global: $(BUILD)/3_1_global.odb
spares: $(BUILD)/3_2_spares.odb
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_3_fill.odb
repair: $(BUILD)/5_4_repair.odb
test-enable: $(BUILD)/5_5_test_enable.odb
finish: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds
picture: $(BUILD)/3_place.png
pictures: $(BUILD)/3_place.png $(BUILD)/5_1_congestion.png $(BUILD)/6_final.png

$(LOGS):
	mkdir -p $@

# Content stamps
# A stage runs again when the content of its sources changes, not their
# dates, so a fresh checkout over a kept build folder starts where it was.
SOURCES_synth := flow/synthesis.tcl $(SETUP) $(DESIGN_JSON) $(RTL)
SOURCES_floorplan := flow/floorplan.tcl flow/scan.tcl $(SETUP)
SOURCES_macros := flow/macro_placement.tcl $(SETUP)
SOURCES_pins := flow/pin_placement.tcl $(SETUP)
SOURCES_grid := flow/power_grid.tcl $(SETUP)
SOURCES_global := flow/global_placement.tcl flow/scan.tcl $(SETUP) $(SDC)
SOURCES_spares := flow/spares.tcl $(SETUP)
SOURCES_place := flow/detailed_placement.tcl $(SETUP) $(SDC)
SOURCES_cts := flow/clock_tree.tcl flow/scan.tcl $(SETUP) $(SDC)
SOURCES_grt := flow/global_route.tcl $(SETUP) $(SDC)
SOURCES_route := flow/detailed_route.tcl $(SETUP)
SOURCES_repair := flow/repair.tcl flow/route_changes.tcl $(SETUP) $(SDC)
SOURCES_test_enable := flow/test_enable.tcl flow/test_enable_split.tcl flow/route_changes.tcl $(SETUP) $(SDC)
SOURCES_finish := flow/finish.tcl $(SETUP) $(SDC)

$(STAMPS):
	mkdir -p $@

.PHONY: FORCE
FORCE:

$(STAMPS)/%.md5: FORCE | $(STAMPS)
	@md5sum $(SOURCES_$*) > $@.new && if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/1_synth.v: $(STAMPS)/synth.md5 | $(LOGS)
	$(YOSYS) -c flow/synthesis.tcl 2>&1 | tee $(LOGS)/1_synth.log > /dev/null

$(BUILD)/2_1_floorplan.odb: $(STAMPS)/floorplan.md5 $(BUILD)/1_synth.v | $(LOGS)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_1_floorplan.log

$(BUILD)/2_2_macros.odb: $(STAMPS)/macros.md5 $(BUILD)/2_1_floorplan.odb | $(LOGS)
	$(OPENROAD) flow/macro_placement.tcl 2>&1 | tee $(LOGS)/2_2_macros.log

$(BUILD)/2_3_pins.odb: $(STAMPS)/pins.md5 $(BUILD)/2_2_macros.odb | $(LOGS)
	$(OPENROAD) flow/pin_placement.tcl 2>&1 | tee $(LOGS)/2_3_pins.log > /dev/null

$(BUILD)/2_floorplan.odb: $(STAMPS)/grid.md5 $(BUILD)/2_3_pins.odb | $(LOGS)
	$(OPENROAD) flow/power_grid.tcl 2>&1 | tee $(LOGS)/2_4_power_grid.log

$(BUILD)/3_1_global.odb: $(STAMPS)/global.md5 $(BUILD)/2_floorplan.odb | $(LOGS)
	$(OPENROAD) flow/global_placement.tcl 2>&1 | tee $(LOGS)/3_1_global.log > /dev/null

$(BUILD)/3_2_spares.odb: $(STAMPS)/spares.md5 $(BUILD)/3_1_global.odb | $(LOGS)
	$(OPENROAD) flow/spares.tcl 2>&1 | tee $(LOGS)/3_2_spares.log > /dev/null

$(BUILD)/3_place.odb: $(STAMPS)/place.md5 $(BUILD)/3_2_spares.odb | $(LOGS)
	$(OPENROAD) flow/detailed_placement.tcl 2>&1 | tee $(LOGS)/3_3_detailed.log

$(BUILD)/4_cts.odb: $(STAMPS)/cts.md5 $(BUILD)/3_place.odb | $(LOGS)
	$(OPENROAD) flow/clock_tree.tcl 2>&1 | tee $(LOGS)/4_cts.log > /dev/null

$(BUILD)/5_1_grt.odb: $(STAMPS)/grt.md5 $(BUILD)/4_cts.odb | $(LOGS)
	$(OPENROAD) flow/global_route.tcl 2>&1 | tee $(LOGS)/5_1_grt.log > /dev/null

$(BUILD)/5_3_fill.odb: $(STAMPS)/route.md5 $(BUILD)/5_1_grt.odb | $(LOGS)
	$(OPENROAD) flow/detailed_route.tcl 2>&1 | tee $(LOGS)/5_2_route.log > /dev/null

# Timing repair on extracted parasitics
# Round 0 extracts and measures the routed database, and each later round
# repairs, routes and measures again in a session of its own, since
# extraction rewrites the wires in memory. A round that improves nothing
# passes its input on, and so do the rounds after it. Six threads, fixed,
# so that a round repeats exactly.
REPAIR_ROUNDS := 3
REPAIR_OPENROAD := openroad -no_splash -threads 6 -exit

$(BUILD)/5_4_repair.odb: $(STAMPS)/repair.md5 $(BUILD)/5_3_fill.odb | $(LOGS)
	for round in $$(seq 0 $(REPAIR_ROUNDS)); do \
	    REPAIR_ROUND=$$round $(REPAIR_OPENROAD) flow/repair.tcl 2>&1 | tee $(LOGS)/5_4_$${round}_repair.log > /dev/null || exit 1; \
	done
	cp $(BUILD)/5_4_$(REPAIR_ROUNDS)_repair.odb $@

# Test enable nets near the slew limit split, and all nets routed once more
$(BUILD)/5_5_test_enable.odb: $(STAMPS)/test_enable.md5 $(BUILD)/5_4_repair.odb | $(LOGS)
	REPAIR_ROUNDS=$(REPAIR_ROUNDS) $(REPAIR_OPENROAD) flow/test_enable.tcl 2>&1 | tee $(LOGS)/5_5_test_enable.log > /dev/null

$(BUILD)/6_final.odb: $(STAMPS)/finish.md5 $(BUILD)/5_5_test_enable.odb | $(LOGS)
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOGS)/6_final.log > /dev/null

# GDS
# The fake SRAM and register-file abstracts have no layout, so their cells
# stay empty in the stream.
PLATFORM := $(FLOW_HOME)/platforms/asap7
# Technology for streaming from a DEF in the folder given
define klayout_tech
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt --output $(1)/klayout.lyt \
	    --lef-files $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	        $(PLATFORM)/lef/fakeram_256x64.lef $(PLATFORM)/lef/fakeregfile_64x64.lef \
	    --reference-dir $(abspath $(1))
endef

# Stream of the final DEF in the folder given, with its log
define stream_gds
	GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -rd design_name=pmu -rd in_def=$(1)/6_final.def \
	    -rd in_files="$(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	    -rd seal_file="" -rd out_file=$(1)/6_final.gds -rd tech_file=$(1)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(2)/6_gds.log
	! grep -q '^\[ERROR\]' $(2)/6_gds.log
endef

$(BUILD)/klayout.lyt: flow/setup.tcl
	$(call klayout_tech,$(BUILD))

$(BUILD)/6_final.gds: $(BUILD)/6_final.odb $(BUILD)/klayout.lyt | $(LOGS)
	$(call stream_gds,$(BUILD),$(LOGS))

$(BUILD)/5_1_congestion.png: flow/congestion.py $(BUILD)/5_1_grt.odb
	python3 flow/congestion.py --guide $(BUILD)/route.guide --def $(BUILD)/5_1_grt.def \
	    --adjustment 0.25 --measure edge --png $@ --report $(REPORTS)/5_1_congestion_map.rpt

$(BUILD)/6_final.png: flow/picture.py flow/picture_view.py $(BUILD)/6_final.odb
	$(KLAYOUT) -rd def_file=$(BUILD)/6_final.def -rd png_file=$@ -rd routing=1 -r flow/picture.py

$(BUILD)/3_place.png: flow/picture.py flow/picture_view.py $(BUILD)/3_place.odb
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
# 850 MHz revision

include eco/eco.mk

# ---------------------------------------------------------------------------
# Hand-off views of both revisions

include flow/views.mk

# Worst hold of the port paths at FF, one session a revision with the fast
# corner alone. A report for doc/integration.rst, not a check.
PORT_HOLD_OPENROAD := openroad -no_splash -threads 2 -exit

define port_hold
	PORT_HOLD_REVISION=$(1) PORT_HOLD_DB=$(2)/6_final.odb PORT_HOLD_SPEF=$(2)/6_final.spef PORT_HOLD_SDC=$(3) \
	    PORT_HOLD_REPORT=$(2)/reports/port_hold_FF.rpt $(PORT_HOLD_OPENROAD) scripts/port_hold.tcl 2>&1 \
	    | tee $(2)/logs/port_hold_FF.log > /dev/null
endef

.PHONY: port-hold port-hold-base port-hold-eco
port-hold: port-hold-base port-hold-eco
port-hold-base: $(REPORTS)/port_hold_FF.rpt
port-hold-eco: $(ECO_BUILD)/reports/port_hold_FF.rpt

$(REPORTS)/port_hold_FF.rpt: scripts/port_hold.tcl $(SETUP) $(SDC) $(BUILD)/6_final.odb $(BUILD)/6_final.spef | $(LOGS)
	$(call port_hold,base,$(BUILD),$(SDC))

$(ECO_BUILD)/reports/port_hold_FF.rpt: scripts/port_hold.tcl $(SETUP) constraints/func_eco.sdc $(SDC) \
        $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.spef | $(ECO_LOGS)
	$(call port_hold,eco,$(ECO_BUILD),constraints/func_eco.sdc)

# Integration tables of doc/integration.rst
# INTEGRATION_RUN must name the run that built the reports (release-1.3, say),
# because every table prints it.
INTEGRATION_RUN ?=
.PHONY: integration-figures
integration-figures:
	@test -n "$(INTEGRATION_RUN)" || { echo "integration-figures: set INTEGRATION_RUN to the run that built the reports" >&2; exit 1; }
	python3 scripts/integration_figures.py timing --run $(INTEGRATION_RUN) \
	    --base build/signoff/pmu/report.json --eco build/signoff/pmu_eco/report.json \
	    --base-hold $(REPORTS)/port_hold_FF.rpt --eco-hold $(ECO_BUILD)/reports/port_hold_FF.rpt \
	    --out doc/integration_figures.rst
	python3 scripts/integration_figures.py layout --run $(INTEGRATION_RUN) \
	    --def $(BUILD)/6_final.def --netlist $(BUILD)/6_final.v --eco-netlist $(ECO_BUILD)/6_final.v \
	    --sources signoff/pmu_sources.toml --out doc/integration_layout.rst

# ---------------------------------------------------------------------------
# Own checks on the final database

FINAL_DB ?= $(BUILD)/6_final.odb
SPEF_SLOW ?= $(BUILD)/6_final.spef
SPEF_FAST ?= $(BUILD)/6_final.spef

.PHONY: check-final test-checks
check-final: $(FINAL_DB) | $(LOGS)
	FINAL_DB=$(FINAL_DB) SPEF_SLOW=$(SPEF_SLOW) SPEF_FAST=$(SPEF_FAST) \
	    $(OPENROAD) scripts/check_final.tcl 2>&1 | tee $(LOGS)/check_final.log

# Own checks failing on broken copies and passing on the built databases and
# views. TEST_CHECKS narrows them to some of final, floorplan and views.
TEST_CHECKS ?=
TEST_VIEWS := $(if $(TEST_CHECKS),$(filter views,$(TEST_CHECKS)),views)
test-checks: $(FINAL_DB) $(BUILD)/3_place.odb $(BUILD)/2_floorplan.odb $(if $(TEST_VIEWS),$(VIEW_FILES_base) $(VIEW_FILES_eco))
	FINAL_DB=$(FINAL_DB) PLACED_DB=$(BUILD)/3_place.odb FLOORPLAN_DB=$(BUILD)/2_floorplan.odb \
	    VIEWS_BASE=$(VIEW_DIR_base) VIEWS_ECO=$(VIEW_DIR_eco) \
	    scripts/test_own_checks.sh $(TEST_CHECKS) 2>&1 | tee $(LOGS)/test_checks.log

# Scan shift through every chain of the final netlist, then on a copy with
# one chain broken
.PHONY: scan-shift
scan-shift: $(BUILD)/6_final.odb | $(LOGS)
	scripts/check_scan_shift.sh 2>&1 | tee $(LOGS)/scan_shift.log
	scripts/check_scan_shift.sh --self-test 2>&1 | tee $(LOGS)/scan_shift_self_test.log

# ---------------------------------------------------------------------------
# Whole sign-off of both revisions, then the project's own checks on both
# databases. SIGNOFF_FLAGS=--record renews runs/signoff.csv, and --release
# applies the release bars.

SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-run signoff-run-eco own-checks check-final-eco scan-shift-eco
signoff:
	@passed=0; failed=0; \
	for step in gds eco-gds signoff-run signoff-run-eco own-checks port-hold release-figures; do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "=== $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

signoff-run: $(BUILD)/6_final.gds
	signoff run signoff/pmu.toml $(SIGNOFF_FLAGS) 2>&1 | tee $(LOGS)/signoff.log
	python3 scripts/worst_paths.py --run local --out $(REPORTS)/worst_paths.txt

signoff-run-eco: $(ECO_BUILD)/6_final.gds
	signoff run signoff/pmu_eco.toml $(SIGNOFF_FLAGS) 2>&1 | tee $(ECO_LOGS)/signoff.log
	python3 scripts/worst_paths.py --timing build/signoff/pmu_eco/timing --run local --out $(ECO_BUILD)/reports/worst_paths.txt

own-checks:
	@passed=0; failed=0; \
	for step in check-floorplan check-final check-final-eco scan-shift scan-shift-eco reset-x views; do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "=== $$step failed"; fi; \
	done; \
	echo "own checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

check-final-eco: $(ECO_BUILD)/6_final.odb | $(ECO_LOGS)
	FINAL_DB=$< FINAL_SDC=constraints/func_eco.sdc SPEF_SLOW=$(ECO_BUILD)/6_final.spef SPEF_FAST=$(ECO_BUILD)/6_final.spef \
	    $(OPENROAD) scripts/check_final.tcl 2>&1 | tee $(ECO_LOGS)/check_final.log

scan-shift-eco: $(ECO_BUILD)/6_final.odb | $(ECO_LOGS)
	NETLIST=$(ECO_BUILD)/6_final.v OUT_DIR=build/scan-shift-eco scripts/check_scan_shift.sh 2>&1 | tee $(ECO_LOGS)/scan_shift.log


# Figures of both revisions for the release table (runs/release.rst).
# RELEASE and RELEASE_RUN name the release and the run.
RELEASE ?= local
RELEASE_RUN ?= local
.PHONY: release-figures
release-figures:
	python3 scripts/release_figures.py collect --build build --release $(RELEASE) --run $(RELEASE_RUN) \
	    --commit $$(git rev-parse --short HEAD) --out build/release_figures.json
	cat build/release_figures.json

# ---------------------------------------------------------------------------
# Models

# Protocol models, outside CI: about five minutes on four threads
.PHONY: model
model:
	command -v rumur >/dev/null || (apt-get update -qq && apt-get install -y -qq rumur)
	$(MAKE) -C model

# ---------------------------------------------------------------------------
# Mutant survivors

# Each survivor's miter must prove, and the same miter with an observable
# change in the same module must give a counterexample. Survivor 6 also needs
# the pipes' side of its argument (consumers). Outside CI, about two
# minutes.
FORMAL := build/formal
FORMAL_RUNS := arbitration:survivor arbitration:observable counter:survivor counter:observable \
    tables:survivor tables:observable consumers:unread consumers:read

$(FORMAL)/%_93/l2_lookup_pipe.sv: tests/formal/%_93.sed rtl/l2_lookup_pipe.sv
	mkdir -p $(@D)
	sed -f $< rtl/l2_lookup_pipe.sv > $@
	! cmp -s rtl/l2_lookup_pipe.sv $@

$(FORMAL)/%_109/counter_bank.sv: tests/formal/%_109.sed rtl/counter_bank.sv
	mkdir -p $(@D)
	sed -f $< rtl/counter_bank.sv > $@
	! cmp -s rtl/counter_bank.sv $@

$(FORMAL)/%_6/table_bank.sv: tests/formal/%_6.sed rtl/table_bank.sv
	mkdir -p $(@D)
	sed -f $< rtl/table_bank.sv > $@
	! cmp -s rtl/table_bank.sv $@

$(FORMAL)/%_6/consumer_pipes.sv: tests/formal/%_6.sed tests/formal/consumer_pipes.sv
	mkdir -p $(@D)
	sed -f $< tests/formal/consumer_pipes.sv > $@
	! cmp -s tests/formal/consumer_pipes.sv $@

.PHONY: formal
formal: $(foreach kind,survivor observable,$(FORMAL)/$(kind)_93/l2_lookup_pipe.sv $(FORMAL)/$(kind)_109/counter_bank.sv \
            $(FORMAL)/$(kind)_6/table_bank.sv) \
        $(foreach kind,unread read,$(FORMAL)/$(kind)_6/consumer_pipes.sv)
	@passed=0; failed=0; \
	for run in $(FORMAL_RUNS); do \
	    proof=$${run%%:*}; task=$${run#*:}; \
	    sby -f -d $(FORMAL)/$${proof}_$$task tests/formal/$$proof.sby $$task > $(FORMAL)/$${proof}_$$task.log 2>&1; \
	    status=$$?; \
	    echo "$$proof $$task: $$(grep -o 'DONE (.*)' $(FORMAL)/$${proof}_$$task.log | tail -1)," \
	        "$$(grep -o 'Elapsed clock time.*' $(FORMAL)/$${proof}_$$task.log | tail -1)"; \
	    if [ $$status -eq 0 ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "formal: $$passed as expected, $$failed not"; \
	test $$failed -eq 0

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
# Continuous integration: function checks in one lane, and in the other the
# four-state reset run, the flow through placement, the early sign-off on the
# placed database and the floorplan check

.PHONY: ci ci-function ci-flow
ci:
	$(MAKE) --no-print-directory -j2 --output-sync=target ci-function ci-flow

ci-function:
	@passed=0; failed=0; \
	for step in function; do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "=== $$step failed"; fi; \
	done; \
	echo "function: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-flow:
	@passed=0; failed=0; \
	for step in reset-x place early check-floorplan; do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "=== $$step failed"; fi; \
	done; \
	echo "flow: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
