# ============================================================================
# Makefile: Harmotome-RXBF build, layout, tests and sign-off
# ============================================================================

# Shell and default goal
SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := placed
.DELETE_ON_ERROR:

# Tools, threads and folders
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
THREADS ?= 4
export RXBF_THREADS := $(THREADS)
PYTHON ?= python3
BUILD := build
STAMP := STAMP_BUILD=$(BUILD) $(PYTHON) scripts/hash_stamp.py
include tools/tools.mk
OPENROAD ?= openroad
SIGNOFF ?= signoff

# Levels and stages
LEVELS := rxbf_group rxbf_top
STAGES := 1_floorplan 2_pdn 3_scan_swap 4_global_place 5_scan_stitch 6_placed

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------
RTL_LIB := $(sort $(wildcard rtl/lib/*.v))
RTL_GROUP := $(sort $(wildcard rtl/group/*.v))
RTL_TOP := $(sort $(wildcard rtl/top/*.v))
RTL_HEADER := rtl/rxbf_defs.vh

SOURCES_rxbf_group := $(RTL_LIB) $(RTL_GROUP)
# The top reads the partition's RTL for its ports only, as a black box.
SOURCES_rxbf_top := $(RTL_LIB) $(RTL_GROUP) $(RTL_TOP)

# Constraints of every mode
SDC_rxbf_group := constraints/rxbf_group.sdc $(foreach m,func shift capture impl,constraints/rxbf_group_$(m).sdc)
SDC_rxbf_top := constraints/rxbf_top.sdc $(foreach m,func shift capture impl,constraints/rxbf_top_$(m).sdc)

# Stage scripts
FLOW_COMMON := flow/kit.tcl flow/variant.tcl flow/common.tcl tools/pnr_hooks.tcl
SCRIPTS_1_floorplan = flow/floorplan.tcl flow/floorplan_util.tcl flow/floorplan_$(1:rxbf_%=%).tcl
SCRIPTS_2_pdn = flow/pdn.tcl flow/floorplan_util.tcl flow/pdn_$(1:rxbf_%=%).tcl $(if $(filter rxbf_top,$(1)),flow/bumps.tcl)
SCRIPTS_3_scan_swap = flow/scan_swap.tcl
SCRIPTS_4_global_place = flow/place.tcl
SCRIPTS_5_scan_stitch = flow/scan_stitch.tcl
SCRIPTS_6_placed = flow/repair.tcl

# Stage order
PREVIOUS_2_pdn := 1_floorplan
PREVIOUS_3_scan_swap := 2_pdn
PREVIOUS_4_global_place := 3_scan_swap
PREVIOUS_5_scan_stitch := 4_global_place
PREVIOUS_6_placed := 5_scan_stitch

# Partition views read by the top
BLOCK_VIEWS := $(BUILD)/rxbf_group/rxbf_group.lef \
	$(foreach c,slow typical fast,$(BUILD)/rxbf_group/rxbf_group_$(c).lib)

.PHONY: FORCE
FORCE:

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
define synth_rules
$(BUILD)/$(1)/synth/synth.stamp: FORCE
	@$$(STAMP) $$@ tools/synth.tcl flow/kit.tcl flow/variant.tcl $$(SDC_$(1)) $(RTL_HEADER) $$(SOURCES_$(1))

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth/synth.stamp
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "synthesis of $(1)"
	$$(SYNTH_RUN) $(1) $(BUILD)/$(1)/synth $$(SOURCES_$(1)) > $(BUILD)/$(1)/logs/synth.log 2>&1 \
		|| { tail -20 $(BUILD)/$(1)/logs/synth.log; exit 1; }
	@grep -E "FLOW-040|FLOW-042" $(BUILD)/$(1)/logs/synth.log || true

.PHONY: $(1)-synth
$(1)-synth: $(BUILD)/$(1)/synth/$(1).v
endef
$(foreach l,$(LEVELS),$(eval $(call synth_rules,$(l))))

.PHONY: synth
synth: $(foreach l,$(LEVELS),$(BUILD)/$(l)/synth/$(l).v)

# ---------------------------------------------------------------------------
# Layout stages through placement
# ---------------------------------------------------------------------------
# $(1) level, $(2) stage, $(3) stage script, $(4) inputs (files) of the stage.
define stage_rules
$(BUILD)/$(1)/$(2).stamp: $(4) FORCE
	@$$(STAMP) $$@ $(FLOW_COMMON) $$(SDC_$(1)) $(3) $(4)

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).stamp
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "$(1): stage $(2)"
	RXBF_LEVEL=$(1) RXBF_BUILD=$(BUILD)/$(1) RXBF_BLOCK=$(BUILD)/rxbf_group \
		RXBF_NETLIST=$(BUILD)/$(1)/synth/$(1).v \
		$$(PNR_RUN) flow/$(notdir $(firstword $(3))) > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
		|| { tail -30 $(BUILD)/$(1)/logs/$(2).log; exit 1; }
	@grep "^RXBF" $(BUILD)/$(1)/logs/$(2).log | grep -v "run time" || true

.PHONY: $(1)-$(2)
$(1)-$(2): $(BUILD)/$(1)/$(2).odb
endef

TOP_EXTRA = $(if $(filter rxbf_top,$(1)),$(BLOCK_VIEWS))
$(foreach l,$(LEVELS),$(eval $(call stage_rules,$(l),1_floorplan,$(call SCRIPTS_1_floorplan,$(l)),$(BUILD)/$(l)/synth/$(l).v $(call TOP_EXTRA,$(l)))))
$(foreach l,$(LEVELS),$(foreach s,$(filter-out 1_floorplan,$(STAGES)),$(eval $(call stage_rules,$(l),$(s),$(call SCRIPTS_$(s),$(l)),$(BUILD)/$(l)/$(PREVIOUS_$(s)).odb $(call TOP_EXTRA,$(l))))))

# Placed DEF, written with the database
$(BUILD)/%/6_placed.def: $(BUILD)/%/6_placed.odb
	@test -f $@

# ---------------------------------------------------------------------------
# Partition views for the top
# ---------------------------------------------------------------------------
# The views come from the final layout unless GROUP_VIEWS_FROM names an
# earlier stage (6_placed or 7_cts) for a top that starts before the
# partition is routed.
GROUP_VIEWS_FROM ?= 11_eco
GROUP_VIEW_DB := $(BUILD)/rxbf_group/$(GROUP_VIEWS_FROM).odb

$(BUILD)/rxbf_group/views.stamp: $(GROUP_VIEW_DB) FORCE
	@$(STAMP) $@ $(FLOW_COMMON) $(SDC_rxbf_group) flow/abstract.tcl $(GROUP_VIEW_DB)

$(BUILD)/rxbf_group/rxbf_group_%.lib: $(BUILD)/rxbf_group/views.stamp
	@mkdir -p $(BUILD)/rxbf_group/logs
	@echo "rxbf_group: timing view, corner $*, from $(GROUP_VIEWS_FROM)"
	RXBF_LEVEL=rxbf_group RXBF_BUILD=$(BUILD)/rxbf_group RXBF_CORNER=$* \
		RXBF_ABSTRACT_ODB=$(GROUP_VIEW_DB) \
		$(PNR_RUN) flow/abstract.tcl > $(BUILD)/rxbf_group/logs/abstract_$*.log 2>&1 \
		|| { tail -30 $(BUILD)/rxbf_group/logs/abstract_$*.log; exit 1; }

# The abstract and netlist come from the slow corner's session, and each SPEF
# from its own corner's.
$(BUILD)/rxbf_group/rxbf_group.lef $(BUILD)/rxbf_group/rxbf_group_final.v: $(BUILD)/rxbf_group/rxbf_group_slow.lib
	@test -f $@
$(BUILD)/rxbf_group/rxbf_group_%.spef: $(BUILD)/rxbf_group/rxbf_group_%.lib
	@test -f $@

# ---------------------------------------------------------------------------
# Early IR estimate
# ---------------------------------------------------------------------------
define ir_rules
$(BUILD)/$(1)/ir_early.stamp: $(BUILD)/$(1)/6_placed.odb $(if $(filter rxbf_top,$(1)),$(BLOCK_VIEWS)) FORCE
	@$$(STAMP) $$@ $(FLOW_COMMON) flow/ir.tcl flow/floorplan_util.tcl flow/bumps.tcl $(BUILD)/$(1)/6_placed.odb

$(BUILD)/$(1)/reports/ir.txt: $(BUILD)/$(1)/ir_early.stamp
	@echo "$(1): early IR estimate"
	RXBF_LEVEL=$(1) RXBF_BUILD=$(BUILD)/$(1) RXBF_BLOCK=$(BUILD)/rxbf_group \
		RXBF_IR_ODB=$(BUILD)/$(1)/6_placed.odb \
		$$(PNR_RUN) flow/ir.tcl > $(BUILD)/$(1)/logs/ir.log 2>&1 \
		|| { tail -30 $(BUILD)/$(1)/logs/ir.log; exit 1; }
	@cat $$@
endef
$(foreach l,$(LEVELS),$(eval $(call ir_rules,$(l))))

.PHONY: ir_early
ir_early: $(foreach l,$(LEVELS),$(BUILD)/$(l)/reports/ir.txt)

# ---------------------------------------------------------------------------
# Pictures of the placed levels
# ---------------------------------------------------------------------------
runs/%_placed.png: $(BUILD)/%/6_placed.def flow/picture.tcl $(BLOCK_VIEWS)
	@mkdir -p runs
	QT_QPA_PLATFORM=offscreen RXBF_LEVEL=$* RXBF_DEF=$< RXBF_PNG=$@ RXBF_BLOCK=$(BUILD)/rxbf_group \
		$(OPENROAD) -no_splash -exit flow/picture.tcl > $(BUILD)/$*/logs/picture.log 2>&1 \
		|| { tail -20 $(BUILD)/$*/logs/picture.log; exit 1; }

.PHONY: pictures
pictures: $(foreach l,$(LEVELS),runs/$(l)_placed.png)

# ---------------------------------------------------------------------------
# Checks of the placed levels
# ---------------------------------------------------------------------------
.PHONY: vt_share
vt_share: $(foreach l,$(LEVELS),$(BUILD)/$(l)/6_placed.def)
	@for l in $(LEVELS); do $(PYTHON) scripts/vt_share.py $(BUILD)/$$l/6_placed.def; done

# Early sign-off run
.PHONY: early
early: $(foreach l,$(LEVELS),early-$(l))
early-%: $(BUILD)/%/6_placed.def
	$(SIGNOFF) run signoff/$*.toml -j $(THREADS) --early $< --out $(BUILD)/so_early_$*

# ---------------------------------------------------------------------------
# Groups of targets
# ---------------------------------------------------------------------------
.PHONY: group top placed
group: $(BUILD)/rxbf_group/6_placed.odb $(BLOCK_VIEWS)
top: $(BUILD)/rxbf_top/6_placed.odb
placed: group top

# ---------------------------------------------------------------------------
# Tests and CI
# ---------------------------------------------------------------------------
.PHONY: test
test:
	THREADS=$(THREADS) scripts/run_tests.sh

# CI places only the partition, through 6_placed, where the chains are stitched.
CI_LEVEL := rxbf_group
CI := $(BUILD)/$(CI_LEVEL)
CI_MODES := impl func shift capture

# Flow checks of the placed partition
.PHONY: ci_flow
ci_flow: $(CI)/6_placed.def
	@status=0; \
	for mode in $(CI_MODES); do \
		RXBF_LEVEL=$(CI_LEVEL) RXBF_BUILD=$(CI) RXBF_MODE=$$mode RXBF_CHECK_ODB=$(CI)/6_placed.odb \
			$(PNR_RUN) scripts/ci_flow_checks.tcl > $(CI)/logs/ci_flow_$$mode.log 2>&1 || status=1; \
		grep -E "^(PASS|FAIL|Warning)" $(CI)/logs/ci_flow_$$mode.log || true; \
	done; \
	$(TOOL_LOG_FAULTS) $(CI)/logs/synth.log $(foreach s,$(STAGES),$(CI)/logs/$(s).log) \
		$(foreach m,$(CI_MODES),$(CI)/logs/ci_flow_$(m).log) || status=1; \
	exit $$status

# Equivalence of the placed netlist
$(CI)/6_placed.v: $(CI)/6_placed.odb scripts/write_netlist.tcl
	RXBF_LEVEL=$(CI_LEVEL) RXBF_BUILD=$(CI) RXBF_NETLIST_ODB=$< RXBF_NETLIST_OUT=$@ \
		$(PNR_RUN) scripts/write_netlist.tcl > $(CI)/logs/netlist.log 2>&1 \
		|| { tail -20 $(CI)/logs/netlist.log; exit 1; }

.PHONY: ci_equiv
ci_equiv: $(CI)/6_placed.v
	EQUIV_RUN="$(EQUIV_RUN)" $(EQUIV_PROVE) $(CI_LEVEL) $(CI)/synth $< $(CI)/equiv \
		$(SOURCES_$(CI_LEVEL)) --clock clk_core --threads $(THREADS)

# Floorplan and scan checks
floorplan_check-%: $(BUILD)/%/6_placed.odb
	RXBF_LEVEL=$* RXBF_BUILD=$(BUILD)/$* RXBF_BLOCK=$(BUILD)/rxbf_group RXBF_CHECK_ODB=$< \
		$(PNR_RUN) scripts/check_floorplan.tcl > $(BUILD)/$*/logs/floorplan_check.log 2>&1 \
		|| { grep -E "^FAIL|Error" $(BUILD)/$*/logs/floorplan_check.log; exit 1; }
	@grep -E "^FAIL|passed" $(BUILD)/$*/logs/floorplan_check.log

# Test of the check on a spoiled partition
.PHONY: floorplan_check_test
floorplan_check_test: $(CI)/6_placed.odb
	PNR_RUN="$(PNR_RUN)" tests/floorplan/run.sh $(CI) $<

# Early sign-off from the netlist
early_synth-%:
	$(MAKE) $(BUILD)/$*/synth/$*.v
	$(SIGNOFF) run signoff/$*.toml -j $(THREADS) --early $(BUILD)/$*/synth/$*.v --out $(BUILD)/so_early_synth_$*
	$(PYTHON) scripts/signoff_verdict.py $(BUILD)/so_early_synth_$*/report.json

# Four-state reset test
.PHONY: reset_x
reset_x:
	@mkdir -p $(BUILD)/reset_x
	THREADS=$(THREADS) $(SIM_FOUR_STATE) tb_reset_x 1 +incdir+rtl +timescale+1ns/100fs \
		models/*.v $(SOURCES_rxbf_top) tests/reset_x/tb_reset_x.sv > $(BUILD)/reset_x/sim.log 2>&1 \
		|| { tail -20 $(BUILD)/reset_x/sim.log; exit 1; }
	@grep "^RESET_X PASS" $(BUILD)/reset_x/sim.log

# ---------------------------------------------------------------------------
# Partition back end
# ---------------------------------------------------------------------------
# Stages 7_cts to 11_eco
GROUP_STAGES := 7_cts 8_grt 9_route 10_final 11_eco
GROUP_COMMON := flow/post_cts_group.tcl
GROUP_SCRIPTS_7_cts := flow/cts_group.tcl $(GROUP_COMMON)
GROUP_SCRIPTS_8_grt := flow/route_global_group.tcl $(GROUP_COMMON)
GROUP_SCRIPTS_9_route := flow/route_detail_group.tcl $(GROUP_COMMON)
GROUP_SCRIPTS_10_final := flow/fill_group.tcl $(GROUP_COMMON)
GROUP_SCRIPTS_11_eco := flow/eco_group.tcl $(GROUP_COMMON)
GROUP_PREVIOUS_7_cts := 6_placed
GROUP_PREVIOUS_8_grt := 7_cts
GROUP_PREVIOUS_9_route := 8_grt
GROUP_PREVIOUS_10_final := 9_route
GROUP_PREVIOUS_11_eco := 10_final
GROUP := $(BUILD)/rxbf_group

$(foreach s,$(GROUP_STAGES),$(eval $(call stage_rules,rxbf_group,$(s),$(GROUP_SCRIPTS_$(s)),$(GROUP)/$(GROUP_PREVIOUS_$(s)).odb)))

# Final layout for sign-off
$(GROUP)/final.def: $(GROUP)/11_eco.odb
	@test -f $@

# GDS, streamed by KLayout
$(GROUP)/gds.stamp: $(GROUP)/final.def FORCE
	@$(STAMP) $@ $(FLOW_COMMON) flow/gds_group.tcl $(GROUP)/final.def

$(GROUP)/final.gds: $(GROUP)/gds.stamp
	@echo "rxbf_group: GDS"
	RXBF_LEVEL=rxbf_group RXBF_BUILD=$(GROUP) \
		$(PNR_RUN) flow/gds_group.tcl > $(GROUP)/logs/gds.log 2>&1 \
		|| { tail -30 $(GROUP)/logs/gds.log; exit 1; }

.PHONY: group_routed
group_routed: $(GROUP)/final.def $(GROUP)/final.gds

# Constraints as timed
$(GROUP)/rxbf_group_%.sdc: $(GROUP)/11_eco.odb flow/views_sdc_group.tcl $(FLOW_COMMON) $(SDC_rxbf_group)
	@echo "rxbf_group: constraints, mode $*"
	RXBF_LEVEL=rxbf_group RXBF_BUILD=$(GROUP) RXBF_MODE=$* \
		$(PNR_RUN) flow/views_sdc_group.tcl > $(GROUP)/logs/sdc_$*.log 2>&1 \
		|| { tail -30 $(GROUP)/logs/sdc_$*.log; exit 1; }

# Partition hand-off views
GROUP_HANDOFF := $(GROUP)/final.gds $(GROUP)/rxbf_group.lef $(GROUP)/rxbf_group_final.v \
	$(foreach c,slow typical fast,$(GROUP)/rxbf_group_$(c).lib $(GROUP)/rxbf_group_$(c).spef) \
	$(foreach m,func shift capture,$(GROUP)/rxbf_group_$(m).sdc)

.PHONY: group_handoff
group_handoff: $(GROUP_HANDOFF)
	@ls -l $^

# Routed partition picture
runs/rxbf_group_routed.png: $(GROUP)/final.def flow/picture_routed_group.tcl
	@mkdir -p runs
	QT_QPA_PLATFORM=offscreen RXBF_DEF=$< RXBF_PNG=$@ \
		$(OPENROAD) -no_splash -exit flow/picture_routed_group.tcl > $(GROUP)/logs/picture_routed.log 2>&1 \
		|| { tail -20 $(GROUP)/logs/picture_routed.log; exit 1; }

# Whole sign-off run, about 20 minutes
.PHONY: signoff_group
signoff_group: $(GROUP)/final.def $(GROUP)/final.gds
	$(SIGNOFF) run signoff/rxbf_group.toml -j $(THREADS) --out $(BUILD)/so_group_full \
		|| echo "sign-off of rxbf_group did not pass"
	$(PYTHON) scripts/signoff_excerpt.py $(BUILD)/so_group_full/report.json $(BUILD)/so_group_full \
		> $(BUILD)/so_group_full/excerpt.txt
	@cat $(BUILD)/so_group_full/excerpt.txt

# Measures of the final layout
.PHONY: group_measures
group_measures: $(GROUP)/reports/clock_tree_slow.txt $(GROUP)/reports/clock_tree_fast.txt \
		$(GROUP)/reports/vt_share.txt $(GROUP)/reports/utilization.txt
	@cat $^

$(GROUP)/reports/clock_tree_%.txt: $(GROUP)/11_eco.odb scripts/clock_tree.tcl
	RXBF_LEVEL=rxbf_group RXBF_BUILD=$(GROUP) RXBF_CORNER=$* RXBF_MEASURE_DB=$< RXBF_MEASURE_OUT=$@ \
		$(PNR_RUN) scripts/clock_tree.tcl > $(GROUP)/logs/clock_tree_$*.log 2>&1 \
		|| { tail -20 $(GROUP)/logs/clock_tree_$*.log; exit 1; }

# Flavour shares
$(GROUP)/reports/vt_share.txt: $(GROUP)/rxbf_group_final.v scripts/vt_share.py
	$(PYTHON) scripts/vt_share.py $< > $@

$(GROUP)/reports/utilization.txt: $(GROUP)/final.def scripts/utilization.py
	$(PYTHON) scripts/utilization.py $< $(FLOW_HOME)/platforms/asap7/lef > $@

# ---------------------------------------------------------------------------
# Top back end
# ---------------------------------------------------------------------------
# Stages 7_cts to 10_final
# The top's stages from 7_cts on run again when the partition's views change.
TOP := $(BUILD)/rxbf_top
TOP_STAGES := 7_cts 8_route 9_eco 10_final
TOP_COMMON := flow/skew_util.tcl flow/post_cts_top.tcl
TOP_SCRIPTS_7_cts := flow/cts_top.tcl $(TOP_COMMON)
TOP_SCRIPTS_8_route := flow/route_top.tcl $(TOP_COMMON)
TOP_SCRIPTS_9_eco := flow/eco_top.tcl $(TOP_COMMON)
TOP_SCRIPTS_10_final := flow/gds_top.tcl $(TOP_COMMON)
TOP_PREVIOUS_7_cts := 6_placed
TOP_PREVIOUS_8_route := 7_cts
TOP_PREVIOUS_9_eco := 8_route
TOP_PREVIOUS_10_final := 9_eco

# Partition GDS for the merge
# The partition's final GDS enters the final stage through a stamp of its
# content only, never as a target, so that the top's targets do not run the
# partition's back end.
TOP_PART_GDS = $(wildcard $(BUILD)/rxbf_group/final.gds)
TOP_EXTRA_10_final := $(TOP)/part_gds.stamp
$(TOP)/part_gds.stamp: FORCE
	@$(STAMP) $@ $(TOP_PART_GDS) -- $(if $(TOP_PART_GDS),merged,absent)

$(foreach s,$(TOP_STAGES),$(eval $(call stage_rules,rxbf_top,$(s),$(TOP_SCRIPTS_$(s)),$(TOP)/$(TOP_PREVIOUS_$(s)).odb $(BLOCK_VIEWS) $(TOP_EXTRA_$(s)))))

# Final files
$(TOP)/final.def $(TOP)/final.gds $(TOP)/final.v $(TOP)/final.spef: $(TOP)/10_final.odb
	@test -f $@

.PHONY: top_routed
top_routed: $(TOP)/final.def $(TOP)/final.gds $(TOP)/final.v $(TOP)/final.spef

# Routed top picture
runs/rxbf_top_routed.png: $(TOP)/final.def flow/picture.tcl $(BLOCK_VIEWS)
	@mkdir -p runs
	QT_QPA_PLATFORM=offscreen RXBF_LEVEL=rxbf_top RXBF_DEF=$< RXBF_PNG=$@ RXBF_BLOCK=$(BUILD)/rxbf_group \
		$(OPENROAD) -no_splash -exit flow/picture.tcl > $(TOP)/logs/picture_routed.log 2>&1 \
		|| { tail -20 $(TOP)/logs/picture_routed.log; exit 1; }

# Timing sign-off checks of the top
.PHONY: signoff_top_timing
signoff_top_timing: $(TOP)/final.def $(TOP)/final.gds
	$(SIGNOFF) run signoff/rxbf_top.toml -j $(THREADS) --only slack,electrical,clocks --out $(BUILD)/so_top_timing

# Skew across the hierarchy, a corner a session
# With the partition's final netlist and SPEF its registers are timed flat,
# otherwise through its Liberty view, and the report says which. The
# partition's files are read as they are and never rebuilt here. The target
# fails where the skew passes 100 ps.
FLAT_GROUP_NETLIST ?= $(BUILD)/rxbf_group/rxbf_group_final.v
FLAT_GROUP_SPEF_DIR ?= $(BUILD)/rxbf_group
FLAT_ENV = RXBF_LEVEL=rxbf_top RXBF_BUILD=$(TOP) RXBF_BLOCK=$(BUILD)/rxbf_group \
	RXBF_TOP_NETLIST=$(TOP)/final.v RXBF_TOP_SPEF=$(TOP)/final.spef \
	RXBF_GROUP_NETLIST=$(FLAT_GROUP_NETLIST) RXBF_GROUP_SPEF=$(FLAT_GROUP_SPEF_DIR)/rxbf_group_$*.spef

$(TOP)/reports/skew_%.txt: $(TOP)/final.v $(TOP)/final.spef flow/skew.tcl flow/skew_util.tcl flow/skew_flat.tcl flow/kit.tcl FORCE
	$(FLAT_ENV) RXBF_CORNER=$* RXBF_OUT=$@ $(PNR_RUN) flow/skew.tcl > $(TOP)/logs/skew_$*.log 2>&1 \
		|| { tail -20 $(TOP)/logs/skew_$*.log; exit 1; }
	@cat $@

.PHONY: top_skew
top_skew: $(TOP)/reports/skew_slow.txt $(TOP)/reports/skew_fast.txt

# Flat timing at SS and FF
# The target fails where the partition's netlist or SPEF is missing, or where
# setup at SS or hold fails.
$(BUILD)/flat/flat_timing_%.txt: $(TOP)/final.v $(TOP)/final.spef scripts/flat_timing.tcl flow/skew_util.tcl flow/skew_flat.tcl flow/kit.tcl FORCE
	@mkdir -p $(BUILD)/flat
	$(FLAT_ENV) RXBF_CORNER=$* RXBF_OUT=$@ $(PNR_RUN) scripts/flat_timing.tcl > $(BUILD)/flat/flat_timing_$*.log 2>&1 \
		|| { tail -20 $(BUILD)/flat/flat_timing_$*.log; exit 1; }
	@cat $@

.PHONY: flat_timing
flat_timing: $(BUILD)/flat/flat_timing_slow.txt $(BUILD)/flat/flat_timing_fast.txt

# ---------------------------------------------------------------------------
# Every result
# ---------------------------------------------------------------------------
# The partition is signed off first because the top's levels check reads its
# run. A level that is not signed off is reported and the build goes on, so
# that every result is made.
.PHONY: results
results: signoff

# Bump feed points for sign-off's IR
# The file is committed and must be remade whenever the top's floorplan moves
# the bump array.
signoff/rxbf_top_sources.toml: $(BUILD)/rxbf_top/reports/ir.txt scripts/bump_sources.py
	$(PYTHON) scripts/bump_sources.py $(BUILD)/rxbf_top/reports $@

# ---------------------------------------------------------------------------
# Scan chain flush test
# ---------------------------------------------------------------------------
# The test reads both final netlists as they are and fails where one is
# missing. It takes about 4 minutes, most of it Verilator's build of the
# top's bench.
.PHONY: scan_flush
scan_flush: group_handoff top_routed
	$(PYTHON) tests/scan/scan_flush.py rxbf_group rxbf_top --threads $(THREADS)

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------
# Every step runs even after one has failed, and the failed ones are listed
# at the end and fail the target. Only SIGNOFF PASS passes a whole run. The
# partition's run comes first because the top's levels check reads it. Four
# chains run side by side: release 1.0, release 2.0 (compact.mk), release 3.0
# (grade.mk), and release 3.1 (spare.mk), which lays out the grade's
# netlists, synthesized before the chains start, followed by ECO 2 on its top
# (eco/eco2/eco2.mk). Their whole runs wait for each other through a lock,
# so that each runs alone.
SIGNOFF_FAILED := $(BUILD)/signoff_failed.txt
SIGNOFF_ALONE := flock $(BUILD)/signoff.lock
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
SUPPLY_V := 0.7

# Placed cells, without taps, fillers, decaps and macros
PLACED_CELLS = awk '/^COMPONENTS/ {on = 1; next} /^END COMPONENTS/ {on = 0} \
	on && $$1 == "-" && $$3 !~ /^(TAPCELL|FILLER|DECAP|fakeram|fakeregfile|rxbf_group)/ {count++} \
	END {print count + 0}'

.PHONY: signoff signoff_group_runs signoff_top_runs signoff_scripts signoff_verdict cell_count
signoff:
	@mkdir -p $(BUILD) && rm -f $(SIGNOFF_FAILED) && touch $(SIGNOFF_FAILED)
	@date +"make signoff: started %F %T"
	$(MAKE) eco1_src eco1_synth grade_src grade_synth eco2_src eco2_synth || echo "patched copies and their synthesis" >> $(SIGNOFF_FAILED)
	$(MAKE) signoff_release > $(BUILD)/signoff_release.log 2>&1 & release=$$!; \
		$(MAKE) signoff_compact > $(BUILD)/signoff_compact.log 2>&1 & compact=$$!; \
		{ $(MAKE) signoff_spare; $(MAKE) signoff_eco2; } > $(BUILD)/signoff_spare.log 2>&1 & spare=$$!; \
		$(MAKE) signoff_grade > $(BUILD)/signoff_grade.log 2>&1; \
		wait $$release || true; wait $$compact || true; wait $$spare || true
	@grep -h -E "^(PASS|FAIL|SIGNOFF|make)" $(BUILD)/signoff_release.log $(BUILD)/signoff_compact.log \
		$(BUILD)/signoff_grade.log $(BUILD)/signoff_spare.log || true
	$(MAKE) handoff || echo "hand-off views" >> $(SIGNOFF_FAILED)
	@date +"make signoff: ended %F %T"
	$(MAKE) signoff_verdict

# The chain of release 1.0
.PHONY: signoff_release
signoff_release:
	$(MAKE) signoff_group_runs
	$(MAKE) signoff_top_runs
	$(MAKE) signoff_scripts

# Partition layout and runs
signoff_group_runs:
	@mkdir -p $(BUILD) && touch $(SIGNOFF_FAILED)
	$(MAKE) group_routed group_handoff || echo "partition layout" >> $(SIGNOFF_FAILED)
	$(SIGNOFF_ALONE) $(SIGNOFF) run signoff/rxbf_group.toml -j $(THREADS) --record || true; \
		$(PYTHON) scripts/signoff_verdict.py --signed-off $(BUILD)/signoff/rxbf_group/report.json \
		|| echo "sign-off of rxbf_group" >> $(SIGNOFF_FAILED)
	$(SIGNOFF) run signoff/rxbf_group.toml -j $(THREADS) -D workload=virus_swing --only power,ir \
		--out $(BUILD)/so_group_swing || echo "power and IR of rxbf_group on virus_swing" >> $(SIGNOFF_FAILED)
	$(PYTHON) scripts/signoff_excerpt.py $(BUILD)/signoff/rxbf_group/report.json > runs/rxbf_group_signoff.txt \
		|| echo "excerpt of the partition's sign-off" >> $(SIGNOFF_FAILED)

# Top layout and runs, alone after a change that leaves the partition as it is
signoff_top_runs:
	@mkdir -p $(BUILD) && touch $(SIGNOFF_FAILED)
	$(MAKE) top_routed || echo "top layout" >> $(SIGNOFF_FAILED)
	$(SIGNOFF_ALONE) $(SIGNOFF) run signoff/rxbf_top.toml -j $(THREADS) --record || true; \
		$(PYTHON) scripts/signoff_verdict.py --signed-off $(BUILD)/signoff/rxbf_top/report.json \
		|| echo "sign-off of rxbf_top" >> $(SIGNOFF_FAILED)
	$(SIGNOFF_ALONE) $(SIGNOFF) run signoff/rxbf_top.toml -j $(THREADS) -D workload=virus_swing --out $(BUILD)/so_top_swing || true; \
		$(PYTHON) scripts/signoff_verdict.py --signed-off $(BUILD)/so_top_swing/report.json \
		|| echo "sign-off of rxbf_top on virus_swing" >> $(SIGNOFF_FAILED)
	$(PYTHON) scripts/signoff_excerpt.py $(BUILD)/signoff/rxbf_top/report.json > runs/rxbf_top_signoff.txt \
		|| echo "excerpt of the top's sign-off" >> $(SIGNOFF_FAILED)
	$(PYTHON) scripts/signoff_excerpt.py $(BUILD)/so_top_swing/report.json > runs/rxbf_top_swing_signoff.txt \
		|| echo "excerpt of the top's sign-off on virus_swing" >> $(SIGNOFF_FAILED)

# Own scripts and pictures
signoff_scripts:
	@mkdir -p $(BUILD) && touch $(SIGNOFF_FAILED)
	$(MAKE) scan_flush || echo "scan flush" >> $(SIGNOFF_FAILED)
	$(MAKE) reset_x || echo "four-state reset" >> $(SIGNOFF_FAILED)
	$(MAKE) flat_timing || echo "flat timing" >> $(SIGNOFF_FAILED)
	$(MAKE) top_skew || echo "skew across the hierarchy" >> $(SIGNOFF_FAILED)
	$(MAKE) floorplan_check-rxbf_group floorplan_check-rxbf_top || echo "floorplan check" >> $(SIGNOFF_FAILED)
	$(PYTHON) scripts/vt_share.py $(GROUP)/rxbf_group_final.v || echo "SLVT share of rxbf_group" >> $(SIGNOFF_FAILED)
	$(PYTHON) scripts/vt_share.py $(TOP)/final.v || echo "SLVT share of rxbf_top" >> $(SIGNOFF_FAILED)
	$(PYTHON) scripts/utilization.py $(GROUP)/final.def $(KIT_LEF) || echo "utilization of rxbf_group" >> $(SIGNOFF_FAILED)
	$(PYTHON) scripts/utilization.py $(TOP)/final.def $(KIT_LEF) $(GROUP)/rxbf_group.lef \
		|| echo "utilization of rxbf_top" >> $(SIGNOFF_FAILED)
	$(MAKE) cell_count || echo "placed cell count" >> $(SIGNOFF_FAILED)
	@mkdir -p runs/ir
	for net in VDD VSS; do \
		$(PYTHON) scripts/ir_map.py $(BUILD)/signoff/rxbf_group/ir $$net $(SUPPLY_V) 0.5 runs/ir/rxbf_group_virus_$$net \
		&& $(PYTHON) scripts/ir_map.py $(BUILD)/so_group_swing/ir $$net $(SUPPLY_V) 0.5 runs/ir/rxbf_group_virus_swing_$$net \
		&& $(PYTHON) scripts/ir_map.py $(BUILD)/signoff/rxbf_top/ir $$net $(SUPPLY_V) 1.9 runs/ir/rxbf_top_virus_$$net \
		&& $(PYTHON) scripts/ir_map.py $(BUILD)/so_top_swing/ir $$net $(SUPPLY_V) 1.9 runs/ir/rxbf_top_virus_swing_$$net \
		|| echo "IR map of $$net" >> $(SIGNOFF_FAILED); \
	done
	$(MAKE) runs/rxbf_group_routed.png runs/rxbf_top_routed.png || echo "layout pictures" >> $(SIGNOFF_FAILED)

signoff_verdict:
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "make signoff: failed:"; sed 's/^/  /' $(SIGNOFF_FAILED); exit 1; fi
	@echo "make signoff: every step passed"

cell_count: $(GROUP)/final.def $(TOP)/final.def
	@group=$$($(PLACED_CELLS) $(GROUP)/final.def); top=$$($(PLACED_CELLS) $(TOP)/final.def); \
	test "$$group" -gt 0 && test "$$top" -gt 0; \
	echo "placed cells: $$((4 * group + top)) (4 x $$group + $$top)"

include handoff.mk
include eco/eco1/eco1.mk
include compact.mk
include grade.mk
include spare.mk
include eco/eco2/eco2.mk
