# ----------------------------------------------------------------------
# asym.mk                 Revision asym: patched RTL copy and its flow
# ----------------------------------------------------------------------
# The revision is the frozen rtl/ and tb/ with the patches of eco/ applied
# to a copy. make VARIANT=asym LEVEL-STAGE runs the flow of the root
# Makefile on that copy, with its results under .../asym/. The design
# descriptions designs/*_asym.json name the copy where the default BUILD
# puts it, so the revision's sign-off runs need BUILD=build.

ASYM_SRC     := $(BUILD)/asym/src
ASYM_RTL     := eco/asym_rtl.patch
ASYM_TB      := eco/asym_tb.patch
ASYM_PATCH   := patch -p1 --batch --forward --no-backup-if-mismatch --reject-file=-

# A level's files from its asym design description, moved to this copy
asym_files    = $(patsubst build/asym/src/%,$(ASYM_SRC)/%,$(call rtl_files,$(1)_asym))

.PHONY: asym-src asym-cases asym-lint asym-trk asym-tdmr

# ----------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------
# RTL and bench are copied apart, so that a bench change does not start
# the flow again.
$(ASYM_SRC)/rtl/.patched: $(ASYM_RTL) $(wildcard rtl/*.sv rtl/macros/*.sv)
	rm -rf $(ASYM_SRC)/rtl
	mkdir -p $(ASYM_SRC)
	cp -R rtl $(ASYM_SRC)/
	$(ASYM_PATCH) -d $(ASYM_SRC) < $(ASYM_RTL) || { echo "asym: $(ASYM_RTL) does not apply to rtl/"; exit 1; }
	touch $@

$(ASYM_SRC)/tb/.patched: $(wildcard $(ASYM_TB)) $(wildcard tb/*.sv)
	rm -rf $(ASYM_SRC)/tb
	mkdir -p $(ASYM_SRC)
	cp -R tb $(ASYM_SRC)/
	if [ -f $(ASYM_TB) ]; then \
	  $(ASYM_PATCH) -d $(ASYM_SRC) < $(ASYM_TB) || { echo "asym: $(ASYM_TB) does not apply to tb/"; exit 1; }; \
	else \
	  echo "asym: $(ASYM_TB) not found, tb/ copied unpatched"; \
	fi
	touch $@

asym-src: $(ASYM_SRC)/rtl/.patched $(ASYM_SRC)/tb/.patched

# A bench patch that does not apply must stop the copy
asym-cases:
	! $(MAKE) --no-print-directory BUILD=$(BUILD)/asym_cases ASYM_TB=tests/cases/asym_patch_bad/asym_tb.patch \
	  $(BUILD)/asym_cases/asym/src/tb/.patched > $(BUILD)/asym_cases.log 2>&1
	grep -q '^asym: tests/cases/asym_patch_bad/asym_tb.patch does not apply' $(BUILD)/asym_cases.log

# The whole revision is linted from the top, so that every package
# constant has a user. The kit's cell models stand in for the clock gate.
ASYM_CELLS   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

asym-lint: $(ASYM_SRC)/rtl/.patched
	printf '`verilator_config\nlint_off -file "*asap7sc7p5t_*"\n' > $(ASYM_SRC)/cells.vlt
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-SPECIFYIGN --timescale-override 1ps/1ps \
	  --top-module tdmr $(ASYM_SRC)/cells.vlt -v $(ASYM_CELLS) \
	  $(call asym_files,tdmr) $(ASYM_SRC)/rtl/macros/fakeregfile_128x64.sv

# ----------------------------------------------------------------------
# Flow on the copy
# ----------------------------------------------------------------------
ifeq ($(VARIANT),asym)
VERILOG_FILES_trk  ?= $(call asym_files,trk)
VERILOG_FILES_tdmr ?= $(call asym_files,tdmr)

$(TRK)/1_synth.odb $(TDMR)/1_2_yosys.v: $(ASYM_SRC)/rtl/.patched
endif

asym-trk:
	$(MAKE) --no-print-directory VARIANT=asym trk-eco trk-eco-abstract

asym-tdmr: asym-trk
	$(MAKE) --no-print-directory VARIANT=asym tdmr-eco
