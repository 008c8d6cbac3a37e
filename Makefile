SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
MAKEFLAGS += --no-builtin-rules

PARTITIONS := dse_lane dse_scan
LEVELS := $(PARTITIONS) dse_top
BUILD := build
THREADS := 8
SIGNOFF_THREADS := 4

export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export FLOW_DIR := $(CURDIR)/flow
export THREADS

OPENROAD = openroad -no_init -no_splash -threads $(1) -exit
OPENROAD_PYTHON := openroad -python -no_splash -exit
STAMP := python3 flow/stamp.py
CONSTRAINT_CHECK ?= flow/synth/check_constraints.tcl
BLOCK_VIEWS := $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/abstract/$(level))
BLOCK_GDS := $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/final.gds)
# Levels whose post-route repair is followed by a fresh detailed route when it leaves markers, and by setup repair
# through threshold voltage swaps (flow/reroute.tcl), with a buffer halfway along each routed net that leaves a data
# pin over the slew limit (flow/split_long_nets.tcl). Their post-route repair writes postroute.odb and keeps its
# marker report as postroute_drc.rpt, and the closing steps are a stage of their own that reads both and writes
# repair.odb.
REROUTE_LEVELS := dse_top
repair_output = $(if $(filter $(1),$(REROUTE_LEVELS)),postroute,repair)
define closing_stamp
$(BUILD)/$(1)/repair.inputs: FORCE $(BUILD)/$(1)/postroute.odb
	@$$(STAMP) $$@ flow/reroute.tcl flow/vt_swap.tcl flow/split_long_nets.tcl flow/extract.tcl flow/route_retry.tcl \
	  flow/reports.tcl flow/liberty.tcl flow/levels/$(1).tcl@PLACEMENT 'flow/levels/$(1).tcl@DETAILED ROUTE' \
	  $$(SDC_$(1)) $$($(1)_VIEW_FILES) $(BUILD)/$(1)/postroute.odb $(BUILD)/$(1)/postroute.spef \
	  $(BUILD)/$(1)/postroute_drc.rpt
endef
define closing_rule
$(BUILD)/$(1)/repair.odb: $(BUILD)/$(1)/repair.inputs
	@mkdir -p $(BUILD)/$(1)/reports
	@cp $(BUILD)/$(1)/postroute_drc.rpt $(BUILD)/$(1)/reports/repair_drc.rpt
	$$(call openroad,$(1),reroute,reroute.tcl,postroute,repair)
endef

.PHONY: all place pictures ci-flow check FORCE
all: place

FORCE:

# SYNTHESIS
$(BUILD)/%/synth/synth.v: FORCE
	@$(MAKE) -s --no-print-directory -f flow/synth/synth.mk LEVEL=$* OUT=$(BUILD)/$*/synth

# STAGES
# Each stage reads the previous database and writes its own. A stage runs again when the
# digest of its inputs changes: scripts, its section of the level's settings and the data.
define level_rules
NETLIST_$(1) ?= $(BUILD)/$(1)/synth/synth.v
SDC_$(1) ?= constraints/$(1).func.sdc
$(1)_VIEWS := $(if $(filter dse_top,$(1)),$(BLOCK_VIEWS))
$(1)_VIEW_FILES := $$(foreach view,$$($(1)_VIEWS),$$(view).lef $$(view)_ss.lib $$(view)_ff.lib $$(view)_ss.clock $$(view)_ff.clock)
$(1)_GDS_FILES := $(if $(filter dse_top,$(1)),$(BLOCK_GDS))
$(1)_THREADS ?= $(THREADS)
$(1)_ENV := THREADS=$$($(1)_THREADS) LEVEL=$(1) SETTINGS=flow/levels/$(1).tcl NETLIST=$$(NETLIST_$(1)) SDC=$$(SDC_$(1)) \
  CONSTRAINT_CHECK=$$(CONSTRAINT_CHECK) REPORTS=$(BUILD)/$(1)/reports BLOCK_VIEWS="$$($(1)_VIEWS)"

.PHONY: synth-$(1) place-$(1) check-$(1) picture-$(1)
synth-$(1): $(BUILD)/$(1)/synth/synth.v
place-$(1): $(BUILD)/$(1)/place.odb

$(BUILD)/$(1)/floorplan.inputs: FORCE $$(NETLIST_$(1)) $$($(1)_VIEW_FILES)
	@$$(STAMP) $$@ flow/floorplan.tcl flow/liberty.tcl flow/levels/$(1).tcl@FLOORPLAN \
	  $$(NETLIST_$(1)) $$(SDC_$(1)) $$(CONSTRAINT_CHECK) $$($(1)_VIEW_FILES)
