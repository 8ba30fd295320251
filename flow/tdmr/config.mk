# ----------------------------------------------------------------------
# config.mk               Top-level flow settings
# ----------------------------------------------------------------------
include $(dir $(DESIGN_CONFIG))../common.mk

export DESIGN_NAME              =  tdmr
export DESIGN_NICKNAME          =  tdmr

RTL_FILES                       := $(shell $(PYTHON_EXE) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/designs/tdmr.json)
export VERILOG_FILES            ?= $(addprefix $(PROJECT_DIR)/,$(RTL_FILES))
export SDC_FILE                 =  $(FLOW_DIR)/constraints/tdmr.sdc
export LEVEL_SDC                =  $(SDC_FILE)

# ----------------------------------------------------------------------
# Hardened partition
# ----------------------------------------------------------------------
# The partition is synthesized as a black box from its RTL ports; its
# views come from the partition's own build, one Liberty file a corner,
# and serve the stages after synthesis. The SRAM's Liberty only declares
# the macro, which the partition's RTL names.
export SYNTH_BLACKBOXES         =  trk
export SYNTH_CANONICALIZE_TCL   =  $(SCRIPTS)/tdmr_blackbox.tcl
export ADDITIONAL_LIBS          =  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
# The top takes the partition after its ECO stage, in either revision,
# and a relayout variant (Release 1.3) the partition's metal stage.
RELAYOUT_REVISION               =  $(firstword $(subst _relayout, ,$(FLOW_VARIANT)))
export TRK_VARIANT             ?=  $(if $(findstring _relayout,$(FLOW_VARIANT)),$(RELAYOUT_REVISION)_metal,$(patsubst %_eco,%,$(FLOW_VARIANT))_eco)
export TRK_VIEWS                =  $(abspath $(WORK_HOME)/../trk/views/$(TRK_VARIANT))
export TRK_GDS                  =  $(abspath $(WORK_HOME)/../trk/results/$(PLATFORM)/trk/$(TRK_VARIANT)/6_final.gds)
ifneq ($(wildcard $(TRK_VIEWS)/trk.lef),)
export ADDITIONAL_LEFS          =  $(TRK_VIEWS)/trk.lef
export ADDITIONAL_GDS           =  $(TRK_GDS)
export SLOW_LIB_FILES           =  $(WC_NLDM_LIB_FILES) $(TRK_VIEWS)/trk_slow.lib
export FAST_LIB_FILES           =  $(BC_NLDM_LIB_FILES) $(TRK_VIEWS)/trk_fast.lib
endif

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------
# Eight partitions in one row over a 25.92 um strip; rows remain only in
# the strip, because the halo takes the channels and the end margins.
export DIE_AREA                 =  0 0 881.280 124.200
export CORE_AREA                =  0.864 0.540 880.416 123.660

export PIN_ORDER_FILE           =  $(FLOW_DIR)/pins/tdmr.pins
export FOOTPRINT_TCL            =  $(SCRIPTS)/tdmr_floorplan.tcl
export POST_FLOORPLAN_TCL       =  $(SCRIPTS)/scan_swap.tcl

export MACRO_ROWS_HALO_X        =  5.184
export MACRO_ROWS_HALO_Y        =  0.540

export PDN_TCL                  =  $(SCRIPTS)/tdmr_pdn.tcl

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------
export POST_GLOBAL_PLACE_TCL    =  $(SCRIPTS)/scan_stitch.tcl
export PRE_RESIZE_TCL           =  $(SCRIPTS)/tdmr_resize.tcl
export SCAN_CHAINS_CLK          =  4
export SCAN_BLOCKS              =  trk
export SCAN_DIRECTION           =  west

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------
export PRE_CTS_TCL              =  $(SCRIPTS)/tdmr_cts.tcl
export POST_CTS_TCL             =  $(SCRIPTS)/tdmr_post_cts.tcl
# Clusters of 30 sinks over 50 um, the builder's own choice, left leaf
# slews of up to 120 ps at TT against 60 ps (run T4).
export CTS_CLUSTER_SIZE         =  10
export CTS_CLUSTER_DIAMETER     =  20

# ----------------------------------------------------------------------
# Routing and finishing
# ----------------------------------------------------------------------
export MIN_ROUTING_LAYER        =  M2
export MAX_ROUTING_LAYER        =  M7
export PRE_FINAL_REPORT_TCL     =  $(SCRIPTS)/tdmr_final_rc.tcl
