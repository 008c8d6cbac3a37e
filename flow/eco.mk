# LANE ECO
# A late change to the frozen lane, made on a copy of its routed database (ECO_START) from the patched RTL that make
# eco-source leaves in $(BUILD)/eco/src. Each stage writes its own database in $(ECO) and runs again when the digest of
# its inputs changes. The frozen lane's files are stamped but never prerequisites, so that nothing rebuilds them.
ECO := $(BUILD)/dse_lane_eco
ECO_START ?= $(BUILD)/dse_lane/repair.odb
ECO_START_NETLIST ?= $(BUILD)/dse_lane/synth/synth.v
ECO_SOURCE ?= $(BUILD)/eco/src
ECO_DESIGN ?= $(firstword $(wildcard designs/dse_lane_eco.json) designs/dse_lane.json)
ECO_THREADS ?= 6
ECO_SETTINGS := flow/levels/dse_lane.tcl
ECO_SDC := $(SDC_dse_lane)
ECO_ENV := THREADS=$(ECO_THREADS) LEVEL=dse_lane SETTINGS=$(ECO_SETTINGS) SDC=$(ECO_SDC) REPORTS=$(ECO)/reports \
  NETLIST=$(ECO)/synth/synth.v START_NETLIST=$(ECO_START_NETLIST)
ECO_VIEWS := $(foreach view,.lef _ss.lib _tt.lib _ff.lib,$(ECO)/abstract/dse_lane$(view))

.PHONY: eco eco-synth eco-kept eco-kept-bad-inputs signoff-dse_lane_eco signoff-dse_top_eco flat-timing-eco
eco: $(ECO)/final.gds $(ECO_VIEWS)
eco-synth: $(ECO)/synth/synth.v

# eco_run,STAGE,INPUT,COMMAND,ENVIRONMENT
define eco_run
	@echo "dse_lane_eco: $(1)"
	@mkdir -p $(ECO)/logs $(ECO)/reports
	@start=$$(date +%s); env $(ECO_ENV) $(4) INPUT=$(2) OUTPUT=$(ECO)/$(1).odb $(3) > $(ECO)/logs/$(1).log 2>&1 \
	  || { tail -n 30 $(ECO)/logs/$(1).log; exit 1; }; \
	  echo "dse_lane_eco: $(1) took $$(( $$(date +%s) - start )) s" >> $(ECO)/logs/$(1).log
	@test -f $(ECO)/$(1).odb
	@grep -h -E '^(eco |scan swap: [0-9]|dse_lane_eco|cells |(ss|ff) +(setup|hold)|(ss|ff) before)' $(ECO)/logs/$(1).log || true
endef

# SYNTHESIS
# The lane's file list, with its RTL taken from the patched copy.
$(ECO)/synth/design.json: FORCE $(ECO_DESIGN)
	@mkdir -p $(@D)
	@jq --arg source $(ECO_SOURCE) \
	  '.files |= map(select(test("rtl/models/") | not) | sub("^(.*/)?rtl/"; $$source + "/rtl/"))' $(ECO_DESIGN) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(ECO)/synth/synth.v: FORCE $(ECO)/synth/design.json
	@test -d $(ECO_SOURCE)/rtl || { echo "dse_lane_eco: no patched RTL in $(ECO_SOURCE) (make eco-source)"; exit 1; }
	@$(MAKE) -s --no-print-directory -f flow/synth/synth.mk LEVEL=dse_lane DESIGN=$(ECO)/synth/design.json OUT=$(ECO)/synth

# STAGES
# The frozen lane and top that the ECO reads are order-only prerequisites of the stamps that read them: those that are
# missing, and every one when ECO_FROZEN is make, as in make signoff, which makes them in the same run. So make eco
# never remakes a frozen file that exists, and no stamp reads one before it is made.
eco_frozen = $(if $(filter make,$(ECO_FROZEN)),$(1),$(filter-out $(wildcard $(1)),$(1)))
$(ECO)/cones.inputs: FORCE $(ECO)/synth/synth.v | $(call eco_frozen,$(ECO_START) $(ECO_START_NETLIST))
	@$(STAMP) $@ flow/eco_cones.py flow/eco_netlist.py $(ECO_START) $(ECO_START_NETLIST) $(ECO)/synth/synth.v
$(ECO)/scan.inputs: FORCE $(ECO)/cones.odb
	@$(STAMP) $@ flow/scan_swap.py flow/netlist.py flow/settings.py $(ECO_SETTINGS)@SCAN $(ECO)/cones.odb
$(ECO)/place.inputs: FORCE $(ECO)/scan.odb
	@$(STAMP) $@ flow/eco_place.py flow/eco_netlist.py $(ECO)/scan.odb
$(ECO)/route.inputs: FORCE $(ECO)/place.odb
	@$(STAMP) $@ flow/eco_route.tcl flow/route_retry.tcl flow/liberty.tcl $(ECO_SETTINGS)@PLACEMENT '$(ECO_SETTINGS)@GLOBAL ROUTE' \
	  '$(ECO_SETTINGS)@DETAILED ROUTE' $(ECO_SDC) $(ECO)/place.odb
