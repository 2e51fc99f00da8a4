# Floorplan, power grid and placement with laypnr

PORT_SDC ?= constraints/mxs_port.func.sdc
PORT_VIEW_SDC ?= constraints/mxs_port.func.views.sdc
TOP_SDC ?= constraints/erinome_mxs.func.sdc
SCAN_SWAP ?= flow/scan_swap.tcl
SCAN_STITCH ?= flow/scan_stitch.tcl
ROUTER ?= laypnr
VIEWER ?= openroad

PORT_PNR := $(BUILD)/mxs_port
TOP_PNR := $(BUILD)/erinome_mxs
PNR_COMMON := flow/stage.tcl flow/open.tcl flow/save.tcl
PORT_INPUTS := $(PNR_COMMON) flow/settings/mxs_port.tcl $(PORT_SDC) $(PORT_VIEW_SDC)
TOP_INPUTS := $(PNR_COMMON) flow/settings/erinome_mxs.tcl $(TOP_SDC)

# Run one stage of a level from its predecessor ($<) into a checkpoint ($@).
# Every stage script, the scan ones included, runs between flow/open.tcl and
# flow/save.tcl, so it finds the design loaded and leaves the saving to them.
# Arguments: level, stage script, SDC, corners, file written by the stage.
define pnr_run
	@mkdir -p $(@D)/logs
	@echo "== $(1): $(notdir $(basename $@)) from $(notdir $<)"
	@DESIGN=$(1) STAGE_SCRIPT=$(2) LEVEL_SDC=$(3) CORNERS="$(4)" \
	  STAGE_INPUT=$< STAGE_OUTPUT=$(if $(5),,$(basename $@)) VIEW_FILE=$(5) \
	  THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_VIEWS=$(PORT_PNR)/views \
	  /usr/bin/time -f "$(1) $(notdir $(basename $@)): %e s, %M kB" -o $(@D)/logs/$(notdir $(basename $@)).time \
	  $(ROUTER) -exit flow/stage.tcl > $(@D)/logs/$(notdir $(basename $@)).log 2>&1 \
	  || { tail -25 $(@D)/logs/$(notdir $(basename $@)).log; exit 1; }
	@cat $(@D)/logs/$(notdir $(basename $@)).time
endef

pnr_stage = $(call pnr_run,$(1),$(2),$(3),slow fast,)

# Partition stages
$(PORT_PNR)/1_floorplan.odb: $(PORT_PNR)/synth.v \
    $(call content,port-floorplan,flow/floorplan_port.tcl $(PORT_INPUTS)) | $(PORT_SDC)
	$(call pnr_stage,mxs_port,flow/floorplan_port.tcl,$(PORT_SDC))

$(PORT_PNR)/2_power.odb: $(PORT_PNR)/1_floorplan.odb \
    $(call content,port-power,flow/pdn_port.tcl $(PORT_INPUTS))
	$(call pnr_stage,mxs_port,flow/pdn_port.tcl,$(PORT_SDC))

$(PORT_PNR)/3_scan_swap.odb: $(PORT_PNR)/2_power.odb \
    $(call content,port-scan-swap,$(SCAN_SWAP) $(PORT_INPUTS)) | $(SCAN_SWAP)
	$(call pnr_stage,mxs_port,$(SCAN_SWAP),$(PORT_SDC))

$(PORT_PNR)/4_global_place.odb: $(PORT_PNR)/3_scan_swap.odb \
    $(call content,port-global-place,flow/global_place.tcl $(PORT_INPUTS))
	$(call pnr_stage,mxs_port,flow/global_place.tcl,$(PORT_SDC))

$(PORT_PNR)/5_scan_stitch.odb: $(PORT_PNR)/4_global_place.odb \
    $(call content,port-scan-stitch,$(SCAN_STITCH) $(PORT_INPUTS)) | $(SCAN_STITCH)
	$(call pnr_stage,mxs_port,$(SCAN_STITCH),$(PORT_SDC))

$(PORT_PNR)/6_place.odb: $(PORT_PNR)/5_scan_stitch.odb \
    $(call content,port-place,flow/place.tcl $(PORT_INPUTS))
	$(call pnr_stage,mxs_port,flow/place.tcl,$(PORT_SDC))

# Partition abstract and one timing view per corner, each in a session of its own.
# The views take the constraints without port drivers, because a driver on the
# clock port would be counted into every arc.
$(PORT_PNR)/views/mxs_port.lef: $(PORT_PNR)/6_place.odb \
    $(call content,port-abstract,flow/abstract.tcl $(PORT_INPUTS))
	$(call pnr_run,mxs_port,flow/abstract.tcl,$(PORT_SDC),slow fast,$@)

$(PORT_PNR)/views/mxs_port_%.lib: $(PORT_PNR)/6_place.odb \
    $(call content,port-view,flow/timing_view.tcl $(PORT_VIEW_SDC) $(PORT_INPUTS)) | $(PORT_VIEW_SDC)
	$(call pnr_run,mxs_port,flow/timing_view.tcl,$(PORT_VIEW_SDC),$*,$@)

PORT_VIEWS := $(PORT_PNR)/views/mxs_port.lef $(PORT_PNR)/views/mxs_port_slow.lib \
  $(PORT_PNR)/views/mxs_port_typical.lib $(PORT_PNR)/views/mxs_port_fast.lib

