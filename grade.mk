# ============================================================================
# grade.mk: release 3.0, the 1.15 GHz speed grade
# ============================================================================
# Included by the Makefile. Release 1.1's function (the patched copy of
# eco1.mk) is synthesized and laid out afresh for clk_core at 0.869 ns, in
# release 1.0's outline. The stages are those of releases 1.0 and 1.1, run
# with RXBF_VARIANT=grade, which selects the grade's constraint files, cell
# flavours and fixed outline in flow/variant.tcl.

GGROUP := $(BUILD)/rxbf_group_1150
GTOP := $(BUILD)/rxbf_top_1150
GRADE_ENV := RXBF_VARIANT=grade
GRADE_GROUP_RTL = $(sort $(wildcard $(GRADE_SRC)/rtl/lib/*.v)) $(sort $(wildcard $(GRADE_SRC)/rtl/group/*.v))
GRADE_RTL = $(GRADE_GROUP_RTL) $(sort $(wildcard $(GRADE_SRC)/rtl/top/*.v))
GRADE_VIEWS := $(GGROUP)/rxbf_group.lef $(foreach c,slow typical fast,$(GGROUP)/rxbf_group_$(c).lib)
GRADE_NETLIST_rxbf_group_1150 := $(GGROUP)/synth/rxbf_group.v
GRADE_NETLIST_rxbf_top_1150 := $(GTOP)/synth/rxbf_top.v

# ---------------------------------------------------------------------------
# The grade's copy of the patched sources
# ---------------------------------------------------------------------------
# The bench's expected samples depend on the clk_core period, because the
# command stream runs on clk_seq, asynchronous to it (tests/gen_cases.py reads
# the period from the copy's design.json). The grade's copy is the patched copy
# with the grade's period in its design.json (from designs/rxbf_top_1150.json)
# and its cases made again by its own model. The patched bench names its case
# folder; in the grade's copy that one line names the grade's folder, and the
# recipe fails if any other line differs. Like the patched copy, it is made
# under the sign-off lock.
GRADE_SRC := $(BUILD)/grade_src
$(BUILD)/grade_src.stamp: $(ECO1_SRC)/done FORCE
	@$(STAMP) $@ $(ECO1)/src.stamp designs/rxbf_top_1150.json scripts/grade_design_json.py

$(GRADE_SRC)/done: $(BUILD)/grade_src.stamp
	$(SIGNOFF_ALONE) $(MAKE) --no-print-directory grade_copy

.PHONY: grade_copy
grade_copy:
	@echo "release 3.0: the grade's copy of the patched sources"
	rm -rf $(GRADE_SRC) && mkdir -p $(GRADE_SRC)
	cd $(ECO1_SRC) && cp -r $(ECO1_COPIED) $(abspath $(GRADE_SRC))/
	rm -rf $(GRADE_SRC)/tests/cases
	$(PYTHON) scripts/grade_design_json.py designs/rxbf_top_1150.json $(GRADE_SRC)/design.json
	sed -i 's|"build/eco1/src/tests/cases/"|"build/grade_src/tests/cases/"|' $(GRADE_SRC)/tb/rxbf_tb.sv
	test "$$(diff $(ECO1_SRC)/tb/rxbf_tb.sv $(GRADE_SRC)/tb/rxbf_tb.sv | grep -c '^[<>]')" = 2 \
		|| { echo "grade_src: the bench's case folder is not one line"; exit 1; }
	$(PYTHON) $(GRADE_SRC)/tests/gen_cases.py > $(BUILD)/grade_gen_cases.log 2>&1 \
		|| { tail -20 $(BUILD)/grade_gen_cases.log; exit 1; }
	touch $(GRADE_SRC)/done

.PHONY: grade_src
grade_src: $(GRADE_SRC)/done

# The grade's constraints of every mode, over the shared files of each level
GRADE_SDC_rxbf_group := constraints/rxbf_1150.sdc constraints/rxbf_group.sdc \
	$(foreach m,func shift capture impl,constraints/rxbf_group_1150_$(m).sdc)
GRADE_SDC_rxbf_top := constraints/rxbf_1150.sdc constraints/rxbf_top.sdc \
	$(foreach m,func shift capture impl,constraints/rxbf_top_1150_$(m).sdc)

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
# Both levels are synthesized afresh from the patched copy, with the grade's
# constraints and flavours (flow/variant.tcl).
$(GGROUP)/synth/synth.stamp: $(GRADE_SRC)/done FORCE
	@mkdir -p $(GGROUP)/synth
	@$(STAMP) $@ tools/synth.tcl flow/kit.tcl flow/variant.tcl $(GRADE_SDC_rxbf_group) $(RTL_HEADER) $(GRADE_GROUP_RTL)

$(GGROUP)/synth/rxbf_group.v: $(GGROUP)/synth/synth.stamp
	@mkdir -p $(GGROUP)/logs
	@echo "rxbf_group_1150: synthesis of the patched partition"
	$(GRADE_ENV) $(SYNTH_RUN) rxbf_group $(GGROUP)/synth $(GRADE_GROUP_RTL) > $(GGROUP)/logs/synth.log 2>&1 \
		|| { tail -20 $(GGROUP)/logs/synth.log; exit 1; }

$(GTOP)/synth/synth.stamp: $(GRADE_SRC)/done FORCE
	@mkdir -p $(GTOP)/synth
	@$(STAMP) $@ tools/synth.tcl flow/kit.tcl flow/variant.tcl $(GRADE_SDC_rxbf_top) $(RTL_HEADER) $(GRADE_RTL)

$(GTOP)/synth/rxbf_top.v: $(GTOP)/synth/synth.stamp
	@mkdir -p $(GTOP)/logs
	@echo "rxbf_top_1150: synthesis of the patched top"
	$(GRADE_ENV) $(SYNTH_RUN) rxbf_top $(GTOP)/synth $(GRADE_RTL) > $(GTOP)/logs/synth.log 2>&1 \
		|| { tail -20 $(GTOP)/logs/synth.log; exit 1; }

.PHONY: grade_synth
grade_synth: $(GGROUP)/synth/rxbf_group.v $(GTOP)/synth/rxbf_top.v

# ---------------------------------------------------------------------------
# Layout stages
# ---------------------------------------------------------------------------
# $(1) level name, $(2) module, $(3) stage, $(4) stage scripts, $(5) inputs.
define grade_stage_rules
$(BUILD)/$(1)/$(3).stamp: $(5) FORCE
	@$$(STAMP) $$@ $(FLOW_COMMON) $$(GRADE_SDC_$(2)) $(4) $(5)

$(BUILD)/$(1)/$(3).odb: $(BUILD)/$(1)/$(3).stamp
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "$(1): stage $(3)"
	$(GRADE_ENV) RXBF_LEVEL=$(2) RXBF_BUILD=$(BUILD)/$(1) RXBF_BLOCK=$(GGROUP) \
		RXBF_NETLIST=$(GRADE_NETLIST_$(1)) \
		$$(PNR_RUN) flow/$(notdir $(firstword $(4))) > $(BUILD)/$(1)/logs/$(3).log 2>&1 \
		|| { tail -30 $(BUILD)/$(1)/logs/$(3).log; exit 1; }
	@grep "^RXBF" $(BUILD)/$(1)/logs/$(3).log | grep -v "run time" || true

.PHONY: $(1)-$(3)
$(1)-$(3): $(BUILD)/$(1)/$(3).odb
endef

# Through placement
$(eval $(call grade_stage_rules,rxbf_group_1150,rxbf_group,1_floorplan,$(call SCRIPTS_1_floorplan,rxbf_group),$(GGROUP)/synth/rxbf_group.v))
$(foreach s,$(filter-out 1_floorplan,$(STAGES)),$(eval $(call grade_stage_rules,rxbf_group_1150,rxbf_group,$(s),$(call SCRIPTS_$(s),rxbf_group),$(GGROUP)/$(PREVIOUS_$(s)).odb)))
$(eval $(call grade_stage_rules,rxbf_top_1150,rxbf_top,1_floorplan,$(call SCRIPTS_1_floorplan,rxbf_top),$(GTOP)/synth/rxbf_top.v $(GRADE_VIEWS)))
$(foreach s,$(filter-out 1_floorplan,$(STAGES)),$(eval $(call grade_stage_rules,rxbf_top_1150,rxbf_top,$(s),$(call SCRIPTS_$(s),rxbf_top),$(GTOP)/$(PREVIOUS_$(s)).odb $(GRADE_VIEWS))))

# Partition back end
$(foreach s,$(GROUP_STAGES),$(eval $(call grade_stage_rules,rxbf_group_1150,rxbf_group,$(s),$(GROUP_SCRIPTS_$(s)),$(GGROUP)/$(GROUP_PREVIOUS_$(s)).odb)))

# Top back end
GTOP_PART_GDS = $(wildcard $(GGROUP)/final.gds)
$(GTOP)/part_gds.stamp: FORCE
	@mkdir -p $(GTOP)
	@$(STAMP) $@ $(GTOP_PART_GDS) -- $(if $(GTOP_PART_GDS),merged,absent)
GTOP_EXTRA_10_final := $(GTOP)/part_gds.stamp
$(foreach s,$(TOP_STAGES),$(eval $(call grade_stage_rules,rxbf_top_1150,rxbf_top,$(s),$(TOP_SCRIPTS_$(s)),$(GTOP)/$(TOP_PREVIOUS_$(s)).odb $(GRADE_VIEWS) $(GTOP_EXTRA_$(s)))))

$(GGROUP)/6_placed.def: $(GGROUP)/6_placed.odb
	@test -f $@
$(GTOP)/6_placed.def: $(GTOP)/6_placed.odb
	@test -f $@
$(GGROUP)/final.def: $(GGROUP)/11_eco.odb
	@test -f $@
$(GTOP)/final.def $(GTOP)/final.gds $(GTOP)/final.v $(GTOP)/final.spef: $(GTOP)/10_final.odb
	@test -f $@

# ---------------------------------------------------------------------------
# Partition views, GDS and constraints
# ---------------------------------------------------------------------------
# Each corner's timing view is written in a session of its own.
$(GGROUP)/views.stamp: $(GGROUP)/11_eco.odb FORCE
	@$(STAMP) $@ $(FLOW_COMMON) $(GRADE_SDC_rxbf_group) flow/abstract.tcl $(GGROUP)/11_eco.odb

$(GGROUP)/rxbf_group_%.lib: $(GGROUP)/views.stamp
	@echo "rxbf_group_1150: timing view, corner $*"
	$(GRADE_ENV) RXBF_LEVEL=rxbf_group RXBF_BUILD=$(GGROUP) RXBF_CORNER=$* \
		RXBF_ABSTRACT_ODB=$(GGROUP)/11_eco.odb \
		$(PNR_RUN) flow/abstract.tcl > $(GGROUP)/logs/abstract_$*.log 2>&1 \
		|| { tail -30 $(GGROUP)/logs/abstract_$*.log; exit 1; }

$(GGROUP)/rxbf_group.lef $(GGROUP)/rxbf_group_final.v: $(GGROUP)/rxbf_group_slow.lib
	@test -f $@
$(GGROUP)/rxbf_group_%.spef: $(GGROUP)/rxbf_group_%.lib
	@test -f $@

$(GGROUP)/gds.stamp: $(GGROUP)/final.def FORCE
	@$(STAMP) $@ $(FLOW_COMMON) flow/gds_group.tcl $(GGROUP)/final.def

$(GGROUP)/final.gds: $(GGROUP)/gds.stamp
	@echo "rxbf_group_1150: GDS"
	$(GRADE_ENV) RXBF_LEVEL=rxbf_group RXBF_BUILD=$(GGROUP) \
		$(PNR_RUN) flow/gds_group.tcl > $(GGROUP)/logs/gds.log 2>&1 \
		|| { tail -30 $(GGROUP)/logs/gds.log; exit 1; }

$(GGROUP)/rxbf_group_%.sdc: $(GGROUP)/11_eco.odb flow/views_sdc_group.tcl $(FLOW_COMMON) $(GRADE_SDC_rxbf_group)
	@echo "rxbf_group_1150: constraints, mode $*"
	$(GRADE_ENV) RXBF_LEVEL=rxbf_group RXBF_BUILD=$(GGROUP) RXBF_MODE=$* \
		$(PNR_RUN) flow/views_sdc_group.tcl > $(GGROUP)/logs/sdc_$*.log 2>&1 \
		|| { tail -30 $(GGROUP)/logs/sdc_$*.log; exit 1; }

GRADE_GROUP_HANDOFF := $(GGROUP)/final.gds $(GGROUP)/rxbf_group.lef $(GGROUP)/rxbf_group_final.v \
	$(foreach c,slow typical fast,$(GGROUP)/rxbf_group_$(c).lib $(GGROUP)/rxbf_group_$(c).spef) \
	$(foreach m,func shift capture,$(GGROUP)/rxbf_group_$(m).sdc)

.PHONY: grade_group grade_group_routed grade_group_handoff grade_top grade_top_routed grade
grade_group: $(GGROUP)/6_placed.def
grade_group_routed: $(GGROUP)/final.def $(GGROUP)/final.gds
grade_group_handoff: $(GRADE_GROUP_HANDOFF)
grade_top: $(GTOP)/6_placed.def
grade_top_routed: $(GTOP)/final.def $(GTOP)/final.gds $(GTOP)/final.v $(GTOP)/final.spef
grade: grade_group_handoff grade_top_routed

# ---------------------------------------------------------------------------
# Early IR estimate and floorplan check
# ---------------------------------------------------------------------------
define grade_ir_rules
$(BUILD)/$(1)/ir_early.stamp: $(BUILD)/$(1)/6_placed.odb $(if $(filter rxbf_top,$(2)),$(GRADE_VIEWS)) FORCE
	@$$(STAMP) $$@ $(FLOW_COMMON) flow/ir.tcl flow/floorplan_util.tcl flow/bumps.tcl $(BUILD)/$(1)/6_placed.odb

$(BUILD)/$(1)/reports/ir.txt: $(BUILD)/$(1)/ir_early.stamp
	@echo "$(1): early IR estimate"
	$(GRADE_ENV) RXBF_LEVEL=$(2) RXBF_BUILD=$(BUILD)/$(1) RXBF_BLOCK=$(GGROUP) \
		RXBF_IR_ODB=$(BUILD)/$(1)/6_placed.odb \
		$$(PNR_RUN) flow/ir.tcl > $(BUILD)/$(1)/logs/ir.log 2>&1 \
		|| { tail -30 $(BUILD)/$(1)/logs/ir.log; exit 1; }
	@cat $$@

floorplan_check-$(1): $(BUILD)/$(1)/6_placed.odb
	$(GRADE_ENV) RXBF_LEVEL=$(2) RXBF_BUILD=$(BUILD)/$(1) RXBF_BLOCK=$(GGROUP) RXBF_CHECK_ODB=$$< \
		$$(PNR_RUN) scripts/check_floorplan.tcl > $(BUILD)/$(1)/logs/floorplan_check.log 2>&1 \
		|| { grep -E "^FAIL|Error" $(BUILD)/$(1)/logs/floorplan_check.log; exit 1; }
	@grep -E "^FAIL|passed" $(BUILD)/$(1)/logs/floorplan_check.log
endef
$(eval $(call grade_ir_rules,rxbf_group_1150,rxbf_group))
$(eval $(call grade_ir_rules,rxbf_top_1150,rxbf_top))

# Bump feed points of the grade's top, committed like release 1.0's
signoff/rxbf_top_1150_sources.toml: $(GTOP)/reports/ir.txt scripts/bump_sources.py
	$(PYTHON) scripts/bump_sources.py $(GTOP)/reports $@

# Test of the check on a spoiled partition of the grade
.PHONY: floorplan_check_test_grade
floorplan_check_test_grade: $(GGROUP)/6_placed.odb
	PNR_RUN="$(PNR_RUN)" tests/floorplan/run.sh $(GGROUP) $< grade

# ---------------------------------------------------------------------------
# Checks of the grade's levels
# ---------------------------------------------------------------------------
# Release 1.0's scripts, on the grade's final files.
GRADE_FLAT_ENV = $(GRADE_ENV) RXBF_LEVEL=rxbf_top RXBF_BUILD=$(GTOP) RXBF_BLOCK=$(GGROUP) \
	RXBF_TOP_NETLIST=$(GTOP)/final.v RXBF_TOP_SPEF=$(GTOP)/final.spef \
	RXBF_GROUP_NETLIST=$(GGROUP)/rxbf_group_final.v RXBF_GROUP_SPEF=$(GGROUP)/rxbf_group_$*.spef

$(BUILD)/grade_flat/flat_timing_%.txt: $(GTOP)/final.v $(GTOP)/final.spef scripts/flat_timing.tcl flow/skew_util.tcl flow/skew_flat.tcl flow/kit.tcl FORCE
	@mkdir -p $(BUILD)/grade_flat
	$(GRADE_FLAT_ENV) RXBF_CORNER=$* RXBF_OUT=$@ $(PNR_RUN) scripts/flat_timing.tcl > $(BUILD)/grade_flat/flat_timing_$*.log 2>&1 \
		|| { tail -20 $(BUILD)/grade_flat/flat_timing_$*.log; exit 1; }
	@cat $@

$(GTOP)/reports/skew_%.txt: $(GTOP)/final.v $(GTOP)/final.spef flow/skew.tcl flow/skew_util.tcl flow/skew_flat.tcl flow/kit.tcl FORCE
	$(GRADE_FLAT_ENV) RXBF_CORNER=$* RXBF_OUT=$@ $(PNR_RUN) flow/skew.tcl > $(GTOP)/logs/skew_$*.log 2>&1 \
		|| { tail -20 $(GTOP)/logs/skew_$*.log; exit 1; }
	@cat $@

.PHONY: grade_flat_timing grade_skew grade_scan_flush grade_reset_x grade_cell_count
grade_flat_timing: $(BUILD)/grade_flat/flat_timing_slow.txt $(BUILD)/grade_flat/flat_timing_fast.txt
grade_skew: $(GTOP)/reports/skew_slow.txt $(GTOP)/reports/skew_fast.txt

# Flavour shares at each stage that changes them
# Synthesis, placement repair, the tree and its repair, the repairs on global
# and detailed routes, and the final database, each read from its own DEF.
GRADE_VT_STAGES_rxbf_group := 6_placed 7_cts 8_grt 9_route 11_eco
GRADE_VT_STAGES_rxbf_top := 6_placed 7_cts 8_route 9_eco 10_final
GRADE_VT := $(BUILD)/grade_vt

.PHONY: grade_vt_stages
grade_vt_stages: $(GGROUP)/11_eco.odb $(GTOP)/10_final.odb scripts/vt_share.py scripts/write_stage_def.tcl
	@mkdir -p $(GRADE_VT)
	@rm -f $(GRADE_VT)/shares.txt
	@for module in rxbf_group rxbf_top; do \
		folder=$(BUILD)/$${module}_1150; \
		$(PYTHON) scripts/vt_share.py --max-slvt 32 $$folder/synth/$$module.v | sed "s|^|synthesis: |" >> $(GRADE_VT)/shares.txt; \
		stages="$(GRADE_VT_STAGES_rxbf_group)"; [ $$module = rxbf_top ] && stages="$(GRADE_VT_STAGES_rxbf_top)"; \
		for stage in $$stages; do \
			$(GRADE_ENV) RXBF_LEVEL=$$module RXBF_BUILD=$(GRADE_VT) RXBF_BLOCK=$(GGROUP) \
				RXBF_DEF_ODB=$$folder/$$stage.odb RXBF_DEF_OUT=$(GRADE_VT)/$${module}_$$stage.def \
				$(PNR_RUN) scripts/write_stage_def.tcl > $(GRADE_VT)/$${module}_$$stage.log 2>&1 \
				|| { tail -20 $(GRADE_VT)/$${module}_$$stage.log; exit 1; }; \
			$(PYTHON) scripts/vt_share.py --max-slvt 32 $(GRADE_VT)/$${module}_$$stage.def | sed "s|^|$$stage: |" >> $(GRADE_VT)/shares.txt; \
			rm -f $(GRADE_VT)/$${module}_$$stage.def; \
		done; \
	done
	@cat $(GRADE_VT)/shares.txt

# Flavours of the flops that feed the partition's SRAM inputs
# make sram_flops_release gives release 1.0's for comparison. It is kept out of
# the grade's chain of make signoff, which must not build release 1.0's
# partition beside the chain that does.
.PHONY: grade_sram_flops sram_flops_release
grade_sram_flops: $(GGROUP)/11_eco.odb scripts/sram_input_flops.tcl
	@mkdir -p $(GRADE_VT)
	$(GRADE_ENV) RXBF_LEVEL=rxbf_group RXBF_BUILD=$(GRADE_VT) RXBF_BLOCK=$(GGROUP) RXBF_FLOPS_ODB=$(GGROUP)/11_eco.odb \
		RXBF_OUT=$(GRADE_VT)/sram_flops_grade.txt $(PNR_RUN) scripts/sram_input_flops.tcl > $(GRADE_VT)/sram_flops_grade.log 2>&1 \
		|| { tail -20 $(GRADE_VT)/sram_flops_grade.log; exit 1; }
	@cat $(GRADE_VT)/sram_flops_grade.txt

sram_flops_release: $(GROUP)/11_eco.odb scripts/sram_input_flops.tcl
	@mkdir -p $(GRADE_VT)
	RXBF_LEVEL=rxbf_group RXBF_BUILD=$(GRADE_VT) RXBF_BLOCK=$(GROUP) RXBF_FLOPS_ODB=$(GROUP)/11_eco.odb \
		RXBF_OUT=$(GRADE_VT)/sram_flops_release.txt $(PNR_RUN) scripts/sram_input_flops.tcl > $(GRADE_VT)/sram_flops_release.log 2>&1 \
		|| { tail -20 $(GRADE_VT)/sram_flops_release.log; exit 1; }
	@cat $(GRADE_VT)/sram_flops_release.txt

# Worst setup path of each path class on the grade's final layouts
.PHONY: grade_path_classes
grade_path_classes: $(GGROUP)/11_eco.odb $(GTOP)/10_final.odb $(GTOP)/final.spef scripts/path_classes.tcl
	@mkdir -p $(GRADE_VT)
	$(GRADE_ENV) RXBF_LEVEL=rxbf_group RXBF_BUILD=$(GRADE_VT) RXBF_BLOCK=$(GGROUP) RXBF_CLASSES_ODB=$(GGROUP)/11_eco.odb \
		RXBF_OUT=$(GRADE_VT)/path_classes_group.txt $(PNR_RUN) scripts/path_classes.tcl > $(GRADE_VT)/path_classes_group.log 2>&1 \
		|| { tail -20 $(GRADE_VT)/path_classes_group.log; exit 1; }
	$(GRADE_ENV) RXBF_LEVEL=rxbf_top RXBF_BUILD=$(GRADE_VT) RXBF_BLOCK=$(GGROUP) RXBF_CLASSES_ODB=$(GTOP)/10_final.odb \
		RXBF_CLASSES_SPEF=$(GTOP)/final.spef RXBF_OUT=$(GRADE_VT)/path_classes_top.txt \
		$(PNR_RUN) scripts/path_classes.tcl > $(GRADE_VT)/path_classes_top.log 2>&1 \
		|| { tail -20 $(GRADE_VT)/path_classes_top.log; exit 1; }
	@cat $(GRADE_VT)/path_classes_group.txt $(GRADE_VT)/path_classes_top.txt

# Current through each bump of the grade's top, from its whole run
.PHONY: grade_bump_currents
grade_bump_currents: scripts/bump_currents.py
	@test -f $(BUILD)/signoff/rxbf_top_1150/ir/VDD.current.csv \
		|| { echo "grade_bump_currents: no IR run of rxbf_top_1150 (signoff run signoff/rxbf_top_1150.toml)"; exit 1; }
	$(PYTHON) scripts/bump_currents.py signoff/rxbf_top_sources.toml $(BUILD)/signoff/rxbf_top_1150/ir VDD | tail -1
	$(PYTHON) scripts/bump_currents.py signoff/rxbf_top_sources.toml $(BUILD)/signoff/rxbf_top_1150/ir VSS | tail -1

# Scan chains of both levels of the grade
grade_scan_flush: grade_group_handoff grade_top_routed
	$(PYTHON) tests/scan/scan_flush.py rxbf_group rxbf_top \
		--group-netlist $(GGROUP)/rxbf_group_final.v --group-report $(GGROUP)/reports/scan_chains.txt \
		--top-netlist $(GTOP)/final.v --top-report $(GTOP)/reports/scan_chains.txt \
		--work $(BUILD)/grade_scan_flush --threads $(THREADS)

grade_cell_count: $(GGROUP)/final.def $(GTOP)/final.def
	@group=$$($(PLACED_CELLS) $(GGROUP)/final.def); top=$$($(PLACED_CELLS) $(GTOP)/final.def); \
	test "$$group" -gt 0 && test "$$top" -gt 0; \
	echo "placed cells of the grade's levels: $$((4 * group + top)) (4 x $$group + $$top)"

# Four-state reset test of the grade's netlists
# The testbench of make reset_x, run from X on both final netlists as they
# are.
GRADE_RESET_X := $(BUILD)/grade_reset_x

$(GRADE_RESET_X)/cells_flavours.v: tests/reset_x/flavour_cells.py $(KIT_CELL_MODELS)
	@mkdir -p $(@D)
	$(PYTHON) tests/reset_x/flavour_cells.py $@ $(KIT_CELL_MODELS)

grade_reset_x: $(GRADE_RESET_X)/cells_flavours.v
	@test -f $(GTOP)/final.v || { echo "grade_reset_x: $(GTOP)/final.v is missing (make grade_top_routed writes it)"; exit 1; }
	@test -f $(GGROUP)/rxbf_group_final.v || { echo "grade_reset_x: $(GGROUP)/rxbf_group_final.v is missing (make grade_group_handoff writes it)"; exit 1; }
	THREADS=$(THREADS) $(SIM_FOUR_STATE) tb_reset_x 1 +timescale+1ns/100fs +nospecify \
		$(KIT_CELL_MODELS) $< models/*.v $(GGROUP)/rxbf_group_final.v $(GTOP)/final.v tests/reset_x/tb_reset_x.sv \
		> $(GRADE_RESET_X)/sim.log 2>&1 || { tail -20 $(GRADE_RESET_X)/sim.log; exit 1; }
	@grep "^RESET_X PASS" $(GRADE_RESET_X)/sim.log

# Routed pictures
runs/rxbf_group_1150_routed.png: $(GGROUP)/final.def flow/picture_routed_group.tcl
	@mkdir -p runs
	QT_QPA_PLATFORM=offscreen RXBF_DEF=$< RXBF_PNG=$@ \
		$(OPENROAD) -no_splash -exit flow/picture_routed_group.tcl > $(GGROUP)/logs/picture_routed.log 2>&1 \
		|| { tail -20 $(GGROUP)/logs/picture_routed.log; exit 1; }

runs/rxbf_top_1150_routed.png: $(GTOP)/final.def flow/picture.tcl $(GRADE_VIEWS)
	@mkdir -p runs
	QT_QPA_PLATFORM=offscreen RXBF_LEVEL=rxbf_top RXBF_DEF=$< RXBF_PNG=$@ RXBF_BLOCK=$(GGROUP) \
		$(OPENROAD) -no_splash -exit flow/picture.tcl > $(GTOP)/logs/picture_routed.log 2>&1 \
		|| { tail -20 $(GTOP)/logs/picture_routed.log; exit 1; }

# ---------------------------------------------------------------------------
# Sign-off of release 3.0
# ---------------------------------------------------------------------------
# The partition's whole run comes first, because the top's levels check reads
# its report. Power and IR run again on virus_swing at both levels.
.PHONY: signoff_grade_group_runs signoff_grade_top_runs signoff_grade_scripts signoff_grade
signoff_grade_group_runs:
	@mkdir -p $(BUILD) && touch $(SIGNOFF_FAILED)
	$(MAKE) grade_group_routed grade_group_handoff || echo "partition layout of release 3.0" >> $(SIGNOFF_FAILED)
	$(SIGNOFF_ALONE) $(SIGNOFF) run signoff/rxbf_group_1150.toml -j $(THREADS) --record || true; \
		$(PYTHON) scripts/signoff_verdict.py --signed-off $(BUILD)/signoff/rxbf_group_1150/report.json \
		|| echo "sign-off of rxbf_group_1150" >> $(SIGNOFF_FAILED)
	$(SIGNOFF) run signoff/rxbf_group_1150.toml -j $(THREADS) -D workload=virus_swing --only power,ir \
		--out $(BUILD)/so_group_grade_swing || echo "power and IR of rxbf_group_1150 on virus_swing" >> $(SIGNOFF_FAILED)
	$(PYTHON) scripts/signoff_excerpt.py $(BUILD)/signoff/rxbf_group_1150/report.json > runs/rxbf_group_1150_signoff.txt \
		|| echo "excerpt of the sign-off of rxbf_group_1150" >> $(SIGNOFF_FAILED)

signoff_grade_top_runs:
	@mkdir -p $(BUILD) && touch $(SIGNOFF_FAILED)
	$(MAKE) grade_top_routed || echo "top layout of release 3.0" >> $(SIGNOFF_FAILED)
	$(SIGNOFF_ALONE) $(SIGNOFF) run signoff/rxbf_top_1150.toml -j $(THREADS) --record || true; \
		$(PYTHON) scripts/signoff_verdict.py --signed-off $(BUILD)/signoff/rxbf_top_1150/report.json \
		|| echo "sign-off of rxbf_top_1150" >> $(SIGNOFF_FAILED)
	$(SIGNOFF) run signoff/rxbf_top_1150.toml -j $(THREADS) -D workload=virus_swing --only power,ir \
		--out $(BUILD)/so_top_grade_swing || echo "power and IR of rxbf_top_1150 on virus_swing" >> $(SIGNOFF_FAILED)
	$(PYTHON) scripts/signoff_excerpt.py $(BUILD)/signoff/rxbf_top_1150/report.json > runs/rxbf_top_1150_signoff.txt \
		|| echo "excerpt of the sign-off of rxbf_top_1150" >> $(SIGNOFF_FAILED)

signoff_grade_scripts:
	@mkdir -p $(BUILD) && touch $(SIGNOFF_FAILED)
	$(MAKE) grade_scan_flush || echo "scan flush of release 3.0" >> $(SIGNOFF_FAILED)
	$(MAKE) grade_reset_x || echo "four-state reset of release 3.0" >> $(SIGNOFF_FAILED)
	$(MAKE) grade_flat_timing || echo "flat timing of release 3.0" >> $(SIGNOFF_FAILED)
	$(MAKE) grade_skew || echo "skew across the hierarchy of release 3.0" >> $(SIGNOFF_FAILED)
	$(MAKE) floorplan_check-rxbf_group_1150 floorplan_check-rxbf_top_1150 floorplan_check_test_grade \
		|| echo "floorplan check of release 3.0" >> $(SIGNOFF_FAILED)
	$(PYTHON) scripts/vt_share.py $(GGROUP)/rxbf_group_final.v || echo "SLVT share of rxbf_group_1150" >> $(SIGNOFF_FAILED)
	$(PYTHON) scripts/vt_share.py $(GTOP)/final.v || echo "SLVT share of rxbf_top_1150" >> $(SIGNOFF_FAILED)
	$(PYTHON) scripts/utilization.py $(GGROUP)/final.def $(KIT_LEF) || echo "utilization of rxbf_group_1150" >> $(SIGNOFF_FAILED)
	$(PYTHON) scripts/utilization.py $(GTOP)/final.def $(KIT_LEF) $(GGROUP)/rxbf_group.lef \
		|| echo "utilization of rxbf_top_1150" >> $(SIGNOFF_FAILED)
	$(MAKE) grade_cell_count || echo "placed cell count of release 3.0" >> $(SIGNOFF_FAILED)
	$(MAKE) grade_vt_stages grade_sram_flops || echo "flavour shares of release 3.0" >> $(SIGNOFF_FAILED)
	@mkdir -p runs/ir
	for net in VDD VSS; do \
		$(PYTHON) scripts/ir_map.py $(BUILD)/signoff/rxbf_group_1150/ir $$net $(SUPPLY_V) 0.5 runs/ir/rxbf_group_1150_virus_$$net \
		&& $(PYTHON) scripts/ir_map.py $(BUILD)/so_group_grade_swing/ir $$net $(SUPPLY_V) 0.5 runs/ir/rxbf_group_1150_virus_swing_$$net \
		&& $(PYTHON) scripts/ir_map.py $(BUILD)/signoff/rxbf_top_1150/ir $$net $(SUPPLY_V) 1.9 runs/ir/rxbf_top_1150_virus_$$net \
		&& $(PYTHON) scripts/ir_map.py $(BUILD)/so_top_grade_swing/ir $$net $(SUPPLY_V) 1.9 runs/ir/rxbf_top_1150_virus_swing_$$net \
		|| echo "IR map of $$net of release 3.0" >> $(SIGNOFF_FAILED); \
	done
	$(MAKE) runs/rxbf_group_1150_routed.png runs/rxbf_top_1150_routed.png || echo "layout pictures of release 3.0" >> $(SIGNOFF_FAILED)

# The chain of release 3.0
signoff_grade:
	$(MAKE) signoff_grade_group_runs
	$(MAKE) signoff_grade_top_runs
	$(MAKE) signoff_grade_scripts

# ---------------------------------------------------------------------------
# CI checks of the grade's partition through placement
# ---------------------------------------------------------------------------
.PHONY: ci_flow_grade ci_equiv_grade ci_early_grade ci_lock_grade ci_grade
ci_flow_grade: $(GGROUP)/6_placed.def
	@status=0; \
	for mode in $(CI_MODES); do \
		$(GRADE_ENV) RXBF_LEVEL=rxbf_group RXBF_BUILD=$(GGROUP) RXBF_MODE=$$mode RXBF_CHECK_ODB=$(GGROUP)/6_placed.odb \
			$(PNR_RUN) scripts/ci_flow_checks.tcl > $(GGROUP)/logs/ci_flow_$$mode.log 2>&1 || status=1; \
		grep -E "^(PASS|FAIL|Warning)" $(GGROUP)/logs/ci_flow_$$mode.log || true; \
	done; \
	$(TOOL_LOG_FAULTS) $(GGROUP)/logs/synth.log $(foreach s,$(STAGES),$(GGROUP)/logs/$(s).log) \
		$(foreach m,$(CI_MODES),$(GGROUP)/logs/ci_flow_$(m).log) || status=1; \
	exit $$status

$(GGROUP)/6_placed.v: $(GGROUP)/6_placed.odb scripts/write_netlist.tcl
	$(GRADE_ENV) RXBF_LEVEL=rxbf_group RXBF_BUILD=$(GGROUP) RXBF_NETLIST_ODB=$< RXBF_NETLIST_OUT=$@ \
		$(PNR_RUN) scripts/write_netlist.tcl > $(GGROUP)/logs/netlist.log 2>&1 \
		|| { tail -20 $(GGROUP)/logs/netlist.log; exit 1; }

ci_equiv_grade: $(GGROUP)/6_placed.v
	EQUIV_RUN="$(EQUIV_RUN)" $(EQUIV_PROVE) rxbf_group $(GGROUP)/synth $< $(GGROUP)/equiv \
		$(GRADE_GROUP_RTL) --clock clk_core --threads $(THREADS)

ci_early_grade: $(GGROUP)/6_placed.def
	$(SIGNOFF) run signoff/rxbf_group_1150.toml -j $(THREADS) --early $< --out $(BUILD)/so_early_group_grade
	$(PYTHON) scripts/signoff_verdict.py $(BUILD)/so_early_group_grade/report.json

ci_lock_grade:
	$(SIGNOFF) run signoff/rxbf_group_1150.toml --only lock --out $(BUILD)/so_lock_group_grade
	$(PYTHON) scripts/signoff_verdict.py $(BUILD)/so_lock_group_grade/report.json
	$(SIGNOFF) run signoff/rxbf_top_1150.toml --only lock --out $(BUILD)/so_lock_top_grade
	$(PYTHON) scripts/signoff_verdict.py $(BUILD)/so_lock_top_grade/report.json

# Every CI check of the grade's partition, each run even after one fails
ci_grade:
	@status=0; \
	for target in ci_lock_grade ci_flow_grade floorplan_check-rxbf_group_1150 \
			floorplan_check_test_grade ci_early_grade ci_equiv_grade; do \
		echo "== $$target"; \
		$(MAKE) --no-print-directory $$target || { echo "FAIL  $$target"; status=1; }; \
	done; \
	exit $$status

# ---------------------------------------------------------------------------
# Congestion at the first global route
# ---------------------------------------------------------------------------
$(GGROUP)/8_grt.def: $(GGROUP)/8_grt.odb scripts/write_stage_def.tcl
	$(GRADE_ENV) RXBF_LEVEL=rxbf_group RXBF_BUILD=$(GGROUP) RXBF_DEF_ODB=$< RXBF_DEF_OUT=$@ \
		$(PNR_RUN) scripts/write_stage_def.tcl > $(GGROUP)/logs/8_grt_def.log 2>&1 \
		|| { tail -20 $(GGROUP)/logs/8_grt_def.log; exit 1; }

runs/rxbf_group_1150_congestion.png: $(GGROUP)/8_grt.def flow/picture_congestion.tcl
	@mkdir -p runs
	QT_QPA_PLATFORM=offscreen RXBF_DEF=$< RXBF_PNG=$@ \
		$(OPENROAD) -no_splash -exit flow/picture_congestion.tcl > $(GGROUP)/logs/picture_congestion.log 2>&1 \
		|| { tail -20 $(GGROUP)/logs/picture_congestion.log; exit 1; }
	@grep -A12 "GRT-0096" $(GGROUP)/logs/picture_congestion.log | grep -E "^Total"
