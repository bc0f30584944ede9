# ============================================================================
# spare.mk: release 3.1, the speed grade with spare-cell islands
# ============================================================================
# Included by the Makefile. Release 3.0's netlists (grade.mk) are laid out
# again with RXBF_SPARES=1, which adds the stage 4_spares between global
# placement and the chain stitching (flow/spares.tcl). Every other setting is
# the grade's.

SGROUP := $(BUILD)/rxbf_group_spare
STOP := $(BUILD)/rxbf_top_spare
SPARE_ENV := RXBF_VARIANT=grade RXBF_SPARES=1
SPARE_VIEWS := $(SGROUP)/rxbf_group.lef $(foreach c,slow typical fast,$(SGROUP)/rxbf_group_$(c).lib)
SPARE_NETLIST_rxbf_group_spare := $(GGROUP)/synth/rxbf_group.v
SPARE_NETLIST_rxbf_top_spare := $(GTOP)/synth/rxbf_top.v
SPARE_STAGES := 1_floorplan 2_pdn 3_scan_swap 4_global_place 4_spares 5_scan_stitch 6_placed
SCRIPTS_4_spares = flow/spares.tcl flow/spare_units.txt
SPARE_PREVIOUS_2_pdn := 1_floorplan
SPARE_PREVIOUS_3_scan_swap := 2_pdn
SPARE_PREVIOUS_4_global_place := 3_scan_swap
SPARE_PREVIOUS_4_spares := 4_global_place
SPARE_PREVIOUS_5_scan_stitch := 4_spares
SPARE_PREVIOUS_6_placed := 5_scan_stitch

# ---------------------------------------------------------------------------
# Layout stages
# ---------------------------------------------------------------------------
# $(1) level name, $(2) module, $(3) stage, $(4) stage scripts, $(5) inputs.
define spare_stage_rules
$(BUILD)/$(1)/$(3).stamp: $(5) FORCE
	@$$(STAMP) $$@ $(FLOW_COMMON) $$(GRADE_SDC_$(2)) $(4) $(5) -- spares

$(BUILD)/$(1)/$(3).odb: $(BUILD)/$(1)/$(3).stamp
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "$(1): stage $(3)"
	$(SPARE_ENV) RXBF_LEVEL=$(2) RXBF_BUILD=$(BUILD)/$(1) RXBF_BLOCK=$(SGROUP) \
		RXBF_NETLIST=$(SPARE_NETLIST_$(1)) \
		$$(PNR_RUN) flow/$(notdir $(firstword $(4))) > $(BUILD)/$(1)/logs/$(3).log 2>&1 \
		|| { tail -30 $(BUILD)/$(1)/logs/$(3).log; exit 1; }
	@grep "^RXBF" $(BUILD)/$(1)/logs/$(3).log | grep -v "run time" || true

.PHONY: $(1)-$(3)
$(1)-$(3): $(BUILD)/$(1)/$(3).odb
endef

# Through placement
$(eval $(call spare_stage_rules,rxbf_group_spare,rxbf_group,1_floorplan,$(call SCRIPTS_1_floorplan,rxbf_group),$(SPARE_NETLIST_rxbf_group_spare)))
$(foreach s,$(filter-out 1_floorplan,$(SPARE_STAGES)),$(eval $(call spare_stage_rules,rxbf_group_spare,rxbf_group,$(s),$(call SCRIPTS_$(s),rxbf_group),$(SGROUP)/$(SPARE_PREVIOUS_$(s)).odb)))
$(eval $(call spare_stage_rules,rxbf_top_spare,rxbf_top,1_floorplan,$(call SCRIPTS_1_floorplan,rxbf_top),$(SPARE_NETLIST_rxbf_top_spare) $(SPARE_VIEWS)))
$(foreach s,$(filter-out 1_floorplan,$(SPARE_STAGES)),$(eval $(call spare_stage_rules,rxbf_top_spare,rxbf_top,$(s),$(call SCRIPTS_$(s),rxbf_top),$(STOP)/$(SPARE_PREVIOUS_$(s)).odb $(SPARE_VIEWS))))

# Partition back end
$(foreach s,$(GROUP_STAGES),$(eval $(call spare_stage_rules,rxbf_group_spare,rxbf_group,$(s),$(GROUP_SCRIPTS_$(s)),$(SGROUP)/$(GROUP_PREVIOUS_$(s)).odb)))

