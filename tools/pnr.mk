# Layout of both levels with laypnr

PORT_SDC ?= constraints/mxs_port.func.sdc
PORT_VIEW_SDC ?= constraints/mxs_port.func.views.sdc
TOP_SDC ?= constraints/erinome_mxs.func.sdc
SCAN_SWAP ?= flow/scan_swap.tcl
SCAN_STITCH ?= flow/scan_stitch.tcl
ROUTER ?= laypnr

# The router's tree builder spends skew on timing unless a limit bounds it.
# At the top, the 106 ps that it reports as leaving room ended the routed top
# with a quarter of the negative setup slack that a 25 ps limit left. Leaf
# clusters of at most 32 registers there put the top's registers 7 ps earlier
# at SS and 10 ps at FF on the tree's estimates, against 64 by default, and
# clock the partitions' pins late enough that their chains need one or two
# buffers.
PORT_TREE_OPTIONS ?= -max_skew 25
TOP_TREE_OPTIONS ?= -max_skew 106 -sink_clustering_size 32
VIEWER ?= openroad

PORT_PNR := $(BUILD)/mxs_port
TOP_PNR := $(BUILD)/erinome_mxs
PNR_COMMON := flow/stage.tcl flow/open.tcl flow/save.tcl
PORT_INPUTS := $(PNR_COMMON) flow/settings/mxs_port.tcl $(PORT_SDC) $(PORT_VIEW_SDC)
TREE_SCRIPTS := flow/repair_constraints.tcl flow/align_partitions.tcl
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
	  TREE_OPTIONS="$(if $(filter erinome_mxs,$(1)),$(TOP_TREE_OPTIONS),$(PORT_TREE_OPTIONS))" \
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

# Partition clock tree, routing and repair
$(PORT_PNR)/7_cts.odb: $(PORT_PNR)/6_place.odb \
    $(call content,port-cts,flow/cts.tcl $(TREE_SCRIPTS) $(PORT_INPUTS) tools/pnr.mk)
	$(call pnr_stage,mxs_port,flow/cts.tcl,$(PORT_SDC))

$(PORT_PNR)/8_groute.odb: $(PORT_PNR)/7_cts.odb \
    $(call content,port-groute,flow/global_route.tcl $(TREE_SCRIPTS) $(PORT_INPUTS))
	$(call pnr_stage,mxs_port,flow/global_route.tcl,$(PORT_SDC))

$(PORT_PNR)/9_route.odb: $(PORT_PNR)/8_groute.odb \
    $(call content,port-route,flow/detail_route.tcl $(PORT_INPUTS))
	$(call pnr_stage,mxs_port,flow/detail_route.tcl,$(PORT_SDC))

$(PORT_PNR)/10_eco.odb: $(PORT_PNR)/9_route.odb \
    $(call content,port-eco,flow/eco.tcl flow/eco_modes.tcl $(TREE_SCRIPTS) $(PORT_INPUTS))
	$(call pnr_stage,mxs_port,flow/eco.tcl,$(PORT_SDC))

# The final stage writes the layout and the netlist itself, ahead of the
# extraction, and then the parasitics and the reports. It times the shift
# mode from that mode's constraints as well.
$(PORT_PNR)/final.odb: $(PORT_PNR)/10_eco.odb \
    $(call content,port-final,flow/final.tcl $(PORT_INPUTS) constraints/mxs_port.shift.sdc constraints/mxs_port.shift.views.sdc)
	$(call pnr_run,mxs_port,flow/final.tcl,$(PORT_SDC),slow fast,$@)

$(PORT_PNR)/final.def $(PORT_PNR)/final.v $(PORT_PNR)/final.spef: $(PORT_PNR)/final.odb ;

# Partition abstract and one timing view per corner, each in a session of its own,
# from the routed partition. The views take the constraints without port drivers,
# because a driver on the clock port would be counted into every arc.
$(PORT_PNR)/views/mxs_port.lef: $(PORT_PNR)/final.odb \
    $(call content,port-abstract,flow/abstract.tcl $(PORT_INPUTS))
	$(call pnr_run,mxs_port,flow/abstract.tcl,$(PORT_SDC),slow fast,$@)