$(BUILD)/$(1)/scan.inputs: FORCE $(BUILD)/$(1)/floorplan.odb
	@$$(STAMP) $$@ flow/scan_swap.py flow/netlist.py flow/settings.py flow/levels/$(1).tcl@SCAN $(BUILD)/$(1)/floorplan.odb
$(BUILD)/$(1)/macros.inputs: FORCE $(BUILD)/$(1)/scan.odb
	@$$(STAMP) $$@ flow/macros.py flow/check_macros.py flow/settings.py flow/levels/$(1).tcl@MACROS $(BUILD)/$(1)/scan.odb
$(BUILD)/$(1)/pins.inputs: FORCE $(BUILD)/$(1)/macros.odb
	@$$(STAMP) $$@ flow/pins.py $$(wildcard flow/levels/$(1).pins.py) flow/settings.py flow/levels/$(1).tcl@PINS \
	  $(BUILD)/$(1)/macros.odb
$(BUILD)/$(1)/power.inputs: FORCE $(BUILD)/$(1)/pins.odb
	@$$(STAMP) $$@ flow/power.tcl flow/levels/$(1).tcl@POWER flow/levels/$(1).tcl@MACROS $(BUILD)/$(1)/pins.odb
$(BUILD)/$(1)/place.inputs: FORCE $(BUILD)/$(1)/power.odb
	@$$(STAMP) $$@ flow/place.tcl $$(wildcard flow/levels/$(1).place.tcl) flow/scan_stitch.tcl flow/port_buffers.tcl flow/liberty.tcl flow/check_macros.py \
	  flow/levels/$(1).tcl@SCAN flow/levels/$(1).tcl@PLACEMENT \
	  $$(SDC_$(1)) $$(CONSTRAINT_CHECK) $$($(1)_VIEW_FILES) $(BUILD)/$(1)/power.odb

$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.inputs
	$$(call openroad,$(1),floorplan,floorplan.tcl,)
$(BUILD)/$(1)/scan.odb: $(BUILD)/$(1)/scan.inputs
	$$(call openroad_python,$(1),scan,scan_swap.py,floorplan)
$(BUILD)/$(1)/macros.odb: $(BUILD)/$(1)/macros.inputs
	$$(call openroad_python,$(1),macros,macros.py,scan)
	$$(call check_macros,$(1),macros)
$(BUILD)/$(1)/pins.odb: $(BUILD)/$(1)/pins.inputs
	$$(call openroad_python,$(1),pins,pins.py,macros)
	$$(if $$(wildcard flow/levels/$(1).pins.py),$$(call level_pins,$(1)))
$(BUILD)/$(1)/power.odb: $(BUILD)/$(1)/power.inputs
	$$(call openroad,$(1),power,power.tcl,pins)
$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/place.inputs
	$$(call openroad,$(1),place,place.tcl,power)
	$$(call check_macros,$(1),place)

$(BUILD)/$(1)/cts.inputs: FORCE $(BUILD)/$(1)/place.odb
	@$$(STAMP) $$@ flow/cts.tcl $$(wildcard flow/levels/$(1).cts.tcl) flow/reports.tcl flow/liberty.tcl flow/levels/$(1).tcl@PLACEMENT \
	  'flow/levels/$(1).tcl@CLOCK TREE' $$(SDC_$(1)) $$($(1)_VIEW_FILES) $(BUILD)/$(1)/place.odb
$(BUILD)/$(1)/grt.inputs: FORCE $(BUILD)/$(1)/cts.odb
	@$$(STAMP) $$@ flow/grt.tcl $$(wildcard flow/levels/$(1).grt.tcl) $$(wildcard flow/levels/$(1).cts.tcl) flow/reports.tcl flow/liberty.tcl flow/levels/$(1).tcl@PLACEMENT \
	  'flow/levels/$(1).tcl@CLOCK TREE' 'flow/levels/$(1).tcl@GLOBAL ROUTE' $$(SDC_$(1)) $$($(1)_VIEW_FILES) \
	  $(BUILD)/$(1)/cts.odb
$(BUILD)/$(1)/final.inputs: FORCE $(BUILD)/$(1)/grt.odb
	@$$(STAMP) $$@ flow/route.tcl $$(wildcard flow/levels/$(1).route.tcl) flow/reports.tcl flow/liberty.tcl flow/levels/$(1).tcl@PLACEMENT \
	  'flow/levels/$(1).tcl@DETAILED ROUTE' $$(SDC_$(1)) $$($(1)_VIEW_FILES) $(BUILD)/$(1)/grt.odb
