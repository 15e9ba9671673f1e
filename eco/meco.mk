# Revision 0x02: metal-only change of the 850 MHz revision on its spare cells
#
# The fixed RTL is synthesised from design_0x02.json as the netlist of
# record. The patch (eco/meco_patch.txt) connects spare cells in the 850 MHz
# revision's final database, the changed nets are routed in a session of
# their own with every other wire held, and their wiring is spliced back
# into the patched DEF. Six threads for the routing, fixed.

MECO_BUILD := build/pmu_meco
MECO_LOGS := $(MECO_BUILD)/logs
MECO_STAMPS := $(MECO_BUILD)/stamps
MECO_REPORTS := $(MECO_BUILD)/reports
MECO_DESIGN := design_0x02.json
MECO_LAYERS := M2-M4

SOURCES_meco_synth := flow/synthesis.tcl $(SETUP) $(MECO_DESIGN) $(RTL)
SOURCES_meco_patch := eco/meco.tcl eco/meco_patch.txt $(SETUP)
SOURCES_meco_route := eco/meco_route.py eco/wire_shapes.py eco/check_report.py eco/splice_def.py eco/meco_check.tcl eco/meco_corners.py $(SETUP)
SOURCES_meco_finish := eco/meco_finish.tcl flow/route_changes.tcl $(SETUP) constraints/func_eco.sdc $(SDC)

.PHONY: meco meco-gds meco-synth meco-masks
meco: $(MECO_BUILD)/6_final.odb $(MECO_REPORTS)/masks.rpt
meco-gds: $(MECO_BUILD)/6_final.gds
meco-synth: $(MECO_BUILD)/1_synth.v
meco-masks: $(MECO_REPORTS)/masks.rpt

$(MECO_LOGS) $(MECO_STAMPS):
	mkdir -p $@

$(MECO_STAMPS)/%.md5: FORCE | $(MECO_STAMPS)
	@md5sum $(SOURCES_$*) > $@.new && if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(MECO_BUILD)/1_synth.v: $(MECO_STAMPS)/meco_synth.md5 | $(MECO_LOGS)
	python3 scripts/design_revision.py --check
	DESIGN_JSON=$(MECO_DESIGN) SYNTH_BUILD=$(MECO_BUILD) $(YOSYS) -c flow/synthesis.tcl 2>&1 \
	    | tee $(MECO_LOGS)/1_synth.log > /dev/null

$(MECO_BUILD)/meco_1_patched.def: $(MECO_STAMPS)/meco_patch.md5 $(ECO_BUILD)/6_final.odb | $(MECO_LOGS)
	$(OPENROAD) eco/meco.tcl 2>&1 | tee $(MECO_LOGS)/meco_1_patch.log

# Routing rounds
# Round 1 routes every changed net with every other wire held and splices
# the result into the patched DEF. The whole die is then checked. Corner
# markers against held wires are mended by extending the changed shape
# (eco/meco_corners.py), and the die is checked again. Each later round
# routes again only the changed nets still in a marker, on the last
# spliced DEF, with keep-outs at its end-of-line markers.
MECO_ROUTE_ROUNDS := 6

$(MECO_BUILD)/meco_3_spliced.def: $(MECO_STAMPS)/meco_route.md5 $(MECO_BUILD)/meco_1_patched.def | $(MECO_LOGS)
	rm -f $(MECO_BUILD)/meco_check_* $(MECO_REPORTS)/meco_check_* $(MECO_REPORTS)/meco_corners_*
	cp $(MECO_BUILD)/meco_1_patched.def $@.part
	for round in $$(seq 1 $(MECO_ROUTE_ROUNDS)); do \
	    MECO_DIR=$(MECO_BUILD) MECO_ROUND=$$round MECO_LAYERS=$(MECO_LAYERS) MECO_THREADS=6 \
	        openroad -python -no_splash -exit eco/meco_route.py 2>&1 | tee $(MECO_LOGS)/meco_2_route_$$round.log > /dev/null || exit 1; \
	    python3 eco/splice_def.py --patched $@.part --routed $(MECO_BUILD)/meco_2_routed.def \
	        --changed $(MECO_BUILD)/routed_nets.txt --out $(MECO_BUILD)/meco_3_next.def || exit 1; \
	    mv $(MECO_BUILD)/meco_3_next.def $(MECO_BUILD)/meco_3_spliced.def; \
	    MECO_ROUND=$$round MECO_CHECK=$${round}_routed $(OPENROAD) eco/meco_check.tcl 2>&1 \
	        | tee $(MECO_LOGS)/meco_3_check_$${round}_routed.log > /dev/null || exit 1; \
	    MECO_DIR=$(MECO_BUILD) MECO_ROUND=$$round openroad -python -no_splash -exit eco/meco_corners.py 2>&1 \
	        | tee $(MECO_LOGS)/meco_3_corners_$$round.log > /dev/null || exit 1; \
	    MECO_ROUND=$$round $(OPENROAD) eco/meco_check.tcl 2>&1 | tee $(MECO_LOGS)/meco_3_check_$$round.log > /dev/null || exit 1; \
	    cp $(MECO_BUILD)/meco_3_spliced.def $@.part; \
	    if [ "$$(cat $(MECO_BUILD)/meco_check_$$round.count)" = 0 ]; then rm -f $@.part; exit 0; fi; \
	done; \
	rm -f $@ $@.part; echo "meco: changed nets still break routing rules after $(MECO_ROUTE_ROUNDS) rounds" >&2; exit 1

