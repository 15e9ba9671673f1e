# Hand-off views of the base (820 MHz) and eco (850 MHz) revisions

# Two threads, fixed, so that a view repeats exactly
VIEW_OPENROAD := openroad -no_splash -threads 2 -exit
VIEW_CORNERS := SS TT FF
VIEW_SHIFT_SDC := constraints/shift.sdc
ECO_BUILD := build/pmu_eco

# Missing inputs
# The eco revision's final files come from its ECO rounds, and the base SPEF
# from make finish. Neither has a rule here, so a missing one stops the views
# by name. A rule written elsewhere for any of them takes precedence.
$(ECO_BUILD)/6_final.%:
	@echo "views: $@ is missing. The eco revision's database, SPEF and GDS come from its ECO rounds." >&2
	@exit 1

$(BUILD)/6_final.%:
	@echo "views: $@ is missing. make finish writes it with the final database." >&2
	@exit 1

# Views of one revision
# Arguments: revision, build folder, functional SDC. Each corner's Liberty
# comes from a session of its own, and the SS session also writes the
# abstract and both netlists. Each mode's SDC is written by write_sdc in a
# shorter SS session of its own, as the sign-off reads the mode.
define revision_views
VIEW_DIR_$(1) := $(BUILD)/views/$(1)
VIEW_FILES_$(1) := $(addprefix $(BUILD)/views/$(1)/pmu,.gds .lef .v _power.v \
    $(foreach corner,$(VIEW_CORNERS),_$(corner)_early.lib _$(corner)_late.lib _$(corner).spef) \
    _$(basename $(notdir $(3))).sdc _shift.sdc)

$(BUILD)/views/$(1)/pmu_%_late.lib $(BUILD)/views/$(1)/pmu_%_early.lib: \
        flow/views.tcl $(SETUP) $(3) $(SDC) $(2)/6_final.odb $(2)/6_final.spef | $(LOGS)
	VIEW_REVISION=$(1) VIEW_CORNER=$$* VIEW_DB=$(2)/6_final.odb VIEW_SPEF=$(2)/6_final.spef VIEW_SDC=$(3) \
	    VIEW_DIR=$(BUILD)/views/$(1) $(VIEW_OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views_$(1)_$$*.log > /dev/null

$(addprefix $(BUILD)/views/$(1)/pmu,.lef .v _power.v): $(BUILD)/views/$(1)/pmu_SS_late.lib
	@test -s $$@ || { echo "views: the SS session of $(1) did not write $$@" >&2; exit 1; }

$(BUILD)/views/$(1)/pmu_$(basename $(notdir $(3))).sdc: flow/views.tcl $(SETUP) $(3) $(SDC) $(2)/6_final.odb $(2)/6_final.spef | $(LOGS)
	VIEW_REVISION=$(1) VIEW_CORNER=SS VIEW_SDC_ONLY=1 VIEW_DB=$(2)/6_final.odb VIEW_SPEF=$(2)/6_final.spef \
	    VIEW_SDC=$(3) VIEW_DIR=$(BUILD)/views/$(1) $(VIEW_OPENROAD) flow/views.tcl 2>&1 \
	    | tee $(LOGS)/views_$(1)_$(basename $(notdir $(3))).log > /dev/null

$(BUILD)/views/$(1)/pmu_shift.sdc: flow/views.tcl $(SETUP) $(VIEW_SHIFT_SDC) $(2)/6_final.odb $(2)/6_final.spef | $(LOGS)
	VIEW_REVISION=$(1) VIEW_CORNER=SS VIEW_SDC_ONLY=1 VIEW_DB=$(2)/6_final.odb VIEW_SPEF=$(2)/6_final.spef \
	    VIEW_SDC=$(VIEW_SHIFT_SDC) VIEW_DIR=$(BUILD)/views/$(1) $(VIEW_OPENROAD) flow/views.tcl 2>&1 \
	    | tee $(LOGS)/views_$(1)_shift.log > /dev/null

# ASAP7 has one extraction rule set, so every corner's SPEF is the same
# extraction. The slice expects a file per corner, named by the corner.
$(BUILD)/views/$(1)/pmu_%.spef: $(2)/6_final.spef
	mkdir -p $$(@D)
	cp $$< $$@

$(BUILD)/views/$(1)/pmu.gds: $(2)/6_final.gds
	mkdir -p $$(@D)
	cp $$< $$@

.PHONY: views-$(1)
views-$(1): $$(VIEW_FILES_$(1)) | $(LOGS)
	python3 scripts/check_views.py $(1)=$(BUILD)/views/$(1) 2>&1 | tee $(LOGS)/views_$(1)_check.log
endef

$(eval $(call revision_views,base,$(BUILD),$(SDC)))
$(eval $(call revision_views,eco,$(ECO_BUILD),constraints/func_eco.sdc))

# Every revision
.PHONY: views
views: $(VIEW_FILES_base) $(VIEW_FILES_eco) | $(LOGS)
	python3 scripts/check_views.py base=$(VIEW_DIR_base) eco=$(VIEW_DIR_eco) 2>&1 \
	    | tee $(LOGS)/views_check.log
