# ----------------------------------------------------------------------
# relayout.mk             Release 1.3 top laid out again from its RTL
# ----------------------------------------------------------------------
# Release 1.3 mends offset control, which counted a round from the offset
# of the lane's newest stream. The change adds registers to the top, so
# the top is laid out again from its RTL in the same outline, floorplan
# and pins, on the partition of the metal stage (views and GDS), which
# the change does not touch. The sources are the Release 1.1 copies with
# the patches below, and the top's flow is the variant VARIANT_relayout,
# followed by its ECO stage VARIANT_relayout_eco, which sign-off judges.

RELAYOUT_SRC      := $(BUILD)/relayout
RELAYOUT_RTL      := eco/offset_rounds_rtl.patch
RELAYOUT_ASYM_RTL := eco/offset_rounds_asym_rtl.patch
RELAYOUT_COPY     := $(RELAYOUT_SRC)/$(VARIANT)/src

RELAYOUT_VARIANT  := $(VARIANT)_relayout
RELAYOUT_ECO      := $(RELAYOUT_VARIANT)_eco
TDMR_RELAYOUT     := $(BUILD)/tdmr/results/asap7/tdmr/$(RELAYOUT_VARIANT)
TDMR_RELAYOUT_ECO := $(BUILD)/tdmr/results/asap7/tdmr/$(RELAYOUT_ECO)

relayout_files     = $(patsubst build/relayout/%,$(RELAYOUT_SRC)/%,$(call rtl_files,tdmr$(REVISION)_relayout))
relayout_orfs      = $(call orfs,tdmr) FLOW_VARIANT=$(1) VERILOG_FILES='$(abspath $(relayout_files))'

.PHONY: relayout-src tdmr-relayout-synth tdmr-relayout-place tdmr-relayout-route tdmr-relayout trk-relayout-abstract

relayout-src: $(foreach revision,base asym,$(RELAYOUT_SRC)/$(revision)/src/rtl/.patched $(RELAYOUT_SRC)/$(revision)/src/tb/.patched)

tdmr-relayout-synth:   $(TDMR_RELAYOUT)/1_2_yosys.v
tdmr-relayout-place:   $(TDMR_RELAYOUT)/3_place.odb
tdmr-relayout-route:   $(TDMR_RELAYOUT)/5_route.odb
tdmr-relayout:         $(TDMR_RELAYOUT_ECO)/6_final.gds
trk-relayout-abstract: trk-metal-abstract

# ----------------------------------------------------------------------
# Patched copies
# ----------------------------------------------------------------------
# The bench is the Release 1.1 copy, whose controls run also drives the
# case with replaced streams.
RELAYOUT_TB       := eco/offset_rounds_tb.patch

relayout_patch     = $(ASYM_PATCH) -d $(1) < $(2) || { echo "relayout: $(2) does not apply to $(3)"; exit 1; }

$(RELAYOUT_SRC)/base/src/rtl/.patched: $(METAL_SRC)/base/src/rtl/.patched $(RELAYOUT_RTL)
	rm -rf $(@D)
	mkdir -p $(dir $(@D))
	cp -R $(METAL_SRC)/base/src/rtl $(dir $(@D))
	rm $(@D)/.patched
	$(call relayout_patch,$(dir $(@D)),$(RELAYOUT_RTL),the Release 1.1 copy of rtl/)
	touch $@

$(RELAYOUT_SRC)/asym/src/rtl/.patched: $(METAL_SRC)/asym/src/rtl/.patched $(RELAYOUT_RTL) $(RELAYOUT_ASYM_RTL)
	rm -rf $(@D)
	mkdir -p $(dir $(@D))
	cp -R $(METAL_SRC)/asym/src/rtl $(dir $(@D))
	rm $(@D)/.patched
	$(call relayout_patch,$(dir $(@D)),$(RELAYOUT_RTL),the Release 1.1 asym copy of rtl/)
	$(call relayout_patch,$(dir $(@D)),$(RELAYOUT_ASYM_RTL),the Release 1.3 asym copy of rtl/)
	touch $@

$(RELAYOUT_SRC)/%/src/tb/.patched: $(METAL_SRC)/%/src/tb/.patched $(RELAYOUT_TB)
	rm -rf $(@D)
	mkdir -p $(dir $(@D))
	cp -R $(METAL_SRC)/$*/src/tb $(dir $(@D))
	rm $(@D)/.patched
	$(call relayout_patch,$(dir $(@D)),$(RELAYOUT_TB),the Release 1.1 copy of tb/)
	touch $@

