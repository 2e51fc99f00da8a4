# Erinome-MXS build

BUILD ?= build
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3

export BUILD THREADS FLOW_HOME PLATFORM_DIR

.DEFAULT_GOAL := help
.PHONY: help FORCE

help:
	@echo "make test       the checks that CI runs"
	@echo "make place      synthesis and placement of both levels"
	@echo "make bench      every testbench run in Verilator"
	@echo "make model      the protocol models (outside CI)"

# Content stamps
# A target that lists $(call content,NAME,FILES) is remade only when the
# content of FILES changes, whatever their dates.
content = $(BUILD)/.content/$(1).sha $(eval $(call content_rule,$(1),$(2)))

define content_rule
ifndef content_rule_done_$(1)
content_rule_done_$(1) := 1
$(BUILD)/.content/$(1).sha: FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi
endif
endef

FORCE:

RTL_PACKAGE := rtl/mxs_pkg.sv
RTL_FILES := $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard rtl/*.sv)))
MACRO_MODELS := $(sort $(wildcard rtl/models/*.v))

-include $(sort $(wildcard tools/*.mk))
-include tb/bench.mk

# Sign-off checks on the sources
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_FUNCTION_CHECKS ?= lock,design,bench,mutants
SIGNOFF_JOBS ?= 3
LEVELS := erinome_mxs mxs_port

.PHONY: test test-function test-flow early model $(addprefix test-function-,$(LEVELS))

$(addprefix test-function-,$(LEVELS)): test-function-%:
	signoff run signoff/$*.toml --only $(SIGNOFF_FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$*.function

test-function: $(addprefix test-function-,$(LEVELS))

# Sign-off's early checks on each level's placed layout
early: $(BUILD)/mxs_port/6_place.odb $(BUILD)/erinome_mxs/6_place.odb
	signoff run signoff/mxs_port.toml --early $(BUILD)/mxs_port/6_place.def --out $(SIGNOFF_OUT)/mxs_port.early
	signoff run signoff/erinome_mxs.toml --early $(BUILD)/erinome_mxs/6_place.def --out $(SIGNOFF_OUT)/erinome_mxs.early

test-flow: place check-floorplan check-floorplan-negative early

# Run the sign-off checks beside the flow, each target's output kept together
test: check-tools
	$(MAKE) -j 3 --output-sync=target test-function-erinome_mxs test-function-mxs_port test-flow
	$(MAKE) xcheck xcheck-negative

# Protocol models
model:
	$(MAKE) -C model

# Small pictures for the documents, made from the placed levels
.PHONY: doc-pictures
doc-pictures: $(BUILD)/erinome_mxs/erinome_mxs.png $(BUILD)/mxs_port/mxs_port.png
	magick $(BUILD)/erinome_mxs/erinome_mxs.png -resize 900x -colors 64 -strip doc/images/erinome_mxs_placed.png
	magick $(BUILD)/mxs_port/mxs_port.png -resize x600 -colors 64 -strip doc/images/mxs_port_placed.png
