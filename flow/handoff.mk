# HAND-OFF
# Each level's data for chip integration, written into $(HANDOFF)/NAME from its stage database, its GDS and the
# committed constraints: GDS, abstract LEF, Liberty at SS, TT and FF, netlists with and without supplies, SPEF for
# each corner and the constraints of each mode. Nothing upstream is built first, so a missing database or GDS fails.
# The ECO lane and the ECO top are handed off beside the others from their own folders. Setting ECO_LANE_DATABASE and
# ECO_TOP_DATABASE empty leaves them out.
HANDOFF := $(BUILD)/handoff
HANDOFF_STAGE ?= repair
HANDOFF_THREADS ?= $(THREADS)
ECO_LANE_DATABASE ?= $(BUILD)/dse_lane_eco/final.odb
ECO_LANE_GDS ?= $(dir $(ECO_LANE_DATABASE))final.gds
ECO_TOP_DATABASE ?= $(BUILD)/dse_top_eco/final.odb
ECO_TOP_GDS ?= $(dir $(ECO_TOP_DATABASE))final.gds
HANDOFF_UNITS :=

# handoff_rules,NAME,LEVEL,DATABASE,GDS,PARTITION VIEWS
define handoff_rules
HANDOFF_UNITS += $(1)
$(1)_HANDOFF_WORK := $(HANDOFF)/work/$(1)/$(2)
$(1)_HANDOFF_VIEWS := $(foreach view,$(5),$(view).lef $(view)_ss.lib $(view)_tt.lib $(view)_ff.lib)
$(1)_HANDOFF_ENV := THREADS=$(HANDOFF_THREADS) LEVEL=$(2) SETTINGS=flow/levels/$(2).tcl INPUT=$(3) BLOCK_VIEWS="$(5)"
$(1)_HANDOFF_FILES := $(addprefix $(HANDOFF)/$(1)/$(2),.gds .lef .v .pg.v _ss.lib _tt.lib _ff.lib _ss.spef _tt.spef \
  _ff.spef .func.sdc .shift.sdc)

.PHONY: handoff-$(1)
handoff-$(1): $$($(1)_HANDOFF_FILES)

$(HANDOFF)/$(1)/gds.inputs: FORCE
	@$$(STAMP) $$@ $(4)
$(HANDOFF)/$(1)/views.inputs: FORCE $$($(1)_HANDOFF_VIEWS)
	@$$(STAMP) $$@ flow/abstract.tcl flow/liberty.tcl flow/levels/$(2).tcl constraints/$(2).func.sdc $(3) \
	  $$($(1)_HANDOFF_VIEWS)
$(HANDOFF)/$(1)/data.inputs: FORCE $$($(1)_HANDOFF_VIEWS)
	@$$(STAMP) $$@ flow/handoff/data.tcl flow/liberty.tcl $(3) $$($(1)_HANDOFF_VIEWS)
$(HANDOFF)/$(1)/constraints.inputs: FORCE $$($(1)_HANDOFF_VIEWS)
	@$$(STAMP) $$@ flow/handoff/constraints.tcl flow/liberty.tcl constraints/$(2).func.sdc \
	  constraints/$(2).shift.sdc $(3) $$($(1)_HANDOFF_VIEWS)

$(HANDOFF)/$(1)/$(2).gds: $(HANDOFF)/$(1)/gds.inputs
	@echo "$(1): handoff gds"
	@cp $(4) $$@

# One corner a session, as for the partitions' views
$(HANDOFF)/$(1)/$(2).lef $(HANDOFF)/$(1)/$(2)_ss.lib &: $(HANDOFF)/$(1)/views.inputs
	$$(call handoff_abstract,$(1),$(2),SS,ss)
	@cp $$($(1)_HANDOFF_WORK).lef $(HANDOFF)/$(1)/$(2).lef
$(HANDOFF)/$(1)/$(2)_tt.lib: $(HANDOFF)/$(1)/views.inputs
	$$(call handoff_abstract,$(1),$(2),TT,tt)
$(HANDOFF)/$(1)/$(2)_ff.lib: $(HANDOFF)/$(1)/views.inputs
	$$(call handoff_abstract,$(1),$(2),FF,ff)

