# ----------------------------------------------------------------------
# Makefile                Flow, views and sign-off by level
# ----------------------------------------------------------------------
# Every stage keeps its database under $(BUILD)/LEVEL, so make resumes
# from the first stage whose inputs changed.

BUILD        ?= build
NUM_CORES    ?= 4
FLOW_HOME    ?= /opt/orfs/flow
VARIANT      ?= base
PYTHON       ?= python3

# The platform sets its own list after reading the design's, so the list
# goes on the command line. DFFHQx4 has no scan twin.
DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

LEVELS       := trk tdmr
BUILD_ABS     = $(abspath $(BUILD))

rtl_files     = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
results       = $(BUILD)/$(1)/results/asap7/$(1)/$(VARIANT)
orfs          = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
                  WORK_HOME=$(BUILD_ABS)/$(1) FLOW_VARIANT=$(VARIANT) \
                  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' \
                  $(if $(VERILOG_FILES_$(1)),VERILOG_FILES='$(abspath $(VERILOG_FILES_$(1)))')

TRK          := $(call results,trk)
TDMR         := $(call results,tdmr)
VIEWS        := $(BUILD)/trk/views/$(VARIANT)

# The ECO stage of a level is a flow variant of its own. The top is built
# on the partition after its ECO, and sign-off judges both ECO databases.
ECO_VARIANT  ?= $(VARIANT)_eco
TRK_ECO      := $(BUILD)/trk/results/asap7/trk/$(ECO_VARIANT)
TDMR_ECO     := $(BUILD)/tdmr/results/asap7/tdmr/$(ECO_VARIANT)
ECO_VIEWS    := $(BUILD)/trk/views/$(ECO_VARIANT)

# A release signs off the last stage of each level: the 1.0 ECO stage
# (STAGE = eco), the metal-only ECO on the spare cells of Releases 1.1
# and 1.2 (STAGE = metal), whose configurations are named
# LEVEL[_asym]_metal, Release 1.3 (STAGE = relayout): the partition's
# metal stage under a top laid out again, tdmr[_asym]_relayout, or
# Release 1.4 (STAGE = stream): both levels laid out again and through
# their ECO stages, LEVEL[_asym]_stream.
STAGE        ?= stream
TRK_STAGE     = $(if $(filter relayout,$(STAGE)),metal,$(if $(filter stream,$(STAGE)),stream_eco,$(STAGE)))
TDMR_STAGE    = $(if $(filter relayout,$(STAGE)),relayout_eco,$(if $(filter stream,$(STAGE)),stream_eco,$(STAGE)))
FINAL_VARIANT_trk  = $(VARIANT)_$(TRK_STAGE)
FINAL_VARIANT_tdmr = $(VARIANT)_$(TDMR_STAGE)
TRK_FINAL     = $(BUILD)/trk/results/asap7/trk/$(FINAL_VARIANT_trk)
TDMR_FINAL    = $(BUILD)/tdmr/results/asap7/tdmr/$(FINAL_VARIANT_tdmr)
FINAL_VIEWS   = $(BUILD)/trk/views/$(FINAL_VARIANT_trk)
CONFIG_STAGE_trk  = $(if $(filter metal relayout,$(STAGE)),_metal,$(if $(filter stream,$(STAGE)),_stream))
CONFIG_STAGE_tdmr = $(if $(filter metal,$(STAGE)),_metal,$(if $(filter relayout stream,$(STAGE)),_$(STAGE)))

# Where a level's own flow starts, for CI and the early checks: Release
# 1.4 lays both levels out again as VARIANT_stream.
START_VARIANT = $(VARIANT)$(if $(filter stream,$(STAGE)),_stream)
TRK_START     = $(BUILD)/trk/results/asap7/trk/$(START_VARIANT)
TDMR_START    = $(BUILD)/tdmr/results/asap7/tdmr/$(START_VARIANT)
START_FILES   = $(if $(filter stream,$(STAGE)),VERILOG_FILES='$(abspath $(call stream_files,$(1)))')