# Top back end
STOP_PART_GDS = $(wildcard $(SGROUP)/final.gds)
$(STOP)/part_gds.stamp: FORCE
	@mkdir -p $(STOP)
	@$(STAMP) $@ $(STOP_PART_GDS) -- $(if $(STOP_PART_GDS),merged,absent)
STOP_EXTRA_10_final := $(STOP)/part_gds.stamp
$(foreach s,$(TOP_STAGES),$(eval $(call spare_stage_rules,rxbf_top_spare,rxbf_top,$(s),$(TOP_SCRIPTS_$(s)),$(STOP)/$(TOP_PREVIOUS_$(s)).odb $(SPARE_VIEWS) $(STOP_EXTRA_$(s)))))

$(SGROUP)/6_placed.def: $(SGROUP)/6_placed.odb
	@test -f $@
$(STOP)/6_placed.def: $(STOP)/6_placed.odb
	@test -f $@
$(SGROUP)/final.def: $(SGROUP)/11_eco.odb
	@test -f $@
$(STOP)/final.def $(STOP)/final.gds $(STOP)/final.v $(STOP)/final.spef: $(STOP)/10_final.odb
	@test -f $@

# ---------------------------------------------------------------------------
# Partition views, GDS and constraints
# ---------------------------------------------------------------------------
# Each corner's timing view is written in a session of its own.
$(SGROUP)/views.stamp: $(SGROUP)/11_eco.odb FORCE
	@$(STAMP) $@ $(FLOW_COMMON) $(GRADE_SDC_rxbf_group) flow/abstract.tcl $(SGROUP)/11_eco.odb

$(SGROUP)/rxbf_group_%.lib: $(SGROUP)/views.stamp
	@echo "rxbf_group_spare: timing view, corner $*"
	$(SPARE_ENV) RXBF_LEVEL=rxbf_group RXBF_BUILD=$(SGROUP) RXBF_CORNER=$* \
		RXBF_ABSTRACT_ODB=$(SGROUP)/11_eco.odb \
		$(PNR_RUN) flow/abstract.tcl > $(SGROUP)/logs/abstract_$*.log 2>&1 \
		|| { tail -30 $(SGROUP)/logs/abstract_$*.log; exit 1; }

$(SGROUP)/rxbf_group.lef $(SGROUP)/rxbf_group_final.v: $(SGROUP)/rxbf_group_slow.lib
	@test -f $@
$(SGROUP)/rxbf_group_%.spef: $(SGROUP)/rxbf_group_%.lib
	@test -f $@

$(SGROUP)/gds.stamp: $(SGROUP)/final.def FORCE
	@$(STAMP) $@ $(FLOW_COMMON) flow/gds_group.tcl $(SGROUP)/final.def

$(SGROUP)/final.gds: $(SGROUP)/gds.stamp
	@echo "rxbf_group_spare: GDS"
	$(SPARE_ENV) RXBF_LEVEL=rxbf_group RXBF_BUILD=$(SGROUP) \
		$(PNR_RUN) flow/gds_group.tcl > $(SGROUP)/logs/gds.log 2>&1 \
		|| { tail -30 $(SGROUP)/logs/gds.log; exit 1; }

$(SGROUP)/rxbf_group_%.sdc: $(SGROUP)/11_eco.odb flow/views_sdc_group.tcl $(FLOW_COMMON) $(GRADE_SDC_rxbf_group)
	@echo "rxbf_group_spare: constraints, mode $*"
	$(SPARE_ENV) RXBF_LEVEL=rxbf_group RXBF_BUILD=$(SGROUP) RXBF_MODE=$* \
		$(PNR_RUN) flow/views_sdc_group.tcl > $(SGROUP)/logs/sdc_$*.log 2>&1 \
		|| { tail -30 $(SGROUP)/logs/sdc_$*.log; exit 1; }

SPARE_GROUP_HANDOFF := $(SGROUP)/final.gds $(SGROUP)/rxbf_group.lef $(SGROUP)/rxbf_group_final.v \
	$(foreach c,slow typical fast,$(SGROUP)/rxbf_group_$(c).lib $(SGROUP)/rxbf_group_$(c).spef) \
	$(foreach m,func shift capture,$(SGROUP)/rxbf_group_$(m).sdc)

