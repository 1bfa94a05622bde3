# KIT
# The flavours are in order of preference: LVT holds the flops and clocks.
KIT_DIR     = $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR = $(KIT_DIR)/lib/NLDM
VT_FLAVOURS = LVT RVT SLVT

# CELL LIBRARIES
kit_cell_libs = $(foreach vt,$(VT_FLAVOURS), \
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
SLOW_CELL_LIBS    = $(call kit_cell_libs,SS)
TYPICAL_CELL_LIBS = $(call kit_cell_libs,TT)
FAST_CELL_LIBS    = $(call kit_cell_libs,FF)

KIT_TECH_LEF = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef
KIT_CELL_LEFS = $(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                $(KIT_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                $(KIT_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# MEMORIES
# Both macros have a typical view only, so it serves every corner.
SRAM_MACROS = fakeram_256x64 fakeregfile_64x64
SRAM_LIBS   = $(foreach m,$(SRAM_MACROS),$(KIT_LIB_DIR)/$(m).lib)
SRAM_LEFS   = $(foreach m,$(SRAM_MACROS),$(KIT_DIR)/lef/$(m).lef)

# BARRED CELLS
# DFFHQx4 and DFFLQx4 have no scan twin. The full adder is barred, as an
# empty adder map would, because its carry chains are too slow for this
# clock. Flops stay LVT, and synthesis makes no scan flops of its own.
KIT_DONT_USE = *x1p*_ASAP7* A2O1A1*xp*_ASAP7* AOI*xp*_ASAP7* FILLERxp*_ASAP7* HAxp*_ASAP7* \
               INVxp*_ASAP7* MAJIxp*_ASAP7* NAND*xp*_ASAP7* NOR*xp*_ASAP7* O2A1O1*xp*_ASAP7* \
               OAI*xp*_ASAP7* XNOR2xp*_ASAP7* XOR2xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* FAx1* \
               DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL
SYNTH_DONT_USE = $(KIT_DONT_USE) HB* SDF*

# The smallest hold cell gives an SRAM input so little of its 50 ps that
# repair took two or three a pin, so the top bars it. A level's additions go
# on the layout's command line with the kit's list: the stock flow unsets a
# variable that the design settings change before it runs each stage, and
# an override there left the top's stages with no barred cells at all.
LEVEL_DONT_USE_tsb = HB1xp67_ASAP7*

# CLOCK CELLS
# The trees are built from LVT buffers alone, so that the tree delay tracks
# the LVT flops over the corners.
CLOCK_BUFFERS = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L \
                BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