COMMON_FLOW  := flow/common.mk
TRK_FLOW     := $(COMMON_FLOW) flow/trk/config.mk flow/constraints/trk.sdc
TDMR_FLOW    := $(COMMON_FLOW) flow/tdmr/config.mk flow/constraints/tdmr.sdc

.PHONY: help all ci-place signoff signoff-revision trk-signoff-status $(foreach level,$(LEVELS),$(level)-synth \
        $(level)-floorplan $(level)-place $(level)-cts $(level)-route $(level)-final \
        $(level)-signoff $(level)-early $(level)-scan-flush $(level)-xcheck) trk-global-place trk-abstract clean

help:
	@echo "make LEVEL-STAGE   LEVEL: trk tdmr   STAGE: synth floorplan place cts route final signoff early"
	@echo "make trk-abstract  trk views for the top: LEF, and Liberty at each corner"
	@echo "make ci-place      trk through global placement, with its checks"
	@echo "make trk-eco       trk ECO stage; trk-eco-abstract writes its views for the top"
	@echo "make tdmr-eco      tdmr ECO stage, on the partition after its own"
	@echo "make stream-src    Release 1.4 source copies; trk-stream and tdmr-stream lay out both levels again"
	@echo "make signoff       both revisions: every level to GDS, ECO stages, sign-off and own checks"
	@echo "make handoff       views of the last release signed off; HANDOFF_RELEASE=1.0 for Release 1.0's"

all: tdmr-eco

# ----------------------------------------------------------------------
# trk
# ----------------------------------------------------------------------
trk-synth:        $(TRK)/1_synth.odb
trk-floorplan:    $(TRK)/2_floorplan.odb
trk-global-place: $(TRK)/3_3_place_gp.odb
trk-place:        $(TRK)/3_place.odb
trk-cts:          $(TRK)/4_cts.odb
trk-route:        $(TRK)/5_route.odb
trk-final:        $(TRK)/6_final.odb
trk-abstract:     $(VIEWS)/trk.lef $(VIEWS)/trk_slow.lib $(VIEWS)/trk_typical.lib $(VIEWS)/trk_fast.lib

$(TRK)/1_synth.odb: $(TRK_FLOW) $(if $(VERILOG_FILES_trk),$(VERILOG_FILES_trk),$(call rtl_files,trk))
	$(call orfs,trk) do-yosys-canonicalize do-yosys do-1_synth

$(TRK)/2_floorplan.odb: $(TRK)/1_synth.odb flow/pins/trk.pins flow/scripts/place_pins.tcl \
                        flow/scripts/trk_macros.tcl flow/scripts/trk_pdn.tcl flow/scripts/scan_swap.tcl
	$(call orfs,trk) do-floorplan

$(TRK)/3_3_place_gp.odb: $(TRK)/2_floorplan.odb flow/scripts/scan_stitch.tcl
	$(call orfs,trk) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(TRK)/3_place.odb: $(TRK)/3_3_place_gp.odb
	$(call orfs,trk) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(TRK)/4_cts.odb: $(TRK)/3_place.odb flow/scripts/pre_cts.tcl flow/scripts/post_cts.tcl
	$(call orfs,trk) do-cts

$(TRK)/5_route.odb: $(TRK)/4_cts.odb
	$(call orfs,trk) do-route

$(TRK)/6_final.odb: $(TRK)/5_route.odb
	$(call orfs,trk) do-final do-gds

# One session a corner, from an SDC without driving cells
$(VIEWS)/trk_%.lib: $(TRK)/6_final.odb flow/scripts/write_views.tcl
	mkdir -p $(VIEWS)
	$(call orfs,trk) run VIEW_CORNER=$* VIEW_DIR=$(abspath $(VIEWS)) DATABASE=$(abspath $<) VIEW_SDC=1 \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=7_views_$*

$(VIEWS)/trk.lef: $(VIEWS)/trk_slow.lib