.PHONY: spare_group spare_group_routed spare_group_handoff spare_top spare_top_routed spare
spare_group: $(SGROUP)/6_placed.def
spare_group_routed: $(SGROUP)/final.def $(SGROUP)/final.gds
spare_group_handoff: $(SPARE_GROUP_HANDOFF)
spare_top: $(STOP)/6_placed.def
spare_top_routed: $(STOP)/final.def $(STOP)/final.gds $(STOP)/final.v $(STOP)/final.spef
spare: spare_group_handoff spare_top_routed

# ---------------------------------------------------------------------------
# Early IR estimate and floorplan check
# ---------------------------------------------------------------------------
define spare_ir_rules
$(BUILD)/$(1)/ir_early.stamp: $(BUILD)/$(1)/6_placed.odb $(if $(filter rxbf_top,$(2)),$(SPARE_VIEWS)) FORCE
	@$$(STAMP) $$@ $(FLOW_COMMON) flow/ir.tcl flow/floorplan_util.tcl flow/bumps.tcl $(BUILD)/$(1)/6_placed.odb

$(BUILD)/$(1)/reports/ir.txt: $(BUILD)/$(1)/ir_early.stamp
	@echo "$(1): early IR estimate"
	$(SPARE_ENV) RXBF_LEVEL=$(2) RXBF_BUILD=$(BUILD)/$(1) RXBF_BLOCK=$(SGROUP) \
		RXBF_IR_ODB=$(BUILD)/$(1)/6_placed.odb \
		$$(PNR_RUN) flow/ir.tcl > $(BUILD)/$(1)/logs/ir.log 2>&1 \
		|| { tail -30 $(BUILD)/$(1)/logs/ir.log; exit 1; }
	@cat $$@

floorplan_check-$(1): $(BUILD)/$(1)/6_placed.odb
	$(SPARE_ENV) RXBF_LEVEL=$(2) RXBF_BUILD=$(BUILD)/$(1) RXBF_BLOCK=$(SGROUP) RXBF_CHECK_ODB=$$< \
		$$(PNR_RUN) scripts/check_floorplan.tcl > $(BUILD)/$(1)/logs/floorplan_check.log 2>&1 \
		|| { grep -E "^FAIL|Error" $(BUILD)/$(1)/logs/floorplan_check.log; exit 1; }
	@grep -E "^FAIL|passed" $(BUILD)/$(1)/logs/floorplan_check.log
endef
$(eval $(call spare_ir_rules,rxbf_group_spare,rxbf_group))
$(eval $(call spare_ir_rules,rxbf_top_spare,rxbf_top))

# ---------------------------------------------------------------------------
# Spare cells through the stages
# ---------------------------------------------------------------------------
# Each stage's spares are written out and compared with those of 4_spares.
SPARE_DUMPS := $(BUILD)/spare_dumps
SPARE_STAGES_rxbf_group_spare := 4_spares 5_scan_stitch 6_placed 7_cts 8_grt 9_route 10_final 11_eco
SPARE_STAGES_rxbf_top_spare := 4_spares 5_scan_stitch 6_placed 7_cts 8_route 9_eco 10_final
SPARE_PLACED_rxbf_group_spare := 4_spares 5_scan_stitch 6_placed

$(SPARE_DUMPS)/%.txt: scripts/spare_dump.tcl FORCE
	@mkdir -p $(@D)
	@level=$$(echo $* | sed 's|/.*||'); stage=$$(echo $* | sed 's|.*/||'); \
	RXBF_DUMP_ODB=$(BUILD)/$$level/$$stage.odb RXBF_OUT=$@ $(PNR_RUN) scripts/spare_dump.tcl > $(@:.txt=.log) 2>&1 \
		|| { tail -20 $(@:.txt=.log); exit 1; }

# $(1) target suffix, $(2) level folder, $(3) module, $(4) stages
define spare_stage_check
spare_stages-$(1): $(foreach s,$(4),$(BUILD)/$(2)/$(s).odb)
	@rm -rf $(SPARE_DUMPS)/$(2)
	$(MAKE) --no-print-directory $(foreach s,$(4),$(SPARE_DUMPS)/$(2)/$(s).txt)
	$(PYTHON) scripts/spare_stages.py $(3) $(foreach s,$(4),$(SPARE_DUMPS)/$(2)/$(s).txt)
