# Settings shared by every level

THREADS ?= 8

# kit
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
SIGNOFF_DIR ?= /opt/signoff
SITE := asap7sc7p5t
TRACKS_TCL := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
RC_TCL := $(PLATFORM_DIR)/setRC.tcl
TAP_CELL := TAPCELL_ASAP7_75t_R
TAP_DISTANCE := 25

# threshold flavours, in the kit's tags (LVT gives L)
VT_LIST ?= LVT RVT SLVT
vt_tag = $(patsubst %VT,%,$(1))

TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VT_LIST),$(LEF_DIR)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)

# Liberty of one corner (SS, TT, FF) for every flavour
corner_libs = $(foreach vt,$(VT_LIST),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SS_LIBS := $(strip $(call corner_libs,SS))
TT_LIBS := $(strip $(call corner_libs,TT))
FF_LIBS := $(strip $(call corner_libs,FF))

# Cells that no step may choose: small drives that crowd pins (as the platform bars them),
# flops without a scan twin or with asynchronous controls, latches, scan flops before
# the scan step, and every clock gate but the one that synthesis infers.
CLOCK_GATE_CELL ?= ICGx1_ASAP7_75t_R
DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF* ICG*
BUFFER_CELL ?= BUFx4_ASAP7_75t_R

# Write a stamp of the inputs' content, touched only when the content changes, so
# that a stage is redone for new content and never for a new date.
# $(1): input files, $(2): settings that the stage depends on
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); printf '%s\n' '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

# Run a stage's recipe, log it and note its time. $(1): log file, $(2): command
define timed_run
	@mkdir -p $(dir $(1))
	@echo "running $(notdir $(basename $(1)))"
	@start=$$(date +%s); \
	  $(2) > $(1) 2>&1 || { tail -n 30 $(1); echo "failed, see $(1)"; exit 1; }; \
	  echo "$(notdir $(basename $(1))) $$(( $$(date +%s) - start )) s" | tee -a $(dir $(1))times.txt
endef

export FLOW_HOME PLATFORM_DIR SIGNOFF_DIR SITE TRACKS_TCL RC_TCL TAP_CELL TAP_DISTANCE
export TECH_LEF CELL_LEFS SS_LIBS TT_LIBS FF_LIBS DONT_USE_CELLS CLOCK_GATE_CELL BUFFER_CELL THREADS
