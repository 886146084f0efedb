# ============================================================================
# settings.mk   Kit files and cell choices common to every level
# ============================================================================

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR        = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR        = $(PLATFORM_DIR)/lef

TECH_LEF       = $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS      = $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
                 $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
                 $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEF      = $(LEF_DIR)/fakeregfile_128x64.lef

# Slow corner (SS, 0.63 V, 100 C)
VTS            = RVT LVT SLVT
slow_libs      = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib
SLOW_LIBS      = $(foreach vt,$(VTS),$(call slow_libs,$(vt)))

# The macro's only view is typical, in ns, and is read after the cells,
# whose first library sets the time unit (ps). Its run-time copy leaves out
# the placeholder energy tables, so that power counts each macro as 3 mW.
MACRO_LIB_KIT  = $(LIB_DIR)/fakeregfile_128x64.lib
MACRO_LIB      = $(BUILD)/kit/fakeregfile_128x64.lib

# ----------------------------------------------------------------------------
# Cell choices
# ----------------------------------------------------------------------------
# Small xp and x1p cells are barred as in the kit's own flow, for pin access.
# Flip-flops without a scan twin are barred, and scan flip-flops come in by
# the swap after the floorplan. Latches are barred outside the clock gate.
DONT_USE       = *x1p*_ASAP7* *xp*_ASAP7* \
                 SDF* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL* \
                 ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
CLOCK_GATE     = ICGx1_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
WAYS          ?= 16
