# Harmotome-RXBF: build of the implementation, from the repository's root.
#
#   make synth        gate netlists of both levels (gatesyn)
#   make placed       both levels through placement repair (laypnr stages)
#   make group        the partition through placement, with its views for the top
#   make top          the top through placement (needs the partition's views)
#   make ir_early     static IR estimate of each level's first grid
#   make pictures     runs/<level>_placed.png
#   make early        sign-off's early run of each level (constraints, taps)
#   make vt_share     threshold-flavour share of each level's placed cells
#   make <level>-<stage>  one stage of one level, such as rxbf_group-2_pdn
#
# A target is redone when the content of one of its inputs changes: each
# stage has a stamp (build/<level>/<stage>.stamp) that holds a hash of its
# scripts, constraints and input database, rewritten only when that hash
# changes (scripts/hash_stamp.py). Touching a file without changing it
# redoes nothing. Each stage writes build/<level>/<stage>.odb and its log
# into build/<level>/logs/; a stage restarts from the database before it.
#
# Tools: gatesyn, laypnr and openroad from PATH; the ASAP7 kit from
# $(FLOW_HOME)/platforms/asap7, read in place. Runs use at most
# $(THREADS) threads.

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := placed
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
THREADS ?= 4
export RXBF_THREADS := $(THREADS)
PYTHON ?= python3
BUILD := build
STAMP := $(PYTHON) scripts/hash_stamp.py
LAYPNR ?= laypnr
GATESYN ?= gatesyn
OPENROAD ?= openroad
SIGNOFF ?= signoff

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
# The top reads the partition's RTL for its ports only (a black box).
SOURCES_rxbf_top := $(RTL_LIB) $(RTL_GROUP) $(RTL_TOP)

SDC_rxbf_group := constraints/rxbf_group.sdc $(foreach m,func shift capture impl,constraints/rxbf_group_$(m).sdc)
SDC_rxbf_top := constraints/rxbf_top.sdc $(foreach m,func shift capture impl,constraints/rxbf_top_$(m).sdc)

FLOW_COMMON := flow/kit.tcl flow/common.tcl
SCRIPTS_1_floorplan = flow/floorplan.tcl flow/floorplan_util.tcl flow/floorplan_$(1:rxbf_%=%).tcl
SCRIPTS_2_pdn = flow/pdn.tcl flow/floorplan_util.tcl flow/pdn_$(1:rxbf_%=%).tcl $(if $(filter rxbf_top,$(1)),flow/bumps.tcl)
SCRIPTS_3_scan_swap = flow/scan_swap.tcl
SCRIPTS_4_global_place = flow/place.tcl
SCRIPTS_5_scan_stitch = flow/scan_stitch.tcl
SCRIPTS_6_placed = flow/repair.tcl

# The stage before each stage, whose database it reads.
PREVIOUS_2_pdn := 1_floorplan
PREVIOUS_3_scan_swap := 2_pdn
PREVIOUS_4_global_place := 3_scan_swap
PREVIOUS_5_scan_stitch := 4_global_place
PREVIOUS_6_placed := 5_scan_stitch

# The partition's views, which the top's stages read.
BLOCK_VIEWS := $(BUILD)/rxbf_group/rxbf_group.lef \
	$(foreach c,slow typical fast,$(BUILD)/rxbf_group/rxbf_group_$(c).lib)

.PHONY: FORCE
FORCE:

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
define synth_rules
$(BUILD)/$(1)/synth/synth.stamp: FORCE
	@$$(STAMP) $$@ flow/synth.tcl flow/kit.tcl $$(SDC_$(1)) $(RTL_HEADER) $$(SOURCES_$(1))

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth/synth.stamp
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "synthesis of $(1)"
	$$(GATESYN) flow/synth.tcl $(1) $(BUILD)/$(1)/synth $$(SOURCES_$(1)) > $(BUILD)/$(1)/logs/synth.log 2>&1 \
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
		$$(LAYPNR) -exit flow/$(notdir $(firstword $(3))) > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
		|| { tail -30 $(BUILD)/$(1)/logs/$(2).log; exit 1; }
	@grep "^RXBF" $(BUILD)/$(1)/logs/$(2).log | grep -v "run time" || true

