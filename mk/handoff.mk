# ----------------------------------------------------------------------
# handoff.mk              Hand-off views of each level and revision
# ----------------------------------------------------------------------
# Views come from the databases of one release, HANDOFF_RELEASE, whatever
# STAGE make signoff builds. The default is the last release that signed
# off. Release 1.2 is not signed off, and its views serve checks only.
# Release 1.1 builds from its own commit, whose metal stage has no clock
# plan. A later release adds a line naming the stage it ends on. Release
# 1.4 ends both levels on their ECO stage after the stream layout, and
# becomes the default once it is signed off.
HANDOFF_RELEASE        ?= 1.3
RELEASE_STAGE_1.0      := eco
RELEASE_STAGE_1.2      := metal
RELEASE_STAGE_1.3      := relayout
RELEASE_STAGE_1.4      := stream_eco
HANDOFF_STAGE           = $(or $(RELEASE_STAGE_$(HANDOFF_RELEASE)),$(error no stage is known for release $(HANDOFF_RELEASE)))

# Release 1.3 takes the partition's metal stage under the top laid out again
handoff_stage           = $(if $(filter relayout,$(HANDOFF_STAGE)),$(if $(filter trk,$(1)),metal,relayout_eco),$(HANDOFF_STAGE))

# HANDOFF_DATABASE_LEVEL may name another routed database, with its GDS
# and SPEF beside it under the same name, as the flow leaves 6_final.gds
# and 6_final.spef.
HANDOFF                ?= $(BUILD)/handoff/release_$(HANDOFF_RELEASE)/$(VARIANT)
HANDOFF_DATABASE_trk   ?= $(BUILD)/trk/results/asap7/trk/$(VARIANT)_$(call handoff_stage,trk)/6_final.odb
HANDOFF_DATABASE_tdmr  ?= $(BUILD)/tdmr/results/asap7/tdmr/$(VARIANT)_$(call handoff_stage,tdmr)/6_final.odb
HANDOFF_CORNERS        := slow typical fast
HANDOFF_MODES          := func shift
HANDOFF_PYTHON         ?= $(or $(PYTHON_EXE),python3)
HANDOFF_SCRIPT         := $(CURDIR)/flow/scripts/write_handoff.tcl

handoff_views = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v _pg.v $(HANDOFF_CORNERS:%=_%.lib) \
                  $(HANDOFF_CORNERS:%=_%.spef) $(HANDOFF_MODES:%=_%.sdc)) $(HANDOFF)/$(1)/release.txt

# One ORFS session on the level's database, logged in the hand-off folder
handoff_run   = $(call orfs,$(1)) run DATABASE=$(abspath $(HANDOFF_DATABASE_$(1))) \
                  HANDOFF_DIR=$(abspath $(HANDOFF)/$(1)) LOG_DIR=$(abspath $(HANDOFF)/$(1)/logs) \
                  RUN_LOG_NAME_STEM=$(2) $(HANDOFF_LIBS_$(1)) $(3)

# The top is read with the partition's own hand-off views
HANDOFF_LIBS_tdmr = SLOW_LIB_FILES='$$(WC_NLDM_LIB_FILES) $(abspath $(HANDOFF)/trk/trk_slow.lib)' \
                    TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(abspath $(HANDOFF)/trk/trk_typical.lib)' \
                    FAST_LIB_FILES='$$(BC_NLDM_LIB_FILES) $(abspath $(HANDOFF)/trk/trk_fast.lib)' \
                    HANDOFF_LEFS=$(abspath $(HANDOFF)/trk/trk.lef)
HANDOFF_TRK_VIEWS  = $(addprefix $(HANDOFF)/trk/trk,.lef $(HANDOFF_CORNERS:%=_%.lib))

.PHONY: handoff handoff-trk handoff-tdmr handoff-check pin-order pin-order-check sram-placement handoff-cases

handoff:      handoff-trk handoff-tdmr
handoff-trk:  $(call handoff_views,trk)
handoff-tdmr: $(call handoff_views,tdmr)

# ----------------------------------------------------------------------
# Views of either level
# ----------------------------------------------------------------------
# SPEF is the flow's own extraction, which the Liberty views are written
# from. The platform's rules hold one process corner, so the three corner
# files are the same extraction.
define handoff_rules
$(HANDOFF)/$(1)/release.txt: $(HANDOFF_DATABASE_$(1))
	mkdir -p $$(@D)
	echo "Maewo-TDMR Release $(HANDOFF_RELEASE), revision $(VARIANT), $(1) from $(HANDOFF_DATABASE_$(1))" > $$@

$(HANDOFF)/$(1)/$(1).gds: $(HANDOFF_DATABASE_$(1))
	mkdir -p $$(@D)
	cp $$(basename $$<).gds $$@

$(HANDOFF)/$(1)/$(1)_%.spef: $(HANDOFF_DATABASE_$(1))
	mkdir -p $$(@D)
	cp $$(basename $$<).spef $$@

$(HANDOFF)/$(1)/$(1).v: $(HANDOFF_DATABASE_$(1)) $(HANDOFF_SCRIPT) $(if $(filter tdmr,$(1)),$(HANDOFF_TRK_VIEWS))
	mkdir -p $$(@D)
	$$(call handoff_run,$(1),netlist,RUN_SCRIPT=$(HANDOFF_SCRIPT) HANDOFF_STEP=netlist)
	test -s $$@ && test -s $$(@:.v=_pg.v)

$(HANDOFF)/$(1)/$(1)_pg.v: $(HANDOFF)/$(1)/$(1).v

