# ----------------------------------------------------------------------
# eco.mk                  ECO stage on the routed databases
# ----------------------------------------------------------------------
# The ECO of a level is a flow variant of its own, so that the final
# report, the GDS merge and the views of the stock flow serve it, and
# sign-off reads it with -D variant=$(ECO_VARIANT).

ECO_MODES        ?= func shift
ECO_PASSES       ?= 3
ECO_CORNERS      ?= slow fast
ECO_SETUP_MARGIN ?= 2
ECO_HOLD_MARGIN  ?= 5
# Slew target in ps: the library's 320 ps limit less 10% (eco_repair.tcl)
ECO_SLEW_TARGET  ?= 288
# Buffer that takes the pins over the target off a net (eco_slew.tcl)
ECO_SLEW_BUFFER  ?= BUFx4f_ASAP7_75t_SL
ECO_DELAY_CELL   ?= BUFx2_ASAP7_75t_L
ECO_DELAY_LIMIT  ?= 4
ECO_NEIGHBOUR_UM ?= 0.5
ECO_START        ?=
ECO_FIRST_PASS   ?= 1
ECO_REROUTE_trk  ?= all
ECO_REROUTE_tdmr ?= all

eco_work          = $(BUILD_ABS)/$(1)/objects/asap7/$(1)/$(ECO_VARIANT)/eco
eco_orfs          = $(call orfs,$(1)) FLOW_VARIANT=$(ECO_VARIANT)
# A pass that the installed router stops with GRT-0183 runs once more with
# GRT_FULL_REROUTE = 1 (flow/scripts/grt_fallback.tcl); its log is kept.
eco_log           = $(BUILD_ABS)/$(1)/logs/asap7/$(1)/$(ECO_VARIANT)/6_eco_$${mode}_$${pass}.log

.PHONY: trk-eco trk-eco-abstract tdmr-eco

trk-eco:          $(TRK_ECO)/6_final.gds
trk-eco-abstract: $(ECO_VIEWS)/trk.lef $(ECO_VIEWS)/trk_slow.lib $(ECO_VIEWS)/trk_typical.lib $(ECO_VIEWS)/trk_fast.lib
tdmr-eco:         $(TDMR_ECO)/6_final.gds

