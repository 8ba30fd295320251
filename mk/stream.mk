# ----------------------------------------------------------------------
# stream.mk               Release 1.4 partition and top from RTL
# ----------------------------------------------------------------------
# Both levels are laid out again in the outline, floorplan, pins and SRAM
# placement of the earlier releases, so the stock scripts of each stage
# serve unchanged.

STREAM_SRC         := $(BUILD)/stream
STREAM_COPY        := $(STREAM_SRC)/$(VARIANT)/src
STREAM_RTL         := eco/stream_gap_rtl.patch eco/stream_queue_rtl.patch
STREAM_TB          := eco/stream_tb.patch

# Patches that asym takes after the two above. None: both apply to the
# asym copy as they are, and the queue copy takes the revision's stream
# start delay from the package.
STREAM_ASYM_RTL    :=

STREAM_VARIANT     := $(VARIANT)_stream
STREAM_ECO         := $(STREAM_VARIANT)_eco
TRK_STREAM         := $(BUILD)/trk/results/asap7/trk/$(STREAM_VARIANT)
TRK_STREAM_ECO     := $(BUILD)/trk/results/asap7/trk/$(STREAM_ECO)
TDMR_STREAM        := $(BUILD)/tdmr/results/asap7/tdmr/$(STREAM_VARIANT)
TDMR_STREAM_ECO    := $(BUILD)/tdmr/results/asap7/tdmr/$(STREAM_ECO)
STREAM_VIEWS       := $(BUILD)/trk/views/$(STREAM_ECO)

stream_files        = $(patsubst build/stream/%,$(STREAM_SRC)/%,$(call rtl_files,$(1)$(REVISION)_stream))
stream_orfs         = $(call orfs,$(1)) FLOW_VARIANT=$(2) VERILOG_FILES='$(abspath $(call stream_files,$(1)))'

# The route stage of LEVEL. A global route stage that the installed router
# stops with GRT-0183 runs once more with GRT_FULL_REROUTE = 1, whose full
# routes take the place of the incremental ones (flow/scripts/
# grt_fallback.tcl); the stopped stage's log is kept beside it.
stream_grt_log      = $(BUILD)/$(1)/logs/asap7/$(1)/$(STREAM_VARIANT)/5_1_grt
stream_route        = $(call stream_orfs,$(1),$(STREAM_VARIANT)) do-route || \
                      { grep -q 'GRT-0183' $(call stream_grt_log,$(1)).log && \
                        cp $(call stream_grt_log,$(1)).log $(call stream_grt_log,$(1))_GRT-0183.log && \
                        $(call stream_orfs,$(1),$(STREAM_VARIANT)) GRT_FULL_REROUTE=1 do-route; }

.PHONY: stream-src stream-cases trk-stream-synth trk-stream-floorplan trk-stream-place trk-stream-route \
        trk-stream trk-stream-abstract tdmr-stream-synth tdmr-stream-place tdmr-stream-route tdmr-stream

stream-src: $(foreach revision,base asym,$(STREAM_SRC)/$(revision)/src/rtl/.patched $(STREAM_SRC)/$(revision)/src/tb/.patched)

trk-stream-synth:     $(TRK_STREAM)/1_synth.odb
trk-stream-floorplan: $(TRK_STREAM)/2_floorplan.odb
trk-stream-place:     $(TRK_STREAM)/3_place.odb
trk-stream-route:     $(TRK_STREAM)/5_route.odb
trk-stream:           $(TRK_STREAM_ECO)/6_final.gds
trk-stream-abstract:  $(STREAM_VIEWS)/trk.lef $(STREAM_VIEWS)/trk_slow.lib $(STREAM_VIEWS)/trk_typical.lib \
                      $(STREAM_VIEWS)/trk_fast.lib
tdmr-stream-synth:    $(TDMR_STREAM)/1_2_yosys.v
tdmr-stream-place:    $(TDMR_STREAM)/3_place.odb
tdmr-stream-route:    $(TDMR_STREAM)/5_route.odb
tdmr-stream:          $(TDMR_STREAM_ECO)/6_final.gds

