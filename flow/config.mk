DESIGN_TOP = bpu

# The layout is built to the 1.1 GHz grade and signed off at every grade.
CLK_PERIOD_PS ?= 909
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM

# standard cells: flops and clock gates in RVT; synthesis and the repair steps of layout map logic to LVT and
# RVT, and only the flavour stage puts SLVT cells and faster flops on the paths that still miss
SYNTH_VTS = LVT RVT
LAYOUT_VTS = LVT RVT SLVT
logic_libs = $(foreach vt,$(2),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
SYNTH_LIBS = $(call logic_libs,SS,$(SYNTH_VTS)) $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
seq_libs = $(foreach vt,$(2),$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SLOW_LIBS = $(call logic_libs,SS,$(LAYOUT_VTS)) $(call seq_libs,SS,$(LAYOUT_VTS))
FAST_LIBS = $(call logic_libs,FF,$(LAYOUT_VTS)) $(call seq_libs,FF,$(LAYOUT_VTS))
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_VTS = L R SL
CELL_LEFS = $(foreach vt,$(CELL_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# memories
MACRO_SHAPES = fakeram_256x64 fakeregfile_64x64
MACRO_LIBS = $(foreach shape,$(MACRO_SHAPES),$(LIB_DIR)/$(shape).lib)

# cells kept out of synthesis and layout
# DFFHQx4 has no scan twin, scan flops come in by the scan swap, and only the instantiated clock gates stay.
# SLVT is the flavour stage's alone.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG* *_ASAP7_75t_SL
