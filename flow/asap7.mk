# ============================================================================
# asap7.mk : ASAP7 kit files and layer settings
# ============================================================================

PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR        = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR        = $(PLATFORM_DIR)/lef

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------
TECH_LEF       = $(LEF_DIR)/asap7_tech_1x_201209.lef
SC_LEF         = $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
                 $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
                 $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEF      = $(LEF_DIR)/fakeram_256x128.lef \
                 $(LEF_DIR)/fakeregfile_64x64.lef \
                 $(LEF_DIR)/fakeregfile_32x46.lef
PLACE_SITE     = asap7sc7p5t
MAKE_TRACKS    = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
SET_RC_TCL     = $(PLATFORM_DIR)/setRC.tcl

# ----------------------------------------------------------------------------
# Timing views by corner
# ----------------------------------------------------------------------------
# LVT is named first, so it gives the flops and the clock buffers.
VT_LIST        = LVT RVT SLVT
lib_set        = $(foreach vt,$(VT_LIST),\
                   $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SS_LIB_FILES   = $(call lib_set,SS)
TT_LIB_FILES   = $(call lib_set,TT)
FF_LIB_FILES   = $(call lib_set,FF)
MACRO_LIB_FILES = $(LIB_DIR)/fakeram_256x128.lib \
                  $(LIB_DIR)/fakeregfile_64x64.lib \
                  $(LIB_DIR)/fakeregfile_32x46.lib

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# DFFHQx4 and the low-phase and asynchronous flops have no scan twin.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* \
                 DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
TAP_CELL_NAME  = TAPCELL_ASAP7_75t_R
