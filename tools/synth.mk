# Synthesis

SYNTH_SCRIPT := tools/synth.tcl

# The top reads the partition as a black box until its slow timing view exists.
MXS_PORT_LIB ?=
ifneq ($(strip $(MXS_PORT_LIB)),)
TOP_PARTITION := -box_lib $(MXS_PORT_LIB)
else
TOP_PARTITION := -blackbox mxs_port
endif

# Synthesize one level from a copy of the RTL, which the equivalence check reads too, so
# that an edit during the run cannot part the two.
# Arguments: level, options of the synthesis script, files that the level reads besides the RTL.
define synth_level
$(BUILD)/$(1)/synth.v: $$(call content,$(1)_synth,$$(RTL_FILES) $$(SYNTH_SCRIPT) $(3))
	@echo "synthesis: $(1), log in $$(@D)/synth.log"
	@rm -rf $$(@D)/rtl && mkdir -p $$(@D)/rtl && cp $$(RTL_FILES) $$(@D)/rtl/
	@gatesyn $$(SYNTH_SCRIPT) -top $(1) -out $$(@D) -sdc constraints/$(1).func.sdc $(2) \
	  $$(addprefix $$(@D)/rtl/,$$(notdir $$(RTL_FILES))) > $$(@D)/synth.log 2>&1 \
	  || { tail -n 30 $$(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040\|^synthesis:" $$(@D)/synth.log
endef

$(eval $(call synth_level,mxs_port,,constraints/mxs_port.func.sdc constraints/mxs_port.func.views.sdc))
$(eval $(call synth_level,erinome_mxs,$(TOP_PARTITION),constraints/erinome_mxs.func.sdc $(MXS_PORT_LIB)))

# Both levels, with their counts side by side
$(BUILD)/synth_counts.txt: $(BUILD)/mxs_port/synth.v $(BUILD)/erinome_mxs/synth.v
	@paste -d '|' $(BUILD)/mxs_port/synth_counts.txt $(BUILD)/erinome_mxs/synth_counts.txt \
	  | awk -F'|' '{ figure = substr($$1, 1, 24); sub(/ +$$/, "", figure); \
	    printf "%-24s %14s %14s\n", figure, substr($$1, 26), substr($$2, 26) }' > $@
	@cat $@

.PHONY: synth
synth: $(BUILD)/synth_counts.txt

# Equivalence of each synthesized netlist with its RTL
SYNTH_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ, \
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
eqcheck_comma := ,
eqcheck_space := $(subst ,, )
EQCHECK_LIBS := [$(subst $(eqcheck_space),$(eqcheck_comma) ,$(patsubst %,'%',$(strip $(SYNTH_LIBS))))]

# The checker runs in the real build folder, since it refuses inputs in its working folder
# and paths through a link. The stamp is left only by a pass.
# Arguments: level, options of the reference.
define eqcheck_level
$(BUILD)/$(1)/eqcheck.pass: $(BUILD)/$(1)/synth.v tools/eqcheck/$(1).yaml
	@echo "equivalence: $(1), log in $$(@D)/eqcheck.log"
	@rm -f $$@
	@gatesyn ref --top $(1) $$(addprefix --lib ,$$(SYNTH_LIBS)) $(2) --threads $$(THREADS) \
	  --findings $$(@D)/reference.findings -o $$(@D)/reference.v \
	  $$(addprefix $$(@D)/rtl/,$$(notdir $$(RTL_FILES))) > $$(@D)/reference.log 2>&1 \
	  || { tail -n 20 $$(@D)/reference.log; exit 1; }
	@{ cat tools/eqcheck/$(1).yaml; echo "liberty_files: $$(EQCHECK_LIBS)"; } > $$(@D)/eqcheck.yaml
	@cd $$(realpath $$(BUILD)) && eqcheck --config $(1)/eqcheck.yaml > /dev/null 2>&1; status=$$$$?; \
	  grep -h "Verdict" $(1)/eqcheck.log; \
	  if [ $$$$status -ne 0 ]; then echo "equivalence: $(1) failed with exit $$$$status"; exit 1; fi
	@touch $$@

# The routed netlist has its scan chains stitched, so its scan outputs leave the
# comparison, on both sides, and scan_en is held low.
$(BUILD)/$(1)/eqcheck_final.pass: $(BUILD)/$(1)/final.v $(BUILD)/$(1)/synth.v tools/eqcheck/$(1).final.yaml \
    scripts/strip_ports.py
	@echo "equivalence: $(1) routed, log in $$(@D)/eqcheck_final.log"
	@rm -f $$@
	@gatesyn ref --top $(1) $$(addprefix --lib ,$$(SYNTH_LIBS)) $(2) --remove-port scan_out --threads $$(THREADS) \
	  --findings $$(@D)/reference_final.findings -o $$(@D)/reference_final.v \
	  $$(addprefix $$(@D)/rtl/,$$(notdir $$(RTL_FILES))) > $$(@D)/reference_final.log 2>&1 \
	  || { tail -n 20 $$(@D)/reference_final.log; exit 1; }
	@$$(PYTHON) scripts/strip_ports.py --top $(1) --port scan_out $$(@D)/final.v $$(@D)/final_compared.v
	@{ cat tools/eqcheck/$(1).final.yaml; echo "liberty_files: $$(EQCHECK_LIBS)"; } > $$(@D)/eqcheck_final.yaml
	@cd $$(realpath $$(BUILD)) && eqcheck --config $(1)/eqcheck_final.yaml > /dev/null 2>&1; status=$$$$?; \
	  grep -h "Verdict" $(1)/eqcheck_final.log; \
	  if [ $$$$status -ne 0 ]; then echo "equivalence: $(1) routed failed with exit $$$$status"; exit 1; fi
	@touch $$@
endef

$(eval $(call eqcheck_level,mxs_port,))
$(eval $(call eqcheck_level,erinome_mxs,--blackbox mxs_port))

.PHONY: equivalence equivalence-final
equivalence: $(BUILD)/mxs_port/eqcheck.pass $(BUILD)/erinome_mxs/eqcheck.pass

equivalence-final: $(BUILD)/mxs_port/eqcheck_final.pass $(BUILD)/erinome_mxs/eqcheck_final.pass
