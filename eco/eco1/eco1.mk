# ============================================================================
# eco1.mk: ECO 1 (the gap flag on beam_index[3]) on the top of release 1.0
# ============================================================================
# Included by the Makefile. The patches of eco/eco1 are applied to a copy of
# the sources under $(ECO1)/src; the frozen design's files stay as they are.
# The ECO stage edits the routed database of release 1.0 ($(TOP)/10_final.odb).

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

# ---------------------------------------------------------------------------
# ECO layout of the top
# ---------------------------------------------------------------------------
# The new netlist keeps the release's scan flops and chains (see
# scripts/eco_scan_netlist.py), so that the layout change follows the patch.
ECO1_TOP := $(ECO1)/rxbf_top
ECO1_START := $(TOP)/10_final.odb
ECO1_ENV = RXBF_LEVEL=rxbf_top RXBF_BUILD=$(ECO1_TOP) RXBF_BLOCK=$(BUILD)/rxbf_group

$(ECO1_TOP)/eco1_netlist.v: $(TOP)/final.v $(ECO1)/synth/rxbf_top.v scripts/eco_scan_netlist.py
	@mkdir -p $(ECO1_TOP)/logs
	$(PYTHON) scripts/eco_scan_netlist.py $(TOP)/final.v $(ECO1)/synth/rxbf_top.v $@

$(ECO1_TOP)/11_eco1.stamp: $(ECO1_START) $(ECO1_TOP)/eco1_netlist.v $(BLOCK_VIEWS) FORCE
	@$(STAMP) $@ $(FLOW_COMMON) $(SDC_rxbf_top) $(TOP_COMMON) eco/eco1/eco1_top.tcl $(ECO1_START) \
		$(ECO1_TOP)/eco1_netlist.v $(BLOCK_VIEWS)

$(ECO1_TOP)/11_eco1.odb: $(ECO1_TOP)/11_eco1.stamp
	@echo "eco1: stage 11_eco1, the change on the routed top"
	$(ECO1_ENV) RXBF_ECO_START=$(ECO1_START) RXBF_ECO_NETLIST=$(ECO1_TOP)/eco1_netlist.v \
		$(PNR_RUN) eco/eco1/eco1_top.tcl > $(ECO1_TOP)/logs/11_eco1.log 2>&1 \
		|| { tail -30 $(ECO1_TOP)/logs/11_eco1.log; exit 1; }
	@grep "^RXBF" $(ECO1_TOP)/logs/11_eco1.log | grep -v "run time" || true

$(ECO1_TOP)/12_final.stamp: $(ECO1_TOP)/11_eco1.odb $(TOP)/part_gds.stamp FORCE
	@$(STAMP) $@ $(FLOW_COMMON) $(SDC_rxbf_top) $(TOP_COMMON) eco/eco1/eco1_final.tcl \
		$(ECO1_TOP)/11_eco1.odb $(TOP_PART_GDS)

$(ECO1_TOP)/12_final.odb: $(ECO1_TOP)/12_final.stamp
	@echo "eco1: stage 12_final, fill, views and GDS"
	$(ECO1_ENV) $(PNR_RUN) eco/eco1/eco1_final.tcl > $(ECO1_TOP)/logs/12_final.log 2>&1 \
		|| { tail -30 $(ECO1_TOP)/logs/12_final.log; exit 1; }
	@grep "^RXBF" $(ECO1_TOP)/logs/12_final.log | grep -v "run time" || true

$(ECO1_TOP)/final.def $(ECO1_TOP)/final.gds $(ECO1_TOP)/final.v $(ECO1_TOP)/final.spef: $(ECO1_TOP)/12_final.odb
	@test -f $@

.PHONY: eco1_routed
eco1_routed: $(ECO1_TOP)/final.def $(ECO1_TOP)/final.gds $(ECO1_TOP)/final.v $(ECO1_TOP)/final.spef

# ---------------------------------------------------------------------------
# Tests of the patched copy
# ---------------------------------------------------------------------------
# The copy's unit tests of the top run on its own RTL and model, from its
# root; the four-state simulator script is taken from this tree. Results go
# to a folder of their own, emptied first, so that none of an earlier copy's
# is read.
.PHONY: eco1_unit
eco1_unit: $(ECO1_SRC)/done
	@mkdir -p $(ECO1)/logs
	@echo "eco1: unit tests of the patched top"
	rm -rf $(ECO1)/unit_top
	UNIT_TOP_OUT=$(abspath $(ECO1)/unit_top) SIM_FOUR_STATE=$(SIM_FOUR_STATE) PYTHON=$(PYTHON) \
		$(ECO1_SRC)/tests/unit_top/run.sh all 2>&1 | tee $(ECO1)/logs/unit_top.log