$(BUILD)/$(1)/$(call repair_output,$(1)).inputs: FORCE $(BUILD)/$(1)/final.odb
	@$$(STAMP) $$@ flow/repair.tcl flow/extract.tcl flow/route_retry.tcl flow/closing_fixes.tcl flow/port_buffers.tcl flow/reports.tcl flow/liberty.tcl flow/levels/$(1).tcl@PLACEMENT \
	  'flow/levels/$(1).tcl@DETAILED ROUTE' $$(SDC_$(1)) $$($(1)_VIEW_FILES) $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.spef
$(if $(filter $(1),$(REROUTE_LEVELS)),$(call closing_stamp,$(1)))
$(BUILD)/$(1)/gds.inputs: FORCE $(BUILD)/$(1)/repair.odb $$($(1)_GDS_FILES)
	@$$(STAMP) $$@ flow/gds.py $(BUILD)/$(1)/repair.odb $$($(1)_VIEW_FILES) $$($(1)_GDS_FILES)

$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/cts.inputs
	$$(call openroad,$(1),cts,cts.tcl,place)
$(BUILD)/$(1)/grt.odb: $(BUILD)/$(1)/grt.inputs
	$$(call openroad,$(1),grt,grt.tcl,cts)
$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/final.inputs
	$$(call openroad,$(1),final,route.tcl,grt)
$(BUILD)/$(1)/$(call repair_output,$(1)).odb: $(BUILD)/$(1)/$(call repair_output,$(1)).inputs
	$$(call openroad,$(1),repair,repair.tcl,final,$(call repair_output,$(1)))
	$(if $(filter $(1),$(REROUTE_LEVELS)),@cp $(BUILD)/$(1)/reports/repair_drc.rpt $(BUILD)/$(1)/postroute_drc.rpt)
$(if $(filter $(1),$(REROUTE_LEVELS)),$(call closing_rule,$(1)))
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/gds.inputs
	@echo "$(1): gds"
	@env LEVEL=$(1) INPUT=$(BUILD)/$(1)/repair.odb OUTPUT=$(BUILD)/$(1)/final.gds \
	  BLOCK_VIEWS="$$($(1)_VIEWS)" BLOCK_GDS="$$($(1)_GDS_FILES)" \
	  $$(OPENROAD_PYTHON) flow/gds.py > $(BUILD)/$(1)/logs/gds.log 2>&1 || { tail -n 30 $(BUILD)/$(1)/logs/gds.log; exit 1; }
	@grep -h '^gds' $(BUILD)/$(1)/logs/gds.log || true

.PHONY: cts-$(1) grt-$(1) route-$(1) repair-$(1) gds-$(1) signoff-$(1)
cts-$(1): $(BUILD)/$(1)/cts.odb
grt-$(1): $(BUILD)/$(1)/grt.odb
route-$(1): $(BUILD)/$(1)/final.odb
repair-$(1): $(BUILD)/$(1)/repair.odb
gds-$(1): $(BUILD)/$(1)/final.gds

signoff-$(1): $(BUILD)/$(1)/repair.odb $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/synth/synth.v $$($(1)_VIEW_FILES)
	signoff run signoff/$(1).toml -j $(SIGNOFF_THREADS) -D build=$(BUILD) --out $(BUILD)/$(1)/signoff

check-$(1): $(BUILD)/$(1)/place.odb
	@env SETTINGS=flow/levels/$(1).tcl LEVEL=$(1) INPUT=$$< $$(OPENROAD_PYTHON) tests/flow/check_targets.py 2>&1 \
	  | grep -v -E '^(swig/python detected|\[WARNING ORD-0039\])' 

picture-$(1): runs/$(1)-placement.png
runs/$(1)-placement.png: $(BUILD)/$(1)/place.odb flow/picture.py
	@echo "$(1): picture"
	@env INPUT=$$< OUTPUT=$$@ $$(OPENROAD_PYTHON) flow/picture.py > $(BUILD)/$(1)/logs/picture.log 2>&1

.PHONY: picture-$(1)-route
picture-$(1)-route: runs/$(1)-route.png
runs/$(1)-route.png: $(BUILD)/$(1)/repair.odb flow/picture.py
	@echo "$(1): picture of the routed block"
	@env INPUT=$$< OUTPUT=$$@ $$(OPENROAD_PYTHON) flow/picture.py > $(BUILD)/$(1)/logs/picture_route.log 2>&1
endef

