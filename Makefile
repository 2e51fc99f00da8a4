# Erinome-MXS build

BUILD ?= build
THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3

export BUILD THREADS PLATFORM_DIR

.DEFAULT_GOAL := help
.PHONY: help FORCE

help:
	@echo "make test       the checks that CI runs"
	@echo "make place      synthesis and placement of both levels"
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