$(MECO_BUILD)/6_final.odb: $(MECO_STAMPS)/meco_finish.md5 $(MECO_BUILD)/meco_3_spliced.def | $(MECO_LOGS)
	$(OPENROAD) eco/meco_finish.tcl 2>&1 | tee $(MECO_LOGS)/6_final.log > /dev/null

$(MECO_REPORTS)/masks.rpt: eco/meco_masks.py $(MECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.odb
	MECO_START=$(ECO_BUILD)/6_final.odb MECO_FINAL=$(MECO_BUILD)/6_final.odb MECO_REPORT=$@ \
	    MECO_CHANGED=$(MECO_BUILD)/changed_nets.txt \
	    openroad -python -no_splash -exit eco/meco_masks.py 2>&1 | tee $(MECO_LOGS)/masks.log > /dev/null
	test -s $@

$(MECO_BUILD)/klayout.lyt: flow/setup.tcl | $(MECO_LOGS)
	$(call klayout_tech,$(MECO_BUILD))

$(MECO_BUILD)/6_final.gds: $(MECO_BUILD)/6_final.odb $(MECO_BUILD)/klayout.lyt | $(MECO_LOGS)
	$(call stream_gds,$(MECO_BUILD),$(MECO_LOGS))

# Written with the final database
$(MECO_BUILD)/6_final.spef $(MECO_BUILD)/6_final.v $(MECO_BUILD)/6_final.def: $(MECO_BUILD)/6_final.odb
	@test -s $@ || { echo "meco: the final stage did not write $@" >&2; exit 1; }

# Pictures of the used spares and the changed nets, the whole die and
# counter bank 3's group
.PHONY: meco-pictures
meco-pictures: $(MECO_BUILD)/meco.png $(MECO_BUILD)/meco_bank3.png

$(MECO_BUILD)/meco.png: eco/meco_picture.py flow/picture_view.py eco/meco_patch.txt $(MECO_BUILD)/6_final.def
	$(KLAYOUT) -rd def_file=$(MECO_BUILD)/6_final.def -rd patch=eco/meco_patch.txt \
	    -rd nets=$(MECO_BUILD)/changed_nets.txt -rd png_file=$@ -r eco/meco_picture.py

$(MECO_BUILD)/meco_bank3.png: eco/meco_picture.py flow/picture_view.py eco/meco_patch.txt $(MECO_BUILD)/6_final.def
	$(KLAYOUT) -rd def_file=$(MECO_BUILD)/6_final.def -rd patch=eco/meco_patch.txt \
	    -rd nets=$(MECO_BUILD)/changed_nets.txt -rd png_file=$@ -rd zoom="196 74 234 122" -r eco/meco_picture.py

# Slack at the patched registers, before (the 850 MHz database) and after
.PHONY: meco-paths
meco-paths: $(MECO_REPORTS)/patched_registers.rpt $(MECO_REPORTS)/patched_registers_before.rpt

$(MECO_REPORTS)/patched_registers.rpt: eco/meco_paths.tcl $(MECO_BUILD)/6_final.odb $(MECO_BUILD)/6_final.spef
	MECO_PATHS_DB=$(MECO_BUILD)/6_final.odb MECO_PATHS_SPEF=$(MECO_BUILD)/6_final.spef MECO_PATHS_REPORT=$@ \
	    openroad -no_splash -threads 2 -exit eco/meco_paths.tcl 2>&1 | tee $(MECO_LOGS)/patched_registers.log > /dev/null

$(MECO_REPORTS)/patched_registers_before.rpt: eco/meco_paths.tcl $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.spef | $(MECO_LOGS)
	mkdir -p $(MECO_REPORTS)
	MECO_PATHS_DB=$(ECO_BUILD)/6_final.odb MECO_PATHS_SPEF=$(ECO_BUILD)/6_final.spef MECO_PATHS_REPORT=$@ \
	    openroad -no_splash -threads 2 -exit eco/meco_paths.tcl 2>&1 | tee $(MECO_LOGS)/patched_registers_before.log > /dev/null