# ---------------------------------------------------------------------------
# Checks of the ECO's top
# ---------------------------------------------------------------------------
# The release's own scripts, on the ECO's final files.
ECO1_FLAT_ENV = RXBF_LEVEL=rxbf_top RXBF_BUILD=$(ECO1_TOP) RXBF_BLOCK=$(BUILD)/rxbf_group \
	RXBF_TOP_NETLIST=$(ECO1_TOP)/final.v RXBF_TOP_SPEF=$(ECO1_TOP)/final.spef \
	RXBF_GROUP_NETLIST=$(FLAT_GROUP_NETLIST) RXBF_GROUP_SPEF=$(FLAT_GROUP_SPEF_DIR)/rxbf_group_$*.spef

$(ECO1)/flat/flat_timing_%.txt: $(ECO1_TOP)/final.v $(ECO1_TOP)/final.spef scripts/flat_timing.tcl flow/skew_util.tcl flow/skew_flat.tcl flow/kit.tcl FORCE
	@mkdir -p $(ECO1)/flat
	$(ECO1_FLAT_ENV) RXBF_CORNER=$* RXBF_OUT=$@ $(PNR_RUN) scripts/flat_timing.tcl > $(ECO1)/flat/flat_timing_$*.log 2>&1 \
		|| { tail -20 $(ECO1)/flat/flat_timing_$*.log; exit 1; }
	@cat $@

$(ECO1_TOP)/reports/skew_%.txt: $(ECO1_TOP)/final.v $(ECO1_TOP)/final.spef flow/skew.tcl flow/skew_util.tcl flow/skew_flat.tcl flow/kit.tcl FORCE
	$(ECO1_FLAT_ENV) RXBF_CORNER=$* RXBF_OUT=$@ $(PNR_RUN) flow/skew.tcl > $(ECO1_TOP)/logs/skew_$*.log 2>&1 \
		|| { tail -20 $(ECO1_TOP)/logs/skew_$*.log; exit 1; }
	@cat $@

.PHONY: eco1_flat_timing eco1_skew eco1_floorplan_check eco1_scan_flush eco1_cell_count
eco1_flat_timing: $(ECO1)/flat/flat_timing_slow.txt $(ECO1)/flat/flat_timing_fast.txt
eco1_skew: $(ECO1_TOP)/reports/skew_slow.txt $(ECO1_TOP)/reports/skew_fast.txt

eco1_floorplan_check: $(ECO1_TOP)/12_final.odb
	$(ECO1_ENV) RXBF_CHECK_ODB=$< $(PNR_RUN) scripts/check_floorplan.tcl > $(ECO1_TOP)/logs/floorplan_check.log 2>&1 \
		|| { grep -E "^FAIL|Error" $(ECO1_TOP)/logs/floorplan_check.log; exit 1; }
	@grep -E "^FAIL|passed" $(ECO1_TOP)/logs/floorplan_check.log

# The chains of the ECO's top, with the partitions' final netlist
eco1_scan_flush: group_handoff eco1_routed
	$(PYTHON) tests/scan/scan_flush.py rxbf_group rxbf_top --top-netlist $(ECO1_TOP)/final.v \
		--top-report $(ECO1_TOP)/reports/scan_chains.txt --work $(ECO1)/scan_flush --threads $(THREADS)

eco1_cell_count: $(GROUP)/final.def $(ECO1_TOP)/final.def
	@group=$$($(PLACED_CELLS) $(GROUP)/final.def); top=$$($(PLACED_CELLS) $(ECO1_TOP)/final.def); \
	test "$$group" -gt 0 && test "$$top" -gt 0; \
	echo "placed cells with ECO 1: $$((4 * group + top)) (4 x $$group + $$top)"

# ---------------------------------------------------------------------------
# Four-state reset test of the ECO netlist
# ---------------------------------------------------------------------------
# The testbench of make reset_x, run from X on the ECO's final netlist with
# the partitions' final netlist. Both are read as they are and never rebuilt
# here.
ECO1_RESET_X := $(ECO1)/reset_x
ECO1_RESET_X_TOP ?= $(ECO1_TOP)/final.v
ECO1_RESET_X_GROUP ?= $(GROUP)/rxbf_group_final.v