# openroad,LEVEL,STAGE,SCRIPT,PREVIOUS[,OUTPUT]: the stage writes STAGE.odb and logs/STAGE.log, or OUTPUT.odb when given
define openroad
	@echo "$(1): $(2)"
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@env $($(1)_ENV) INPUT=$(BUILD)/$(1)/$(4).odb OUTPUT=$(BUILD)/$(1)/$(or $(5),$(2)).odb \
	  $(call OPENROAD,$($(1)_THREADS)) flow/$(3) > $(BUILD)/$(1)/logs/$(2).log 2>&1 || { tail -n 30 $(BUILD)/$(1)/logs/$(2).log; exit 1; }
	@test -f $(BUILD)/$(1)/$(or $(5),$(2)).odb
	@grep -h -E '^(Design area|cells |(ss|ff) +(setup|hold)|scan stitch|top outline|overflow|drc |reroute|threshold voltage:)' $(BUILD)/$(1)/logs/$(2).log | uniq || true
endef

# A level's own pin step, flow/levels/LEVEL.pins.py, runs on the pins stage's database in place.
define level_pins
	@env $($(1)_ENV) INPUT=$(BUILD)/$(1)/pins.odb OUTPUT=$(BUILD)/$(1)/pins.odb \
	  $(OPENROAD_PYTHON) flow/levels/$(1).pins.py > $(BUILD)/$(1)/logs/pins_level.log 2>&1 \
	  || { tail -n 30 $(BUILD)/$(1)/logs/pins_level.log; exit 1; }
	@grep -h -E '^top pins' $(BUILD)/$(1)/logs/pins_level.log || true
endef

define openroad_python
	@echo "$(1): $(2)"
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@env $($(1)_ENV) INPUT=$(BUILD)/$(1)/$(4).odb OUTPUT=$(BUILD)/$(1)/$(2).odb \
	  $(OPENROAD_PYTHON) flow/$(3) > $(BUILD)/$(1)/logs/$(2).log 2>&1 || { tail -n 30 $(BUILD)/$(1)/logs/$(2).log; exit 1; }
	@test -f $(BUILD)/$(1)/$(2).odb
	@grep -h -E '^(scan swap: [0-9]|pin placement)' $(BUILD)/$(1)/logs/$(2).log || true
endef

# check_macros,LEVEL,STAGE
define check_macros
	@env $($(1)_ENV) INPUT=$(BUILD)/$(1)/$(2).odb $(OPENROAD_PYTHON) flow/check_macros.py 2>&1 | grep '^macro check' \
	  | tee $(BUILD)/$(1)/reports/$(2)_macros.rpt
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# PARTITION VIEWS
# Each corner is written in a session of its own, so that the fast view keeps its own delays. The views come from the
# routed partition, whose clock latency is what the top balances against. VIEW_STAGE=place gives views of the placed
# partition with an ideal clock, for a top that starts before its partitions are routed.
VIEW_STAGE ?= repair
define view_rules
$(BUILD)/$(1)/abstract.inputs: FORCE $(BUILD)/$(1)/$(VIEW_STAGE).odb
	@$$(STAMP) $$@ flow/abstract.tcl flow/liberty.tcl $$(SDC_$(1)) $(BUILD)/$(1)/$(VIEW_STAGE).odb
$(BUILD)/$(1)/abstract/$(1).lef $(BUILD)/$(1)/abstract/$(1)_ss.lib $(BUILD)/$(1)/abstract/$(1)_ss.clock &: \
  $(BUILD)/$(1)/abstract.inputs
	$$(call abstract,$(1),SS)
$(BUILD)/$(1)/abstract/$(1)_ff.lib $(BUILD)/$(1)/abstract/$(1)_ff.clock &: $(BUILD)/$(1)/abstract.inputs
	$$(call abstract,$(1),FF)
$(BUILD)/$(1)/abstract/$(1)_tt.lib $(BUILD)/$(1)/abstract/$(1)_tt.clock &: $(BUILD)/$(1)/abstract.inputs
	$$(call abstract,$(1),TT)
endef

define abstract
	@echo "$(1): abstract $(2)"
	@mkdir -p $(BUILD)/$(1)/abstract $(BUILD)/$(1)/logs
	@env $($(1)_ENV) CORNER=$(2) INPUT=$(BUILD)/$(1)/$(VIEW_STAGE).odb OUTPUT=$(BUILD)/$(1)/abstract/$(1) \
	  $(call OPENROAD,$($(1)_THREADS)) flow/abstract.tcl > $(BUILD)/$(1)/logs/abstract_$(2).log 2>&1 || { tail -n 30 $(BUILD)/$(1)/logs/abstract_$(2).log; exit 1; }
endef

$(foreach level,$(PARTITIONS),$(eval $(call view_rules,$(level))))

