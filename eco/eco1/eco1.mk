# ============================================================================
# eco1.mk: patched copy of the sources with ECO 1
# ============================================================================
# Included by the Makefile. The patches of eco/eco1 are applied to a copy of
# the sources under $(ECO1)/src; the frozen design's files stay as they are.
# The grade's copy (grade.mk), and with it releases 3.0 to 3.2, start from
# it, and release 2.0's top lays out its synthesis. ECO 1's layout stages and
# checks on the top of release 1.0 (eco/eco1/eco1_top.tcl, eco1_final.tcl)
# are not built from here.

ECO1 := $(BUILD)/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
# Files that the copy holds; the patches may change any of them.
ECO1_COPIED := rtl tb model models tests doc design.json
ECO1_COPIED_FILES = $(shell find $(ECO1_COPIED) -type f ! -path 'tests/cases/*' | sort)

# ---------------------------------------------------------------------------
# Patched copy of the sources
# ---------------------------------------------------------------------------
# The copy's expected samples (tests/cases) are made again by its own model.
$(ECO1)/src.stamp: FORCE
	@mkdir -p $(ECO1)
	@$(STAMP) $@ $(ECO1_PATCHES) $(ECO1_COPIED_FILES) eco/eco1/eco1.mk

# The copy is made again under the sign-off lock, so that no whole run reads
# it while it is removed and written.
$(ECO1_SRC)/done: $(ECO1)/src.stamp
	$(SIGNOFF_ALONE) $(MAKE) --no-print-directory eco1_copy

.PHONY: eco1_copy
eco1_copy:
	@echo "eco1: patched copy of the sources"
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	cp -r $(ECO1_COPIED) $(ECO1_SRC)/
	for p in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1_SRC) < $$p; done
	rm -rf $(ECO1_SRC)/tests/cases
	$(PYTHON) $(ECO1_SRC)/tests/gen_cases.py > $(ECO1)/gen_cases.log 2>&1 \
		|| { tail -20 $(ECO1)/gen_cases.log; exit 1; }
	touch $(ECO1_SRC)/done

.PHONY: eco1_src
eco1_src: $(ECO1_SRC)/done

ECO1_RTL = $(sort $(wildcard $(ECO1_SRC)/rtl/lib/*.v)) $(sort $(wildcard $(ECO1_SRC)/rtl/group/*.v)) \
	$(sort $(wildcard $(ECO1_SRC)/rtl/top/*.v))

# ---------------------------------------------------------------------------
# Synthesis of the patched RTL
# ---------------------------------------------------------------------------
# The same script and settings as release 1.0; the header rtl/rxbf_defs.vh
# is not patched.
$(ECO1)/synth/synth.stamp: $(ECO1_SRC)/done FORCE
	@mkdir -p $(ECO1)/synth
	@$(STAMP) $@ tools/synth.tcl flow/kit.tcl flow/variant.tcl $(SDC_rxbf_top) $(RTL_HEADER) $(ECO1_RTL)

$(ECO1)/synth/rxbf_top.v: $(ECO1)/synth/synth.stamp
	@mkdir -p $(ECO1)/logs
	@echo "eco1: synthesis of the patched top"
	$(SYNTH_RUN) rxbf_top $(ECO1)/synth $(ECO1_RTL) > $(ECO1)/logs/synth.log 2>&1 \
		|| { tail -20 $(ECO1)/logs/synth.log; exit 1; }

.PHONY: eco1_synth
eco1_synth: $(ECO1)/synth/rxbf_top.v

# Kit cell models
# The kit models RVT cells alone, so the LVT and SLVT cells of the netlists
# are written as wrappers of them. dff.v is left out because it redefines
# the kit's flops without their unknown states.
KIT_CELL_MODELS := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)) \
	$(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v