.PHONY: $(1)-$(2)
$(1)-$(2): $(BUILD)/$(1)/$(2).odb
endef

TOP_EXTRA = $(if $(filter rxbf_top,$(1)),$(BLOCK_VIEWS))
$(foreach l,$(LEVELS),$(eval $(call stage_rules,$(l),1_floorplan,$(call SCRIPTS_1_floorplan,$(l)),$(BUILD)/$(l)/synth/$(l).v $(call TOP_EXTRA,$(l)))))
$(foreach l,$(LEVELS),$(foreach s,$(filter-out 1_floorplan,$(STAGES)),$(eval $(call stage_rules,$(l),$(s),$(call SCRIPTS_$(s),$(l)),$(BUILD)/$(l)/$(PREVIOUS_$(s)).odb $(call TOP_EXTRA,$(l))))))

# The placed DEF is written with the placed database.
$(BUILD)/%/6_placed.def: $(BUILD)/%/6_placed.odb
	@test -f $@

# ---------------------------------------------------------------------------
# The partition's views for the top: abstract and one timing model a corner
# ---------------------------------------------------------------------------
$(BUILD)/rxbf_group/views.stamp: $(BUILD)/rxbf_group/6_placed.odb FORCE
	@$(STAMP) $@ $(FLOW_COMMON) $(SDC_rxbf_group) flow/abstract.tcl $(BUILD)/rxbf_group/6_placed.odb

$(BUILD)/rxbf_group/rxbf_group_%.lib: $(BUILD)/rxbf_group/views.stamp
	@mkdir -p $(BUILD)/rxbf_group/logs
	@echo "rxbf_group: timing view, corner $*"
	RXBF_LEVEL=rxbf_group RXBF_BUILD=$(BUILD)/rxbf_group RXBF_CORNER=$* \
		RXBF_ABSTRACT_ODB=$(BUILD)/rxbf_group/6_placed.odb \
		$(LAYPNR) -exit flow/abstract.tcl > $(BUILD)/rxbf_group/logs/abstract_$*.log 2>&1 \
		|| { tail -30 $(BUILD)/rxbf_group/logs/abstract_$*.log; exit 1; }

# The abstract is written in the slow corner's session.
$(BUILD)/rxbf_group/rxbf_group.lef: $(BUILD)/rxbf_group/rxbf_group_slow.lib
	@test -f $@

# ---------------------------------------------------------------------------
# Early IR estimate of each level's first grid (flow/ir.tcl)
# ---------------------------------------------------------------------------
define ir_rules
$(BUILD)/$(1)/ir_early.stamp: $(BUILD)/$(1)/6_placed.odb $(if $(filter rxbf_top,$(1)),$(BLOCK_VIEWS)) FORCE
	@$$(STAMP) $$@ $(FLOW_COMMON) flow/ir.tcl flow/floorplan_util.tcl flow/bumps.tcl $(BUILD)/$(1)/6_placed.odb

$(BUILD)/$(1)/reports/ir.txt: $(BUILD)/$(1)/ir_early.stamp
	@echo "$(1): early IR estimate"
	RXBF_LEVEL=$(1) RXBF_BUILD=$(BUILD)/$(1) RXBF_BLOCK=$(BUILD)/rxbf_group \
		RXBF_IR_ODB=$(BUILD)/$(1)/6_placed.odb \
		$$(LAYPNR) -exit flow/ir.tcl > $(BUILD)/$(1)/logs/ir.log 2>&1 \
		|| { tail -30 $(BUILD)/$(1)/logs/ir.log; exit 1; }
	@cat $$@
endef
$(foreach l,$(LEVELS),$(eval $(call ir_rules,$(l))))

.PHONY: ir_early
ir_early: $(foreach l,$(LEVELS),$(BUILD)/$(l)/reports/ir.txt)

# ---------------------------------------------------------------------------
# Pictures of the placed levels (openroad: read_def, save_image)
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

# sign-off's early run: constraints in every mode and corner, and the taps.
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
# Further targets (bench, clock tree, routing, sign-off, hand-off views)
# follow below.
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Tests (README: the project's test command)
# ---------------------------------------------------------------------------
.PHONY: test
test:
	THREADS=$(THREADS) scripts/run_tests.sh