# GROUPS
.PHONY: cts route gds views
place: $(foreach level,$(LEVELS),place-$(level))
cts: $(foreach level,$(PARTITIONS),cts-$(level))
route: $(foreach level,$(PARTITIONS),route-$(level))
gds: $(foreach level,$(PARTITIONS),gds-$(level))
views: $(foreach view,$(BLOCK_VIEWS),$(view).lef $(view)_ss.lib $(view)_tt.lib $(view)_ff.lib)
check: $(foreach level,$(LEVELS),check-$(level))
pictures: $(foreach level,$(LEVELS),picture-$(level))

# BUMP ARRAY
# The top's power.sources, written from its grid and committed with the configuration.
.PHONY: bumps
bumps: $(BUILD)/dse_top/power.odb
	@env INPUT=$< OUTPUT=signoff/dse_top.bumps.toml $(OPENROAD_PYTHON) flow/bumps.py 2>&1 | grep '^bumps'

# OWN CHECKS
# The scan shift simulation flushes every chain of a level's database (SCAN_STAGE), the partitions' own netlists
# included at the top. The four-state simulation runs the top's RTL after reset under Icarus.
SCAN_STAGE ?= place
.PHONY: scan-flush xprop
scan-flush: $(foreach level,$(LEVELS),$(BUILD)/$(level)/$(SCAN_STAGE).odb)
	python3 tests/scan/flush.py $(LEVELS) --out $(BUILD)/scansim \
	  $(foreach level,$(LEVELS),--database $(level)=$(BUILD)/$(level)/$(SCAN_STAGE).odb)

xprop:
	XPROP_OUT=$(BUILD)/xprop bash tests/xprop/run.sh

# Every reset synchronizer output that reaches a clocked element together with other logic, from the top's RTL, with
# the allowances of tests/reset/allowed.txt.
.PHONY: reset-check
reset-check:
	python3 tests/reset/check_resets.py design.json --root . --build $(BUILD)/reset

# The proofs that the mutants which survive the top's bench change no port (tests/formal), 12 to 18 minutes.
.PHONY: formal
formal:
	FORMAL_OUT=$(abspath $(BUILD)/formal) bash tests/formal/run.sh

# FLAT TIMING
# The whole subsystem from the levels' signoff outputs, one sta session for each mode and corner in turn. The top's
# port budgets count from the top's own registers, with the reference pin of the top's own run (its timing folder).
# ALLOW_MISSING_SPEF=1 lets a level without parasitics through while the levels are unrouted, still as a failure.
FLAT := $(BUILD)/flat
FLAT_TOP ?= $(BUILD)/dse_top/signoff
FLAT_LANE ?= $(BUILD)/dse_lane/signoff
FLAT_SCAN ?= $(BUILD)/dse_scan/signoff
FLAT_RUNS ?= func-SS func-FF shift-SS shift-FF
FLAT_THREADS ?= 2
ALLOW_MISSING_SPEF ?= 0

.PHONY: flat-timing
flat-timing:
	@mkdir -p $(FLAT)
	@status=0; \
	for run in $(FLAT_RUNS); do \
	  env MODE=$${run%-*} CORNER=$${run#*-} OUT=$(FLAT)/$$run TOP=$(FLAT_TOP) LANE=$(FLAT_LANE) SCAN=$(FLAT_SCAN) \
	    THREADS=$(FLAT_THREADS) ALLOW_MISSING_SPEF=$(ALLOW_MISSING_SPEF) \
	    sta -no_init -no_splash -exit tests/flow/flat_timing.tcl > $(FLAT)/$$run.log 2>&1 || status=1; \
	  grep -v ': read .* on ' $(FLAT)/$$run.log || true; \
	  grep -q '^flat .*: PASS' $(FLAT)/$$run.log || status=1; \
	done; \
	exit $$status

# CONTINUOUS INTEGRATION
# The level runs of signoff with mutants, the ECO levels' bench on the patched copy, the lane's flow through placement
# with its own target checks and their test on bad inputs, the early sign-off of every level, the four-state simulation
# and the reset crossing check. Independent parts run side by side (CI_JOBS). The level runs are the longest, so they
# come first, the top's leading.
CI := $(BUILD)/ci
CI_JOBS ?= 5
SIGNOFF_JOBS ?= 2
LEVEL_CHECKS ?= lock,design,bench,mutants,coverage
ECO_LEVELS := dse_lane_eco dse_top_eco
$(foreach level,$(LEVELS),$(eval LEVEL_CHECKS_$(level) = $$(LEVEL_CHECKS)))
$(foreach level,$(ECO_LEVELS),$(eval LEVEL_CHECKS_$(level) := lock,design,bench))
$(foreach level,$(ECO_LEVELS),$(eval LEVEL_NEEDS_$(level) := ci-eco-source))
LEVEL_JOBS ?= 4
SIGNOFF_RUN = signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) -D build=$(BUILD)
# The top is judged on its netlist with the placed partitions' views, since routing the partitions and placing the
# top would take CI past 20 minutes.
EARLY_dse_lane := $(BUILD)/dse_lane/place.odb
EARLY_dse_scan ?= $(BUILD)/dse_scan/place.odb
EARLY_dse_top ?= $(BUILD)/dse_top/synth/synth.v
EARLY_VIEWS_dse_top := $(foreach view,$(BLOCK_VIEWS),$(view).lef $(view)_ss.lib $(view)_tt.lib $(view)_ff.lib)