# ----------------------------------------------------------------------
# tdmr
# ----------------------------------------------------------------------
tdmr-synth:     $(TDMR)/1_2_yosys.v
tdmr-floorplan: $(TDMR)/2_floorplan.odb
tdmr-place:     $(TDMR)/3_place.odb
tdmr-cts:       $(TDMR)/4_cts.odb
tdmr-route:     $(TDMR)/5_route.odb
tdmr-final:     $(TDMR)/6_final.odb

$(TDMR)/1_2_yosys.v: $(TDMR_FLOW) flow/scripts/tdmr_blackbox.tcl $(if $(VERILOG_FILES_tdmr),$(VERILOG_FILES_tdmr),$(call rtl_files,tdmr))
	$(call orfs,tdmr) do-yosys-canonicalize do-yosys

$(TDMR)/1_synth.odb: $(TDMR)/1_2_yosys.v $(ECO_VIEWS)/trk.lef $(ECO_VIEWS)/trk_slow.lib $(ECO_VIEWS)/trk_fast.lib
	$(call orfs,tdmr) do-1_synth

$(TDMR)/2_floorplan.odb: $(TDMR)/1_synth.odb flow/pins/tdmr.pins flow/scripts/place_pins.tcl \
                         flow/scripts/tdmr_macros.tcl flow/scripts/tdmr_pdn.tcl flow/scripts/scan_swap.tcl
	$(call orfs,tdmr) do-floorplan

$(TDMR)/3_place.odb: $(TDMR)/2_floorplan.odb flow/scripts/scan_stitch.tcl flow/scripts/tdmr_resize.tcl \
                      flow/scripts/tdmr_clock_ports.tcl
	$(call orfs,tdmr) do-place

$(TDMR)/4_cts.odb: $(TDMR)/3_place.odb flow/scripts/post_cts.tcl flow/scripts/tdmr_cts.tcl \
                    flow/scripts/tdmr_post_cts.tcl flow/scripts/tdmr_trunk.tcl flow/scripts/tdmr_clock_ports.tcl
	$(call orfs,tdmr) do-cts

$(TDMR)/5_route.odb: $(TDMR)/4_cts.odb
	$(call orfs,tdmr) do-route

$(TDMR)/6_final.odb: $(TDMR)/5_route.odb flow/scripts/tdmr_final_rc.tcl $(TRK_ECO)/6_final.gds
	$(call orfs,tdmr) do-final do-gds

# ----------------------------------------------------------------------
# Checks and sign-off
# ----------------------------------------------------------------------
# The flow through global placement fails on an unconstrained endpoint, a
# name that matches nothing, an illegal macro or an unconnected supply.
ci-place: $(TRK_START)/3_place.odb
	$(call orfs,trk) FLOW_VARIANT=$(START_VARIANT) $(call START_FILES,trk) run DATABASE=$(TRK_START)/3_place.odb \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/check_place.tcl RUN_LOG_NAME_STEM=3_9_check_place
	$(PYTHON) scripts/check_floorplan.py --level trk --database $(TRK_START)/3_place.odb \
	  --synthesized $(TRK_START)/1_synth.odb --revision $(VARIANT)

# Scan flush through every chain, and the same on a chain with one stage
# broken, which must fail
trk-scan-flush: $(or $(SCAN_DB),$(TRK_START)/3_place.odb)
	$(PYTHON) scripts/scan_flush.py --level trk --database $(or $(SCAN_DB),$<) --work $(BUILD)/checks/$(VARIANT)/trk/scan_flush
	! $(PYTHON) scripts/scan_flush.py --level trk --database $(or $(SCAN_DB),$<) --work $(BUILD)/checks/$(VARIANT)/trk/scan_flush_bad \
	  --case tests/cases/scan_flush_se_low

