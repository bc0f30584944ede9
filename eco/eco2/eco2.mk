# ============================================================================
# eco2.mk: ECO 2 (the command queue at a seq reset) on the top of release 3.1
# ============================================================================
# Included by the Makefile. The patches of eco/eco2 are applied to a copy of
# the grade's sources (grade.mk), which release 3.1 was built from; the
# frozen design's files and the grade's copy stay as they are. The ECO stage
# edits the routed database of release 3.1 ($(STOP)/10_final.odb) in metal
# only, with two of its spare cells (eco/eco2/eco2_top.tcl).

ECO2 := $(BUILD)/eco2
ECO2_SRC := $(ECO2)/src
ECO2_PATCHES := $(sort $(wildcard eco/eco2/*.patch))

# ---------------------------------------------------------------------------
# Patched copy of the sources
# ---------------------------------------------------------------------------
# The grade's copy with the patches. Its bench names its own case folder
# (the one line of tb/rxbf_tb.sv that the grade's copy changes), and its
# expected samples are made again by its own model. Like the other copies it
# is made under the sign-off lock.
$(ECO2)/src.stamp: $(GRADE_SRC)/done FORCE
	@mkdir -p $(ECO2)
	@$(STAMP) $@ $(BUILD)/grade_src.stamp $(ECO2_PATCHES) eco/eco2/eco2.mk

$(ECO2_SRC)/done: $(ECO2)/src.stamp
	$(SIGNOFF_ALONE) $(MAKE) --no-print-directory eco2_copy

.PHONY: eco2_copy
eco2_copy:
	@echo "eco2: patched copy of the sources"
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	cd $(GRADE_SRC) && cp -r $(ECO1_COPIED) $(abspath $(ECO2_SRC))/
	for p in $(ECO2_PATCHES); do patch -s -p1 -d $(ECO2_SRC) < $$p; done
	rm -rf $(ECO2_SRC)/tests/cases
	sed -i 's|"build/grade_src/tests/cases/"|"build/eco2/src/tests/cases/"|' $(ECO2_SRC)/tb/rxbf_tb.sv
	test "$$(grep -c '"build/eco2/src/tests/cases/"' $(ECO2_SRC)/tb/rxbf_tb.sv)" = 1 \
		|| { echo "eco2_src: the bench's case folder is not one line"; exit 1; }
	$(PYTHON) $(ECO2_SRC)/tests/gen_cases.py > $(ECO2)/gen_cases.log 2>&1 \
		|| { tail -20 $(ECO2)/gen_cases.log; exit 1; }
	touch $(ECO2_SRC)/done

.PHONY: eco2_src
eco2_src: $(ECO2_SRC)/done

ECO2_RTL = $(sort $(wildcard $(ECO2_SRC)/rtl/lib/*.v)) $(sort $(wildcard $(ECO2_SRC)/rtl/group/*.v)) \
	$(sort $(wildcard $(ECO2_SRC)/rtl/top/*.v))

# ---------------------------------------------------------------------------
# Synthesis of the patched RTL
# ---------------------------------------------------------------------------
# The grade's script and settings. Sign-off's equivalence check compares the
# ECO's final netlist with this netlist; the layout does not read it.
$(ECO2)/synth/synth.stamp: $(ECO2_SRC)/done FORCE
	@mkdir -p $(ECO2)/synth
	@$(STAMP) $@ tools/synth.tcl flow/kit.tcl flow/variant.tcl $(GRADE_SDC_rxbf_top) $(RTL_HEADER) $(ECO2_RTL)

$(ECO2)/synth/rxbf_top.v: $(ECO2)/synth/synth.stamp
	@mkdir -p $(ECO2)/logs
	@echo "eco2: synthesis of the patched top"
	$(GRADE_ENV) $(SYNTH_RUN) rxbf_top $(ECO2)/synth $(ECO2_RTL) > $(ECO2)/logs/synth.log 2>&1 \
		|| { tail -20 $(ECO2)/logs/synth.log; exit 1; }

.PHONY: eco2_synth
eco2_synth: $(ECO2)/synth/rxbf_top.v

# ---------------------------------------------------------------------------
# ECO layout of the top
# ---------------------------------------------------------------------------
ECO2_TOP := $(ECO2)/rxbf_top
ECO2_START := $(STOP)/10_final.odb
ECO2_ENV = $(SPARE_ENV) RXBF_LEVEL=rxbf_top RXBF_BUILD=$(ECO2_TOP) RXBF_BLOCK=$(SGROUP)

$(ECO2_TOP)/11_eco2.stamp: $(ECO2_START) $(SPARE_VIEWS) FORCE
	@mkdir -p $(ECO2_TOP)
	@$(STAMP) $@ $(FLOW_COMMON) $(GRADE_SDC_rxbf_top) $(TOP_COMMON) eco/eco2/eco2_top.tcl $(ECO2_START) \
		$(SPARE_VIEWS)

$(ECO2_TOP)/11_eco2.odb: $(ECO2_TOP)/11_eco2.stamp
	@mkdir -p $(ECO2_TOP)/logs
	@echo "eco2: stage 11_eco2, the change on the routed top of release 3.1"
	$(ECO2_ENV) RXBF_ECO_START=$(ECO2_START) \
		$(PNR_RUN) eco/eco2/eco2_top.tcl > $(ECO2_TOP)/logs/11_eco2.log 2>&1 \
		|| { tail -30 $(ECO2_TOP)/logs/11_eco2.log; exit 1; }
	@grep "^RXBF" $(ECO2_TOP)/logs/11_eco2.log | grep -v "run time" || true

$(ECO2_TOP)/12_final.stamp: $(ECO2_TOP)/11_eco2.odb $(STOP)/part_gds.stamp FORCE
	@$(STAMP) $@ $(FLOW_COMMON) $(GRADE_SDC_rxbf_top) $(TOP_COMMON) eco/eco2/eco2_final.tcl \
		$(ECO2_TOP)/11_eco2.odb $(STOP_PART_GDS)

$(ECO2_TOP)/12_final.odb: $(ECO2_TOP)/12_final.stamp
	@echo "eco2: stage 12_final, views and GDS"
	$(ECO2_ENV) $(PNR_RUN) eco/eco2/eco2_final.tcl > $(ECO2_TOP)/logs/12_final.log 2>&1 \
		|| { tail -30 $(ECO2_TOP)/logs/12_final.log; exit 1; }
	@grep "^RXBF" $(ECO2_TOP)/logs/12_final.log | grep -v "run time" || true

$(ECO2_TOP)/final.def $(ECO2_TOP)/final.gds $(ECO2_TOP)/final.v $(ECO2_TOP)/final.spef: $(ECO2_TOP)/12_final.odb
	@test -f $@

.PHONY: eco2_routed
eco2_routed: $(ECO2_TOP)/final.def $(ECO2_TOP)/final.gds $(ECO2_TOP)/final.v $(ECO2_TOP)/final.spef

# ---------------------------------------------------------------------------
# Tests of the patched copy
# ---------------------------------------------------------------------------
# As for ECO 1: the copy's unit tests of the top, from its root, into a
# folder of their own.
.PHONY: eco2_unit
eco2_unit: $(ECO2_SRC)/done
	@mkdir -p $(ECO2)/logs
	@echo "eco2: unit tests of the patched top"
	rm -rf $(ECO2)/unit_top
	UNIT_TOP_OUT=$(abspath $(ECO2)/unit_top) SIM_FOUR_STATE=$(abspath $(SIM_FOUR_STATE)) PYTHON=$(PYTHON) \
		$(ECO2_SRC)/tests/unit_top/run.sh all 2>&1 | tee $(ECO2)/logs/unit_top.log

# The same tests with the RTL patch taken out again, which must fail
.PHONY: eco2_unmended
eco2_unmended: $(ECO2_SRC)/done
	@mkdir -p $(ECO2)/logs
	@echo "eco2: the ECO's tests on the unmended RTL"
	SIM_FOUR_STATE=$(abspath $(SIM_FOUR_STATE)) PYTHON=$(PYTHON) THREADS=$(THREADS) \
		eco/eco2/unmended.sh $(ECO2_SRC) $(ECO2)/unmended eco/eco2/rtl.patch 2>&1 | tee $(ECO2)/logs/unmended.log

# ---------------------------------------------------------------------------
# Checks of the ECO's top
# ---------------------------------------------------------------------------
# Release 3.1's scripts, on the ECO's final files.
ECO2_FLAT_ENV = $(SPARE_ENV) RXBF_LEVEL=rxbf_top RXBF_BUILD=$(ECO2_TOP) RXBF_BLOCK=$(SGROUP) \
	RXBF_TOP_NETLIST=$(ECO2_TOP)/final.v RXBF_TOP_SPEF=$(ECO2_TOP)/final.spef \
	RXBF_GROUP_NETLIST=$(SGROUP)/rxbf_group_final.v RXBF_GROUP_SPEF=$(SGROUP)/rxbf_group_$*.spef

$(ECO2)/flat/flat_timing_%.txt: $(ECO2_TOP)/final.v $(ECO2_TOP)/final.spef scripts/flat_timing.tcl flow/skew_util.tcl flow/skew_flat.tcl flow/kit.tcl FORCE
	@mkdir -p $(ECO2)/flat
	$(ECO2_FLAT_ENV) RXBF_CORNER=$* RXBF_OUT=$@ $(PNR_RUN) scripts/flat_timing.tcl > $(ECO2)/flat/flat_timing_$*.log 2>&1 \
		|| { tail -20 $(ECO2)/flat/flat_timing_$*.log; exit 1; }
	@cat $@

$(ECO2_TOP)/reports/skew_%.txt: $(ECO2_TOP)/final.v $(ECO2_TOP)/final.spef flow/skew.tcl flow/skew_util.tcl flow/skew_flat.tcl flow/kit.tcl FORCE
	@mkdir -p $(ECO2_TOP)/reports
	$(ECO2_FLAT_ENV) RXBF_CORNER=$* RXBF_OUT=$@ $(PNR_RUN) flow/skew.tcl > $(ECO2_TOP)/logs/skew_$*.log 2>&1 \
		|| { tail -20 $(ECO2_TOP)/logs/skew_$*.log; exit 1; }
	@cat $@

.PHONY: eco2_flat_timing eco2_skew eco2_floorplan_check eco2_scan_flush eco2_reset_x eco2_cell_count
eco2_flat_timing: $(ECO2)/flat/flat_timing_slow.txt $(ECO2)/flat/flat_timing_fast.txt
eco2_skew: $(ECO2_TOP)/reports/skew_slow.txt $(ECO2_TOP)/reports/skew_fast.txt

eco2_floorplan_check: $(ECO2_TOP)/12_final.odb
	$(ECO2_ENV) RXBF_CHECK_ODB=$< $(PNR_RUN) scripts/check_floorplan.tcl > $(ECO2_TOP)/logs/floorplan_check.log 2>&1 \
		|| { grep -E "^FAIL|Error" $(ECO2_TOP)/logs/floorplan_check.log; exit 1; }
	@grep -E "^FAIL|passed" $(ECO2_TOP)/logs/floorplan_check.log

# Chains of both levels, the spare partition's netlist with the ECO's top.
# The ECO leaves the chains alone, so the top's chain report is release 3.1's.
eco2_scan_flush: spare_group_handoff eco2_routed
	$(PYTHON) tests/scan/scan_flush.py rxbf_group rxbf_top \
		--group-netlist $(SGROUP)/rxbf_group_final.v --group-report $(SGROUP)/reports/scan_chains.txt \
		--top-netlist $(ECO2_TOP)/final.v --top-report $(STOP)/reports/scan_chains.txt \
		--work $(ECO2)/scan_flush --threads $(THREADS)

# Four-state reset test of the ECO's netlist
eco2_reset_x: $(SPARE_RESET_X)/cells_flavours.v
	@test -f $(ECO2_TOP)/final.v || { echo "eco2_reset_x: $(ECO2_TOP)/final.v is missing (make eco2_routed writes it)"; exit 1; }
	@test -f $(SGROUP)/rxbf_group_final.v || { echo "eco2_reset_x: $(SGROUP)/rxbf_group_final.v is missing (make spare_group_handoff writes it)"; exit 1; }
	@mkdir -p $(ECO2)/reset_x
	THREADS=$(THREADS) $(SIM_FOUR_STATE) tb_reset_x 1 +timescale+1ns/100fs +nospecify \
		$(KIT_CELL_MODELS) $< models/*.v $(SGROUP)/rxbf_group_final.v $(ECO2_TOP)/final.v tests/reset_x/tb_reset_x.sv \
		> $(ECO2)/reset_x/sim.log 2>&1 || { tail -20 $(ECO2)/reset_x/sim.log; exit 1; }
	@grep "^RESET_X PASS" $(ECO2)/reset_x/sim.log

eco2_cell_count: $(SGROUP)/final.def $(ECO2_TOP)/final.def
	$(PYTHON) scripts/spare_check.py counts rxbf_top $(ECO2_TOP)/final.def --group-def $(SGROUP)/final.def --estimate 113000

# Routed picture
runs/rxbf_top_eco2_routed.png: $(ECO2_TOP)/final.def flow/picture.tcl $(SPARE_VIEWS)
	@mkdir -p runs
	QT_QPA_PLATFORM=offscreen RXBF_LEVEL=rxbf_top RXBF_DEF=$< RXBF_PNG=$@ RXBF_BLOCK=$(SGROUP) \
		$(OPENROAD) -no_splash -exit flow/picture.tcl > $(ECO2_TOP)/logs/picture_routed.log 2>&1 \
		|| { tail -20 $(ECO2_TOP)/logs/picture_routed.log; exit 1; }

# ---------------------------------------------------------------------------
# Sign-off of release 3.2
# ---------------------------------------------------------------------------
# A whole run on the virus workload, recorded, and power and IR on
# virus_swing. The spare partition's whole run stands for the levels check.
.PHONY: signoff_eco2_runs signoff_eco2_scripts signoff_eco2
signoff_eco2_runs:
	@mkdir -p $(BUILD) && touch $(SIGNOFF_FAILED)
	$(MAKE) eco2_src eco2_synth eco2_routed || echo "ECO 2 layout" >> $(SIGNOFF_FAILED)
	$(SIGNOFF_ALONE) $(SIGNOFF) run signoff/rxbf_top_eco2.toml -j $(THREADS) --record || true; \
		$(PYTHON) scripts/signoff_verdict.py --signed-off $(BUILD)/signoff/rxbf_top_eco2/report.json \
		|| echo "sign-off of rxbf_top with ECO 2" >> $(SIGNOFF_FAILED)
	$(SIGNOFF) run signoff/rxbf_top_eco2.toml -j $(THREADS) -D workload=virus_swing --only power,ir \
		--out $(BUILD)/so_eco2_swing || echo "power and IR of rxbf_top with ECO 2 on virus_swing" >> $(SIGNOFF_FAILED)
	$(PYTHON) scripts/signoff_excerpt.py $(BUILD)/signoff/rxbf_top_eco2/report.json > runs/rxbf_top_eco2_signoff.txt \
		|| echo "excerpt of the sign-off of ECO 2" >> $(SIGNOFF_FAILED)

signoff_eco2_scripts:
	@mkdir -p $(BUILD) && touch $(SIGNOFF_FAILED)
	$(MAKE) eco2_unit || echo "unit tests of ECO 2's copy" >> $(SIGNOFF_FAILED)
	$(MAKE) eco2_unmended || echo "ECO 2's tests on the unmended RTL" >> $(SIGNOFF_FAILED)
	$(MAKE) eco2_scan_flush || echo "scan flush with ECO 2" >> $(SIGNOFF_FAILED)
	$(MAKE) eco2_reset_x || echo "four-state reset with ECO 2" >> $(SIGNOFF_FAILED)
	$(MAKE) eco2_flat_timing || echo "flat timing with ECO 2" >> $(SIGNOFF_FAILED)
	$(MAKE) eco2_skew || echo "skew across the hierarchy with ECO 2" >> $(SIGNOFF_FAILED)
	$(MAKE) eco2_floorplan_check || echo "floorplan check with ECO 2" >> $(SIGNOFF_FAILED)
	$(PYTHON) scripts/vt_share.py $(ECO2_TOP)/final.v || echo "SLVT share with ECO 2" >> $(SIGNOFF_FAILED)
	$(PYTHON) scripts/utilization.py $(ECO2_TOP)/final.def $(KIT_LEF) $(SGROUP)/rxbf_group.lef \
		|| echo "utilization with ECO 2" >> $(SIGNOFF_FAILED)
	$(MAKE) eco2_cell_count || echo "cell count with ECO 2" >> $(SIGNOFF_FAILED)
	@mkdir -p runs/ir
	for net in VDD VSS; do \
		$(PYTHON) scripts/ir_map.py $(BUILD)/signoff/rxbf_top_eco2/ir $$net $(SUPPLY_V) 1.9 runs/ir/rxbf_top_eco2_virus_$$net \
		&& $(PYTHON) scripts/ir_map.py $(BUILD)/so_eco2_swing/ir $$net $(SUPPLY_V) 1.9 runs/ir/rxbf_top_eco2_virus_swing_$$net \
		|| echo "IR map of $$net with ECO 2" >> $(SIGNOFF_FAILED); \
	done
	$(MAKE) runs/rxbf_top_eco2_routed.png || echo "layout picture with ECO 2" >> $(SIGNOFF_FAILED)

# After release 3.1's chain, whose routed top and partition report it reads
signoff_eco2:
	$(MAKE) signoff_eco2_runs
	$(MAKE) signoff_eco2_scripts