.PHONY: ci ci-parts ci-levels ci-early ci-bad-inputs
CI_PARTS = ci-level-dse_top ci-level-dse_lane ci-level-dse_scan $(foreach level,$(ECO_LEVELS),ci-level-$(level)) \
  check-dse_lane ci-bad-inputs $(foreach level,$(LEVELS),ci-early-$(level)) ci-xprop ci-reset stamp-order \
  ci-formal-sources

ci:
	@mkdir -p $(CI)
	@$(MAKE) --no-print-directory -j $(CI_JOBS) ci-parts VIEW_STAGE=place
	@echo "ci: $(words $(CI_PARTS)) passed, 0 failed"

ci-parts: $(CI_PARTS)

define ci_rules
.PHONY: ci-level-$(1) ci-early-$(1)
ci-level-$(1): $$(LEVEL_NEEDS_$(1))
	@echo "$(1): signoff $$(LEVEL_CHECKS_$(1))"
	@mkdir -p $(CI)
	@signoff run signoff/$(1).toml -j $(LEVEL_JOBS) -D build=$(BUILD) --only $$(LEVEL_CHECKS_$(1)) --out $(CI)/$(1) \
	  > $(CI)/$(1).log 2>&1 \
	  || { grep -E '^(PASS|FAIL|ERROR|SIGNOFF| +fail)' $(CI)/$(1).log; exit 1; }
	@grep -E '^(PASS|FAIL|SIGNOFF)' $(CI)/$(1).log

ci-early-$(1): $$(EARLY_$(1)) $$(EARLY_VIEWS_$(1))
	@echo "$(1): signoff early on $$<"
	@mkdir -p $(CI)
	@$$(call SIGNOFF_RUN,$(1)) --early $$< --out $(CI)/$(1).early > $(CI)/$(1).early.log 2>&1 \
	  || { grep -E '^(PASS|FAIL|ERROR|SIGNOFF| +fail)' $(CI)/$(1).early.log; exit 1; }
	@grep -E '^(PASS|FAIL|SIGNOFF)' $(CI)/$(1).early.log
endef

$(foreach level,$(LEVELS) $(ECO_LEVELS),$(eval $(call ci_rules,$(level))))
ci-levels: $(foreach level,$(LEVELS) $(ECO_LEVELS),ci-level-$(level))
ci-early: $(foreach level,$(LEVELS),ci-early-$(level))

.PHONY: ci-eco-source
ci-eco-source:
	@echo "eco: patched sources"
	@mkdir -p $(CI)
	@$(MAKE) --no-print-directory eco-source > $(CI)/eco-source.log 2>&1 || { tail -n 20 $(CI)/eco-source.log; exit 1; }

ci-flow: check-dse_lane ci-bad-inputs

.PHONY: ci-xprop ci-reset
ci-reset:
	@echo "dse_top: reset crossings"
	@mkdir -p $(CI)
	@python3 tests/reset/check_resets.py design.json --root . --build $(CI)/reset > $(CI)/reset.log 2>&1 \
	  || { tail -n 20 $(CI)/reset.log; exit 1; }
	@tail -n 1 $(CI)/reset.log

ci-xprop:
	@echo "dse_top: four-state simulation"
	@mkdir -p $(CI)
	@XPROP_OUT=$(CI)/xprop bash tests/xprop/run.sh > $(CI)/xprop.log 2>&1 || { tail -n 20 $(CI)/xprop.log; exit 1; }
	@grep '^XPROP' $(CI)/xprop.log | tail -n 2