# ----------------------------------------------------------------------
# Patched copies
# ----------------------------------------------------------------------
# Each copy starts from the Release 1.3 copy of its revision. RTL and
# bench are copied apart, so that a bench change does not start the flow
# again.
stream_patch        = $(ASYM_PATCH) -d $(1) < $(2) || { echo "stream: $(2) does not apply to $(3)"; exit 1; }

$(STREAM_SRC)/base/src/rtl/.patched: $(RELAYOUT_SRC)/base/src/rtl/.patched $(STREAM_RTL)
	rm -rf $(@D)
	mkdir -p $(dir $(@D))
	cp -R $(RELAYOUT_SRC)/base/src/rtl $(dir $(@D))
	rm $(@D)/.patched
	$(foreach patch,$(STREAM_RTL),$(call stream_patch,$(dir $(@D)),$(patch),the Release 1.3 copy of rtl/);)
	touch $@

$(STREAM_SRC)/asym/src/rtl/.patched: $(RELAYOUT_SRC)/asym/src/rtl/.patched $(STREAM_RTL) $(STREAM_ASYM_RTL)
	rm -rf $(@D)
	mkdir -p $(dir $(@D))
	cp -R $(RELAYOUT_SRC)/asym/src/rtl $(dir $(@D))
	rm $(@D)/.patched
	$(foreach patch,$(STREAM_RTL) $(STREAM_ASYM_RTL),$(call stream_patch,$(dir $(@D)),$(patch),the Release 1.3 asym copy of rtl/);)
	touch $@

$(STREAM_SRC)/%/src/tb/.patched: $(RELAYOUT_SRC)/%/src/tb/.patched $(STREAM_TB)
	rm -rf $(@D)
	mkdir -p $(dir $(@D))
	cp -R $(RELAYOUT_SRC)/$*/src/tb $(dir $(@D))
	rm $(@D)/.patched
	$(call stream_patch,$(dir $(@D)),$(STREAM_TB),the Release 1.3 copy of tb/)
	touch $@

# A patch that does not apply must stop its copy and name itself: the
# second RTL patch on base, and the bench patch on asym
STREAM_BAD         := tests/cases/stream_patch_bad

stream_bad          = ! $(MAKE) --no-print-directory BUILD=$(BUILD)/stream_cases $(1) \
                        $(BUILD)/stream_cases/stream/$(2)/.patched > $(BUILD)/stream_cases_$(basename $(3)).log 2>&1 && \
                      grep '^stream: $(STREAM_BAD)/$(3) does not apply' $(BUILD)/stream_cases_$(basename $(3)).log

stream-cases:
	mkdir -p $(BUILD)
	rm -rf $(BUILD)/stream_cases
	$(call stream_bad,STREAM_RTL='$(firstword $(STREAM_RTL)) $(STREAM_BAD)/stream_queue_rtl.patch',base/src/rtl,stream_queue_rtl.patch)
	$(call stream_bad,STREAM_TB=$(STREAM_BAD)/stream_tb.patch,asym/src/tb,stream_tb.patch)

# ----------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------
$(TRK_STREAM)/1_synth.odb: $(TRK_FLOW) $(STREAM_COPY)/rtl/.patched
	$(call stream_orfs,trk,$(STREAM_VARIANT)) do-yosys-canonicalize do-yosys do-1_synth

$(TRK_STREAM)/2_floorplan.odb: $(TRK_STREAM)/1_synth.odb flow/pins/trk.pins flow/scripts/place_pins.tcl \
                               flow/scripts/trk_macros.tcl flow/scripts/trk_pdn.tcl flow/scripts/scan_swap.tcl
	$(call stream_orfs,trk,$(STREAM_VARIANT)) do-floorplan