# Mode constraints as sign-off reads them, with the tree built
$(HANDOFF)/$(1)/$(1)_%.sdc: $(HANDOFF_DATABASE_$(1)) $(HANDOFF_SCRIPT) flow/constraints/$(1).sdc \
                            $(if $(filter tdmr,$(1)),$(HANDOFF_TRK_VIEWS))
	mkdir -p $$(@D)
	$$(call handoff_run,$(1),sdc_$$*,RUN_SCRIPT=$(HANDOFF_SCRIPT) HANDOFF_STEP=sdc HANDOFF_MODE=$$* \
	  HANDOFF_SDC=$$(abspath $$@))
	test -s $$@

$(HANDOFF)/$(1)/$(1).lef: $(HANDOFF)/$(1)/$(1)_slow.lib
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

# ----------------------------------------------------------------------
# Liberty, one corner a session
# ----------------------------------------------------------------------
$(HANDOFF)/trk/trk_%.lib: $(HANDOFF_DATABASE_trk) flow/scripts/write_views.tcl flow/constraints/trk.sdc
	mkdir -p $(@D)
	$(call handoff_run,trk,views_$*,RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl \
	  VIEW_CORNER=$* VIEW_DIR=$(abspath $(@D)) VIEW_SDC=1)
	test -s $@

# The top's SDC has no VIEW_SDC switch, so its views read the flow-mode
# constraints as written for the built tree, without the driving cells.
$(HANDOFF)/tdmr/view/tdmr_flow.sdc: $(HANDOFF_DATABASE_tdmr) $(HANDOFF_SCRIPT) flow/constraints/tdmr.sdc $(HANDOFF_TRK_VIEWS)
	mkdir -p $(@D)
	$(call handoff_run,tdmr,sdc_view,RUN_SCRIPT=$(HANDOFF_SCRIPT) HANDOFF_STEP=sdc HANDOFF_MODE=flow \
	  HANDOFF_SDC=$(abspath $@) HANDOFF_NO_DRIVE=1)
	test -s $@

$(HANDOFF)/tdmr/tdmr_%.lib: $(HANDOFF_DATABASE_tdmr) flow/scripts/write_views.tcl $(HANDOFF)/tdmr/view/tdmr_flow.sdc
	mkdir -p $(@D)
	$(call handoff_run,tdmr,views_$*,RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl \
	  VIEW_CORNER=$* VIEW_DIR=$(abspath $(@D)) LEVEL_SDC=$(abspath $(HANDOFF)/tdmr/view/tdmr_flow.sdc))
	test -s $@

# ----------------------------------------------------------------------
# Read-back of every view
# ----------------------------------------------------------------------
# LEF and Liberty alone, the netlist with its SPEF and each mode's SDC,
# the power netlist over the LEFs, and the GDS in KLayout. The pattern
# rule stays off the phony list, which make would not search.
handoff-check: handoff-trk-check handoff-tdmr-check

handoff-%-check: handoff-%
	$(call handoff_run,$*,read_views,RUN_SCRIPT=$(HANDOFF_SCRIPT) HANDOFF_STEP=read_views)
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_run,$*,read_netlist_$(mode),RUN_SCRIPT=$(HANDOFF_SCRIPT) \
	  HANDOFF_STEP=read_netlist HANDOFF_MODE=$(mode)) &&) true
	$(call handoff_run,$*,read_power_netlist,RUN_SCRIPT=$(HANDOFF_SCRIPT) HANDOFF_STEP=read_power_netlist)
	$(HANDOFF_PYTHON) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  tops = [cell.name for cell in layout.top_cells()]; print("read_gds:", sys.argv[1], tops, layout.top_cells()[0].dbbox()); \
	  sys.exit(tops != [sys.argv[2]])' $(HANDOFF)/$*/$*.gds $*
	! grep -l '^\[ERROR' $(HANDOFF)/$*/logs/*.log

# ----------------------------------------------------------------------
# Pin order and SRAM placement between revisions
# ----------------------------------------------------------------------
# The committed pin order files come from the base databases, and every
# other revision must match them exactly. The comparisons judge the
# databases of STAGE, which make signoff builds, not those of the hand-off.
PIN_ORDER            = doc/pin_order_$(1).csv
PIN_RUN_trk         ?= run R7
PIN_RUN_tdmr        ?= run T9
FINAL_DATABASE_trk  ?= $(TRK_FINAL)/6_final.odb
FINAL_DATABASE_tdmr ?= $(TDMR_FINAL)/6_final.odb
SRAM_BASE           ?= $(BUILD)/trk/results/asap7/trk/base_$(TRK_STAGE)/6_final.odb

pin-order:
	test "$(VARIANT)" = base
	$(foreach level,$(LEVELS),$(PYTHON) scripts/pin_order.py --level $(level) --database $(FINAL_DATABASE_$(level)) \
	  --write $(call PIN_ORDER,$(level)) --source "$(PIN_RUN_$(level)) (revision base)" &&) true

pin-order-check:
	status=0; \
	$(foreach level,$(LEVELS),$(PYTHON) scripts/pin_order.py --level $(level) --database $(FINAL_DATABASE_$(level)) \
	  --check $(call PIN_ORDER,$(level)) || status=1;) \
	exit $$status

sram-placement:
	$(PYTHON) scripts/sram_placement.py --base $(SRAM_BASE) --revision $(FINAL_DATABASE_trk)

# Each check on its bad case must stop and name its key
handoff-cases:
	$(call expect_fail,$(PYTHON) scripts/pin_order.py --level trk --database tests/cases/pin_order/trk_pin_moved.def \
	  --check $(call PIN_ORDER,trk),trk_pin_order)
	$(call expect_fail,$(PYTHON) scripts/sram_placement.py --base tests/cases/sram_placement/trk_srams.def \
	  --revision tests/cases/sram_placement/trk_sram_moved.def,trk_sram_placement)