# Four-state reset simulation of the synthesized netlist, and the same with
# the core reset left out, which must fail
# XCHECK_STAGE takes the netlist of a later synthesis, such as the metal
# ECO's, from its own folder.
XCHECK_TRK    = $(if $(XCHECK_STAGE),$(TRK_FINAL),$(TRK_START))/1_2_yosys.v
XCHECK_TDMR   = $(if $(XCHECK_STAGE),$(TDMR_FINAL),$(TDMR_START))/1_2_yosys.v

trk-xcheck: $(if $(XCHECK_STAGE),$(TRK_FINAL)/1_2_yosys.v,$(TRK_START)/1_synth.odb)
	$(PYTHON) scripts/reset_xcheck.py --level trk --netlist $(XCHECK_TRK) --work $(BUILD)/checks/$(VARIANT)/trk/reset_x
	! $(PYTHON) scripts/reset_xcheck.py --level trk --netlist $(XCHECK_TRK) --work $(BUILD)/checks/$(VARIANT)/trk/reset_x_bad \
	  --case tests/cases/reset_x_no_core_reset

tdmr-scan-flush: $(TDMR_FINAL)/6_final.odb $(TRK_FINAL)/6_final.odb
	$(PYTHON) scripts/scan_flush.py --level tdmr --database $(TDMR_FINAL)/6_final.odb --database $(TRK_FINAL)/6_final.odb \
	  --work $(BUILD)/checks/$(VARIANT)/tdmr/scan_flush

tdmr-xcheck: $(if $(XCHECK_STAGE),$(TDMR_FINAL)/1_2_yosys.v $(TRK_FINAL)/1_2_yosys.v,$(TDMR_START)/1_2_yosys.v $(TRK_START)/1_synth.odb)
	$(PYTHON) scripts/reset_xcheck.py --level tdmr --netlist $(XCHECK_TDMR) --netlist $(XCHECK_TRK) \
	  --work $(BUILD)/checks/$(VARIANT)/tdmr/reset_x

EARLY_NAME    = $(1)$(if $(filter stream,$(STAGE)),$(REVISION)_stream)

trk-early: $(TRK_START)/3_place.odb
	signoff run signoff/$(call EARLY_NAME,trk).toml --early $< -D build=$(BUILD)

tdmr-early: $(TDMR_START)/1_2_yosys.v
	signoff run signoff/$(call EARLY_NAME,tdmr).toml --early $< -D build=$(BUILD)

# The top's levels check reads the partition's run under build/signoff.
# Each run's exit status is kept, so that the project's own checks still
# run after a failing one and the target fails at the end. A revision
# other than base has configurations of its own (trk_asym, tdmr_asym).
SIGNOFF_OUT  ?= build/signoff
REVISION     := $(if $(filter base,$(VARIANT)),,_$(VARIANT))
TRK_RUN       = $(SIGNOFF_OUT)/trk$(REVISION)$(CONFIG_STAGE_trk)
TDMR_RUN      = $(SIGNOFF_OUT)/tdmr$(REVISION)$(CONFIG_STAGE_tdmr)

# SIGNOFF_FLAGS passes flags to every sign-off run, such as --release for
# the release bars; SIGNOFF_CORES is each run's core count.
SIGNOFF_FLAGS ?=
SIGNOFF_CORES ?= $(NUM_CORES)
signoff_name  = $(1)$(REVISION)$(CONFIG_STAGE_$(1))
signoff_run   = signoff run signoff/$(call signoff_name,$(1)).toml -D build=$(BUILD) -D variant=$(FINAL_VARIANT_$(1)) $(2) \
                  -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(call signoff_name,$(1)); \
                echo $$? > $(SIGNOFF_OUT)/$(call signoff_name,$(1)).status

# The metal stage's benches run from the patched copy of tb/, which no
# flow stage makes (run REL11 stopped every bench on its absence).
SIGNOFF_SOURCES = $(if $(filter metal relayout,$(STAGE)),$(BUILD)/metal/$(VARIANT)/src/tb/.patched) \
                  $(if $(filter relayout,$(STAGE)),$(BUILD)/relayout/$(VARIANT)/src/tb/.patched) \
                  $(if $(filter stream,$(STAGE)),$(BUILD)/stream/$(VARIANT)/src/tb/.patched)