endef
$(eval $(call spare_stage_check,rxbf_group_spare,rxbf_group_spare,rxbf_group,$(SPARE_STAGES_rxbf_group_spare)))
$(eval $(call spare_stage_check,rxbf_top_spare,rxbf_top_spare,rxbf_top,$(SPARE_STAGES_rxbf_top_spare)))
$(eval $(call spare_stage_check,placed-rxbf_group_spare,rxbf_group_spare,rxbf_group,$(SPARE_PLACED_rxbf_group_spare)))

# ---------------------------------------------------------------------------
# CI checks of the spare partition through placement
# ---------------------------------------------------------------------------
.PHONY: ci_flow_spare ci_equiv_spare ci_early_spare ci_lock_spare ci_spare_cells ci_spare
ci_flow_spare: $(SGROUP)/6_placed.def
	@status=0; \
	for mode in $(CI_MODES); do \
		$(SPARE_ENV) RXBF_LEVEL=rxbf_group RXBF_BUILD=$(SGROUP) RXBF_MODE=$$mode RXBF_CHECK_ODB=$(SGROUP)/6_placed.odb \
			$(PNR_RUN) scripts/ci_flow_checks.tcl > $(SGROUP)/logs/ci_flow_$$mode.log 2>&1 || status=1; \
		grep -E "^(PASS|FAIL|Warning)" $(SGROUP)/logs/ci_flow_$$mode.log || true; \
	done; \
	$(TOOL_LOG_FAULTS) $(foreach s,$(SPARE_STAGES),$(SGROUP)/logs/$(s).log) \
		$(foreach m,$(CI_MODES),$(SGROUP)/logs/ci_flow_$(m).log) || status=1; \
	exit $$status

$(SGROUP)/6_placed.v: $(SGROUP)/6_placed.odb scripts/write_netlist.tcl
	$(SPARE_ENV) RXBF_LEVEL=rxbf_group RXBF_BUILD=$(SGROUP) RXBF_NETLIST_ODB=$< RXBF_NETLIST_OUT=$@ \
		$(PNR_RUN) scripts/write_netlist.tcl > $(SGROUP)/logs/netlist.log 2>&1 \
		|| { tail -20 $(SGROUP)/logs/netlist.log; exit 1; }

ci_equiv_spare: $(SGROUP)/6_placed.v
	EQUIV_RUN="$(EQUIV_RUN)" $(EQUIV_PROVE) rxbf_group $(GGROUP)/synth $< $(SGROUP)/equiv \
		$(GRADE_GROUP_RTL) --clock clk_core --threads $(THREADS)

ci_early_spare: $(SGROUP)/6_placed.def
	$(SIGNOFF) run signoff/rxbf_group_spare.toml -j $(THREADS) --early $< --out $(BUILD)/so_early_group_spare
	$(PYTHON) scripts/signoff_verdict.py $(BUILD)/so_early_group_spare/report.json

ci_lock_spare:
	$(SIGNOFF) run signoff/rxbf_group_spare.toml --only lock --out $(BUILD)/so_lock_group_spare
	$(PYTHON) scripts/signoff_verdict.py $(BUILD)/so_lock_group_spare/report.json
	$(SIGNOFF) run signoff/rxbf_top_spare.toml --only lock --out $(BUILD)/so_lock_top_spare
	$(PYTHON) scripts/signoff_verdict.py $(BUILD)/so_lock_top_spare/report.json

# Spares of the placed partition: kept from stage to stage, reach, clocks
# ahead of the tree and counts
ci_spare_cells: $(SGROUP)/6_placed.def
	$(MAKE) --no-print-directory spare_stages-placed-rxbf_group_spare
	$(PYTHON) scripts/spare_check.py reach rxbf_group $<
	$(PYTHON) scripts/spare_check.py clocks rxbf_group $<
	$(PYTHON) scripts/spare_check.py counts rxbf_group $<