# The formal proofs' derived sources (tests/formal/run.sh with FORMAL_SOURCES_ONLY=1): each line edit still matches
# the RTL. Then the same on a copy of the RTL with a line added to the table builder, which it must fail.
FORMAL_BAD := $(CI)/formal_bad
.PHONY: ci-formal-sources
ci-formal-sources:
	@echo "formal: derived sources"
	@mkdir -p $(CI)
	@FORMAL_SOURCES_ONLY=1 FORMAL_OUT=$(CI)/formal_sources bash tests/formal/run.sh > $(CI)/formal_sources.log 2>&1 \
	  || { tail -n 20 $(CI)/formal_sources.log; exit 1; }
	@tail -n 1 $(CI)/formal_sources.log
	@rm -rf $(FORMAL_BAD) && mkdir -p $(FORMAL_BAD)/tests
	@cp -R rtl $(FORMAL_BAD)/ && cp -R tests/formal $(FORMAL_BAD)/tests/
	@sed -i '1i // added line' $(FORMAL_BAD)/rtl/lane/dse_table_builder.sv
	@status=0; FORMAL_SOURCES_ONLY=1 FORMAL_OUT=$(FORMAL_BAD)/out bash $(FORMAL_BAD)/tests/formal/run.sh \
	  > $(FORMAL_BAD).log 2>&1 || status=$$?; \
	if test $$status = 1 && grep -q 'FORMAL FAIL: could not derive .*dse_table_builder.sv' $(FORMAL_BAD).log; then \
	  echo "formal: bad input (a line added to the table builder) fails as it must"; \
	else cat $(FORMAL_BAD).log; echo "formal: bad input not failed (status $$status)"; exit 1; fi

ci-bad-inputs: $(BUILD)/dse_lane/place.odb
	@echo "dse_lane: target checks on bad inputs"
	@env SETTINGS=flow/levels/dse_lane.tcl LEVEL=dse_lane INPUT=$< WORK=$(BUILD)/dse_lane/bad_inputs \
	  $(OPENROAD_PYTHON) tests/flow/bad_inputs.py 2>&1 | grep -E '^(pass|FAIL|bad_inputs)' 
	@echo "measure: level checks on bad inputs"
	@mkdir -p $(CI)
	@WORK=$(CI)/bad_levels python3 tests/flow/bad_levels.py > $(CI)/bad_levels.log 2>&1 || { cat $(CI)/bad_levels.log; exit 1; }
	@tail -n 1 $(CI)/bad_levels.log

# STAMP ORDER
# No stamp reads a build file that make has not ordered before it (tests/flow/stamp_order.py): in make signoff's one
# make of every database, and in make eco with the ECO top, each on an empty build folder. Then the same check on a
# copy of the makefiles whose ECO stamps have no frozen prerequisites, which it must fail.
STAMP_ORDER_BAD := $(BUILD)/stamp_order_bad
.PHONY: stamp-order
stamp-order:
	@python3 tests/flow/stamp_order.py --set ECO_FROZEN=make signoff-inputs
	@python3 tests/flow/stamp_order.py eco '{build}/dse_top_eco/final.gds'
	@rm -rf $(STAMP_ORDER_BAD) && mkdir -p $(STAMP_ORDER_BAD)
	@cp -R Makefile flow designs constraints $(STAMP_ORDER_BAD)/
	@sed -i 's/^eco_frozen = .*/eco_frozen =/' $(STAMP_ORDER_BAD)/flow/eco.mk
	@grep -q '^eco_frozen =$$' $(STAMP_ORDER_BAD)/flow/eco.mk || { echo "stamp order: bad input not made"; exit 1; }
	@status=0; python3 tests/flow/stamp_order.py --directory $(STAMP_ORDER_BAD) --set ECO_FROZEN=make signoff-inputs \
	  > $(STAMP_ORDER_BAD).log 2>&1 || status=$$?; \
	if test $$status = 1 && grep -q 'dse_lane_eco/cones.inputs reads .*/dse_lane/repair.odb' $(STAMP_ORDER_BAD).log \
	  && grep -q 'dse_top_eco/gds.inputs reads .*/dse_top/repair.odb' $(STAMP_ORDER_BAD).log; then \
	  echo "stamp order: bad input (ECO stamps without frozen prerequisites) fails as it must"; \
	else cat $(STAMP_ORDER_BAD).log; echo "stamp order: bad input not failed (status $$status)"; exit 1; fi

# LEVEL TARGETS
# The targets that sign-off does not judge, on the partitions' final databases and every level's sign-off report.
# TOP_DATABASE may name an earlier stage of the top while it is not routed. Nothing is built first. The script is
# first run on stand-in reports that it must fail, and measures nothing if it does not.
TOP_DATABASE ?= $(BUILD)/dse_top/repair.odb