# The partition's run is a file, its exit status, so that make signoff can
# run it beside the top's last flow stage and the top's run does not repeat
# it; trk-signoff runs it again each time it is called.
$(TRK_RUN).status: $(TRK_FINAL)/6_final.odb $(SIGNOFF_SOURCES)
	mkdir -p $(SIGNOFF_OUT)
	$(call signoff_run,trk)

trk-signoff-status: $(TRK_RUN).status

trk-signoff:
	rm -f $(TRK_RUN).status
	$(MAKE) --no-print-directory $(TRK_RUN).status

# The top is built on the partition's slow and fast views; its sign-off
# also reads the typical one.
tdmr-signoff: $(TDMR_FINAL)/6_final.odb $(FINAL_VIEWS)/trk_typical.lib $(TRK_RUN).status $(SIGNOFF_SOURCES)
	$(call signoff_run,tdmr,-D trk_variant=$(FINAL_VARIANT_trk))

# Every level of one revision to GDS and through its ECO stage, the
# sign-off command on each, then the project's own checks
signoff-revision: tdmr-signoff
	status=0; \
	$(MAKE) --no-print-directory -k trk-scan-flush trk-xcheck tdmr-scan-flush tdmr-xcheck figures \
	  SCAN_DB=$(TRK_FINAL)/6_final.odb $(if $(filter metal relayout stream,$(STAGE)),XCHECK_STAGE=1) || status=1; \
	for run in $(TRK_RUN) $(TDMR_RUN); do \
	  echo "signoff $$run exit $$(cat $$run.status)"; \
	  [ "$$(cat $$run.status)" = 0 ] || status=1; \
	done; \
	exit $$status

# Both revisions. No flow stage of asym reads a base result, so the two
# revisions are built side by side, each with NUM_CORES threads, and then
# signed off side by side; asym also compares its pins and SRAMs with
# base. Within a revision, scripts/signoff_chain.sh starts each stage once
# the stages whose files it reads have ended: the partition's later
# stages run beside the top's flow, and the partition's sign-off beside
# the top's last stage. Each step writes its own log, shown when it
# fails. The sign-off halves run with -k, because a failing sign-off run
# skipped the pin and SRAM comparisons in run REL12.
SIGNOFF_LOGS := $(BUILD)/logs/signoff

# The top's stages that read nothing of the partition's stages after its
# ECO views: through its spare cells for STAGE = metal, through its ECO
# stage for STAGE = eco, and its synthesis for STAGE = relayout or
# stream, whose next step reads the partition's views of that stage
SIGNOFF_TOP_FIRST = $(if $(filter metal,$(STAGE)),tdmr-spare-cells,$(if $(filter relayout stream,$(STAGE)),tdmr-$(STAGE)-synth,tdmr-eco))

# The release whose hand-off views the sign-off halves build beside their
# runs, from the same databases
SIGNOFF_RELEASE   = $(if $(filter metal,$(STAGE)),1.2,$(if $(filter relayout,$(STAGE)),1.3,$(if $(filter stream,$(STAGE)),1.4,1.0)))

# The stage's source copies are made before the chain, so that no two
# steps of a revision make them at once.
SIGNOFF_SOURCE_COPIES = $(if $(filter stream,$(STAGE)),stream-src,asym-src)

signoff:
	mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	$(MAKE) --no-print-directory $(SIGNOFF_SOURCE_COPIES) || status=1; \
	bash scripts/signoff_chain.sh flow $(SIGNOFF_LOGS) $(STAGE) $(SIGNOFF_TOP_FIRST) '$(MAKE)' || status=1; \
	bash scripts/signoff_chain.sh signoff $(SIGNOFF_LOGS) $(STAGE) $(SIGNOFF_TOP_FIRST) '$(MAKE)' \
	  $(SIGNOFF_RELEASE) || status=1; \
	exit $$status