# Every CI check of the spare partition, each run even after one fails
ci_spare:
	@status=0; \
	for target in ci_lock_spare ci_flow_spare floorplan_check-rxbf_group_spare \
			ci_spare_cells ci_early_spare ci_equiv_spare; do \
		echo "== $$target"; \
		$(MAKE) --no-print-directory $$target || { echo "FAIL  $$target"; status=1; }; \
	done; \
	exit $$status

# ---------------------------------------------------------------------------
# Checks of the levels with spares
# ---------------------------------------------------------------------------
# Release 3.0's scripts, on the final files of release 3.1.
SPARE_FLAT_ENV = $(SPARE_ENV) RXBF_LEVEL=rxbf_top RXBF_BUILD=$(STOP) RXBF_BLOCK=$(SGROUP) \
	RXBF_TOP_NETLIST=$(STOP)/final.v RXBF_TOP_SPEF=$(STOP)/final.spef \
	RXBF_GROUP_NETLIST=$(SGROUP)/rxbf_group_final.v RXBF_GROUP_SPEF=$(SGROUP)/rxbf_group_$*.spef

$(BUILD)/spare_flat/flat_timing_%.txt: $(STOP)/final.v $(STOP)/final.spef scripts/flat_timing.tcl flow/skew_util.tcl flow/skew_flat.tcl flow/kit.tcl FORCE
	@mkdir -p $(BUILD)/spare_flat
	$(SPARE_FLAT_ENV) RXBF_CORNER=$* RXBF_OUT=$@ $(PNR_RUN) scripts/flat_timing.tcl > $(BUILD)/spare_flat/flat_timing_$*.log 2>&1 \
		|| { tail -20 $(BUILD)/spare_flat/flat_timing_$*.log; exit 1; }
	@cat $@

$(STOP)/reports/skew_%.txt: $(STOP)/final.v $(STOP)/final.spef flow/skew.tcl flow/skew_util.tcl flow/skew_flat.tcl flow/kit.tcl FORCE
	$(SPARE_FLAT_ENV) RXBF_CORNER=$* RXBF_OUT=$@ $(PNR_RUN) flow/skew.tcl > $(STOP)/logs/skew_$*.log 2>&1 \
		|| { tail -20 $(STOP)/logs/skew_$*.log; exit 1; }
	@cat $@

.PHONY: spare_flat_timing spare_skew spare_scan_flush spare_reset_x spare_cell_count spare_reach spare_clocks spare_maps spare_spoil
spare_flat_timing: $(BUILD)/spare_flat/flat_timing_slow.txt $(BUILD)/spare_flat/flat_timing_fast.txt
spare_skew: $(STOP)/reports/skew_slow.txt $(STOP)/reports/skew_fast.txt

# Scan chains of both levels, spares on them
spare_scan_flush: spare_group_handoff spare_top_routed
	$(PYTHON) tests/scan/scan_flush.py rxbf_group rxbf_top \
		--group-netlist $(SGROUP)/rxbf_group_final.v --group-report $(SGROUP)/reports/scan_chains.txt \
		--top-netlist $(STOP)/final.v --top-report $(STOP)/reports/scan_chains.txt \
		--work $(BUILD)/spare_scan_flush --threads $(THREADS)

# Four-state reset test of the netlists with spares
SPARE_RESET_X := $(BUILD)/spare_reset_x
$(SPARE_RESET_X)/cells_flavours.v: tests/reset_x/flavour_cells.py $(KIT_CELL_MODELS)
	@mkdir -p $(@D)
	$(PYTHON) tests/reset_x/flavour_cells.py $@ $(KIT_CELL_MODELS)