$(PORT_PNR)/views/mxs_port_%.lib: $(PORT_PNR)/final.odb \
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

# Top clock tree, routing and repair
$(TOP_PNR)/7_cts.odb: $(TOP_PNR)/6_place.odb \
    $(call content,top-cts,flow/cts.tcl $(TREE_SCRIPTS) $(TOP_INPUTS) tools/pnr.mk)
	$(call pnr_stage,erinome_mxs,flow/cts.tcl,$(TOP_SDC))

$(TOP_PNR)/8_groute.odb: $(TOP_PNR)/7_cts.odb \
    $(call content,top-groute,flow/global_route.tcl $(TREE_SCRIPTS) $(TOP_INPUTS))
	$(call pnr_stage,erinome_mxs,flow/global_route.tcl,$(TOP_SDC))

$(TOP_PNR)/9_route.odb: $(TOP_PNR)/8_groute.odb \
    $(call content,top-route,flow/detail_route.tcl $(TOP_INPUTS))
	$(call pnr_stage,erinome_mxs,flow/detail_route.tcl,$(TOP_SDC))

$(TOP_PNR)/10_eco.odb: $(TOP_PNR)/9_route.odb \
    $(call content,top-eco,flow/eco.tcl flow/eco_modes.tcl $(TREE_SCRIPTS) $(TOP_INPUTS))
	$(call pnr_stage,erinome_mxs,flow/eco.tcl,$(TOP_SDC))

# Each partition's clock delay chain is chosen in flat sessions of the routed
# top with the routed partition in every copy, one corner each. The first
# search, on the routed repair, aligns the partitions with the plan, and a
# routed ECO builds its chains and speeds up the long wires to the
# partitions' scan ports. The second search, on those routed wires, weighs
# its choices by the budget table there, and a second ECO builds them. A
# third search trims the thresholds on the final wires, by the same table.
# Arguments: the stage searched, the name of the search, 1 to trim only.
define chain_search
$$(TOP_PNR)/$(1).v: $$(TOP_PNR)/$(1).odb $$(PORT_PNR)/views/mxs_port.lef \
    $$(call content,top-$(2)-netlist,scripts/write_netlist.tcl)
	@DESIGN=erinome_mxs PLATFORM_DIR=$$(PLATFORM_DIR) NETLIST_DEF=$$(TOP_PNR)/$(1).def \
	  NETLIST_LEFS=$$(PORT_PNR)/views/mxs_port.lef NETLIST_FILE=$$@ \
	  $$(VIEWER) -exit scripts/write_netlist.tcl > $$(TOP_PNR)/logs/$(1)_netlist.log 2>&1 \
	  || { tail -20 $$(TOP_PNR)/logs/$(1)_netlist.log; exit 1; }

$$(TOP_PNR)/$(2)_%.csv: $$(TOP_PNR)/$(1).v $$(PORT_PNR)/final.v \
    $$(call content,top-$(2)-search,flow/chain_search.tcl scripts/read_libraries.tcl $$(TOP_INPUTS))
	@echo "== erinome_mxs: $(2) search at the $$* corner"
	@CHAIN_CORNER=$$* CHAIN_TRIM=$(3) PLATFORM_DIR=$$(PLATFORM_DIR) THREADS=$$(THREADS) \
	  PORT_NETLIST=$$(PORT_PNR)/final.v PORT_SPEF=$$(PORT_PNR)/final.spef \
	  TOP_NETLIST=$$(TOP_PNR)/$(1).v TOP_SPEF=$$(TOP_PNR)/$(1).spef CHAIN_OUT=$$@.new \
	  $$(ROUTER) -exit flow/chain_search.tcl > $$(TOP_PNR)/logs/$(2)_$$*.log 2>&1 \
	  || { tail -20 $$(TOP_PNR)/logs/$(2)_$$*.log; exit 1; }
	@grep "^chain search: done" $$(TOP_PNR)/logs/$(2)_$$*.log
	@mv $$@.new $$@