# ----------------------------------------------------------------------
# Figures that sign-off does not take
# ----------------------------------------------------------------------
FIGURES      := $(BUILD)/figures/$(FINAL_VARIANT_tdmr)

# A figure script run on a bad case must stop and name the missed key
expect_fail   = mkdir -p $(FIGURES)/cases; $(1) > $(FIGURES)/cases/$(2).log 2>&1; \
                test $$? -ne 0 && grep -q '^FAIL $(2)' $(FIGURES)/cases/$(2).log

.PHONY: figures slvt-share channel-width ir-sum clock-skew flat-timing figure-cases

figures: slvt-share channel-width ir-sum clock-skew flat-timing

slvt-share: $(TRK_FINAL)/6_final.odb $(TDMR_FINAL)/6_final.odb
	$(PYTHON) scripts/slvt_share.py --trk $(TRK_FINAL)/6_final.odb --tdmr $(TDMR_FINAL)/6_final.odb

channel-width: $(TDMR_FINAL)/6_final.odb
	$(PYTHON) scripts/channel_width.py --database $(TDMR_FINAL)/6_final.odb

ir-sum:
	$(PYTHON) scripts/ir_sum.py --trk $(TRK_RUN)/report.json --tdmr $(TDMR_RUN)/report.json

clock-skew:
	$(PYTHON) scripts/clock_skew.py --level trk --out $(TRK_RUN) --work $(FIGURES)/clock_skew_trk
	$(PYTHON) scripts/clock_skew.py --level tdmr --out $(TDMR_RUN) --views $(FINAL_VIEWS) --work $(FIGURES)/clock_skew_tdmr

flat-timing:
	$(PYTHON) scripts/flat_timing.py --top $(TDMR_RUN) --block $(TRK_RUN) --work $(FIGURES)/flat_timing

figure-cases:
	$(call expect_fail,$(PYTHON) scripts/slvt_share.py --trk tests/cases/slvt_share/trk_slvt.def,trk_floorplan_slvt_share)
	$(call expect_fail,$(PYTHON) scripts/channel_width.py --database tests/cases/channel_width/tdmr_bad.def --lef tests/cases/channel_width/trk_outline.lef,tdmr_floorplan_partition_row)
	$(PYTHON) scripts/channel_width.py --database tests/cases/channel_width/tdmr_row.def --lef tests/cases/channel_width/trk_outline.lef
	$(call expect_fail,$(PYTHON) scripts/ir_sum.py --trk tests/cases/ir_sum/trk_report.json --tdmr tests/cases/ir_sum/tdmr_over_limit.json,ir_drop_vss)
	$(call expect_fail,$(PYTHON) scripts/ir_sum.py --trk tests/cases/ir_sum/trk_report.json --tdmr tests/cases/ir_sum/tdmr_no_figure.json,ir_drop)
	$(call expect_fail,$(PYTHON) scripts/clock_skew.py --level tdmr --netlist tests/cases/clock_skew/tdmr_skewed.v --sdc tests/cases/clock_skew/tdmr_skewed.sdc --lib SS=tests/cases/clock_skew/trk_stub.lib --lib FF=tests/cases/clock_skew/trk_stub.lib --no-spef --work $(FIGURES)/cases/clock_skew,tdmr_ss_partition_clock_skew)
	$(call expect_fail,$(PYTHON) scripts/flat_timing.py --top tests/cases/flat_timing/tdmr --block tests/cases/flat_timing/trk --copies 2 --sdc tests/cases/flat_timing/flat.sdc --work $(FIGURES)/cases/flat_timing,flat_func_ss_parasitics)

clean:
	rm -rf $(BUILD)/trk $(BUILD)/tdmr

# ----------------------------------------------------------------------
# Revision asym, ECO stage and hand-off views
# ----------------------------------------------------------------------
include mk/asym.mk mk/eco.mk mk/spare.mk mk/metal_src.mk mk/metal.mk mk/relayout.mk mk/stream.mk mk/handoff.mk