$(HANDOFF)/$(1)/$(2).v $(HANDOFF)/$(1)/$(2).pg.v $$($(1)_HANDOFF_WORK).spef &: $(HANDOFF)/$(1)/data.inputs
	@echo "$(1): handoff netlists and parasitics"
	@mkdir -p $(HANDOFF)/work/$(1) $(HANDOFF)/logs
	@env $$($(1)_HANDOFF_ENV) CORNER=SS OUTPUT=$$($(1)_HANDOFF_WORK) $$(call OPENROAD,$(HANDOFF_THREADS)) \
	  flow/handoff/data.tcl > $(HANDOFF)/logs/$(1)_data.log 2>&1 || { tail -n 30 $(HANDOFF)/logs/$(1)_data.log; exit 1; }
	@grep -h '^handoff' $(HANDOFF)/logs/$(1)_data.log
	@cp $$($(1)_HANDOFF_WORK).v $$($(1)_HANDOFF_WORK).pg.v $(HANDOFF)/$(1)/

# The kit has one set of extraction rules, so every corner's SPEF is the same extraction.
$(foreach corner,ss tt ff,$(HANDOFF)/$(1)/$(2)_$(corner).spef): $$($(1)_HANDOFF_WORK).spef
	@cp $$< $$@

$(HANDOFF)/$(1)/$(2).%.sdc: $(HANDOFF)/$(1)/constraints.inputs $$($(1)_HANDOFF_WORK).spef
	@echo "$(1): handoff constraints $$*"
	@env $$($(1)_HANDOFF_ENV) SDC=constraints/$(2).$$*.sdc SPEF=$$($(1)_HANDOFF_WORK).spef OUTPUT=$$@ \
	  $$(call OPENROAD,$(HANDOFF_THREADS)) flow/handoff/constraints.tcl > $(HANDOFF)/logs/$(1)_$$*_sdc.log 2>&1 \
	  || { tail -n 30 $(HANDOFF)/logs/$(1)_$$*_sdc.log; exit 1; }
endef

# handoff_abstract,NAME,LEVEL,CORNER,corner
define handoff_abstract
	@echo "$(1): handoff abstract $(3)"
	@mkdir -p $(HANDOFF)/work/$(1) $(HANDOFF)/logs
	@env $($(1)_HANDOFF_ENV) SDC=constraints/$(2).func.sdc CORNER=$(3) OUTPUT=$($(1)_HANDOFF_WORK) \
	  $(call OPENROAD,$(HANDOFF_THREADS)) flow/abstract.tcl > $(HANDOFF)/logs/$(1)_abstract_$(3).log 2>&1 \
	  || { tail -n 30 $(HANDOFF)/logs/$(1)_abstract_$(3).log; exit 1; }
	@cp $($(1)_HANDOFF_WORK)_$(4).lib $(HANDOFF)/$(1)/$(2)_$(4).lib
endef

# LEVELS
$(eval $(call handoff_rules,dse_lane,dse_lane,$(BUILD)/dse_lane/$(HANDOFF_STAGE).odb,$(BUILD)/dse_lane/final.gds,))
$(eval $(call handoff_rules,dse_scan,dse_scan,$(BUILD)/dse_scan/$(HANDOFF_STAGE).odb,$(BUILD)/dse_scan/final.gds,))
$(eval $(call handoff_rules,dse_top,dse_top,$(BUILD)/dse_top/$(HANDOFF_STAGE).odb,$(BUILD)/dse_top/final.gds,\
  $(HANDOFF)/dse_lane/dse_lane $(HANDOFF)/dse_scan/dse_scan))
ifneq ($(ECO_LANE_DATABASE),)
$(eval $(call handoff_rules,dse_lane_eco,dse_lane,$(ECO_LANE_DATABASE),$(ECO_LANE_GDS),))
endif
ifneq ($(ECO_TOP_DATABASE),)
$(eval $(call handoff_rules,dse_top_eco,dse_top,$(ECO_TOP_DATABASE),$(ECO_TOP_GDS),\
  $(HANDOFF)/$(if $(ECO_LANE_DATABASE),dse_lane_eco,dse_lane)/dse_lane $(HANDOFF)/dse_scan/dse_scan))
endif

# MANIFEST
.PHONY: handoff
handoff: $(foreach unit,$(HANDOFF_UNITS),$($(unit)_HANDOFF_FILES))
	@cd $(HANDOFF) && sha256sum $(foreach unit,$(HANDOFF_UNITS),$(patsubst $(HANDOFF)/%,%,$($(unit)_HANDOFF_FILES))) \
	  > SHA256SUMS
	@echo "handoff: $(words $^) files for $(strip $(HANDOFF_UNITS)) in $(HANDOFF)"
