# ============================================================================
# compact.mk: release 2.0, the compact derivative
# ============================================================================
# Included by the Makefile. Release 1.1's function (the patched copy of
# eco1.mk) is synthesized and laid out afresh in smaller outlines. The stages
# are those of releases 1.0 and 1.1, run with RXBF_VARIANT=compact, which
# selects the outline settings of flow/variant.tcl.

CGROUP := $(BUILD)/rxbf_group_compact
CTOP := $(BUILD)/rxbf_top_compact
COMPACT_ENV := RXBF_VARIANT=compact
COMPACT_GROUP_RTL = $(sort $(wildcard $(ECO1_SRC)/rtl/lib/*.v)) $(sort $(wildcard $(ECO1_SRC)/rtl/group/*.v))
COMPACT_VIEWS := $(CGROUP)/rxbf_group.lef $(foreach c,slow typical fast,$(CGROUP)/rxbf_group_$(c).lib)
COMPACT_NETLIST_rxbf_group_compact := $(CGROUP)/synth/rxbf_group.v
COMPACT_NETLIST_rxbf_top_compact := $(ECO1)/synth/rxbf_top.v

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
# The partition is synthesized from the patched copy with release 1.0's
# script and settings. The top's netlist is the patched top's synthesis of
# eco1.mk, the same RTL, script and settings.
$(CGROUP)/synth/synth.stamp: $(ECO1_SRC)/done FORCE
	@mkdir -p $(CGROUP)/synth
	@$(STAMP) $@ tools/synth.tcl flow/kit.tcl flow/variant.tcl $(SDC_rxbf_group) $(RTL_HEADER) $(COMPACT_GROUP_RTL)

$(CGROUP)/synth/rxbf_group.v: $(CGROUP)/synth/synth.stamp
	@mkdir -p $(CGROUP)/logs
	@echo "rxbf_group_compact: synthesis of the patched partition"
	$(SYNTH_RUN) rxbf_group $(CGROUP)/synth $(COMPACT_GROUP_RTL) > $(CGROUP)/logs/synth.log 2>&1 \
		|| { tail -20 $(CGROUP)/logs/synth.log; exit 1; }

# ---------------------------------------------------------------------------
# Layout stages
# ---------------------------------------------------------------------------
# $(1) level name, $(2) module, $(3) stage, $(4) stage scripts, $(5) inputs.
define compact_stage_rules
$(BUILD)/$(1)/$(3).stamp: $(5) FORCE
	@$$(STAMP) $$@ $(FLOW_COMMON) $$(SDC_$(2)) $(4) $(5)

$(BUILD)/$(1)/$(3).odb: $(BUILD)/$(1)/$(3).stamp
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "$(1): stage $(3)"
	$(COMPACT_ENV) RXBF_LEVEL=$(2) RXBF_BUILD=$(BUILD)/$(1) RXBF_BLOCK=$(CGROUP) \
		RXBF_NETLIST=$(COMPACT_NETLIST_$(1)) \
		$$(PNR_RUN) flow/$(notdir $(firstword $(4))) > $(BUILD)/$(1)/logs/$(3).log 2>&1 \
		|| { tail -30 $(BUILD)/$(1)/logs/$(3).log; exit 1; }
	@grep "^RXBF" $(BUILD)/$(1)/logs/$(3).log | grep -v "run time" || true

.PHONY: $(1)-$(3)
$(1)-$(3): $(BUILD)/$(1)/$(3).odb
endef

# Through placement
$(eval $(call compact_stage_rules,rxbf_group_compact,rxbf_group,1_floorplan,$(call SCRIPTS_1_floorplan,rxbf_group),$(CGROUP)/synth/rxbf_group.v))
$(foreach s,$(filter-out 1_floorplan,$(STAGES)),$(eval $(call compact_stage_rules,rxbf_group_compact,rxbf_group,$(s),$(call SCRIPTS_$(s),rxbf_group),$(CGROUP)/$(PREVIOUS_$(s)).odb)))
$(eval $(call compact_stage_rules,rxbf_top_compact,rxbf_top,1_floorplan,$(call SCRIPTS_1_floorplan,rxbf_top),$(ECO1)/synth/rxbf_top.v $(COMPACT_VIEWS)))
$(foreach s,$(filter-out 1_floorplan,$(STAGES)),$(eval $(call compact_stage_rules,rxbf_top_compact,rxbf_top,$(s),$(call SCRIPTS_$(s),rxbf_top),$(CTOP)/$(PREVIOUS_$(s)).odb $(COMPACT_VIEWS))))

# Partition back end
$(foreach s,$(GROUP_STAGES),$(eval $(call compact_stage_rules,rxbf_group_compact,rxbf_group,$(s),$(GROUP_SCRIPTS_$(s)),$(CGROUP)/$(GROUP_PREVIOUS_$(s)).odb)))

# Top back end
CTOP_PART_GDS = $(wildcard $(CGROUP)/final.gds)
$(CTOP)/part_gds.stamp: FORCE
	@mkdir -p $(CTOP)
	@$(STAMP) $@ $(CTOP_PART_GDS) -- $(if $(CTOP_PART_GDS),merged,absent)
CTOP_EXTRA_10_final := $(CTOP)/part_gds.stamp
$(foreach s,$(TOP_STAGES),$(eval $(call compact_stage_rules,rxbf_top_compact,rxbf_top,$(s),$(TOP_SCRIPTS_$(s)),$(CTOP)/$(TOP_PREVIOUS_$(s)).odb $(COMPACT_VIEWS) $(CTOP_EXTRA_$(s)))))

$(CGROUP)/6_placed.def: $(CGROUP)/6_placed.odb
	@test -f $@
$(CTOP)/6_placed.def: $(CTOP)/6_placed.odb
	@test -f $@
$(CGROUP)/final.def: $(CGROUP)/11_eco.odb
	@test -f $@
$(CTOP)/final.def $(CTOP)/final.gds $(CTOP)/final.v $(CTOP)/final.spef: $(CTOP)/10_final.odb
	@test -f $@

# ---------------------------------------------------------------------------
# Partition views, GDS and constraints
# ---------------------------------------------------------------------------
# Each corner's timing view is written in a session of its own.
$(CGROUP)/views.stamp: $(CGROUP)/11_eco.odb FORCE
	@$(STAMP) $@ $(FLOW_COMMON) $(SDC_rxbf_group) flow/abstract.tcl $(CGROUP)/11_eco.odb

$(CGROUP)/rxbf_group_%.lib: $(CGROUP)/views.stamp
	@echo "rxbf_group_compact: timing view, corner $*"
	$(COMPACT_ENV) RXBF_LEVEL=rxbf_group RXBF_BUILD=$(CGROUP) RXBF_CORNER=$* \
		RXBF_ABSTRACT_ODB=$(CGROUP)/11_eco.odb \
		$(PNR_RUN) flow/abstract.tcl > $(CGROUP)/logs/abstract_$*.log 2>&1 \
		|| { tail -30 $(CGROUP)/logs/abstract_$*.log; exit 1; }

$(CGROUP)/rxbf_group.lef $(CGROUP)/rxbf_group_final.v: $(CGROUP)/rxbf_group_slow.lib
	@test -f $@
$(CGROUP)/rxbf_group_%.spef: $(CGROUP)/rxbf_group_%.lib
	@test -f $@

$(CGROUP)/gds.stamp: $(CGROUP)/final.def FORCE
	@$(STAMP) $@ $(FLOW_COMMON) flow/gds_group.tcl $(CGROUP)/final.def

$(CGROUP)/final.gds: $(CGROUP)/gds.stamp
	@echo "rxbf_group_compact: GDS"
	$(COMPACT_ENV) RXBF_LEVEL=rxbf_group RXBF_BUILD=$(CGROUP) \
		$(PNR_RUN) flow/gds_group.tcl > $(CGROUP)/logs/gds.log 2>&1 \
		|| { tail -30 $(CGROUP)/logs/gds.log; exit 1; }

$(CGROUP)/rxbf_group_%.sdc: $(CGROUP)/11_eco.odb flow/views_sdc_group.tcl $(FLOW_COMMON) $(SDC_rxbf_group)
	@echo "rxbf_group_compact: constraints, mode $*"
	$(COMPACT_ENV) RXBF_LEVEL=rxbf_group RXBF_BUILD=$(CGROUP) RXBF_MODE=$* \
		$(PNR_RUN) flow/views_sdc_group.tcl > $(CGROUP)/logs/sdc_$*.log 2>&1 \
		|| { tail -30 $(CGROUP)/logs/sdc_$*.log; exit 1; }

COMPACT_GROUP_HANDOFF := $(CGROUP)/final.gds $(CGROUP)/rxbf_group.lef $(CGROUP)/rxbf_group_final.v \
	$(foreach c,slow typical fast,$(CGROUP)/rxbf_group_$(c).lib $(CGROUP)/rxbf_group_$(c).spef) \
	$(foreach m,func shift capture,$(CGROUP)/rxbf_group_$(m).sdc)

.PHONY: compact_group compact_group_routed compact_group_handoff compact_top compact_top_routed compact
compact_group: $(CGROUP)/6_placed.def
compact_group_routed: $(CGROUP)/final.def $(CGROUP)/final.gds
compact_group_handoff: $(COMPACT_GROUP_HANDOFF)
compact_top: $(CTOP)/6_placed.def
compact_top_routed: $(CTOP)/final.def $(CTOP)/final.gds $(CTOP)/final.v $(CTOP)/final.spef
compact: compact_group_handoff compact_top_routed

# ---------------------------------------------------------------------------
# Early IR estimate and floorplan check
# ---------------------------------------------------------------------------
define compact_ir_rules
$(BUILD)/$(1)/ir_early.stamp: $(BUILD)/$(1)/6_placed.odb $(if $(filter rxbf_top,$(2)),$(COMPACT_VIEWS)) FORCE
	@$$(STAMP) $$@ $(FLOW_COMMON) flow/ir.tcl flow/floorplan_util.tcl flow/bumps.tcl $(BUILD)/$(1)/6_placed.odb

$(BUILD)/$(1)/reports/ir.txt: $(BUILD)/$(1)/ir_early.stamp
	@echo "$(1): early IR estimate"
	$(COMPACT_ENV) RXBF_LEVEL=$(2) RXBF_BUILD=$(BUILD)/$(1) RXBF_BLOCK=$(CGROUP) \
		RXBF_IR_ODB=$(BUILD)/$(1)/6_placed.odb \
		$$(PNR_RUN) flow/ir.tcl > $(BUILD)/$(1)/logs/ir.log 2>&1 \
		|| { tail -30 $(BUILD)/$(1)/logs/ir.log; exit 1; }
	@cat $$@

floorplan_check-$(1): $(BUILD)/$(1)/6_placed.odb
	$(COMPACT_ENV) RXBF_LEVEL=$(2) RXBF_BUILD=$(BUILD)/$(1) RXBF_BLOCK=$(CGROUP) RXBF_CHECK_ODB=$$< \
		$$(PNR_RUN) scripts/check_floorplan.tcl > $(BUILD)/$(1)/logs/floorplan_check.log 2>&1 \
		|| { grep -E "^FAIL|Error" $(BUILD)/$(1)/logs/floorplan_check.log; exit 1; }
	@grep -E "^FAIL|passed" $(BUILD)/$(1)/logs/floorplan_check.log
endef
$(eval $(call compact_ir_rules,rxbf_group_compact,rxbf_group))
$(eval $(call compact_ir_rules,rxbf_top_compact,rxbf_top))

# Bump feed points of the compact top, committed like release 1.0's
signoff/rxbf_top_compact_sources.toml: $(CTOP)/reports/ir.txt scripts/bump_sources.py
	$(PYTHON) scripts/bump_sources.py $(CTOP)/reports $@

# Test of the check on a spoiled compact partition
.PHONY: floorplan_check_test_compact
floorplan_check_test_compact: $(CGROUP)/6_placed.odb
	PNR_RUN="$(PNR_RUN)" tests/floorplan/run.sh $(CGROUP) $< compact

# ---------------------------------------------------------------------------
# Checks of the compact levels
# ---------------------------------------------------------------------------
# Release 1.0's scripts, on the compact levels' final files.
COMPACT_FLAT_ENV = $(COMPACT_ENV) RXBF_LEVEL=rxbf_top RXBF_BUILD=$(CTOP) RXBF_BLOCK=$(CGROUP) \
	RXBF_TOP_NETLIST=$(CTOP)/final.v RXBF_TOP_SPEF=$(CTOP)/final.spef \
	RXBF_GROUP_NETLIST=$(CGROUP)/rxbf_group_final.v RXBF_GROUP_SPEF=$(CGROUP)/rxbf_group_$*.spef

$(BUILD)/compact_flat/flat_timing_%.txt: $(CTOP)/final.v $(CTOP)/final.spef scripts/flat_timing.tcl flow/skew_util.tcl flow/skew_flat.tcl flow/kit.tcl FORCE
	@mkdir -p $(BUILD)/compact_flat
	$(COMPACT_FLAT_ENV) RXBF_CORNER=$* RXBF_OUT=$@ $(PNR_RUN) scripts/flat_timing.tcl > $(BUILD)/compact_flat/flat_timing_$*.log 2>&1 \
		|| { tail -20 $(BUILD)/compact_flat/flat_timing_$*.log; exit 1; }
	@cat $@

$(CTOP)/reports/skew_%.txt: $(CTOP)/final.v $(CTOP)/final.spef flow/skew.tcl flow/skew_util.tcl flow/skew_flat.tcl flow/kit.tcl FORCE
	$(COMPACT_FLAT_ENV) RXBF_CORNER=$* RXBF_OUT=$@ $(PNR_RUN) flow/skew.tcl > $(CTOP)/logs/skew_$*.log 2>&1 \
		|| { tail -20 $(CTOP)/logs/skew_$*.log; exit 1; }
	@cat $@

.PHONY: compact_flat_timing compact_skew compact_scan_flush compact_reset_x compact_cell_count
compact_flat_timing: $(BUILD)/compact_flat/flat_timing_slow.txt $(BUILD)/compact_flat/flat_timing_fast.txt
compact_skew: $(CTOP)/reports/skew_slow.txt $(CTOP)/reports/skew_fast.txt

# Scan chains of both compact levels
compact_scan_flush: compact_group_handoff compact_top_routed
	$(PYTHON) tests/scan/scan_flush.py rxbf_group rxbf_top \
		--group-netlist $(CGROUP)/rxbf_group_final.v --group-report $(CGROUP)/reports/scan_chains.txt \
		--top-netlist $(CTOP)/final.v --top-report $(CTOP)/reports/scan_chains.txt \
		--work $(BUILD)/compact_scan_flush --threads $(THREADS)

compact_cell_count: $(CGROUP)/final.def $(CTOP)/final.def
	@group=$$($(PLACED_CELLS) $(CGROUP)/final.def); top=$$($(PLACED_CELLS) $(CTOP)/final.def); \
	test "$$group" -gt 0 && test "$$top" -gt 0; \
	echo "placed cells of the compact levels: $$((4 * group + top)) (4 x $$group + $$top)"

# Four-state reset test of the compact netlists
# The testbench of make reset_x, run from X on both final netlists as they
# are.
COMPACT_RESET_X := $(BUILD)/compact_reset_x
$(COMPACT_RESET_X)/cells_flavours.v: tests/reset_x/flavour_cells.py $(KIT_CELL_MODELS)
	@mkdir -p $(@D)
	$(PYTHON) tests/reset_x/flavour_cells.py $@ $(KIT_CELL_MODELS)

compact_reset_x: $(COMPACT_RESET_X)/cells_flavours.v
	@test -f $(CTOP)/final.v || { echo "compact_reset_x: $(CTOP)/final.v is missing (make compact_top_routed writes it)"; exit 1; }
	@test -f $(CGROUP)/rxbf_group_final.v || { echo "compact_reset_x: $(CGROUP)/rxbf_group_final.v is missing (make compact_group_handoff writes it)"; exit 1; }
	THREADS=$(THREADS) $(SIM_FOUR_STATE) tb_reset_x 1 +timescale+1ns/100fs +nospecify \
		$(KIT_CELL_MODELS) $< models/*.v $(CGROUP)/rxbf_group_final.v $(CTOP)/final.v tests/reset_x/tb_reset_x.sv \
		> $(COMPACT_RESET_X)/sim.log 2>&1 || { tail -20 $(COMPACT_RESET_X)/sim.log; exit 1; }
	@grep "^RESET_X PASS" $(COMPACT_RESET_X)/sim.log

# Routed pictures
runs/rxbf_group_compact_routed.png: $(CGROUP)/final.def flow/picture_routed_group.tcl
	@mkdir -p runs
	QT_QPA_PLATFORM=offscreen RXBF_DEF=$< RXBF_PNG=$@ \
		$(OPENROAD) -no_splash -exit flow/picture_routed_group.tcl > $(CGROUP)/logs/picture_routed.log 2>&1 \
		|| { tail -20 $(CGROUP)/logs/picture_routed.log; exit 1; }

runs/rxbf_top_compact_routed.png: $(CTOP)/final.def flow/picture.tcl $(COMPACT_VIEWS)
	@mkdir -p runs
	QT_QPA_PLATFORM=offscreen RXBF_LEVEL=rxbf_top RXBF_DEF=$< RXBF_PNG=$@ RXBF_BLOCK=$(CGROUP) \
		$(OPENROAD) -no_splash -exit flow/picture.tcl > $(CTOP)/logs/picture_routed.log 2>&1 \
		|| { tail -20 $(CTOP)/logs/picture_routed.log; exit 1; }

# ---------------------------------------------------------------------------
# Sign-off of release 2.0
# ---------------------------------------------------------------------------
# The partition's whole run comes first, because the top's levels check reads
# its report. Power and IR run again on virus_swing at both levels.
.PHONY: signoff_compact_group_runs signoff_compact_top_runs signoff_compact_scripts signoff_compact
signoff_compact_group_runs:
	@mkdir -p $(BUILD) && touch $(SIGNOFF_FAILED)
	$(MAKE) compact_group_routed compact_group_handoff || echo "compact partition layout" >> $(SIGNOFF_FAILED)
	$(SIGNOFF_ALONE) $(SIGNOFF) run signoff/rxbf_group_compact.toml -j $(THREADS) --record || true; \
		$(PYTHON) scripts/signoff_verdict.py --signed-off $(BUILD)/signoff/rxbf_group_compact/report.json \
		|| echo "sign-off of rxbf_group_compact" >> $(SIGNOFF_FAILED)
	$(SIGNOFF) run signoff/rxbf_group_compact.toml -j $(THREADS) -D workload=virus_swing --only power,ir \
		--out $(BUILD)/so_group_compact_swing || echo "power and IR of rxbf_group_compact on virus_swing" >> $(SIGNOFF_FAILED)
	$(PYTHON) scripts/signoff_excerpt.py $(BUILD)/signoff/rxbf_group_compact/report.json > runs/rxbf_group_compact_signoff.txt \
		|| echo "excerpt of the compact partition's sign-off" >> $(SIGNOFF_FAILED)

signoff_compact_top_runs:
	@mkdir -p $(BUILD) && touch $(SIGNOFF_FAILED)
	$(MAKE) compact_top_routed || echo "compact top layout" >> $(SIGNOFF_FAILED)
	$(SIGNOFF_ALONE) $(SIGNOFF) run signoff/rxbf_top_compact.toml -j $(THREADS) --record || true; \
		$(PYTHON) scripts/signoff_verdict.py --signed-off $(BUILD)/signoff/rxbf_top_compact/report.json \
		|| echo "sign-off of rxbf_top_compact" >> $(SIGNOFF_FAILED)
	$(SIGNOFF) run signoff/rxbf_top_compact.toml -j $(THREADS) -D workload=virus_swing --only power,ir \
		--out $(BUILD)/so_top_compact_swing || echo "power and IR of rxbf_top_compact on virus_swing" >> $(SIGNOFF_FAILED)
	$(PYTHON) scripts/signoff_excerpt.py $(BUILD)/signoff/rxbf_top_compact/report.json > runs/rxbf_top_compact_signoff.txt \
		|| echo "excerpt of the compact top's sign-off" >> $(SIGNOFF_FAILED)

signoff_compact_scripts:
	@mkdir -p $(BUILD) && touch $(SIGNOFF_FAILED)
	$(MAKE) compact_scan_flush || echo "scan flush of release 2.0" >> $(SIGNOFF_FAILED)
	$(MAKE) compact_reset_x || echo "four-state reset of release 2.0" >> $(SIGNOFF_FAILED)
	$(MAKE) compact_flat_timing || echo "flat timing of release 2.0" >> $(SIGNOFF_FAILED)
	$(MAKE) compact_skew || echo "skew across the hierarchy of release 2.0" >> $(SIGNOFF_FAILED)
	$(MAKE) floorplan_check-rxbf_group_compact floorplan_check-rxbf_top_compact floorplan_check_test_compact \
		|| echo "floorplan check of release 2.0" >> $(SIGNOFF_FAILED)
	$(PYTHON) scripts/vt_share.py $(CGROUP)/rxbf_group_final.v || echo "SLVT share of rxbf_group_compact" >> $(SIGNOFF_FAILED)
	$(PYTHON) scripts/vt_share.py $(CTOP)/final.v || echo "SLVT share of rxbf_top_compact" >> $(SIGNOFF_FAILED)
	$(PYTHON) scripts/utilization.py $(CGROUP)/final.def $(KIT_LEF) || echo "utilization of rxbf_group_compact" >> $(SIGNOFF_FAILED)
	$(PYTHON) scripts/utilization.py $(CTOP)/final.def $(KIT_LEF) $(CGROUP)/rxbf_group.lef \
		|| echo "utilization of rxbf_top_compact" >> $(SIGNOFF_FAILED)
	$(MAKE) compact_cell_count || echo "placed cell count of release 2.0" >> $(SIGNOFF_FAILED)
	@mkdir -p runs/ir
	for net in VDD VSS; do \
		$(PYTHON) scripts/ir_map.py $(BUILD)/signoff/rxbf_group_compact/ir $$net $(SUPPLY_V) 0.5 runs/ir/rxbf_group_compact_virus_$$net \
		&& $(PYTHON) scripts/ir_map.py $(BUILD)/so_group_compact_swing/ir $$net $(SUPPLY_V) 0.5 runs/ir/rxbf_group_compact_virus_swing_$$net \
		&& $(PYTHON) scripts/ir_map.py $(BUILD)/signoff/rxbf_top_compact/ir $$net $(SUPPLY_V) 1.9 runs/ir/rxbf_top_compact_virus_$$net \
		&& $(PYTHON) scripts/ir_map.py $(BUILD)/so_top_compact_swing/ir $$net $(SUPPLY_V) 1.9 runs/ir/rxbf_top_compact_virus_swing_$$net \
		|| echo "IR map of $$net of release 2.0" >> $(SIGNOFF_FAILED); \
	done
	$(MAKE) runs/rxbf_group_compact_routed.png runs/rxbf_top_compact_routed.png || echo "layout pictures of release 2.0" >> $(SIGNOFF_FAILED)

# The chain of release 2.0
signoff_compact:
	$(MAKE) signoff_compact_group_runs
	$(MAKE) signoff_compact_top_runs
	$(MAKE) signoff_compact_scripts

# ---------------------------------------------------------------------------
# CI checks of the compact partition through placement
# ---------------------------------------------------------------------------
.PHONY: ci_flow_compact ci_equiv_compact ci_early_compact ci_lock_compact ci_compact
ci_flow_compact: $(CGROUP)/6_placed.def
	@status=0; \
	for mode in $(CI_MODES); do \
		$(COMPACT_ENV) RXBF_LEVEL=rxbf_group RXBF_BUILD=$(CGROUP) RXBF_MODE=$$mode RXBF_CHECK_ODB=$(CGROUP)/6_placed.odb \
			$(PNR_RUN) scripts/ci_flow_checks.tcl > $(CGROUP)/logs/ci_flow_$$mode.log 2>&1 || status=1; \
		grep -E "^(PASS|FAIL|Warning)" $(CGROUP)/logs/ci_flow_$$mode.log || true; \
	done; \
	$(TOOL_LOG_FAULTS) $(CGROUP)/logs/synth.log $(foreach s,$(STAGES),$(CGROUP)/logs/$(s).log) \
		$(foreach m,$(CI_MODES),$(CGROUP)/logs/ci_flow_$(m).log) || status=1; \
	exit $$status

$(CGROUP)/6_placed.v: $(CGROUP)/6_placed.odb scripts/write_netlist.tcl
	$(COMPACT_ENV) RXBF_LEVEL=rxbf_group RXBF_BUILD=$(CGROUP) RXBF_NETLIST_ODB=$< RXBF_NETLIST_OUT=$@ \
		$(PNR_RUN) scripts/write_netlist.tcl > $(CGROUP)/logs/netlist.log 2>&1 \
		|| { tail -20 $(CGROUP)/logs/netlist.log; exit 1; }

ci_equiv_compact: $(CGROUP)/6_placed.v
	EQUIV_RUN="$(EQUIV_RUN)" $(EQUIV_PROVE) rxbf_group $(CGROUP)/synth $< $(CGROUP)/equiv \
		$(COMPACT_GROUP_RTL) --clock clk_core --threads $(THREADS)

ci_early_compact: $(CGROUP)/6_placed.def
	$(SIGNOFF) run signoff/rxbf_group_compact.toml -j $(THREADS) --early $< --out $(BUILD)/so_early_group_compact
	$(PYTHON) scripts/signoff_verdict.py $(BUILD)/so_early_group_compact/report.json

ci_lock_compact:
	$(SIGNOFF) run signoff/rxbf_group_compact.toml --only lock --out $(BUILD)/so_lock_group_compact
	$(PYTHON) scripts/signoff_verdict.py $(BUILD)/so_lock_group_compact/report.json
	$(SIGNOFF) run signoff/rxbf_top_compact.toml --only lock --out $(BUILD)/so_lock_top_compact
	$(PYTHON) scripts/signoff_verdict.py $(BUILD)/so_lock_top_compact/report.json

# Every CI check of the compact partition, each run even after one fails
ci_compact:
	@status=0; \
	for target in ci_lock_compact ci_flow_compact floorplan_check-rxbf_group_compact \
			floorplan_check_test_compact ci_early_compact ci_equiv_compact; do \
		echo "== $$target"; \
		$(MAKE) --no-print-directory $$target || { echo "FAIL  $$target"; status=1; }; \
	done; \
	exit $$status

# ---------------------------------------------------------------------------
# Congestion at the first global route
# ---------------------------------------------------------------------------
$(CGROUP)/8_grt.def: $(CGROUP)/8_grt.odb scripts/write_stage_def.tcl
	$(COMPACT_ENV) RXBF_LEVEL=rxbf_group RXBF_BUILD=$(CGROUP) RXBF_DEF_ODB=$< RXBF_DEF_OUT=$@ \
		$(PNR_RUN) scripts/write_stage_def.tcl > $(CGROUP)/logs/8_grt_def.log 2>&1 \
		|| { tail -20 $(CGROUP)/logs/8_grt_def.log; exit 1; }

runs/rxbf_group_compact_congestion.png: $(CGROUP)/8_grt.def flow/picture_congestion.tcl
	@mkdir -p runs
	QT_QPA_PLATFORM=offscreen RXBF_DEF=$< RXBF_PNG=$@ \
		$(OPENROAD) -no_splash -exit flow/picture_congestion.tcl > $(CGROUP)/logs/picture_congestion.log 2>&1 \
		|| { tail -20 $(CGROUP)/logs/picture_congestion.log; exit 1; }
	@grep -A12 "GRT-0096" $(CGROUP)/logs/picture_congestion.log | grep -E "^Total"
