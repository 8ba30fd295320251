# ----------------------------------------------------------------------
# metal_src.mk            Release 1.1 patched sources of both revisions
# ----------------------------------------------------------------------
# Release 1.1 lowers the offset high end on the released layouts. Its
# sources stay the frozen rtl/ and tb/, with the patches of eco/ applied
# to a copy for each revision: base takes the offset_bound patches alone,
# and asym takes them on top of its own patches. The design descriptions
# designs/*_metal.json name these copies where the default BUILD puts
# them, so the revision's sign-off runs need BUILD=build.

METAL_SRC     := $(BUILD)/metal
METAL_RTL     := eco/offset_bound_rtl.patch
METAL_TB      := eco/offset_bound_tb.patch

# The back-to-back stream cases of Release 1.3 run in the partition's
# bench of this copy, which the partition's sign-off reads
METAL_TB_CASES := eco/back_to_back_tb.patch

.PHONY: metal-src metal-cases

# ----------------------------------------------------------------------
# Patched copies
# ----------------------------------------------------------------------
# The asym copy is made here from the same patches as mk/asym.mk, rather
# than taken from $(ASYM_SRC), so that a Release 1.1 build never rewrites
# the Release 1.0 copy. RTL and bench are copied apart, so that a bench
# change does not start the flow again.
metal_patch   = $(ASYM_PATCH) -d $(1) < $(2) || { echo "metal: $(2) does not apply to $(3)"; exit 1; }

$(METAL_SRC)/base/src/rtl/.patched: $(METAL_RTL) $(wildcard rtl/*.sv rtl/macros/*.sv)
	rm -rf $(@D)
	mkdir -p $(dir $(@D))
	cp -R rtl $(dir $(@D))
	$(call metal_patch,$(dir $(@D)),$(METAL_RTL),rtl/)
	touch $@

$(METAL_SRC)/base/src/tb/.patched: $(METAL_TB) $(METAL_TB_CASES) $(wildcard tb/*.sv)
	rm -rf $(@D)
	mkdir -p $(dir $(@D))
	cp -R tb $(dir $(@D))
	$(call metal_patch,$(dir $(@D)),$(METAL_TB),tb/)
	$(call metal_patch,$(dir $(@D)),$(METAL_TB_CASES),the Release 1.1 copy of tb/)
	touch $@

$(METAL_SRC)/asym/src/rtl/.patched: $(ASYM_RTL) $(METAL_RTL) $(wildcard rtl/*.sv rtl/macros/*.sv)
	rm -rf $(@D)
	mkdir -p $(dir $(@D))
	cp -R rtl $(dir $(@D))
	$(call metal_patch,$(dir $(@D)),$(ASYM_RTL),rtl/)
	$(call metal_patch,$(dir $(@D)),$(METAL_RTL),the asym copy of rtl/)
	touch $@

$(METAL_SRC)/asym/src/tb/.patched: $(ASYM_TB) $(METAL_TB) $(METAL_TB_CASES) $(wildcard tb/*.sv)
	rm -rf $(@D)
	mkdir -p $(dir $(@D))
	cp -R tb $(dir $(@D))
	$(call metal_patch,$(dir $(@D)),$(ASYM_TB),tb/)
	$(call metal_patch,$(dir $(@D)),$(METAL_TB),the asym copy of tb/)
	$(call metal_patch,$(dir $(@D)),$(METAL_TB_CASES),the Release 1.1 asym copy of tb/)
	touch $@

metal-src: $(foreach revision,base asym,$(METAL_SRC)/$(revision)/src/rtl/.patched $(METAL_SRC)/$(revision)/src/tb/.patched)

# ----------------------------------------------------------------------
# Patches that do not apply
# ----------------------------------------------------------------------
# Each must stop its copy and name itself: an RTL patch on base, and a
# bench patch on top of the asym patches.
METAL_BAD     := tests/cases/offset_bound_patch_bad

metal_bad     = ! $(MAKE) --no-print-directory BUILD=$(BUILD)/metal_cases $(1)=$(METAL_BAD)/$(2) \
                  $(BUILD)/metal_cases/metal/$(3)/.patched > $(BUILD)/metal_cases_$(4).log 2>&1 && \
                grep '^metal: $(METAL_BAD)/$(2) does not apply' $(BUILD)/metal_cases_$(4).log

metal-cases:
	mkdir -p $(BUILD)
	rm -rf $(BUILD)/metal_cases
	$(call metal_bad,METAL_RTL,offset_bound_rtl.patch,base/src/rtl,rtl)
	$(call metal_bad,METAL_TB,offset_bound_tb.patch,asym/src/tb,tb)

# ----------------------------------------------------------------------
# Read-side distance on the design
# ----------------------------------------------------------------------
# Sign-off's bench sees only the pins. Here the offsets run is built again
# with trk_distance_monitor.sv bound in, so that the bound case also
# checks the distance that the read controller's own pointers give. The
# run must print that figure and pass, and the bad case must fail on it.
# The kit's cell models stand in for the clock gate, as in asym-lint.
# The C++ is compiled at -O0, because the bench's long main process took
# over two minutes to compile with optimization and takes under one
# minute without. The offsets run then takes about 10 s.
DISTANCE      := $(BUILD)/metal_distance

metal_design  = $(patsubst build/metal/%,$(METAL_SRC)/%,$(call rtl_files,$(1)))
distance_name = trk$(if $(filter asym,$(1)),_asym)_metal
distance_args = $(if $(filter asym,$(1)),+revision=asym)

.PHONY: metal-distance metal-distance-base metal-distance-asym

$(DISTANCE)/%/bench: $(METAL_SRC)/%/src/rtl/.patched $(METAL_SRC)/%/src/tb/.patched
	rm -rf $(@D)
	mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module trk_tb --x-initial unique --x-assign unique -Mdir $(@D)/obj -o ../bench \
	  -MAKEFLAGS 'OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0' -j $(NUM_CORES) \
	  $(ASYM_CELLS) rtl/macros/fakeregfile_128x64.sv $(call metal_design,$(call distance_name,$*)) \
	  $(addprefix $(METAL_SRC)/$*/src/tb/,ring_bfm.sv trk_tb.sv trk_distance_monitor.sv) \
	  > $(@D)/build.log 2>&1 || { tail -n 20 $(@D)/build.log; exit 1; }

# The bench ends with $$finish after BENCH FAIL too, so its verdict is read
# from the log and not from its exit status.
metal-distance-base metal-distance-asym: metal-distance-%: $(DISTANCE)/%/bench
	$< +test=offsets $(call distance_args,$*) > $(DISTANCE)/$*/offsets.log 2>&1 || true
	grep '^bound_1936: ' $(DISTANCE)/$*/offsets.log
	grep -q '^bound_1936: design read side' $(DISTANCE)/$*/offsets.log
	grep -q '^BENCH PASS$$' $(DISTANCE)/$*/offsets.log
	! grep -q '^BENCH FAIL$$' $(DISTANCE)/$*/offsets.log
	$< +test=bound_margin_bad $(call distance_args,$*) > $(DISTANCE)/$*/margin_bad.log 2>&1 || true
	! grep -q '^BENCH PASS$$' $(DISTANCE)/$*/margin_bad.log
	grep '^ERROR.*bound_margin_bad: design read side' $(DISTANCE)/$*/margin_bad.log

metal-distance: metal-distance-base metal-distance-asym
