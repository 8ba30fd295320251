# ----------------------------------------------------------------------
# metal.mk                Metal-only ECO onto the spare cells
# ----------------------------------------------------------------------
# The ECO of a level is the flow variant VARIANT_metal. Its synthesis
# reads the patched copy of the RTL, and its database is the spare stage's
# with the patch wired onto spares and only the changed nets routed again.
# The top takes the partition after its metal ECO, views and GDS both.

METAL_VARIANT    ?= $(VARIANT)_metal
TRK_METAL        := $(BUILD)/trk/results/asap7/trk/$(METAL_VARIANT)
TDMR_METAL       := $(BUILD)/tdmr/results/asap7/tdmr/$(METAL_VARIANT)
METAL_VIEWS      := $(BUILD)/trk/views/$(METAL_VARIANT)

# How much is routed again, as in the spare stage: near, ripup or all.
# The partition's held route kept 5 to 123 markers over 20 iterations
# (run MP1), and a full reroute missed setup in asym.
METAL_REROUTE_trk  ?= ripup
METAL_REROUTE_tdmr ?= near

# Fixed thread counts of the route, as in the spare stage
METAL_CORES_trk    ?= 8
METAL_CORES_tdmr   ?= 4

# Released nets this close to a cell of a touched net may be rerouted
METAL_NEIGHBOUR_UM_trk  ?= 1.0
METAL_NEIGHBOUR_UM_tdmr ?= 0
METAL_COPY       := $(METAL_SRC)/$(VARIANT)/src

# Hold misses below this slack get a spare buffer when their setup slack
# is above the second figure (ps). The route of the buffers moves other
# ends by up to 2.6 ps, which a margin of 2 ps left failing (run MP4).
METAL_HOLD_MARGIN    ?= 6
METAL_HOLD_SETUP_MIN ?= 60

# Reach of a hold buffer (um); 0 takes the nearest free spare anywhere
METAL_HOLD_REACH_trk  ?= 0
METAL_HOLD_REACH_tdmr ?= 40

# Setup misses below this slack (ps) have the signal nets of their worst
# path routed again in the same round, for at most this many ends. The
# top's misses are the depth of its patch on spares, not detours (run
# MT5), so it reroutes none.
METAL_SETUP_MARGIN    ?= 2
METAL_SETUP_ENDS_trk  ?= 20
METAL_SETUP_ENDS_tdmr ?= 0

metal_work        = $(BUILD_ABS)/$(1)/objects/asap7/$(1)/$(METAL_VARIANT)/metal
metal_files       = $(patsubst build/metal/%,$(BUILD)/metal/%,$(call rtl_files,$(1)$(REVISION)_metal))

METAL_PARTITION_tdmr = TRK_VARIANT=$(METAL_VARIANT)

metal_orfs        = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                      DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
                      WORK_HOME=$(BUILD_ABS)/$(1) FLOW_VARIANT=$(METAL_VARIANT) \
                      NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' $(METAL_PARTITION_$(1))

.PHONY: trk-metal trk-metal-abstract tdmr-metal trk-metal-timing tdmr-metal-timing tdmr-clock-table

trk-metal:          $(TRK_METAL)/6_final.gds
trk-metal-abstract: $(METAL_VIEWS)/trk.lef $(METAL_VIEWS)/trk_slow.lib $(METAL_VIEWS)/trk_typical.lib $(METAL_VIEWS)/trk_fast.lib
tdmr-metal:         $(TDMR_METAL)/6_final.gds

# ----------------------------------------------------------------------
# Steps shared by both levels
# ----------------------------------------------------------------------
# Synthesis of the patched RTL with the level's own settings; sign-off
# proves the final netlist against it.
metal_synth       = $(call metal_orfs,$(1)) VERILOG_FILES='$(abspath $(call metal_files,$(1)))' \
                      do-yosys-canonicalize do-yosys

# The patch is found and placed on spares from the spare stage's netlist
metal_plan        = mkdir -p $(call metal_work,$(1)) && \
                    FLOW_HOME=$(FLOW_HOME) $(PYTHON) flow/scripts/metal_eco.py --level $(1) \
                      --database $(2)/6_final.v --def $(2)/6_final.def --synthesized $(3)/1_2_yosys.v \
                      --work $(call metal_work,$(1)) --edits $(call metal_work,$(1))/edits.tcl \
                      --report $(call metal_work,$(1))/patch.json

