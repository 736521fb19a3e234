# Kowhai-LSU flow settings

# Kit
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
export TECH_LEF     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export PLACE_SITE   := asap7sc7p5t

# Threshold flavours
# RVT gives the flops, ties and buffers that synthesis inserts. ABC maps the
# logic to all three flavours, and the synthesis report fails a level whose
# SLVT share is over the specification's 35%.
export VT_PRIMARY := R
export VT_LOGIC   := R L SL
export SLVT_MAX_PCT := 35

vt_libs = $(foreach vt,$(2),\
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)

export SLOW_LIB_FILES    := $(strip $(call vt_libs,SS,$(VT_LOGIC)))
export TYPICAL_LIB_FILES := $(strip $(call vt_libs,TT,$(VT_LOGIC)))
export FAST_LIB_FILES    := $(strip $(call vt_libs,FF,$(VT_LOGIC)))
export DFF_LIB_FILE      := $(LIB_DIR)/asap7sc7p5t_SEQ_$(VT_PRIMARY)VT_SS_nldm_220123.lib
export SC_LEFS  := $(foreach vt,$(VT_LOGIC),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export SC_GDS   := $(foreach vt,$(VT_LOGIC),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Cells
# DFFHQx4 has no scan twin, so flops map to DFFHQN, which the scan step
# swaps for SDFH. Clock gates are instantiated in the RTL and never inferred.
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
export TIEHI_CELL_AND_PORT := TIEHIx1_ASAP7_75t_$(VT_PRIMARY) H
export TIELO_CELL_AND_PORT := TIELOx1_ASAP7_75t_$(VT_PRIMARY) L
export MIN_BUF_CELL_AND_PORTS := BUFx2_ASAP7_75t_$(VT_PRIMARY) A Y
export TAP_CELL_NAME := TAPCELL_ASAP7_75t_$(VT_PRIMARY)

# Macros
export BANK_MACROS := fakeram_256x64 fakeram_256x128 fakeregfile_128x64
export TOP_MACROS  := fakeram7_64x256 fakeregfile_32x46
macro_lefs = $(foreach macro,$(1),$(PLATFORM_DIR)/lef/$(macro).lef)
macro_libs = $(foreach macro,$(1),$(LIB_DIR)/$(macro).lib)

# Synthesis
# ABC sees neither the flops' clock-to-output and setup nor the fanout of
# its outputs to flops and macros, so its delay target is about half the
# 1176.5 ps period. At 950 ps the unplaced bank kept 144 endpoints up to
# 196 ps short, and at 600 ps none, for the same area.
export ABC_DELAY_PS    := 600
export ABC_DRIVER_CELL := BUFx2_ASAP7_75t_$(VT_PRIMARY)
export ABC_LOAD_FF     := 3.9

# Layout
export CORE_UTILIZATION := 48

# Threads of every tool run
export NUM_THREADS := 4