# Top stages
$(TOP_PNR)/1_floorplan.odb: $(TOP_PNR)/synth.v $(PORT_VIEWS) \
    $(call content,top-floorplan,flow/floorplan_top.tcl $(TOP_INPUTS)) | $(TOP_SDC)
	$(call pnr_stage,erinome_mxs,flow/floorplan_top.tcl,$(TOP_SDC))

$(TOP_PNR)/2_power.odb: $(TOP_PNR)/1_floorplan.odb \
    $(call content,top-power,flow/pdn_top.tcl $(TOP_INPUTS))
	$(call pnr_stage,erinome_mxs,flow/pdn_top.tcl,$(TOP_SDC))

$(TOP_PNR)/3_scan_swap.odb: $(TOP_PNR)/2_power.odb \
    $(call content,top-scan-swap,$(SCAN_SWAP) $(TOP_INPUTS)) | $(SCAN_SWAP)
	$(call pnr_stage,erinome_mxs,$(SCAN_SWAP),$(TOP_SDC))

$(TOP_PNR)/4_global_place.odb: $(TOP_PNR)/3_scan_swap.odb \
    $(call content,top-global-place,flow/global_place.tcl $(TOP_INPUTS))
	$(call pnr_stage,erinome_mxs,flow/global_place.tcl,$(TOP_SDC))

$(TOP_PNR)/5_scan_stitch.odb: $(TOP_PNR)/4_global_place.odb \
    $(call content,top-scan-stitch,$(SCAN_STITCH) $(TOP_INPUTS)) | $(SCAN_STITCH)
	$(call pnr_stage,erinome_mxs,$(SCAN_STITCH),$(TOP_SDC))

$(TOP_PNR)/6_place.odb: $(TOP_PNR)/5_scan_stitch.odb \
    $(call content,top-place,flow/place.tcl $(TOP_INPUTS))
	$(call pnr_stage,erinome_mxs,flow/place.tcl,$(TOP_SDC))

$(TOP_PNR)/7_route_trial.odb: $(TOP_PNR)/6_place.odb \
    $(call content,top-route-trial,flow/route_trial.tcl $(TOP_INPUTS))
	$(call pnr_stage,erinome_mxs,flow/route_trial.tcl,$(TOP_SDC))

# Pictures of the placed levels
define pnr_picture
	@echo "== $(notdir $@)"
	@QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_DEF=$(basename $<).def \
	  IMAGE_LEFS="$(1)" IMAGE_FILE=$@ IMAGE_RESOLUTION=$(2) \
	  $(VIEWER) -exit flow/image.tcl > $(@D)/logs/picture.log 2>&1 \
	  || { tail -20 $(@D)/logs/picture.log; exit 1; }
endef

$(PORT_PNR)/mxs_port.png: $(PORT_PNR)/6_place.odb $(call content,port-picture,flow/image.tcl)
	$(call pnr_picture,,0.1)

$(TOP_PNR)/erinome_mxs.png: $(TOP_PNR)/6_place.odb $(call content,top-picture,flow/image.tcl)
	$(call pnr_picture,$(PORT_PNR)/views/mxs_port.lef,0.25)

# Floorplan and scan check on the placed levels
floorplan_check = DESIGN=$(1) CHECK_DEF=$(2) CHECK_LEFS="$(3)" CHECK_CASE=$(4) \
  PLATFORM_DIR=$(PLATFORM_DIR) $(VIEWER) -exit scripts/check_floorplan.tcl

# Run the check on a bad input: it must fail, and on the item the case spoils.
# Arguments: level, placed DEF, extra LEFs, case file, item expected to fail.
define floorplan_negative
	@echo "== $(notdir $(4)) must fail on $(5)"
	@if $(call floorplan_check,$(1),$(2),$(3),$(4)) > $(dir $(2))logs/$(basename $(notdir $(4))).log 2>&1; then \
	  echo "the check passed $(4)"; exit 1; fi
	@grep '^FAIL $(5)' $(dir $(2))logs/$(basename $(notdir $(4))).log \
	  || { echo "the check failed $(4), but not on $(5)"; exit 1; }
endef

.PHONY: place place-port place-top check-floorplan check-floorplan-negative

place-port: $(PORT_PNR)/6_place.odb $(PORT_VIEWS) $(PORT_PNR)/mxs_port.png

place-top: $(TOP_PNR)/7_route_trial.odb $(TOP_PNR)/erinome_mxs.png

place: place-port place-top

check-floorplan: $(PORT_PNR)/6_place.odb $(TOP_PNR)/6_place.odb
	$(call floorplan_check,mxs_port,$(PORT_PNR)/6_place.def,,)
	$(call floorplan_check,erinome_mxs,$(TOP_PNR)/6_place.def,$(PORT_PNR)/views/mxs_port.lef,)

check-floorplan-negative: $(PORT_PNR)/6_place.odb $(TOP_PNR)/6_place.odb
	$(call floorplan_negative,mxs_port,$(PORT_PNR)/6_place.def,,tests/cases/floorplan/moved_pin.tcl,south pins)
	$(call floorplan_negative,erinome_mxs,$(TOP_PNR)/6_place.def,$(PORT_PNR)/views/mxs_port.lef,tests/cases/floorplan/wide_channel.tcl,channels)
	$(call floorplan_negative,mxs_port,$(PORT_PNR)/6_place.def,,tests/cases/floorplan/overlapping_macro.tcl,macros legal)
	$(call floorplan_negative,mxs_port,$(PORT_PNR)/6_place.def,,tests/cases/floorplan/floating_supply.tcl,supplies)
