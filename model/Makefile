# Protocol models

RUMUR ?= rumur
CC ?= cc
LIMIT ?= 300

# BUILD is relative to the repository root, as in the top-level Makefile.
BUILD ?= build
MODEL_BUILD ?= $(abspath $(if $(filter /%,$(BUILD)),$(BUILD),$(CURDIR)/../$(BUILD)))/model

# The verifiers never take more than two cores, whatever THREADS the caller exports.
MODEL_THREADS ?= 2
RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection off
MODEL_CFLAGS := -O2 -mcx16

MESSAGES_FAULTS := 1 2 3 4 5
PIPELINE_FAULTS := 1 2 3

# Properties that each broken variant may fail on. With two threads the
# search order varies, so a variant can trip a different one from run to run.
expect.messages_fault1 := tag index reused while a request still owns it
expect.messages_fault2 := credit overrun|flit for no outstanding request|stale flit accepted
expect.messages_fault3 := credits within their grants|merge staging overrun
expect.messages_fault4 := quarantined tag waits for a flit that is not coming
expect.messages_fault5 := every request answered and every credit home
expect.pipeline_fault1 := reservation stalls the select at full rate
expect.pipeline_fault2 := skid buffer overflow
expect.pipeline_fault3 := quarantined tag waits for a flit

VARIANTS := $(foreach f,$(MESSAGES_FAULTS),messages_fault$(f)) \
            $(foreach f,$(PIPELINE_FAULTS),pipeline_fault$(f))

.PHONY: all model messages pipeline faults clean tool
.SECONDARY:

all model: messages pipeline

messages pipeline: %: $(MODEL_BUILD)/% | tool
	@sh run.sh $(MODEL_BUILD)/$@ pass $(LIMIT)

faults: $(addprefix fault-,$(VARIANTS))

fault-%: $(MODEL_BUILD)/% | tool
	@sh run.sh $(MODEL_BUILD)/$* fail $(LIMIT) '$(expect.$*)'

tool:
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found, install it with apt-get install -y rumur"; exit 1; }

# Set the fault constant in a copy of the model
$(MODEL_BUILD)/messages_fault%.m: messages.m | $(MODEL_BUILD)
	@sed 's/^  FAULT: 0;$$/  FAULT: $*;/' $< > $@
	@grep -q '^  FAULT: $*;$$' $@ || { echo "model: cannot set FAULT in $@"; exit 1; }

$(MODEL_BUILD)/pipeline_fault%.m: pipeline.m | $(MODEL_BUILD)
	@sed 's/^  FAULT: 0;$$/  FAULT: $*;/' $< > $@
	@grep -q '^  FAULT: $*;$$' $@ || { echo "model: cannot set FAULT in $@"; exit 1; }

$(MODEL_BUILD)/%.m: %.m | $(MODEL_BUILD)
	@cp $< $@

# Generate and compile the verifier
$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m | tool
	@echo "$*: generating verifier"
	@$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	@echo "$*: compiling"
	@$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

$(MODEL_BUILD):
	@mkdir -p $@

clean:
	rm -rf $(MODEL_BUILD)