$(ECO)/repair.inputs: FORCE $(ECO)/route.odb
	@$(STAMP) $@ flow/eco_repair.tcl flow/closing_fixes.tcl flow/port_buffers.tcl flow/eco_route.tcl flow/route_retry.tcl flow/liberty.tcl $(ECO_SETTINGS)@PLACEMENT \
	  '$(ECO_SETTINGS)@CLOCK TREE' '$(ECO_SETTINGS)@GLOBAL ROUTE' '$(ECO_SETTINGS)@DETAILED ROUTE' $(ECO_SDC) \
	  $(ECO)/route.odb $(ECO)/route.spef
$(ECO)/fill.inputs: FORCE $(ECO)/repair.odb
	@$(STAMP) $@ flow/eco_fill.tcl '$(ECO_SETTINGS)@DETAILED ROUTE' $(ECO)/repair.odb
$(ECO)/final.inputs: FORCE $(ECO)/fill.odb
	@$(STAMP) $@ flow/eco_extract.tcl flow/extract.tcl flow/vt_swap.tcl flow/liberty.tcl flow/reports.tcl $(ECO_SDC) \
	  $(ECO)/fill.odb

$(ECO)/cones.odb: $(ECO)/cones.inputs
	$(call eco_run,cones,$(ECO_START),$(OPENROAD_PYTHON) flow/eco_cones.py)
$(ECO)/scan.odb: $(ECO)/scan.inputs
	$(call eco_run,scan,$(ECO)/cones.odb,$(OPENROAD_PYTHON) flow/scan_swap.py)
$(ECO)/place.odb: $(ECO)/place.inputs
	$(call eco_run,place,$(ECO)/scan.odb,$(OPENROAD_PYTHON) flow/eco_place.py)
$(ECO)/route.odb: $(ECO)/route.inputs
	$(call eco_run,route,$(ECO)/place.odb,$(call OPENROAD,$(ECO_THREADS)) flow/eco_route.tcl,STAGE=route SPEF=$(ECO)/route.spef)

# The resizer times the nets that it changes by estimate (EST-0027), and in eco-a the guard's registers then missed
# by 31.1 ps on the extracted wires. A second round repairs on the wires of the first, and routes nothing when
# nothing is left.
$(ECO)/repair.odb: $(ECO)/repair.inputs
	$(call eco_run,resize,$(ECO)/route.odb,$(call OPENROAD,$(ECO_THREADS)) flow/eco_repair.tcl,SPEF=$(ECO)/route.spef)
	$(call eco_run,reroute,$(ECO)/resize.odb,$(call OPENROAD,$(ECO_THREADS)) flow/eco_route.tcl,STAGE=reroute SPEF=$(ECO)/reroute.spef)
	$(call eco_run,resize_second,$(ECO)/reroute.odb,$(call OPENROAD,$(ECO_THREADS)) flow/eco_repair.tcl,SPEF=$(ECO)/reroute.spef)
	$(call eco_run,repair,$(ECO)/resize_second.odb,$(call OPENROAD,$(ECO_THREADS)) flow/eco_route.tcl,STAGE=repair)
$(ECO)/fill.odb: $(ECO)/fill.inputs
	$(call eco_run,fill,$(ECO)/repair.odb,$(call OPENROAD,1) flow/eco_fill.tcl)
$(ECO)/final.odb: $(ECO)/final.inputs
	$(call eco_run,final,$(ECO)/fill.odb,$(call OPENROAD,$(ECO_THREADS)) flow/eco_extract.tcl)

# GDS AND VIEWS
# The views keep the lane's names, since the top places the same macro. Each corner is written in a session of its
# own.
$(ECO)/gds.inputs: FORCE $(ECO)/final.odb
	@$(STAMP) $@ flow/gds.py $(ECO)/final.odb
$(ECO)/final.gds: $(ECO)/gds.inputs
	@echo "dse_lane_eco: gds"
	@env LEVEL=dse_lane INPUT=$(ECO)/final.odb OUTPUT=$@ $(OPENROAD_PYTHON) flow/gds.py > $(ECO)/logs/gds.log 2>&1 \
	  || { tail -n 30 $(ECO)/logs/gds.log; exit 1; }
	@grep -h '^gds' $(ECO)/logs/gds.log || true

$(ECO)/abstract.inputs: FORCE $(ECO)/final.odb
	@$(STAMP) $@ flow/abstract.tcl flow/liberty.tcl $(ECO_SDC) $(ECO)/final.odb
$(ECO)/abstract/dse_lane.lef $(ECO)/abstract/dse_lane_ss.lib &: $(ECO)/abstract.inputs
	$(call eco_abstract,SS)
$(ECO)/abstract/dse_lane_ff.lib: $(ECO)/abstract.inputs
	$(call eco_abstract,FF)
$(ECO)/abstract/dse_lane_tt.lib: $(ECO)/abstract.inputs
	$(call eco_abstract,TT)

