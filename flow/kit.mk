# =============================================================================
# flow/kit.mk : ASAP7 views for synthesis and layout
# =============================================================================

KIT_DIR   ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB   := $(KIT_DIR)/lib/NLDM
KIT_LEF   := $(KIT_DIR)/lef

# ---------------------------------------------------------------------------
# Physical views
# ---------------------------------------------------------------------------
KIT_TECH_LEF  := $(KIT_LEF)/asap7_tech_1x_201209.lef
KIT_CELL_LEFS := $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
                 $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
                 $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef
KIT_RC_TCL    := $(KIT_DIR)/setRC.tcl
KIT_SITE      := asap7sc7p5t
KIT_TAP_CELL  := TAPCELL_ASAP7_75t_L

# ---------------------------------------------------------------------------
# Timing views by corner
# ---------------------------------------------------------------------------
# LVT is the base flavor and SLVT serves late paths. The RVT sequential
# library is read only for the clock gate that the wrapper instantiates.
kit_libs = $(foreach vt,LVT SLVT,\
             $(KIT_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
             $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
             $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
             $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
             $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
           $(KIT_LIB)/asap7sc7p5t_SEQ_RVT_$(1)_nldm_220123.lib

KIT_LIBS_SS := $(call kit_libs,SS)
KIT_LIBS_TT := $(call kit_libs,TT)
KIT_LIBS_FF := $(call kit_libs,FF)

# Cells kept out of synthesis and repair. Flip-flops map to the QN-only cells
# that have a scan twin, so DFFHQx4 and the set/reset and falling-edge flops
# are barred, as are the scan flops themselves until the swap after the
# floorplan. Of the RVT library only the instantiated clock gate is used.
KIT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN* DFFL* \
                DHL* DLL* *_ASAP7_75t_R