# ----------------------------------------------------------------------
# Top flow
# ----------------------------------------------------------------------
# The same stages and scripts as the Release 1.0 top; the top's
# configuration takes the partition's metal stage for a relayout variant.
$(TDMR_RELAYOUT)/1_2_yosys.v: $(TDMR_FLOW) flow/scripts/tdmr_blackbox.tcl $(RELAYOUT_COPY)/rtl/.patched
	$(call relayout_orfs,$(RELAYOUT_VARIANT)) do-yosys-canonicalize do-yosys

$(TDMR_RELAYOUT)/1_synth.odb: $(TDMR_RELAYOUT)/1_2_yosys.v $(METAL_VIEWS)/trk.lef $(METAL_VIEWS)/trk_slow.lib \
                              $(METAL_VIEWS)/trk_fast.lib
	$(call relayout_orfs,$(RELAYOUT_VARIANT)) do-1_synth

$(TDMR_RELAYOUT)/2_floorplan.odb: $(TDMR_RELAYOUT)/1_synth.odb flow/pins/tdmr.pins flow/scripts/place_pins.tcl \
                                  flow/scripts/tdmr_macros.tcl flow/scripts/tdmr_pdn.tcl flow/scripts/scan_swap.tcl
	$(call relayout_orfs,$(RELAYOUT_VARIANT)) do-floorplan

$(TDMR_RELAYOUT)/3_place.odb: $(TDMR_RELAYOUT)/2_floorplan.odb flow/scripts/scan_stitch.tcl flow/scripts/tdmr_resize.tcl \
                              flow/scripts/tdmr_clock_ports.tcl
	$(call relayout_orfs,$(RELAYOUT_VARIANT)) do-place

$(TDMR_RELAYOUT)/4_cts.odb: $(TDMR_RELAYOUT)/3_place.odb flow/scripts/post_cts.tcl flow/scripts/tdmr_cts.tcl \
                            flow/scripts/tdmr_post_cts.tcl flow/scripts/tdmr_trunk.tcl flow/scripts/tdmr_clock_ports.tcl
	$(call relayout_orfs,$(RELAYOUT_VARIANT)) do-cts

$(TDMR_RELAYOUT)/5_route.odb: $(TDMR_RELAYOUT)/4_cts.odb
	$(call relayout_orfs,$(RELAYOUT_VARIANT)) do-route

$(TDMR_RELAYOUT)/6_final.odb: $(TDMR_RELAYOUT)/5_route.odb flow/scripts/tdmr_final_rc.tcl $(TRK_METAL)/6_final.gds
	$(call relayout_orfs,$(RELAYOUT_VARIANT)) do-final do-gds

# ----------------------------------------------------------------------
# ECO stage
# ----------------------------------------------------------------------
# The passes of mk/eco.mk under the relayout's own ECO variant. The
# variables are private, so that a partition stage that these targets
# wait for keeps its own.
$(TDMR_RELAYOUT_ECO)/6_1_fill.odb $(TDMR_RELAYOUT_ECO)/6_final.gds: private ECO_VARIANT = $(RELAYOUT_ECO)
$(TDMR_RELAYOUT_ECO)/6_1_fill.odb $(TDMR_RELAYOUT_ECO)/6_final.gds: private VERILOG_FILES_tdmr = $(relayout_files)

$(TDMR_RELAYOUT_ECO)/6_1_fill.odb: $(TDMR_RELAYOUT)/6_final.odb flow/scripts/eco_repair.tcl $(TDMR_FLOW) \
                                   $(METAL_VIEWS)/trk.lef $(METAL_VIEWS)/trk_slow.lib $(METAL_VIEWS)/trk_fast.lib
	$(call eco_passes,tdmr,$<,$@)

$(TDMR_RELAYOUT_ECO)/6_final.gds: $(TDMR_RELAYOUT_ECO)/6_1_fill.odb $(TRK_METAL)/6_final.gds
	$(call eco_finish,tdmr,$(TDMR_RELAYOUT),$(TDMR_RELAYOUT_ECO))

$(TDMR_RELAYOUT_ECO)/6_final.odb: $(TDMR_RELAYOUT_ECO)/6_final.gds