define eco_abstract
	@echo "dse_lane_eco: abstract $(1)"
	@mkdir -p $(ECO)/abstract $(ECO)/logs
	@env $(ECO_ENV) CORNER=$(1) INPUT=$(ECO)/final.odb OUTPUT=$(ECO)/abstract/dse_lane \
	  $(call OPENROAD,$(ECO_THREADS)) flow/abstract.tcl > $(ECO)/logs/abstract_$(1).log 2>&1 \
	  || { tail -n 30 $(ECO)/logs/abstract_$(1).log; exit 1; }
endef

# KEPT INSTANCES
# The share of the frozen lane's instances that keep master and place, and its test on altered copies.
eco-kept: $(ECO)/final.odb
	@env START=$(ECO_START) INPUT=$< $(OPENROAD_PYTHON) tests/flow/kept_instances.py 2>&1 | grep '^kept instances'

eco-kept-bad-inputs: $(ECO)/final.odb
	@echo "dse_lane_eco: kept-instance check on bad inputs"
	@env START=$(ECO_START) INPUT=$< WORK=$(ECO)/kept_bad_inputs $(OPENROAD_PYTHON) tests/flow/kept_bad_inputs.py 2>&1 \
	  | grep -E '^(pass|FAIL|  kept|kept bad)'

# ECO TOP
# The frozen top with the ECO lane's views and GDS in its four lane places. Its netlist is the top's, and its database
# a copy of the top's, so that sign-off compares it with the frozen top as a layout of its own.
TOP_ECO := $(BUILD)/dse_top_eco
TOP_ECO_VIEWS := $(ECO)/abstract/dse_lane $(BUILD)/dse_scan/abstract/dse_scan
TOP_ECO_GDS := $(ECO)/final.gds $(BUILD)/dse_scan/final.gds

$(TOP_ECO)/gds.inputs: FORCE $(ECO)/final.gds $(ECO_VIEWS) \
  | $(call eco_frozen,$(BUILD)/dse_top/repair.odb $(BUILD)/dse_scan/final.gds $(BUILD)/dse_scan/abstract/dse_scan.lef)
	@$(STAMP) $@ flow/gds.py $(BUILD)/dse_top/repair.odb $(TOP_ECO_GDS) $(foreach view,$(TOP_ECO_VIEWS),$(view).lef)
$(TOP_ECO)/final.gds: $(TOP_ECO)/gds.inputs
	@echo "dse_top_eco: gds"
	@mkdir -p $(TOP_ECO)/logs
	@cp $(BUILD)/dse_top/repair.odb $(TOP_ECO)/final.odb
	@env LEVEL=dse_top INPUT=$(TOP_ECO)/final.odb OUTPUT=$@ BLOCK_VIEWS="$(TOP_ECO_VIEWS)" \
	  BLOCK_GDS="$(TOP_ECO_GDS)" $(OPENROAD_PYTHON) flow/gds.py > $(TOP_ECO)/logs/gds.log 2>&1 \
	  || { tail -n 30 $(TOP_ECO)/logs/gds.log; exit 1; }
	@grep -h '^gds' $(TOP_ECO)/logs/gds.log || true

# SIGN-OFF
signoff-dse_lane_eco: $(ECO)/final.odb $(ECO)/final.gds $(ECO)/synth/synth.v
	signoff run signoff/dse_lane_eco.toml -j $(SIGNOFF_THREADS) -D build=$(BUILD) --out $(ECO)/signoff

signoff-dse_top_eco: $(TOP_ECO)/final.gds $(ECO_VIEWS)
	signoff run signoff/dse_top_eco.toml -j $(SIGNOFF_THREADS) -D build=$(BUILD) --out $(TOP_ECO)/signoff

# FLAT TIMING
# The flat run with the ECO lane's sign-off output in the four lane places, in a folder of its own.
flat-timing-eco:
	@$(MAKE) --no-print-directory flat-timing FLAT_LANE=$(ECO)/signoff FLAT=$(BUILD)/flat_eco

# FOUR-STATE SIMULATION
# The top's simulation after reset on the patched RTL, with the testbench that make eco-source patched, and its test
# on altered copies of the patched lane registers.
.PHONY: eco-xprop eco-xprop-bad-inputs
eco-xprop:
	@test -f $(ECO_SOURCE)/tests/xprop/run.sh || { echo "eco-xprop: no patched simulation in $(ECO_SOURCE) (make eco-source)"; exit 1; }
	@XPROP_OUT=$(abspath $(BUILD)/eco/xprop) bash $(ECO_SOURCE)/tests/xprop/run.sh

eco-xprop-bad-inputs:
	@test -f $(ECO_SOURCE)/tests/xprop/run.sh || { echo "eco-xprop: no patched simulation in $(ECO_SOURCE) (make eco-source)"; exit 1; }
	@bash tests/xprop/eco_bad_inputs.sh $(abspath $(ECO_SOURCE)) $(abspath $(BUILD)/eco/xprop_bad_inputs)