$(TRK_STREAM)/3_3_place_gp.odb: $(TRK_STREAM)/2_floorplan.odb flow/scripts/scan_stitch.tcl
	$(call stream_orfs,trk,$(STREAM_VARIANT)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(TRK_STREAM)/3_place.odb: $(TRK_STREAM)/3_3_place_gp.odb
	$(call stream_orfs,trk,$(STREAM_VARIANT)) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(TRK_STREAM)/4_cts.odb: $(TRK_STREAM)/3_place.odb flow/scripts/pre_cts.tcl flow/scripts/post_cts.tcl
	$(call stream_orfs,trk,$(STREAM_VARIANT)) do-cts

$(TRK_STREAM)/5_route.odb: $(TRK_STREAM)/4_cts.odb flow/scripts/grt_fallback.tcl
	$(call stream_route,trk)

$(TRK_STREAM)/6_final.odb: $(TRK_STREAM)/5_route.odb
	$(call stream_orfs,trk,$(STREAM_VARIANT)) do-final do-gds

# ----------------------------------------------------------------------
# ECO stages
# ----------------------------------------------------------------------
# The passes of mk/eco.mk under the stream's own ECO variant. The
# variables are private, so that a stage of the other level that these
# targets wait for keeps its own.
STREAM_ECO_TARGETS := $(TRK_STREAM_ECO)/6_1_fill.odb $(TRK_STREAM_ECO)/6_final.gds \
                      $(TDMR_STREAM_ECO)/6_1_fill.odb $(TDMR_STREAM_ECO)/6_final.gds

$(STREAM_ECO_TARGETS): private ECO_VARIANT = $(STREAM_ECO)
$(STREAM_ECO_TARGETS): private VERILOG_FILES_trk = $(call stream_files,trk)
$(STREAM_ECO_TARGETS): private VERILOG_FILES_tdmr = $(call stream_files,tdmr)

$(TRK_STREAM_ECO)/6_1_fill.odb: $(TRK_STREAM)/6_final.odb flow/scripts/eco_repair.tcl $(TRK_FLOW)
	$(call eco_passes,trk,$<,$@)

$(TRK_STREAM_ECO)/6_final.gds: $(TRK_STREAM_ECO)/6_1_fill.odb
	$(call eco_finish,trk,$(TRK_STREAM),$(TRK_STREAM_ECO))

$(TRK_STREAM_ECO)/6_final.odb $(TRK_STREAM_ECO)/1_2_yosys.v: $(TRK_STREAM_ECO)/6_final.gds

# Views for the top, one corner a session
$(STREAM_VIEWS)/trk_%.lib: $(TRK_STREAM_ECO)/6_final.gds flow/scripts/write_views.tcl
	mkdir -p $(STREAM_VIEWS)
	$(call stream_orfs,trk,$(STREAM_ECO)) run VIEW_CORNER=$* VIEW_DIR=$(abspath $(STREAM_VIEWS)) \
	  DATABASE=$(abspath $(TRK_STREAM_ECO))/6_final.odb VIEW_SDC=1 \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=7_views_$*

$(STREAM_VIEWS)/trk.lef: $(STREAM_VIEWS)/trk_slow.lib

$(TDMR_STREAM_ECO)/6_1_fill.odb: $(TDMR_STREAM)/6_final.odb flow/scripts/eco_repair.tcl $(TDMR_FLOW) \
                                 $(STREAM_VIEWS)/trk.lef $(STREAM_VIEWS)/trk_slow.lib $(STREAM_VIEWS)/trk_fast.lib
	$(call eco_passes,tdmr,$<,$@)

$(TDMR_STREAM_ECO)/6_final.gds: $(TDMR_STREAM_ECO)/6_1_fill.odb $(TRK_STREAM_ECO)/6_final.gds
	$(call eco_finish,tdmr,$(TDMR_STREAM),$(TDMR_STREAM_ECO))

$(TDMR_STREAM_ECO)/6_final.odb $(TDMR_STREAM_ECO)/1_2_yosys.v: $(TDMR_STREAM_ECO)/6_final.gds

# ----------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------
# The top's configuration takes the partition's VARIANT_stream_eco for
# both of these variants.
$(TDMR_STREAM)/1_2_yosys.v: $(TDMR_FLOW) flow/scripts/tdmr_blackbox.tcl $(STREAM_COPY)/rtl/.patched
	$(call stream_orfs,tdmr,$(STREAM_VARIANT)) do-yosys-canonicalize do-yosys

$(TDMR_STREAM)/1_synth.odb: $(TDMR_STREAM)/1_2_yosys.v $(STREAM_VIEWS)/trk.lef $(STREAM_VIEWS)/trk_slow.lib \
                            $(STREAM_VIEWS)/trk_fast.lib
	$(call stream_orfs,tdmr,$(STREAM_VARIANT)) do-1_synth

$(TDMR_STREAM)/2_floorplan.odb: $(TDMR_STREAM)/1_synth.odb flow/pins/tdmr.pins flow/scripts/place_pins.tcl \
                                flow/scripts/tdmr_macros.tcl flow/scripts/tdmr_pdn.tcl flow/scripts/scan_swap.tcl
	$(call stream_orfs,tdmr,$(STREAM_VARIANT)) do-floorplan

$(TDMR_STREAM)/3_place.odb: $(TDMR_STREAM)/2_floorplan.odb flow/scripts/scan_stitch.tcl flow/scripts/tdmr_resize.tcl \
                            flow/scripts/tdmr_clock_ports.tcl
	$(call stream_orfs,tdmr,$(STREAM_VARIANT)) do-place

$(TDMR_STREAM)/4_cts.odb: $(TDMR_STREAM)/3_place.odb flow/scripts/post_cts.tcl flow/scripts/tdmr_cts.tcl \
                          flow/scripts/tdmr_post_cts.tcl flow/scripts/tdmr_trunk.tcl flow/scripts/tdmr_clock_ports.tcl
	$(call stream_orfs,tdmr,$(STREAM_VARIANT)) do-cts

$(TDMR_STREAM)/5_route.odb: $(TDMR_STREAM)/4_cts.odb flow/scripts/grt_fallback.tcl
	$(call stream_route,tdmr)

$(TDMR_STREAM)/6_final.odb: $(TDMR_STREAM)/5_route.odb flow/scripts/tdmr_final_rc.tcl $(TRK_STREAM_ECO)/6_final.gds
	$(call stream_orfs,tdmr,$(STREAM_VARIANT)) do-final do-gds

# ----------------------------------------------------------------------
# Read-side distance on the design
# ----------------------------------------------------------------------
# The bound case of the offsets run once more with trk_distance_monitor.sv
# bound into the Release 1.4 partition's bench, as metal-distance does for
# Release 1.1: the distance of the read controller's own pointers must
# equal the model's in every cycle, and the bad case must fail on it.
STREAM_DISTANCE    := $(BUILD)/stream_distance

stream_design       = $(patsubst build/stream/%,$(STREAM_SRC)/%,$(call rtl_files,$(1)))
stream_distance_name = trk$(if $(filter asym,$(1)),_asym)_stream

.PHONY: stream-distance stream-distance-base stream-distance-asym

$(STREAM_DISTANCE)/%/bench: $(STREAM_SRC)/%/src/rtl/.patched $(STREAM_SRC)/%/src/tb/.patched
	rm -rf $(@D)
	mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module trk_tb --x-initial unique --x-assign unique -Mdir $(@D)/obj -o ../bench \
	  -MAKEFLAGS 'OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0' -j $(NUM_CORES) \
	  $(ASYM_CELLS) rtl/macros/fakeregfile_128x64.sv $(call stream_design,$(call stream_distance_name,$*)) \
	  $(addprefix $(STREAM_SRC)/$*/src/tb/,ring_bfm.sv trk_tb.sv trk_distance_monitor.sv) \
	  > $(@D)/build.log 2>&1 || { tail -n 20 $(@D)/build.log; exit 1; }

stream-distance-base stream-distance-asym: stream-distance-%: $(STREAM_DISTANCE)/%/bench
	$< +test=offsets $(call distance_args,$*) > $(STREAM_DISTANCE)/$*/offsets.log 2>&1 || true
	grep '^bound_1936: ' $(STREAM_DISTANCE)/$*/offsets.log
	grep -q '^bound_1936: design read side' $(STREAM_DISTANCE)/$*/offsets.log
	grep -q '^BENCH PASS$$' $(STREAM_DISTANCE)/$*/offsets.log
	! grep -q '^BENCH FAIL$$' $(STREAM_DISTANCE)/$*/offsets.log
	$< +test=bound_margin_bad $(call distance_args,$*) > $(STREAM_DISTANCE)/$*/margin_bad.log 2>&1 || true
	! grep -q '^BENCH PASS$$' $(STREAM_DISTANCE)/$*/margin_bad.log
	grep '^ERROR.*bound_margin_bad: design read side' $(STREAM_DISTANCE)/$*/margin_bad.log

stream-distance: stream-distance-base stream-distance-asym
