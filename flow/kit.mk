# ASAP7 KIT
KIT_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(KIT_DIR)/lib/NLDM
KIT_VTS := R L SL

KIT_TECH_LEF := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef
KIT_CELL_LEFS := $(foreach vt,$(KIT_VTS),$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_MACRO_LEFS := $(KIT_DIR)/lef/fakeram_256x64.lef

# Slow corner (SS, 0.63 V, 100 C) in the three flavours, RVT first
KIT_SS_LIBS := $(foreach vt,RVT LVT SLVT, \
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
KIT_MACRO_LIBS := $(KIT_LIB_DIR)/fakeram_256x64.lib

# Typical and fast corners, for the timing views
kit_corner_libs = $(foreach vt,RVT LVT SLVT, \
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
KIT_TT_LIBS := $(call kit_corner_libs,TT)
KIT_FF_LIBS := $(call kit_corner_libs,FF)
KIT_RC := $(KIT_DIR)/setRC.tcl

# Cells kept out of synthesis and repair. Every flip-flop must have a scan twin of the
# same polarity (DFFHQNx1-3 become SDFHx1-3), so DFFHQx4 and the flops without one are barred.
KIT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQ* DFFASRHQNx1_* DHLx* DLLx*
KIT_TIE_HIGH := TIEHIx1_ASAP7_75t_R H
KIT_TIE_LOW := TIELOx1_ASAP7_75t_R L

SIGNOFF_SDC_DIR := /opt/signoff