# Kit cell models
# The kit models RVT cells alone, so the LVT and SLVT cells of the netlists
# are written as wrappers of them. dff.v is left out because it redefines
# the kit's flops without their unknown states.
KIT_CELL_MODELS := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)) \
	$(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v

$(ECO1_RESET_X)/cells_flavours.v: tests/reset_x/flavour_cells.py $(KIT_CELL_MODELS)
	@mkdir -p $(@D)
	$(PYTHON) tests/reset_x/flavour_cells.py $@ $(KIT_CELL_MODELS)

# Gate-level run
.PHONY: eco1_reset_x
eco1_reset_x: $(ECO1_RESET_X)/cells_flavours.v
	@test -f $(ECO1_RESET_X_TOP) || { echo "eco1_reset_x: $(ECO1_RESET_X_TOP) is missing (make eco1_routed writes it)"; exit 1; }
	@test -f $(ECO1_RESET_X_GROUP) || { echo "eco1_reset_x: $(ECO1_RESET_X_GROUP) is missing (make group_handoff writes it)"; exit 1; }
	THREADS=$(THREADS) $(SIM_FOUR_STATE) tb_reset_x 1 +timescale+1ns/100fs +nospecify \
		$(KIT_CELL_MODELS) $< models/*.v $(ECO1_RESET_X_GROUP) $(ECO1_RESET_X_TOP) tests/reset_x/tb_reset_x.sv \
		> $(ECO1_RESET_X)/sim.log 2>&1 || { tail -20 $(ECO1_RESET_X)/sim.log; exit 1; }
	@grep "^RESET_X PASS" $(ECO1_RESET_X)/sim.log

# ---------------------------------------------------------------------------
# Sign-off of the ECO
# ---------------------------------------------------------------------------
# A whole run on the virus workload, recorded, and power and IR on
# virus_swing. The partition's run of release 1.0 stands for the levels check.
signoff_eco1_runs:
	@mkdir -p $(BUILD) && touch $(SIGNOFF_FAILED)
	$(MAKE) eco1_src eco1_routed || echo "ECO 1 layout" >> $(SIGNOFF_FAILED)
	$(SIGNOFF_ALONE) $(SIGNOFF) run signoff/rxbf_top_eco1.toml -j $(THREADS) --record || true; \
		$(PYTHON) scripts/signoff_verdict.py --signed-off $(BUILD)/signoff/rxbf_top_eco1/report.json \
		|| echo "sign-off of rxbf_top with ECO 1" >> $(SIGNOFF_FAILED)
	$(SIGNOFF) run signoff/rxbf_top_eco1.toml -j $(THREADS) -D workload=virus_swing --only power,ir \
		--out $(BUILD)/so_eco1_swing || echo "power and IR of rxbf_top with ECO 1 on virus_swing" >> $(SIGNOFF_FAILED)
	$(PYTHON) scripts/signoff_excerpt.py $(BUILD)/signoff/rxbf_top_eco1/report.json > runs/rxbf_top_eco1_signoff.txt \
		|| echo "excerpt of the ECO's sign-off" >> $(SIGNOFF_FAILED)

# The release's own scripts on the ECO's top
signoff_eco1_scripts:
	@mkdir -p $(BUILD) && touch $(SIGNOFF_FAILED)
	$(MAKE) eco1_scan_flush || echo "scan flush with ECO 1" >> $(SIGNOFF_FAILED)
	$(MAKE) eco1_reset_x || echo "four-state reset with ECO 1" >> $(SIGNOFF_FAILED)
	$(MAKE) eco1_flat_timing || echo "flat timing with ECO 1" >> $(SIGNOFF_FAILED)
	$(MAKE) eco1_skew || echo "skew across the hierarchy with ECO 1" >> $(SIGNOFF_FAILED)
	$(MAKE) eco1_floorplan_check || echo "floorplan check with ECO 1" >> $(SIGNOFF_FAILED)
	$(PYTHON) scripts/vt_share.py $(ECO1_TOP)/final.v || echo "SLVT share with ECO 1" >> $(SIGNOFF_FAILED)
	$(PYTHON) scripts/utilization.py $(ECO1_TOP)/final.def $(KIT_LEF) $(GROUP)/rxbf_group.lef \
		|| echo "utilization with ECO 1" >> $(SIGNOFF_FAILED)
	$(MAKE) eco1_cell_count || echo "placed cell count with ECO 1" >> $(SIGNOFF_FAILED)
	@mkdir -p runs/ir
	for net in VDD VSS; do \
		$(PYTHON) scripts/ir_map.py $(BUILD)/signoff/rxbf_top_eco1/ir $$net $(SUPPLY_V) 1.9 runs/ir/rxbf_top_eco1_virus_$$net \
		&& $(PYTHON) scripts/ir_map.py $(BUILD)/so_eco1_swing/ir $$net $(SUPPLY_V) 1.9 runs/ir/rxbf_top_eco1_virus_swing_$$net \
		|| echo "IR map of $$net with ECO 1" >> $(SIGNOFF_FAILED); \
	done
	$(MAKE) runs/rxbf_top_eco1_routed.png || echo "layout picture with ECO 1" >> $(SIGNOFF_FAILED)

# Routed picture
runs/rxbf_top_eco1_routed.png: $(ECO1_TOP)/final.def flow/picture.tcl $(BLOCK_VIEWS)
	@mkdir -p runs
	QT_QPA_PLATFORM=offscreen RXBF_LEVEL=rxbf_top RXBF_DEF=$< RXBF_PNG=$@ RXBF_BLOCK=$(BUILD)/rxbf_group \
		$(OPENROAD) -no_splash -exit flow/picture.tcl > $(ECO1_TOP)/logs/picture_routed.log 2>&1 \
		|| { tail -20 $(ECO1_TOP)/logs/picture_routed.log; exit 1; }