endef
$(eval $(call chain_search,10_eco,chain,0))
$(eval $(call chain_search,11_plan_eco,chain_budget,0))
$(eval $(call chain_search,12_budget_eco,chain_trim,1))

# Arguments: the search, budget arguments of the plan.
define chain_plan
	@$(PYTHON) flow/chain_plan.py --slow $(TOP_PNR)/$(1)_slow.csv --fast $(TOP_PNR)/$(1)_fast.csv \
	  --settings flow/settings/erinome_mxs.tcl $(2) --out $@ | tee $(TOP_PNR)/logs/$(1)_plan.log
endef
BUDGET_PLAN = --budget $(TOP_PNR)/budget/budget_table.csv \
  --base-slow $(TOP_PNR)/chain_budget_slow.csv --base-fast $(TOP_PNR)/chain_budget_fast.csv
PLAN_INPUTS = $(call content,top-chain-plan,flow/chain_plan.py flow/settings/erinome_mxs.tcl)

$(TOP_PNR)/chain_plan.txt: $(TOP_PNR)/chain_slow.csv $(TOP_PNR)/chain_fast.csv $(PLAN_INPUTS)
	$(call chain_plan,chain,)

$(TOP_PNR)/chain_budget_plan.txt: $(TOP_PNR)/chain_budget_slow.csv $(TOP_PNR)/chain_budget_fast.csv \
    $(TOP_PNR)/budget/budget_table.csv $(PLAN_INPUTS)
	$(call chain_plan,chain_budget,$(BUDGET_PLAN))

$(TOP_PNR)/chain_trim_plan.txt: $(TOP_PNR)/chain_trim_slow.csv $(TOP_PNR)/chain_trim_fast.csv \
    $(TOP_PNR)/chain_budget_slow.csv $(TOP_PNR)/chain_budget_fast.csv \
    $(TOP_PNR)/budget/budget_table.csv $(PLAN_INPUTS)
	$(call chain_plan,chain_trim,$(BUDGET_PLAN))