spare_reset_x: $(SPARE_RESET_X)/cells_flavours.v
	@test -f $(STOP)/final.v || { echo "spare_reset_x: $(STOP)/final.v is missing (make spare_top_routed writes it)"; exit 1; }
	@test -f $(SGROUP)/rxbf_group_final.v || { echo "spare_reset_x: $(SGROUP)/rxbf_group_final.v is missing (make spare_group_handoff writes it)"; exit 1; }
	THREADS=$(THREADS) $(SIM_FOUR_STATE) tb_reset_x 1 +timescale+1ns/100fs +nospecify \
		$(KIT_CELL_MODELS) $< models/*.v $(SGROUP)/rxbf_group_final.v $(STOP)/final.v tests/reset_x/tb_reset_x.sv \
		> $(SPARE_RESET_X)/sim.log 2>&1 || { tail -20 $(SPARE_RESET_X)/sim.log; exit 1; }
	@grep "^RESET_X PASS" $(SPARE_RESET_X)/sim.log

# Function cells, spares and placed cells, against the estimate
spare_cell_count: $(SGROUP)/final.def $(STOP)/final.def
	$(PYTHON) scripts/spare_check.py counts rxbf_top $(STOP)/final.def --group-def $(SGROUP)/final.def --estimate 113000

# Reach of the control registers and clocks of the spare flops
spare_reach: $(SGROUP)/final.def $(STOP)/final.def
	$(PYTHON) scripts/spare_check.py reach rxbf_group $(SGROUP)/final.def > $(SGROUP)/reports/spare_reach.txt \
		|| { tail -20 $(SGROUP)/reports/spare_reach.txt; exit 1; }
	$(PYTHON) scripts/spare_check.py reach rxbf_top $(STOP)/final.def > $(STOP)/reports/spare_reach.txt \
		|| { tail -20 $(STOP)/reports/spare_reach.txt; exit 1; }
	@tail -7 $(SGROUP)/reports/spare_reach.txt; tail -8 $(STOP)/reports/spare_reach.txt

spare_clocks: $(SGROUP)/final.def $(STOP)/final.def
	$(PYTHON) scripts/spare_check.py clocks rxbf_group $(SGROUP)/final.def > $(SGROUP)/reports/spare_clocks.txt \
		|| { tail -20 $(SGROUP)/reports/spare_clocks.txt; exit 1; }
	$(PYTHON) scripts/spare_check.py clocks rxbf_top $(STOP)/final.def > $(STOP)/reports/spare_clocks.txt \
		|| { tail -20 $(STOP)/reports/spare_clocks.txt; exit 1; }
	@tail -6 $(SGROUP)/reports/spare_clocks.txt; tail -7 $(STOP)/reports/spare_clocks.txt

# Spare maps for the hand-off
$(SGROUP)/spare_map.tsv: $(SGROUP)/final.def scripts/spare_check.py flow/spare_units.txt
	$(PYTHON) scripts/spare_check.py map rxbf_group $< --out $@
$(STOP)/spare_map.tsv: $(STOP)/final.def scripts/spare_check.py flow/spare_units.txt
	$(PYTHON) scripts/spare_check.py map rxbf_top $< --out $@
spare_maps: $(SGROUP)/spare_map.tsv $(STOP)/spare_map.tsv

# The spare checks and the stage comparison fail on spoiled copies
spare_spoil: $(SGROUP)/final.def $(STOP)/final.def
	tests/spares/run.sh --work $(BUILD)/spare_spoil/group rxbf_group $(SGROUP)/final.def
	tests/spares/run.sh --work $(BUILD)/spare_spoil/top rxbf_top $(STOP)/final.def $(SGROUP)/final.def
	$(MAKE) --no-print-directory spare_stages-rxbf_group_spare spare_stages-rxbf_top_spare
	$(PYTHON) tests/spares/stages_test.py rxbf_group $(BUILD)/spare_spoil/stages_group \
		$(foreach s,$(SPARE_STAGES_rxbf_group_spare),$(SPARE_DUMPS)/rxbf_group_spare/$(s).txt)
	$(PYTHON) tests/spares/stages_test.py rxbf_top $(BUILD)/spare_spoil/stages_top \
		$(foreach s,$(SPARE_STAGES_rxbf_top_spare),$(SPARE_DUMPS)/rxbf_top_spare/$(s).txt)

# Detour budget of a metal-only fix, in a scratch session on the routed top
# The session edits the routed database in memory and writes no database.
.PHONY: spare_detour_budget
spare_detour_budget: $(STOP)/10_final.odb $(STOP)/final.spef $(SPARE_VIEWS) scripts/detour_budget.tcl
	@mkdir -p $(BUILD)/spare_detour
	$(SPARE_ENV) RXBF_LEVEL=rxbf_top RXBF_BUILD=$(BUILD)/spare_detour RXBF_BLOCK=$(SGROUP) \
		RXBF_DETOUR_ODB=$(STOP)/10_final.odb RXBF_DETOUR_SPEF=$(STOP)/final.spef \
		$(PNR_RUN) scripts/detour_budget.tcl > $(BUILD)/spare_detour/detour_budget.log 2>&1 \
		|| { tail -5 $(BUILD)/spare_detour/detour_budget.log; exit 1; }
	@cat $(BUILD)/spare_detour/detour_budget.txt

# Routed pictures
runs/rxbf_group_spare_routed.png: $(SGROUP)/final.def flow/picture_routed_group.tcl
	@mkdir -p runs
	QT_QPA_PLATFORM=offscreen RXBF_DEF=$< RXBF_PNG=$@ \
		$(OPENROAD) -no_splash -exit flow/picture_routed_group.tcl > $(SGROUP)/logs/picture_routed.log 2>&1 \
		|| { tail -20 $(SGROUP)/logs/picture_routed.log; exit 1; }

runs/rxbf_top_spare_routed.png: $(STOP)/final.def flow/picture.tcl $(SPARE_VIEWS)
	@mkdir -p runs
	QT_QPA_PLATFORM=offscreen RXBF_LEVEL=rxbf_top RXBF_DEF=$< RXBF_PNG=$@ RXBF_BLOCK=$(SGROUP) \
		$(OPENROAD) -no_splash -exit flow/picture.tcl > $(STOP)/logs/picture_routed.log 2>&1 \
		|| { tail -20 $(STOP)/logs/picture_routed.log; exit 1; }

# Floorplan check on a spoiled copy of the spare partition
.PHONY: floorplan_check_test_spare
floorplan_check_test_spare: $(SGROUP)/6_placed.odb
	PNR_RUN="$(PNR_RUN)" RXBF_SPARES=1 tests/floorplan/run.sh $(SGROUP) $< grade

# ---------------------------------------------------------------------------
# Sign-off of release 3.1
# ---------------------------------------------------------------------------
# The partition's whole run comes first, because the top's levels check reads
# its report. Power and IR run again on virus_swing at both levels.
.PHONY: signoff_spare_group_runs signoff_spare_top_runs signoff_spare_scripts signoff_spare
signoff_spare_group_runs:
	@mkdir -p $(BUILD) && touch $(SIGNOFF_FAILED)
	$(MAKE) spare_group_routed spare_group_handoff || echo "partition layout of release 3.1" >> $(SIGNOFF_FAILED)
	$(SIGNOFF_ALONE) $(SIGNOFF) run signoff/rxbf_group_spare.toml -j $(THREADS) --record || true; \
		$(PYTHON) scripts/signoff_verdict.py --signed-off $(BUILD)/signoff/rxbf_group_spare/report.json \
		|| echo "sign-off of rxbf_group_spare" >> $(SIGNOFF_FAILED)
	$(SIGNOFF) run signoff/rxbf_group_spare.toml -j $(THREADS) -D workload=virus_swing --only power,ir \
		--out $(BUILD)/so_group_spare_swing || echo "power and IR of rxbf_group_spare on virus_swing" >> $(SIGNOFF_FAILED)
	$(PYTHON) scripts/signoff_excerpt.py $(BUILD)/signoff/rxbf_group_spare/report.json > runs/rxbf_group_spare_signoff.txt \
		|| echo "excerpt of the sign-off of rxbf_group_spare" >> $(SIGNOFF_FAILED)

signoff_spare_top_runs:
	@mkdir -p $(BUILD) && touch $(SIGNOFF_FAILED)
	$(MAKE) spare_top_routed || echo "top layout of release 3.1" >> $(SIGNOFF_FAILED)
	$(SIGNOFF_ALONE) $(SIGNOFF) run signoff/rxbf_top_spare.toml -j $(THREADS) --record || true; \
		$(PYTHON) scripts/signoff_verdict.py --signed-off $(BUILD)/signoff/rxbf_top_spare/report.json \
		|| echo "sign-off of rxbf_top_spare" >> $(SIGNOFF_FAILED)
	$(SIGNOFF) run signoff/rxbf_top_spare.toml -j $(THREADS) -D workload=virus_swing --only power,ir \
		--out $(BUILD)/so_top_spare_swing || echo "power and IR of rxbf_top_spare on virus_swing" >> $(SIGNOFF_FAILED)
	$(PYTHON) scripts/signoff_excerpt.py $(BUILD)/signoff/rxbf_top_spare/report.json > runs/rxbf_top_spare_signoff.txt \
		|| echo "excerpt of the sign-off of rxbf_top_spare" >> $(SIGNOFF_FAILED)

signoff_spare_scripts:
	@mkdir -p $(BUILD) && touch $(SIGNOFF_FAILED)
	$(MAKE) spare_scan_flush || echo "scan flush of release 3.1" >> $(SIGNOFF_FAILED)
	$(MAKE) spare_reset_x || echo "four-state reset of release 3.1" >> $(SIGNOFF_FAILED)
	$(MAKE) spare_flat_timing || echo "flat timing of release 3.1" >> $(SIGNOFF_FAILED)
	$(MAKE) spare_skew || echo "skew across the hierarchy of release 3.1" >> $(SIGNOFF_FAILED)
	$(MAKE) floorplan_check-rxbf_group_spare floorplan_check-rxbf_top_spare floorplan_check_test_spare \
		|| echo "floorplan check of release 3.1" >> $(SIGNOFF_FAILED)
	$(PYTHON) scripts/vt_share.py $(SGROUP)/rxbf_group_final.v || echo "SLVT share of rxbf_group_spare" >> $(SIGNOFF_FAILED)
	$(PYTHON) scripts/vt_share.py $(STOP)/final.v || echo "SLVT share of rxbf_top_spare" >> $(SIGNOFF_FAILED)
	$(PYTHON) scripts/utilization.py $(SGROUP)/final.def $(KIT_LEF) || echo "utilization of rxbf_group_spare" >> $(SIGNOFF_FAILED)
	$(PYTHON) scripts/utilization.py $(STOP)/final.def $(KIT_LEF) $(SGROUP)/rxbf_group.lef \
		|| echo "utilization of rxbf_top_spare" >> $(SIGNOFF_FAILED)
	$(MAKE) spare_cell_count || echo "cell count of release 3.1" >> $(SIGNOFF_FAILED)
	$(MAKE) spare_reach || echo "spare reach of release 3.1" >> $(SIGNOFF_FAILED)
	$(MAKE) spare_clocks || echo "spare-flop clocks of release 3.1" >> $(SIGNOFF_FAILED)
	$(MAKE) spare_stages-rxbf_group_spare spare_stages-rxbf_top_spare || echo "spares through the stages of release 3.1" >> $(SIGNOFF_FAILED)
	$(MAKE) spare_spoil || echo "spare checks on spoiled copies" >> $(SIGNOFF_FAILED)
	$(MAKE) spare_maps || echo "spare maps of release 3.1" >> $(SIGNOFF_FAILED)
	@mkdir -p runs/ir
	for net in VDD VSS; do \
		$(PYTHON) scripts/ir_map.py $(BUILD)/signoff/rxbf_group_spare/ir $$net $(SUPPLY_V) 0.5 runs/ir/rxbf_group_spare_virus_$$net \
		&& $(PYTHON) scripts/ir_map.py $(BUILD)/so_group_spare_swing/ir $$net $(SUPPLY_V) 0.5 runs/ir/rxbf_group_spare_virus_swing_$$net \
		&& $(PYTHON) scripts/ir_map.py $(BUILD)/signoff/rxbf_top_spare/ir $$net $(SUPPLY_V) 1.9 runs/ir/rxbf_top_spare_virus_$$net \
		&& $(PYTHON) scripts/ir_map.py $(BUILD)/so_top_spare_swing/ir $$net $(SUPPLY_V) 1.9 runs/ir/rxbf_top_spare_virus_swing_$$net \
		|| echo "IR map of $$net of release 3.1" >> $(SIGNOFF_FAILED); \
	done
	$(MAKE) runs/rxbf_group_spare_routed.png runs/rxbf_top_spare_routed.png || echo "layout pictures of release 3.1" >> $(SIGNOFF_FAILED)

# The chain of release 3.1, after release 3.0's, whose netlists it lays out
signoff_spare:
	$(MAKE) signoff_spare_group_runs
	$(MAKE) signoff_spare_top_runs
	$(MAKE) signoff_spare_scripts