metal_route       = $(call metal_orfs,$(1)) NUM_CORES=$(METAL_CORES_$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/metal_eco.tcl \
                      RUN_LOG_NAME_STEM=6_metal_eco METAL_INPUT=$(abspath $(2))/6_final.odb \
                      METAL_EDITS=$(call metal_work,$(1))/edits.tcl METAL_OUTPUT=$(abspath $(3))/6_1_patch.odb \
                      METAL_NEIGHBOUR_UM=$(METAL_NEIGHBOUR_UM_$(1)) METAL_REROUTE=$(METAL_REROUTE_$(1)) \
                      $(call metal_iterations,$(1))

# Clock plan of the top: launch registers of the patch's setup misses
# move their clock pins up their own gated branch, and their clock gate
# to an earlier leaf of the tree, before the hold rounds (flow notes,
# section 11.4). The partition's patch meets setup without it.
METAL_CLOCK_trk        ?= 0
METAL_CLOCK_tdmr       ?= 1
METAL_CLOCK_MARGIN     ?= 25
METAL_CLOCK_HOLD_FLOOR ?= -20
METAL_CLOCK_ROUNDS     ?= 5
METAL_CLOCK_FAST_RATIO ?= 0.6
METAL_CLOCK_REACH_UM   ?= 40
METAL_CLOCK_LATER      ?= 1
METAL_CLOCK_LATER_MIN  ?= 15

metal_start_trk   = 6_1_patch
metal_start_tdmr  = $(if $(filter 1,$(METAL_CLOCK_tdmr)),6_1_clock,6_1_patch)

# The plan's estimate of a net behind a new buffer missed its route by up
# to 27 ps (run CP5), so a second pass plans again on the first pass's
# extraction where setup still fails. A pass that moves nothing ends the
# stage. A route that keeps markers with only the moved nets free is run
# again with their neighbours free as well.
METAL_CLOCK_PASSES     ?= 2

metal_clock       = clock=$(call metal_work,$(1))/clock && rm -rf $$clock && mkdir -p $$clock && \
                    database=$(abspath $(3))/6_1_patch && cp $(2)/6_final.sdc $$database.sdc && \
                    for pass in $$(seq 1 $(METAL_CLOCK_PASSES)); do \
                      $(call metal_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl \
                        RUN_LOG_NAME_STEM=6_metal_clock_extract_$$pass ECO_INPUT=$$database.odb \
                        ECO_SPEF=$$clock/pass$$pass.spef || exit 1; \
                      $(call metal_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/metal_clock.tcl \
                        RUN_LOG_NAME_STEM=6_metal_clock_$$pass METAL_INPUT=$$database.odb METAL_CLOCK_PASS=$$pass \
                        METAL_SPEF=$$clock/pass$$pass.spef METAL_CLOCK_EDITS=$$clock/pass$$pass.tcl \
                        METAL_CLOCK_MARGIN=$(METAL_CLOCK_MARGIN) METAL_CLOCK_HOLD_FLOOR=$(METAL_CLOCK_HOLD_FLOOR) \
                        METAL_CLOCK_ROUNDS=$(METAL_CLOCK_ROUNDS) METAL_CLOCK_FAST_RATIO=$(METAL_CLOCK_FAST_RATIO) \
                        METAL_CLOCK_REACH_UM=$(METAL_CLOCK_REACH_UM) METAL_CLOCK_LATER=$(METAL_CLOCK_LATER) \
                        METAL_CLOCK_LATER_MIN=$(METAL_CLOCK_LATER_MIN) METAL_HOLD_MARGIN=$(METAL_HOLD_MARGIN) || exit 1; \
                      grep -q '^lappend eco_touched' $$clock/pass$$pass.tcl || break; \
                      for neighbours in 0 1; do \
                        $(call metal_orfs,$(1)) NUM_CORES=$(METAL_CORES_$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/metal_eco.tcl \
                          RUN_LOG_NAME_STEM=6_metal_clock_route_$${pass}_$$neighbours METAL_INPUT=$$database.odb \
                          METAL_EDITS=$$clock/pass$$pass.tcl METAL_OUTPUT=$(abspath $(3))/6_1_clock$$pass.odb \
                          METAL_NEIGHBOUR_UM=$(METAL_NEIGHBOUR_UM_$(1)) METAL_REROUTE=$(METAL_REROUTE_$(1)) \
                          METAL_NEIGHBOURS=$$neighbours $(call metal_iterations,$(1)) && break; \
                        [ $$neighbours = 1 ] && exit 1; \
                      done; \
                      cp $$database.sdc $(abspath $(3))/6_1_clock$$pass.sdc; \
                      database=$(abspath $(3))/6_1_clock$$pass; \
                    done && \
                    cp $$database.odb $(3)/6_1_clock.odb

# Hold misses of the routed patch get spare buffers, found on its own
# extraction and routed as the patch was, and setup misses get their
# paths' nets routed again. The route of one round moves nearby ends, so
# the rounds go on until no miss is left below the margins. Without a miss
# the last database is the stage's result.
METAL_HOLD_ROUNDS ?= 3

# A round whose route keeps markers is planned again once without the
# spares under them, from the same database, and routed with the marked
# nets' retry. The markers stay excluded in the later rounds. A top route
# that converged needed at most 23 iterations (runs CP6 and CP7), and one
# that kept a short ran all 64 in 1 h 45 min, so the top stops at 30.
METAL_ROUTE_ITERATIONS_tdmr ?= 30

# Spares that a revision's hold rounds never take. The asym top's first
# round chose spare_g16_ao22_1, and its route kept an M2 short between two
# nets over the spare's pins (runs CP6 and CP7); each such try cost
# 30 iterations before the round was planned again without it.
METAL_HOLD_AVOID_tdmr_asym ?= spare_g16_ao22_1

metal_reports     = $(BUILD_ABS)/$(1)/reports/asap7/$(1)/$(METAL_VARIANT)
metal_iterations  = $(if $(METAL_ROUTE_ITERATIONS_$(1)),METAL_ROUTE_ITERATIONS=$(METAL_ROUTE_ITERATIONS_$(1)))

metal_hold        = hold=$(call metal_work,$(1))/hold && mkdir -p $$hold && rm -f $$hold/markers.rpt && \
                    drc=$(call metal_reports,$(1))/metal_route_drc.rpt && \
                    database=$(abspath $(3))/$(metal_start_$(1)) && cp $(2)/6_final.sdc $$database.sdc && \
                    for round in $$(seq 1 $(METAL_HOLD_ROUNDS)); do \
                      $(call metal_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl \
                        RUN_LOG_NAME_STEM=6_metal_hold_extract_$$round ECO_INPUT=$$database.odb \
                        ECO_SPEF=$$hold/round$$round.spef || exit 1; \
                      for try in 1 2; do \
                        $(call metal_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/metal_hold.tcl \
                          RUN_LOG_NAME_STEM=6_metal_hold_$${round}_$$try METAL_INPUT=$$database.odb \
                          METAL_SPEF=$$hold/round$$round.spef METAL_HOLD_EDITS=$$hold/round$$round.tcl \
                          METAL_HOLD_MARGIN=$(METAL_HOLD_MARGIN) METAL_HOLD_SETUP_MIN=$(METAL_HOLD_SETUP_MIN) \
                          METAL_SETUP_MARGIN=$(METAL_SETUP_MARGIN) METAL_SETUP_ENDS=$(METAL_SETUP_ENDS_$(1)) \
                          METAL_HOLD_REACH_UM=$(METAL_HOLD_REACH_$(1)) METAL_HOLD_EXCLUDE=$$hold/markers.rpt \
                          METAL_HOLD_AVOID='$(METAL_HOLD_AVOID_$(1)_$(VARIANT))' || exit 1; \
                        grep -q '^lappend eco_touched' $$hold/round$$round.tcl || break 2; \
                        rm -f $$drc; \
                        $(call metal_orfs,$(1)) NUM_CORES=$(METAL_CORES_$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/metal_eco.tcl \
                          RUN_LOG_NAME_STEM=6_metal_hold_route_$${round}_$$try METAL_INPUT=$$database.odb \
                          METAL_EDITS=$$hold/round$$round.tcl METAL_OUTPUT=$(abspath $(3))/6_1_hold$$round.odb \
                          METAL_NEIGHBOUR_UM=$(METAL_NEIGHBOUR_UM_$(1)) METAL_REROUTE=$(METAL_REROUTE_$(1)) \
                          METAL_MARKER_RETRY=$$((try - 1)) $(call metal_iterations,$(1)) && break; \
                        [ $$try = 2 ] && exit 1; \
                        cat $$drc >> $$hold/markers.rpt || exit 1; \
                      done; \
                      cp $$database.sdc $(abspath $(3))/6_1_hold$$round.sdc; \
                      database=$(abspath $(3))/6_1_hold$$round; \
                    done && \
                    cp $$database.odb $(3)/6_1_fill.odb

# The final report reads 6_1_fill with the spare stage's SDC; the
# synthesized netlist in the folder stays the patched one.
metal_finish      = cp $(2)/6_final.sdc $(3)/6_1_fill.sdc && cp $(2)/6_final.sdc $(3)/6_final.sdc && \
                    $(call metal_orfs,$(1)) do-6_report do-gds

# Timing of the ECO database in both modes at both corners, with the
# ECO stage's extraction and checking pass
metal_timing      = mkdir -p $(call metal_work,$(1))/timing && database=$(abspath $(2))/6_final.odb && \
                    spef=$(call metal_work,$(1))/timing/final.spef && \
                    $(call metal_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl \
                      RUN_LOG_NAME_STEM=6_metal_extract ECO_INPUT=$$database ECO_SPEF=$$spef && \
                    for mode in $(ECO_MODES); do \
                      $(call metal_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_repair.tcl \
                        RUN_LOG_NAME_STEM=6_metal_timing_$$mode ECO_INPUT=$$database ECO_SPEF=$$spef \
                        ECO_MODE=$$mode ECO_PASS=final ECO_REPAIR=0 \
                        ECO_OUTPUT=$(call metal_work,$(1))/timing/$$mode.odb \
                        ECO_SUMMARY=$(call metal_work,$(1))/timing/summary.txt ECO_CORNERS='$(ECO_CORNERS)' \
                        ECO_SETUP_MARGIN=0 ECO_HOLD_MARGIN=0 ECO_SLEW_TARGET=$(ECO_SLEW_TARGET) ECO_SLEW_BUFFER=$(ECO_SLEW_BUFFER) ECO_DELAY_CELL=$(ECO_DELAY_CELL) \
                        ECO_DELAY_LIMIT=$(ECO_DELAY_LIMIT) ECO_NEIGHBOUR_UM=$(ECO_NEIGHBOUR_UM) \
                        ECO_REROUTE=none || exit 1; \
                    done; \
                    cat $(call metal_work,$(1))/timing/summary.txt

# ----------------------------------------------------------------------
# trk
# ----------------------------------------------------------------------
$(TRK_METAL)/1_2_yosys.v: $(METAL_COPY)/rtl/.patched $(TRK_FLOW)
	$(call metal_synth,trk)

$(TRK_METAL)/6_1_patch.odb: $(TRK_SPARE)/6_final.odb $(TRK_METAL)/1_2_yosys.v \
                            flow/scripts/metal_eco.py flow/scripts/netlist_logic.py flow/scripts/metal_eco.tcl
	$(call metal_plan,trk,$(TRK_SPARE),$(TRK_METAL))
	$(call metal_route,trk,$(TRK_SPARE),$(TRK_METAL))

$(TRK_METAL)/6_1_fill.odb: $(TRK_METAL)/6_1_patch.odb flow/scripts/metal_hold.tcl
	$(call metal_hold,trk,$(TRK_SPARE),$(TRK_METAL))

$(TRK_METAL)/6_final.gds: $(TRK_METAL)/6_1_fill.odb
	$(call metal_finish,trk,$(TRK_SPARE),$(TRK_METAL))

$(TRK_METAL)/6_final.odb: $(TRK_METAL)/6_final.gds

trk-metal-timing: $(TRK_METAL)/6_final.gds
	$(call metal_timing,trk,$(TRK_METAL))

# Views of the partition after the metal ECO, one corner a session
$(METAL_VIEWS)/trk_%.lib: $(TRK_METAL)/6_final.gds flow/scripts/write_views.tcl
	mkdir -p $(METAL_VIEWS)
	$(call metal_orfs,trk) run VIEW_CORNER=$* VIEW_DIR=$(abspath $(METAL_VIEWS)) \
	  DATABASE=$(abspath $(TRK_METAL))/6_final.odb VIEW_SDC=1 \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=7_views_$*

$(METAL_VIEWS)/trk.lef: $(METAL_VIEWS)/trk_slow.lib

# ----------------------------------------------------------------------
# tdmr
# ----------------------------------------------------------------------
$(TDMR_METAL)/1_2_yosys.v: $(METAL_COPY)/rtl/.patched $(TDMR_FLOW) flow/scripts/tdmr_blackbox.tcl
	$(call metal_synth,tdmr)

$(TDMR_METAL)/6_1_patch.odb: $(TDMR_SPARE)/6_final.odb $(TDMR_METAL)/1_2_yosys.v \
                             flow/scripts/metal_eco.py flow/scripts/netlist_logic.py flow/scripts/metal_eco.tcl \
                             $(METAL_VIEWS)/trk.lef $(METAL_VIEWS)/trk_slow.lib $(METAL_VIEWS)/trk_fast.lib
	$(call metal_plan,tdmr,$(TDMR_SPARE),$(TDMR_METAL))
	$(call metal_route,tdmr,$(TDMR_SPARE),$(TDMR_METAL))

$(TDMR_METAL)/6_1_clock.odb: $(TDMR_METAL)/6_1_patch.odb flow/scripts/metal_clock.tcl flow/scripts/eco_extract.tcl
	$(call metal_clock,tdmr,$(TDMR_SPARE),$(TDMR_METAL))

$(TDMR_METAL)/6_1_fill.odb: $(TDMR_METAL)/$(metal_start_tdmr).odb flow/scripts/metal_hold.tcl
	$(call metal_hold,tdmr,$(TDMR_SPARE),$(TDMR_METAL))

$(TDMR_METAL)/6_final.gds: $(TDMR_METAL)/6_1_fill.odb $(TRK_METAL)/6_final.gds
	$(call metal_finish,tdmr,$(TDMR_SPARE),$(TDMR_METAL))

$(TDMR_METAL)/6_final.odb: $(TDMR_METAL)/6_final.gds

tdmr-metal-timing: $(TDMR_METAL)/6_final.gds
	$(call metal_timing,tdmr,$(TDMR_METAL))

# Offset control stages and their clocks on the top's final database, one
# corner a session (run record Release 1.2 Clock Plan)
CLOCK_TABLE_DATABASE ?= $(TDMR_METAL)/6_final.odb
CLOCK_TABLE_MOVES    ?= $(wildcard $(call metal_work,tdmr)/clock/pass*.tcl)

tdmr-clock-table:
	table=$(call metal_work,tdmr)/clock_table && mkdir -p $$table && \
	$(call metal_orfs,tdmr) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl \
	  RUN_LOG_NAME_STEM=6_clock_table_extract ECO_INPUT=$(abspath $(CLOCK_TABLE_DATABASE)) \
	  ECO_SPEF=$$table/final.spef && \
	for corner in slow fast; do \
	  $(call metal_orfs,tdmr) run RUN_SCRIPT=$(CURDIR)/flow/scripts/clock_table.tcl \
	    RUN_LOG_NAME_STEM=6_clock_table_$$corner TABLE_CORNER=$$corner \
	    TABLE_INPUT=$(abspath $(CLOCK_TABLE_DATABASE)) TABLE_SPEF=$$table/final.spef \
	    TABLE_MOVES='$(CLOCK_TABLE_MOVES)' TABLE_OUTPUT=$$table/$$corner.tsv || exit 1; \
	done && \
	$(PYTHON) scripts/clock_table.py --table "$(VARIANT)=$$table/slow.tsv,$$table/fast.tsv"