# Flat slack against the partition budgets on the routed wires of the first
# ECO. The flat sessions run two at a time, the partition's four side by side.
BUDGET_SESSIONS := func_slow func_fast shift_slow shift_fast
$(TOP_PNR)/budget/budget_table.csv: $(TOP_PNR)/11_plan_eco.v $(PORT_PNR)/final.v \
    $(call content,top-budget,scripts/flat_timing.tcl scripts/partition_ports.tcl scripts/budget_table.py \
      scripts/read_libraries.tcl $(wildcard constraints/*.sdc))
	@echo "== erinome_mxs: budget table of 11_plan_eco"
	@rm -rf $(@D) && mkdir -p $(@D)
	@run() { mkdir -p $(@D)/$$1/$$2; \
	  FLAT_MODE=$${2%_*} FLAT_CORNER=$${2#*_} FLAT_OUT=$(@D)/$$1/$$2 PLATFORM_DIR=$(PLATFORM_DIR) THREADS=2 \
	    PORT_NETLIST=$(PORT_PNR)/final.v PORT_SPEF=$(PORT_PNR)/final.spef PORT_SDC= FLAT_HANDOFF= \
	    TOP_NETLIST=$(TOP_PNR)/11_plan_eco.v TOP_SPEF=$(TOP_PNR)/11_plan_eco.spef CLOCK_TREE_BUILT=1 \
	    FLAT_REFERENCE=$(TOP_PNR)/11_plan_eco_reference.txt \
	    $(ROUTER) -exit scripts/$$1.tcl > $(@D)/$$1/$$2/$$1.log 2>&1; \
	  test -s $(@D)/$$1/$$2/partition_ports.csv || { tail -5 $(@D)/$$1/$$2/$$1.log; echo "FAIL, $$1 $$2"; exit 1; }; }; \
	  run flat_timing func_slow & run flat_timing func_fast & wait; \
	  run flat_timing shift_slow & run flat_timing shift_fast & \
	  for session in $(BUDGET_SESSIONS); do run partition_ports $$session & done; wait; \
	  for session in $(BUDGET_SESSIONS); do for script in flat_timing partition_ports; do \
	    test -s $(@D)/$$script/$$session/partition_ports.csv || { echo "FAIL, no $$script $$session"; exit 1; }; \
	  done; done
	@$(PYTHON) scripts/budget_table.py --flat $(@D)/flat_timing --partition $(@D)/partition_ports \
	  --out $(@D) > $(@D)/budget_table.log; tail -1 $(@D)/budget_table.log; test -s $@

# The ECO stages, each with the plan that it builds
ECO_INPUTS = flow/eco_modes.tcl $(TREE_SCRIPTS) $(TOP_INPUTS)
$(TOP_PNR)/11_plan_eco.odb: export CHAIN_PLAN = $(TOP_PNR)/chain_plan.txt
$(TOP_PNR)/11_plan_eco.odb: $(TOP_PNR)/10_eco.odb $(TOP_PNR)/chain_plan.txt \
    $(call content,top-plan-eco,flow/plan_eco.tcl $(ECO_INPUTS))
	$(call pnr_stage,erinome_mxs,flow/plan_eco.tcl,$(TOP_SDC))

$(TOP_PNR)/12_budget_eco.odb: export CHAIN_PLAN = $(TOP_PNR)/chain_budget_plan.txt
$(TOP_PNR)/12_budget_eco.odb: $(TOP_PNR)/11_plan_eco.odb $(TOP_PNR)/chain_budget_plan.txt \
    $(call content,top-budget-eco,flow/plan_eco.tcl $(ECO_INPUTS))
	$(call pnr_stage,erinome_mxs,flow/plan_eco.tcl,$(TOP_SDC))

$(TOP_PNR)/13_chain_trim.odb: export CHAIN_PLAN = $(TOP_PNR)/chain_trim_plan.txt
$(TOP_PNR)/13_chain_trim.odb: $(TOP_PNR)/12_budget_eco.odb $(TOP_PNR)/chain_trim_plan.txt \
    $(call content,top-chain-trim,flow/chain_trim.tcl $(ECO_INPUTS))
	$(call pnr_stage,erinome_mxs,flow/chain_trim.tcl,$(TOP_SDC))

# The port ECO changes the top's cells on the partition ports' paths that the
# port plan names. The plan comes from flat trials on the chain trim's routed
# wires, one mode and corner each, two at a time, weighed against the
# partition's own slack at each port as the budget table weighs it.
$(TOP_PNR)/13_chain_trim.v: $(TOP_PNR)/13_chain_trim.odb $(PORT_PNR)/views/mxs_port.lef \
    $(call content,top-chain-trim-netlist,scripts/write_netlist.tcl)
	@DESIGN=erinome_mxs PLATFORM_DIR=$(PLATFORM_DIR) NETLIST_DEF=$(TOP_PNR)/13_chain_trim.def \
	  NETLIST_LEFS=$(PORT_PNR)/views/mxs_port.lef NETLIST_FILE=$@ \
	  $(VIEWER) -exit scripts/write_netlist.tcl > $(TOP_PNR)/logs/13_chain_trim_netlist.log 2>&1 \
	  || { tail -20 $(TOP_PNR)/logs/13_chain_trim_netlist.log; exit 1; }

$(TOP_PNR)/13_chain_trim_reference.txt: $(TOP_PNR)/13_chain_trim.odb \
    $(call content,top-chain-trim-reference,flow/reference.tcl flow/eco_modes.tcl $(TOP_INPUTS))
	$(call pnr_run,erinome_mxs,flow/reference.tcl,$(TOP_SDC),slow fast,$@)

$(TOP_PNR)/port_trial/done: $(TOP_PNR)/13_chain_trim.v $(TOP_PNR)/13_chain_trim_reference.txt $(PORT_PNR)/final.v \
    $(call content,top-port-trial,flow/port_trial.tcl scripts/flat_timing.tcl scripts/read_libraries.tcl \
      $(wildcard constraints/*.sdc))
	@echo "== erinome_mxs: port trial on 13_chain_trim"
	@rm -rf $(@D) && mkdir -p $(@D)
	@run() { mkdir -p $(@D)/$$1; \
	  FLAT_MODE=$${1%_*} FLAT_CORNER=$${1#*_} FLAT_OUT=$(@D)/$$1 PLATFORM_DIR=$(PLATFORM_DIR) THREADS=4 \
	    PORT_NETLIST=$(PORT_PNR)/final.v PORT_SPEF=$(PORT_PNR)/final.spef PORT_SDC= FLAT_HANDOFF= \
	    TOP_NETLIST=$(TOP_PNR)/13_chain_trim.v TOP_SPEF=$(TOP_PNR)/13_chain_trim.spef CLOCK_TREE_BUILT=1 \
	    FLAT_REFERENCE=$(TOP_PNR)/13_chain_trim_reference.txt \
	    $(ROUTER) -exit flow/port_trial.tcl > $(@D)/$$1/port_trial.log 2>&1; \
	  grep -q "^port trial: done" $(@D)/$$1/port_trial.log || { tail -5 $(@D)/$$1/port_trial.log; echo "FAIL, port trial $$1"; exit 1; }; }; \
	  run func_slow & run func_fast & wait; run shift_slow & run shift_fast & wait; \
	  for session in $(BUDGET_SESSIONS); do \
	    grep -h "^port trial: done" $(@D)/$$session/port_trial.log || { echo "FAIL, no port trial $$session"; exit 1; }; \
	  done
	@touch $@

$(TOP_PNR)/port_plan.txt: $(TOP_PNR)/port_trial/done $(TOP_PNR)/budget/budget_table.csv \
    $(call content,top-port-plan,flow/port_plan.py)
	@$(PYTHON) flow/port_plan.py --trial $(TOP_PNR)/port_trial --partition $(TOP_PNR)/budget/partition_ports \
	  --out $@ > $(TOP_PNR)/logs/port_plan.log 2>&1 || { cat $(TOP_PNR)/logs/port_plan.log; exit 1; }
	@cat $(TOP_PNR)/logs/port_plan.log

$(TOP_PNR)/14_port_eco.odb: export PORT_PLAN = $(TOP_PNR)/port_plan.txt
$(TOP_PNR)/14_port_eco.odb: $(TOP_PNR)/13_chain_trim.odb $(TOP_PNR)/port_plan.txt \
    $(call content,top-port-eco,flow/port_eco.tcl $(ECO_INPUTS))
	$(call pnr_stage,erinome_mxs,flow/port_eco.tcl,$(TOP_SDC))

# The grid ECO widens the top's M8 and M9 straps on the routed layout
$(TOP_PNR)/15_grid_eco.odb: $(TOP_PNR)/14_port_eco.odb $(call content,top-grid-eco,flow/grid_eco.tcl $(TOP_INPUTS))
	$(call pnr_stage,erinome_mxs,flow/grid_eco.tcl,$(TOP_SDC))

$(TOP_PNR)/final.odb: $(TOP_PNR)/15_grid_eco.odb \
    $(call content,top-final,flow/final.tcl $(TOP_INPUTS) constraints/erinome_mxs.shift.sdc)
	$(call pnr_run,erinome_mxs,flow/final.tcl,$(TOP_SDC),slow fast,$@)

$(TOP_PNR)/final.def $(TOP_PNR)/final.v $(TOP_PNR)/final.spef: $(TOP_PNR)/final.odb ;

# The register that the top's budgets count from in each mode, for the flat sessions
$(TOP_PNR)/final_reference.txt: $(TOP_PNR)/final.odb \
    $(call content,top-reference,flow/reference.tcl flow/eco_modes.tcl $(TOP_INPUTS))
	$(call pnr_run,erinome_mxs,flow/reference.tcl,$(TOP_SDC),slow fast,$@)

# GDS of each routed level, merged from the cell layouts. The register files
# have no layout and stay empty. The top takes the partition's own GDS.
MERGER ?= klayout
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Arguments: level, LEF files besides the cells', GDS files of hardened blocks.
define gds_merge
	@echo "== $(1): $(notdir $@) from $(notdir $(basename $<)).def"
	@$(MERGER) -zz -rd design=$(1) -rd def_file=$(basename $<).def \
	  -rd technology_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(CELL_LEFS) $(2)" \
	  -rd cell_gds="$(CELL_GDS)" -rd block_gds="$(3)" -rd allow_empty="fakeregfile_.*" \
	  -rd gds_file=$@ -r flow/merge_gds.py > $(@D)/logs/final_gds.log 2>&1 \
	  || { tail -20 $(@D)/logs/final_gds.log; exit 1; }
	@grep "^merge: .* cells" $(@D)/logs/final_gds.log
endef

$(PORT_PNR)/final.gds: $(PORT_PNR)/final.odb $(call content,port-gds,flow/merge_gds.py)
	$(call gds_merge,mxs_port,,)

$(TOP_PNR)/final.gds: $(TOP_PNR)/final.odb $(PORT_PNR)/final.gds $(PORT_PNR)/views/mxs_port.lef \
    $(call content,top-gds,flow/merge_gds.py)
	$(call gds_merge,erinome_mxs,$(PORT_PNR)/views/mxs_port.lef,$(PORT_PNR)/final.gds)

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

$(PORT_PNR)/mxs_port_routed.png: $(PORT_PNR)/final.odb $(call content,port-routed-picture,flow/image.tcl)
	$(call pnr_picture,,0.2)

$(TOP_PNR)/erinome_mxs_routed.png: $(TOP_PNR)/final.odb $(call content,top-routed-picture,flow/image.tcl)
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

place-port: $(PORT_PNR)/6_place.odb $(PORT_PNR)/mxs_port.png

place-top: $(TOP_PNR)/7_route_trial.odb $(TOP_PNR)/erinome_mxs.png

place: place-port place-top

check-floorplan: $(PORT_PNR)/6_place.odb $(TOP_PNR)/6_place.odb
	$(call floorplan_check,mxs_port,$(PORT_PNR)/6_place.def,,)
	$(call floorplan_check,erinome_mxs,$(TOP_PNR)/6_place.def,$(PORT_PNR)/views/mxs_port.lef,)

check-floorplan-negative: $(PORT_PNR)/6_place.odb $(TOP_PNR)/6_place.odb
	$(call floorplan_negative,mxs_port,$(PORT_PNR)/6_place.def,,tests/cases/floorplan/moved_pin.tcl,south pins)
	$(call floorplan_negative,erinome_mxs,$(TOP_PNR)/6_place.def,$(PORT_PNR)/views/mxs_port.lef,tests/cases/floorplan/wide_channel.tcl,channels)
	$(call floorplan_negative,erinome_mxs,$(TOP_PNR)/6_place.def,$(PORT_PNR)/views/mxs_port.lef,tests/cases/floorplan/stray_buffer.tcl,port buffers)
	$(call floorplan_negative,mxs_port,$(PORT_PNR)/6_place.def,,tests/cases/floorplan/overlapping_macro.tcl,macros legal)
	$(call floorplan_negative,mxs_port,$(PORT_PNR)/6_place.def,,tests/cases/floorplan/floating_supply.tcl,supplies)
	$(call floorplan_negative,mxs_port,$(PORT_PNR)/6_place.def,,tests/cases/floorplan/grown_outline.tcl,die area)

# Routed levels, with the router's final check
router_clean = @grep -h "router violations" $(1)/logs/final.log; \
  grep -q "^== 0 router violations" $(1)/logs/final.log

.PHONY: route route-port route-top

route-port: $(PORT_PNR)/final.gds $(PORT_VIEWS) $(PORT_PNR)/mxs_port_routed.png
	$(call router_clean,$(PORT_PNR))

route-top: $(TOP_PNR)/final.gds $(TOP_PNR)/erinome_mxs_routed.png $(TOP_PNR)/final_reference.txt
	$(call router_clean,$(TOP_PNR))

route: route-port route-top
