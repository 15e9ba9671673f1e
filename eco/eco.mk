# 850 MHz revision: timing ECO rounds on the routed 820 MHz database
#
# Each round is a session of its own with its own database, so a round can
# be repeated or stopped, and a round whose input meets the margins passes it
# on. Six threads, fixed, so that a round repeats exactly.

ECO_BUILD := build/pmu_eco
ECO_ROUNDS := 2
ECO_OPENROAD := openroad -no_splash -threads 6 -exit
ECO_LOGS := $(ECO_BUILD)/logs
ECO_STAMPS := $(ECO_BUILD)/stamps

SOURCES_eco := eco/round.tcl flow/test_enable_split.tcl flow/route_changes.tcl $(SETUP) constraints/func_eco.sdc $(SDC)
SOURCES_eco_finish := eco/finish.tcl $(SETUP) constraints/func_eco.sdc $(SDC)

.PHONY: eco eco-gds
eco: $(ECO_BUILD)/6_final.odb
eco-gds: $(ECO_BUILD)/6_final.gds

$(ECO_LOGS) $(ECO_STAMPS):
	mkdir -p $@

$(ECO_STAMPS)/%.md5: FORCE | $(ECO_STAMPS)
	@md5sum $(SOURCES_$*) > $@.new && if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_BUILD)/eco_1.odb: $(ECO_STAMPS)/eco.md5 $(BUILD)/6_final.odb | $(ECO_LOGS)
$(ECO_BUILD)/eco_2.odb: $(ECO_STAMPS)/eco.md5 $(ECO_BUILD)/eco_1.odb | $(ECO_LOGS)
$(ECO_BUILD)/eco_%.odb:
	ECO_ROUND=$* ECO_ROUNDS=$(ECO_ROUNDS) $(ECO_OPENROAD) eco/round.tcl 2>&1 | tee $(ECO_LOGS)/eco_$*.log > /dev/null

$(ECO_BUILD)/6_final.odb: $(ECO_STAMPS)/eco_finish.md5 $(ECO_BUILD)/eco_$(ECO_ROUNDS).odb | $(ECO_LOGS)
	ECO_ROUNDS=$(ECO_ROUNDS) $(OPENROAD) eco/finish.tcl 2>&1 | tee $(ECO_LOGS)/6_final.log > /dev/null

$(ECO_BUILD)/klayout.lyt: flow/setup.tcl | $(ECO_LOGS)
	$(call klayout_tech,$(ECO_BUILD))

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/klayout.lyt | $(ECO_LOGS)
	$(call stream_gds,$(ECO_BUILD),$(ECO_LOGS))
