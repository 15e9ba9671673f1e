# Protocol models, checked with rumur

BUILD ?= ../build/model
THREADS ?= 4
LIMIT ?= 300
CC ?= cc
CFLAGS ?= -std=c11 -O2 -mcx16

MESSAGE_VARIANTS := 1 2 3 4 5 6 7 8
PIPELINE_DATA_VARIANTS := 1 2 3 4
PIPELINE_TIMING_VARIANTS := 5 6 7

.PHONY: all messages pipeline broken clean
.SECONDARY:

all: messages pipeline

# Sources for each run
$(BUILD)/messages.m: messages.m | $(BUILD)
	cp $< $@

$(BUILD)/pipeline_timing.m: pipeline.m | $(BUILD)
	cp $< $@

$(BUILD)/pipeline_data.m: pipeline.m | $(BUILD)
	sed 's/^  TIMING : 1;/  TIMING : 0;/' $< > $@
	grep -q '^  TIMING : 0;' $@

$(BUILD)/messages_broken_%.m: messages.m | $(BUILD)
	sed 's/^  VARIANT : 0;/  VARIANT : $*;/' $< > $@
	grep -q '^  VARIANT : $*;' $@

$(BUILD)/pipeline_broken_%.m: pipeline.m | $(BUILD)
	sed 's/^  VARIANT : 0;/  VARIANT : $*;/' $< > $@
	if [ $* -le 4 ]; then sed -i 's/^  TIMING : 1;/  TIMING : 0;/' $@; fi
	grep -q '^  VARIANT : $*;' $@

# Verifiers
$(BUILD)/%.c: $(BUILD)/%.m
	rumur --quiet --threads $(THREADS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD):
	mkdir -p $@

# Runs that must pass, each model within LIMIT seconds
messages: $(BUILD)/messages
	@cd $(BUILD) && start=$$(date +%s) && \
	  timeout $(LIMIT) ./messages > messages.log 2>&1; status=$$?; \
	  echo "messages: $$(grep -h -E '^[[:space:]]*[0-9]+ states, ' messages.log | tr -s ' \t' ' '), $$(( $$(date +%s) - start )) s wall"; \
	  if [ $$status -ne 0 ]; then echo "messages: FAILED (exit $$status), see $(BUILD)/messages.log"; exit 1; fi

pipeline: $(BUILD)/pipeline_timing $(BUILD)/pipeline_data
	@cd $(BUILD) && start=$$(date +%s) && \
	  timeout $(LIMIT) sh -c './pipeline_timing > pipeline_timing.log 2>&1 && ./pipeline_data > pipeline_data.log 2>&1'; \
	  status=$$?; \
	  for run in pipeline_timing pipeline_data; do \
	    echo "$$run: $$(grep -h -E '^[[:space:]]*[0-9]+ states, ' $$run.log 2>/dev/null | tr -s ' \t' ' ')"; \
	  done; \
	  echo "pipeline: $$(( $$(date +%s) - start )) s wall"; \
	  if [ $$status -ne 0 ]; then echo "pipeline: FAILED (exit $$status), see $(BUILD)/pipeline_*.log"; exit 1; fi

# Broken variants, every one of which must be caught
broken: $(MESSAGE_VARIANTS:%=$(BUILD)/messages_broken_%) \
        $(PIPELINE_DATA_VARIANTS:%=$(BUILD)/pipeline_broken_%) \
        $(PIPELINE_TIMING_VARIANTS:%=$(BUILD)/pipeline_broken_%)
	@cd $(BUILD) && missed=0 && \
	  for run in $(MESSAGE_VARIANTS:%=messages_broken_%) \
	             $(PIPELINE_DATA_VARIANTS:%=pipeline_broken_%) \
	             $(PIPELINE_TIMING_VARIANTS:%=pipeline_broken_%); do \
	    timeout $(LIMIT) ./$$run > $$run.log 2>&1; status=$$?; \
	    if [ $$status -eq 1 ]; then \
	      echo "$$run: caught: $$(awk '/error trace for/ {found = 1; next} found && NF {print; exit}' $$run.log | sed 's/^[ \t]*//')"; \
	    else \
	      echo "$$run: NOT CAUGHT (exit $$status)"; missed=1; \
	    fi; \
	  done; \
	  exit $$missed

clean:
	rm -rf $(BUILD)
