# ----------------------------------------------------------------------
# spare.mk                Spare cells on the released databases
# ----------------------------------------------------------------------
# The spare stage of a level is a flow variant of its own, VARIANT_spare,
# on the database after the level's ECO stage. Like the ECO, it writes
# 6_1_fill.odb and leaves the final report and the GDS merge to the stock
# flow. The plan is in the Maewo-TDMR Flow Notes, section 10.

SPARE_VARIANT    ?= $(VARIANT)_spare
SPARE_SCRIPT     := $(CURDIR)/flow/scripts/spare_cells.tcl
TRK_SPARE        := $(BUILD)/trk/results/asap7/trk/$(SPARE_VARIANT)
TDMR_SPARE       := $(BUILD)/tdmr/results/asap7/tdmr/$(SPARE_VARIANT)

# Grid columns and rows over each level's rows
SPARE_GRID_trk   ?= 6 5
SPARE_GRID_tdmr  ?= 15 1

# Columns of more groups over the top's block of control logic (ring
# master, offset control, correlators), from x0 to x1 in um
SPARE_DENSE_trk  ?=
SPARE_DENSE_tdmr ?= 352 469 4

# Released nets whose pins or guides come this close to a group may be
# rerouted. The asym partition at 1 um stopped on pins without access
# points (DRT-1231) and then at 1,182 markers (run SP8), and at 2 um it
# routed clean (SP11).
SPARE_NEIGHBOUR_UM_trk  ?= $(if $(REVISION),2.0,1.0)
SPARE_NEIGHBOUR_UM_tdmr ?= 1.0

# How much is routed again: the tie nets and the nets beside them within
# their released guides (near), the same with the nets beside them ripped
# up and given a fresh global route (ripup), or every signal net afresh
# (all). In the partition the router left 108 to 114 shorts between tie
# nets and released wires with the released guides, at 1 and 5 um, and a
# full reroute cost the asym partition 13 ps of setup.
SPARE_REROUTE_trk  ?= ripup
SPARE_REROUTE_tdmr ?= near

# Free sites beside each spare
SPARE_PADDING_trk  ?= 3
SPARE_PADDING_tdmr ?= 1

# Spares change no pin, so the top is still timed on the partition's views
# after its ECO; only its GDS merge takes the partition with its spares.
SPARE_PARTITION_tdmr = TRK_VARIANT=$(ECO_VARIANT) TRK_GDS=$(abspath $(TRK_SPARE))/6_final.gds

spare_orfs        = $(call orfs,$(1)) FLOW_VARIANT=$(SPARE_VARIANT) $(SPARE_PARTITION_$(1))

# The detailed router's result depends on its thread count, so the stage
# routes with a fixed count whatever NUM_CORES is.
SPARE_CORES_trk  ?= 8
SPARE_CORES_tdmr ?= 4

spare_run         = $(call spare_orfs,$(1)) NUM_CORES=$(SPARE_CORES_$(1)) run RUN_SCRIPT=$(SPARE_SCRIPT) RUN_LOG_NAME_STEM=6_spare_cells \
                      SPARE_INPUT=$(abspath $(2)) SPARE_OUTPUT=$(abspath $(3)) SPARE_GRID='$(SPARE_GRID_$(1))' SPARE_DENSE='$(SPARE_DENSE_$(1))' \
                      SPARE_NEIGHBOUR_UM=$(SPARE_NEIGHBOUR_UM_$(1)) \
                      SPARE_PADDING=$(SPARE_PADDING_$(1)) SPARE_REROUTE=$(SPARE_REROUTE_$(1))

# As the ECO's finish: the final report reads 6_1_fill with its SDC, and
# sign-off reads the synthesized netlist from the same folder.
spare_finish      = cp $(2)/6_final.sdc $(3)/6_1_fill.sdc && cp $(2)/6_final.sdc $(3)/6_final.sdc && \
                    cp $(2)/1_2_yosys.v $(3)/1_2_yosys.v && \
                    $(call spare_orfs,$(1)) do-6_report do-gds

.PHONY: trk-spare tdmr-spare tdmr-spare-cells

trk-spare:  $(TRK_SPARE)/6_final.gds
tdmr-spare: $(TDMR_SPARE)/6_final.gds

# The top's spare cells wait on nothing of the partition's spare stage,
# whose GDS only the top's merge reads (make signoff runs them side by side)
tdmr-spare-cells: $(TDMR_SPARE)/6_1_fill.odb

# ----------------------------------------------------------------------
# trk
# ----------------------------------------------------------------------
$(TRK_SPARE)/6_1_fill.odb: $(TRK_ECO)/6_final.odb $(SPARE_SCRIPT)
	mkdir -p $(@D)
	$(call spare_run,trk,$<,$@)

$(TRK_SPARE)/6_final.gds: $(TRK_SPARE)/6_1_fill.odb
	$(call spare_finish,trk,$(TRK_ECO),$(TRK_SPARE))

$(TRK_SPARE)/6_final.odb: $(TRK_SPARE)/6_final.gds

# ----------------------------------------------------------------------
# tdmr
# ----------------------------------------------------------------------
$(TDMR_SPARE)/6_1_fill.odb: $(TDMR_ECO)/6_final.odb $(SPARE_SCRIPT)
	mkdir -p $(@D)
	$(call spare_run,tdmr,$<,$@)

$(TDMR_SPARE)/6_final.gds: $(TDMR_SPARE)/6_1_fill.odb $(TRK_SPARE)/6_final.gds
	$(call spare_finish,tdmr,$(TDMR_ECO),$(TDMR_SPARE))

$(TDMR_SPARE)/6_final.odb: $(TDMR_SPARE)/6_final.gds
