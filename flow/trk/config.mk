# ----------------------------------------------------------------------
# config.mk               Track partition flow settings
# ----------------------------------------------------------------------
include $(dir $(DESIGN_CONFIG))../common.mk

export DESIGN_NAME              =  trk
export DESIGN_NICKNAME          =  trk

RTL_FILES                       := $(shell $(PYTHON_EXE) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/designs/trk.json)
export VERILOG_FILES            ?= $(addprefix $(PROJECT_DIR)/,$(RTL_FILES))
export SDC_FILE                 =  $(FLOW_DIR)/constraints/trk.sdc
export LEVEL_SDC                =  $(SDC_FILE)

export ADDITIONAL_LEFS          =  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS          =  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------
# The FIR, LMS and interpolator are mapped on their own, so ABC keeps their
# adder trees fast; the rest is flat, so ABC sees every path that crosses
# the other units whole.
export SYNTH_KEEP_MODULES       =  fir_equalizer$$trk.u_chain.u_fir_equalizer \
                                   lms_update$$trk.u_chain.u_lms_update \
                                   interpolator$$trk.u_chain.u_interpolator

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------
# Outline from the synthesized area at 51% utilization; width on the
# 1.728 um grid, height on the 0.27 um row.
export DIE_AREA                 =  0 0 100.224 97.740
export CORE_AREA                =  0.864 0.540 99.360 97.200

export PIN_ORDER_FILE           =  $(FLOW_DIR)/pins/trk.pins
export FOOTPRINT_TCL            =  $(SCRIPTS)/place_pins.tcl
export POST_FLOORPLAN_TCL       =  $(SCRIPTS)/scan_swap.tcl

export MACRO_PLACEMENT_TCL      =  $(SCRIPTS)/trk_macros.tcl
export MACRO_ROWS_HALO_X        =  1.728
export MACRO_ROWS_HALO_Y        =  0.540

export PDN_TCL                  =  $(SCRIPTS)/trk_pdn.tcl

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------
export POST_GLOBAL_PLACE_TCL    =  $(SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS_CLK          =  4

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------
export MIN_ROUTING_LAYER        =  M2
export MAX_ROUTING_LAYER        =  M5

# In asym, setup repair at global route crashed the router's pin access
# (signal 11 in FlexPA, a freed instance still in a row's access patterns)
# once buffer and clone moves had created and undone cells and the repair
# legalized. Setup repair there is held to sizing, Vt and pin swaps, which
# create no cell, and the clock tree stage, where the router is not yet
# loaded, repairs setup to a 50 ps margin so less is left for it. The
# Release 1.4 layout of asym (asym_stream) keeps the same settings.
ifneq ($(filter asym asym_stream,$(FLOW_VARIANT)),)
do-4_1_cts: export SETUP_SLACK_MARGIN   =  50
do-5_1_grt: export SETUP_MOVE_SEQUENCE  =  vt_swap,sizeup,swap
endif