.PHONY: measure
measure:
	@mkdir -p $(BUILD)/measure
	@WORK=$(BUILD)/measure/bad_inputs python3 tests/flow/bad_levels.py > $(BUILD)/measure/bad_inputs.log 2>&1 \
	  || { cat $(BUILD)/measure/bad_inputs.log; exit 1; }
	@tail -n 1 $(BUILD)/measure/bad_inputs.log
	@env BUILD=$(BUILD) TOP_DATABASE=$(TOP_DATABASE) $(OPENROAD_PYTHON) -threads 2 tests/flow/check_levels.py 2>&1 \
	  | grep -v -E '^(swig/python detected|\[WARNING ORD-0039\]|\[INFO ORD-0030\])'

include flow/handoff.mk
include flow/eco_source.mk
include flow/eco.mk

# SIGN-OFF OF EVERY LEVEL
# Every database, view and GDS is made first by one make, so that no two parts make the same file, and the target
# stops there if any of them fails. The level runs and the own checks then go side by side, SIGNOFF_PARTS at a time
# with SIGNOFF_THREADS cores each, the longest first. A run of the top reads its partitions' sign-off reports for
# their macro power and levels, as do flat timing and the level targets, so each waits for the runs whose reports it
# reads. Every part runs whatever fails before it, with its log in $(SIGNOFF_LOGS), and the target fails if any part
# did.
SIGNOFF_PARTS ?= 3
SIGNOFF_LOGS := $(BUILD)/signoff_logs
SIGNOFF_INPUTS := $(foreach level,$(LEVELS),$(BUILD)/$(level)/repair.odb $(BUILD)/$(level)/final.gds \
  $(BUILD)/$(level)/synth/synth.v $($(level)_VIEW_FILES)) \
  $(ECO)/final.odb $(ECO)/final.gds $(ECO)/synth/synth.v $(ECO_VIEWS) $(TOP_ECO)/final.gds
SIGNOFF_ORDER := signoff-dse_lane signoff-dse_lane_eco signoff-dse_scan signoff-dse_top signoff-dse_top_eco formal \
  scan-flush xprop eco-xprop eco-kept flat-timing measure flat-timing-eco reset-check

.PHONY: signoff signoff-inputs
signoff:
	@rm -rf $(SIGNOFF_LOGS)
	@mkdir -p $(SIGNOFF_LOGS)
	@$(MAKE) --no-print-directory eco-source > $(SIGNOFF_LOGS)/eco-source.log 2>&1 \
	  || { tail -n 20 $(SIGNOFF_LOGS)/eco-source.log; exit 1; }
	@$(MAKE) --no-print-directory -k -j $(SIGNOFF_PARTS) signoff-inputs ECO_FROZEN=make \
	  || { echo "signoff: not every database, view and GDS was made"; exit 1; }
	@$(MAKE) --no-print-directory -j $(SIGNOFF_PARTS) $(addprefix signoff-part-,$(SIGNOFF_ORDER))
	@failed=0; \
	for part in $(SIGNOFF_ORDER); do \
	  status=$$(cat $(SIGNOFF_LOGS)/$$part.status 2>/dev/null || echo missing); \
	  echo "signoff: $$part $$status"; \
	  test "$$status" = 0 || failed=$$((failed + 1)); \
	done; \
	echo "signoff: $$failed of $(words $(SIGNOFF_ORDER)) parts failed"; \
	test $$failed = 0

signoff-inputs: $(SIGNOFF_INPUTS)

signoff-part-%:
	@echo "signoff: $* started at $$(date +%H:%M)"
	@status=0; \
	$(MAKE) --no-print-directory $* SCAN_STAGE=repair > $(SIGNOFF_LOGS)/$*.log 2>&1 || status=$$?; \
	echo $$status > $(SIGNOFF_LOGS)/$*.status; \
	echo "signoff: $* ended at $$(date +%H:%M) with status $$status"; \
	grep -E '^(SIGNOFF |flat .*: |kept instances|XPROP|formal|measure)' $(SIGNOFF_LOGS)/$*.log | tail -n 6 || true

signoff-part-signoff-dse_top: signoff-part-signoff-dse_lane signoff-part-signoff-dse_scan
signoff-part-signoff-dse_top_eco: signoff-part-signoff-dse_lane_eco signoff-part-signoff-dse_scan
signoff-part-flat-timing signoff-part-measure: signoff-part-signoff-dse_lane signoff-part-signoff-dse_scan \
  signoff-part-signoff-dse_top
signoff-part-flat-timing-eco: signoff-part-signoff-dse_lane_eco signoff-part-signoff-dse_scan \
  signoff-part-signoff-dse_top
