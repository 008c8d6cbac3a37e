# make -f flow/synth/synth.mk LEVEL=dse_lane OUT=build/dse_lane/synth

LEVEL ?= dse_lane
OUT ?= build/$(LEVEL)/synth
PYTHON ?= python3
YOSYS ?= yosys

ifeq ($(LEVEL),dse_top)
DESIGN ?= design.json
BLACKBOXES ?= dse_lane dse_scan
else
DESIGN ?= designs/$(LEVEL).json
BLACKBOXES ?=
endif

# The fakeram models are for simulation and the partitions are hardened blocks at the top, so both are read as
# black boxes with their ports only.
FILES := $(shell jq -r '.files[]' $(DESIGN) | grep -v '^rtl/models/')
INCLUDES := $(shell jq -r '(.inc // [])[]' $(DESIGN))

LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
VTS := RVT LVT SLVT
STD_LIBS := $(foreach vt,$(VTS),\
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACRO_LIBS := $(foreach name,fakeram_256x64 fakeram_256x128 fakeram7_64x28,$(LIB_DIR)/$(name).lib)
LOCAL_LIBS := $(addprefix $(OUT)/lib/,$(notdir $(STD_LIBS:.gz=)))

.PHONY: synth
synth: $(OUT)/synth.v $(OUT)/cells.rpt

# ABC reads no compressed Liberty, so the views are unpacked beside the results.
$(OUT)/lib/%.lib: $(LIB_DIR)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

$(OUT)/lib/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	cp $< $@

$(OUT)/synth.v: $(FILES) $(DESIGN) $(LOCAL_LIBS) flow/synth/synth.tcl flow/synth/synth.mk
	@mkdir -p $(OUT)
	SYNTH_TOP=$(LEVEL) SYNTH_OUT=$(OUT) SYNTH_FILES="$(FILES)" SYNTH_INCLUDES="$(INCLUDES)" \
	SYNTH_BLACKBOXES="$(BLACKBOXES)" SYNTH_LIBS="$(LOCAL_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	$(YOSYS) -q -l $(OUT)/synth.log -c flow/synth/synth.tcl

$(OUT)/cells.rpt: $(OUT)/synth.v flow/synth/cell_report.py
	$(PYTHON) flow/synth/cell_report.py $(LEVEL) $(OUT)/stat.json $(OUT)/cells.rpt