# ----------------------------------------------------------------------
# Passes
# ----------------------------------------------------------------------
# Each mode gets passes until one finds nothing failing at any loaded
# corner; a final check of every mode closes the stage. Parasitics are
# extracted afresh whenever the database changed, and each pass writes
# its line of figures to eco/summary.txt. ECO_START and ECO_FIRST_PASS
# resume from a saved pass database, kept outside eco/, which each start
# empties.
eco_session       = $(call eco_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_$(2).tcl \
                      ECO_INPUT=$$database ECO_SPEF=$$spef

eco_extract       = if [ "$$extracted" != "$$database" ]; then \
                      spef=$(call eco_work,$(1))/$${mode}_$${pass}.spef; \
                      $(call eco_session,$(1),extract) RUN_LOG_NAME_STEM=6_eco_extract_$${mode}_$${pass} || exit 1; \
                      extracted=$$database; \
                    fi

eco_pass          = $(call eco_session,$(1),repair) RUN_LOG_NAME_STEM=6_eco_$${mode}_$${pass} \
                      ECO_MODE=$$mode ECO_PASS=$$pass ECO_OUTPUT=$$output \
                      ECO_SUMMARY=$(call eco_work,$(1))/summary.txt ECO_CORNERS='$(ECO_CORNERS)' \
                      ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
                      ECO_SLEW_TARGET=$(ECO_SLEW_TARGET) ECO_SLEW_BUFFER=$(ECO_SLEW_BUFFER) \
                      ECO_DELAY_CELL=$(ECO_DELAY_CELL) ECO_DELAY_LIMIT=$(ECO_DELAY_LIMIT) \
                      ECO_NEIGHBOUR_UM=$(ECO_NEIGHBOUR_UM) ECO_REROUTE=$(or $(ECO_REROUTE),$(ECO_REROUTE_$(1)))

eco_passes        = rm -rf $(call eco_work,$(1)) && mkdir -p $(call eco_work,$(1)) $(dir $(3)) && \
                    database=$(abspath $(or $(ECO_START),$(2))); spef=; extracted=; \
                    for mode in $(ECO_MODES); do \
                      for pass in $$(seq $(ECO_FIRST_PASS) $(ECO_PASSES)); do \
                        output=$(call eco_work,$(1))/$${mode}_$${pass}.odb; \
                        $(call eco_extract,$(1)); \
                        $(call eco_pass,$(1)) ECO_REPAIR=1 || \
                          { grep -q 'GRT-0183' $(call eco_log,$(1)) && \
                            cp $(call eco_log,$(1)) $(basename $(call eco_log,$(1)))_GRT-0183.log && \
                            $(call eco_pass,$(1)) ECO_REPAIR=1 GRT_FULL_REROUTE=1; } || exit 1; \
                        grep -qx clean $$output.status && break; \
                        grep -qx repaired $$output.status || exit 1; \
                        database=$$output; \
                      done; \
                    done; \
                    pass=final; $(call eco_extract,$(1)); \
                    for mode in $(ECO_MODES); do \
                      output=$(call eco_work,$(1))/$${mode}_final.odb; \
                      $(call eco_pass,$(1)) ECO_REPAIR=0 || exit 1; \
                      grep -qx checked $$output.status || exit 1; \
                    done; \
                    cat $(call eco_work,$(1))/summary.txt; \
                    cp $$database $(3)

# The final report reads 6_1_fill with its SDC, as in the stock flow;
# sign-off reads the synthesized netlist from the same folder.
eco_finish        = cp $(2)/6_final.sdc $(3)/6_1_fill.sdc && cp $(2)/6_final.sdc $(3)/6_final.sdc && \
                    cp $(2)/1_2_yosys.v $(3)/1_2_yosys.v && \
                    $(call eco_orfs,$(1)) do-6_report do-gds

# ----------------------------------------------------------------------
# trk
# ----------------------------------------------------------------------
$(TRK_ECO)/6_1_fill.odb: $(TRK)/6_final.odb flow/scripts/eco_repair.tcl $(TRK_FLOW)
	$(call eco_passes,trk,$<,$@)

$(TRK_ECO)/6_final.gds: $(TRK_ECO)/6_1_fill.odb
	$(call eco_finish,trk,$(TRK),$(TRK_ECO))

$(TRK_ECO)/6_final.odb: $(TRK_ECO)/6_final.gds

# Views of the partition after its ECO, one corner a session
$(ECO_VIEWS)/trk_%.lib: $(TRK_ECO)/6_final.gds flow/scripts/write_views.tcl
	mkdir -p $(ECO_VIEWS)
	$(call eco_orfs,trk) run VIEW_CORNER=$* VIEW_DIR=$(abspath $(ECO_VIEWS)) DATABASE=$(abspath $(TRK_ECO))/6_final.odb \
	  VIEW_SDC=1 RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=7_views_$*

$(ECO_VIEWS)/trk.lef: $(ECO_VIEWS)/trk_slow.lib

# ----------------------------------------------------------------------
# tdmr
# ----------------------------------------------------------------------
# The top is timed on the partition's views after its ECO, and its GDS
# takes the partition's ECO GDS, as the variant's configuration names.
$(TDMR_ECO)/6_1_fill.odb: $(TDMR)/6_final.odb flow/scripts/eco_repair.tcl $(TDMR_FLOW) \
                          $(ECO_VIEWS)/trk.lef $(ECO_VIEWS)/trk_slow.lib $(ECO_VIEWS)/trk_fast.lib
	$(call eco_passes,tdmr,$<,$@)

$(TDMR_ECO)/6_final.gds: $(TDMR_ECO)/6_1_fill.odb $(TRK_ECO)/6_final.gds
	$(call eco_finish,tdmr,$(TDMR),$(TDMR_ECO))

$(TDMR_ECO)/6_final.odb: $(TDMR_ECO)/6_final.gds
