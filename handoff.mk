# ============================================================================
# handoff.mk: hand-off views of the releases (make handoff)
# ============================================================================

# Folders and source databases
# Nothing here runs a layout stage. Databases and views are read as they are,
# through stamps of their content, and a missing one stops the build with the
# target that writes it.
HANDOFF            := $(BUILD)/handoff
HANDOFF_WORK       := $(BUILD)/ho_work
HANDOFF_GROUP      ?= $(BUILD)/rxbf_group
HANDOFF_TOP        ?= $(BUILD)/rxbf_top
HANDOFF_GROUP_DB   := $(HANDOFF_GROUP)/11_eco.odb
HANDOFF_TOP_DB     := $(HANDOFF_TOP)/10_final.odb
HANDOFF_CORNERS    := slow typical fast
HANDOFF_MODES      := func shift capture
HANDOFF_GROUP_LIBS := $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_GROUP)/rxbf_group_$(c).lib)

# Release 2.0, the compact derivative
HANDOFF_COMPACT_GROUP      ?= $(BUILD)/rxbf_group_compact
HANDOFF_COMPACT_TOP        ?= $(BUILD)/rxbf_top_compact
HANDOFF_COMPACT_GROUP_DB   := $(HANDOFF_COMPACT_GROUP)/11_eco.odb
HANDOFF_COMPACT_TOP_DB     := $(HANDOFF_COMPACT_TOP)/10_final.odb
HANDOFF_COMPACT_GROUP_LIBS := $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_COMPACT_GROUP)/rxbf_group_$(c).lib)
HANDOFF_COMPACT_OUT        := $(HANDOFF)/rxbf_top_compact

# Release 3.0, the 1.15 GHz speed grade
HANDOFF_GRADE_GROUP      ?= $(BUILD)/rxbf_group_1150
HANDOFF_GRADE_TOP        ?= $(BUILD)/rxbf_top_1150
HANDOFF_GRADE_GROUP_DB   := $(HANDOFF_GRADE_GROUP)/11_eco.odb
HANDOFF_GRADE_TOP_DB     := $(HANDOFF_GRADE_TOP)/10_final.odb
HANDOFF_GRADE_GROUP_LIBS := $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_GRADE_GROUP)/rxbf_group_$(c).lib)
HANDOFF_GRADE_OUT        := $(HANDOFF)/rxbf_top_1150

# Release 3.1, the grade with spare-cell islands
HANDOFF_SPARE_GROUP      ?= $(BUILD)/rxbf_group_spare
HANDOFF_SPARE_TOP        ?= $(BUILD)/rxbf_top_spare
HANDOFF_SPARE_GROUP_DB   := $(HANDOFF_SPARE_GROUP)/11_eco.odb
HANDOFF_SPARE_TOP_DB     := $(HANDOFF_SPARE_TOP)/10_final.odb
HANDOFF_SPARE_GROUP_LIBS := $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_SPARE_GROUP)/rxbf_group_$(c).lib)
HANDOFF_SPARE_OUT        := $(HANDOFF)/rxbf_top_spare

# Top of release 3.2 (ECO 2), with the partitions of release 3.1
HANDOFF_ECO2     ?= $(BUILD)/eco2/rxbf_top
HANDOFF_ECO2_DB  := $(HANDOFF_ECO2)/12_final.odb
HANDOFF_ECO2_OUT := $(HANDOFF)/rxbf_top_eco2

# Sign-off runs for the IR maps
HANDOFF_IR_GROUP               ?= $(BUILD)/signoff/rxbf_group
HANDOFF_IR_TOP                 ?= $(BUILD)/signoff/rxbf_top
HANDOFF_IR_GROUP_SWING         ?= $(BUILD)/so_group_swing
HANDOFF_IR_TOP_SWING           ?= $(BUILD)/so_top_swing
HANDOFF_IR_COMPACT_GROUP       ?= $(BUILD)/signoff/rxbf_group_compact
HANDOFF_IR_COMPACT_GROUP_SWING ?= $(BUILD)/so_group_compact_swing
HANDOFF_IR_COMPACT_TOP         ?= $(BUILD)/signoff/rxbf_top_compact
HANDOFF_IR_COMPACT_TOP_SWING   ?= $(BUILD)/so_top_compact_swing
HANDOFF_IR_GRADE_GROUP         ?= $(BUILD)/signoff/rxbf_group_1150
HANDOFF_IR_GRADE_GROUP_SWING   ?= $(BUILD)/so_group_grade_swing
HANDOFF_IR_GRADE_TOP           ?= $(BUILD)/signoff/rxbf_top_1150
HANDOFF_IR_GRADE_TOP_SWING     ?= $(BUILD)/so_top_grade_swing
HANDOFF_IR_SPARE_GROUP         ?= $(BUILD)/signoff/rxbf_group_spare
HANDOFF_IR_SPARE_GROUP_SWING   ?= $(BUILD)/so_group_spare_swing
HANDOFF_IR_SPARE_TOP           ?= $(BUILD)/signoff/rxbf_top_spare
HANDOFF_IR_SPARE_TOP_SWING     ?= $(BUILD)/so_top_spare_swing
HANDOFF_IR_TOP_ECO2            ?= $(BUILD)/signoff/rxbf_top_eco2
HANDOFF_IR_TOP_ECO2_SWING      ?= $(BUILD)/so_eco2_swing

# Environment of a level's session, $(2) naming its work folder where it is
# not the level's
HANDOFF_ENV = RXBF_BUILD=$(HANDOFF_WORK)/$(or $(2),$(1)) RXBF_BLOCK=$(HANDOFF_GROUP) RXBF_LEVEL=$(1)

# Sessions of release 2.0 read the compact partition's views, and
# RXBF_VARIANT selects the compact outline settings in flow/variant.tcl.
HANDOFF_COMPACT_ENV = RXBF_VARIANT=compact RXBF_BUILD=$(HANDOFF_WORK)/$(2) RXBF_BLOCK=$(HANDOFF_COMPACT_GROUP) RXBF_LEVEL=$(1)

# Sessions of release 3.0 read the grade's partition views, and RXBF_VARIANT
# selects the grade's constraint files in flow/variant.tcl.
HANDOFF_GRADE_ENV = RXBF_VARIANT=grade RXBF_BUILD=$(HANDOFF_WORK)/$(2) RXBF_BLOCK=$(HANDOFF_GRADE_GROUP) RXBF_LEVEL=$(1)

# Sessions of release 3.1 read the spare partition's views with the grade's
# constraints. RXBF_SPARES=1 is set as in spare.mk, although only the
# floorplan and the chain stitching read it.
HANDOFF_SPARE_ENV = RXBF_VARIANT=grade RXBF_SPARES=1 RXBF_BUILD=$(HANDOFF_WORK)/$(2) RXBF_BLOCK=$(HANDOFF_SPARE_GROUP) RXBF_LEVEL=$(1)

# ---------------------------------------------------------------------------
# Partition views
# ---------------------------------------------------------------------------
# $(1) file in the hand-off, $(2) its source, $(3) the target that makes it
define handoff_copy
$(1): FORCE
	@test -f $(2) || { echo "handoff: $(2) is missing ($(3) writes it)"; exit 1; }
	@mkdir -p $$(@D)
	@cmp -s $(2) $$@ || cp $(2) $$@

HANDOFF_FILES += $(1)
endef

HANDOFF_GROUP_COPIES := rxbf_group.gds=final.gds rxbf_group.v=rxbf_group_final.v rxbf_group.lef=rxbf_group.lef \
	$(foreach c,$(HANDOFF_CORNERS),rxbf_group_$(c).lib=rxbf_group_$(c).lib rxbf_group_$(c).spef=rxbf_group_$(c).spef) \
	$(foreach m,$(HANDOFF_MODES),rxbf_group_$(m).sdc=rxbf_group_$(m).sdc)
$(foreach pair,$(HANDOFF_GROUP_COPIES),$(eval $(call handoff_copy,$(HANDOFF)/rxbf_group/$(word 1,$(subst =, ,$(pair))),$(HANDOFF_GROUP)/$(word 2,$(subst =, ,$(pair))),make group_handoff)))

# ---------------------------------------------------------------------------
# Top views
# ---------------------------------------------------------------------------
$(eval $(call handoff_copy,$(HANDOFF)/rxbf_top/rxbf_top.gds,$(HANDOFF_TOP)/final.gds,make top_routed))
$(eval $(call handoff_copy,$(HANDOFF)/rxbf_top/rxbf_top.v,$(HANDOFF_TOP)/final.v,make top_routed))

$(HANDOFF_WORK)/top_views.stamp: FORCE
	@test -f $(HANDOFF_TOP_DB) || { echo "handoff: $(HANDOFF_TOP_DB) is missing (make top_routed writes it)"; exit 1; }
	@$(STAMP) $@ $(FLOW_COMMON) $(SDC_rxbf_top) flow/abstract_top.tcl flow/views_sdc_top.tcl \
		$(HANDOFF_TOP_DB) $(HANDOFF_GROUP)/rxbf_group.lef $(HANDOFF_GROUP_LIBS)

# One corner a session
$(HANDOFF)/rxbf_top/rxbf_top_%.lib: $(HANDOFF_WORK)/top_views.stamp
	@mkdir -p $(HANDOFF_WORK)/logs
	@echo "handoff: rxbf_top views, corner $*"
	$(call HANDOFF_ENV,rxbf_top) RXBF_CORNER=$* RXBF_VIEWS_ODB=$(HANDOFF_TOP_DB) RXBF_VIEWS_OUT=$(@D) \
		$(PNR_RUN) flow/abstract_top.tcl > $(HANDOFF_WORK)/logs/abstract_top_$*.log 2>&1 \
		|| { tail -30 $(HANDOFF_WORK)/logs/abstract_top_$*.log; exit 1; }

$(HANDOFF)/rxbf_top/rxbf_top.lef: $(HANDOFF)/rxbf_top/rxbf_top_slow.lib
	@test -f $@
$(HANDOFF)/rxbf_top/rxbf_top_%.spef: $(HANDOFF)/rxbf_top/rxbf_top_%.lib
	@test -f $@

$(HANDOFF)/rxbf_top/rxbf_top_%.sdc: $(HANDOFF_WORK)/top_views.stamp
	@mkdir -p $(HANDOFF_WORK)/logs
	@echo "handoff: rxbf_top constraints, mode $*"
	$(call HANDOFF_ENV,rxbf_top) RXBF_MODE=$* RXBF_VIEWS_ODB=$(HANDOFF_TOP_DB) RXBF_VIEWS_OUT=$(@D) \
		$(PNR_RUN) flow/views_sdc_top.tcl > $(HANDOFF_WORK)/logs/sdc_top_$*.log 2>&1 \
		|| { tail -30 $(HANDOFF_WORK)/logs/sdc_top_$*.log; exit 1; }

HANDOFF_FILES += $(HANDOFF)/rxbf_top/rxbf_top.lef \
	$(foreach c,$(HANDOFF_CORNERS),$(HANDOFF)/rxbf_top/rxbf_top_$(c).lib $(HANDOFF)/rxbf_top/rxbf_top_$(c).spef) \
	$(foreach m,$(HANDOFF_MODES),$(HANDOFF)/rxbf_top/rxbf_top_$(m).sdc)

# ---------------------------------------------------------------------------
# Partition views of release 2.0
# ---------------------------------------------------------------------------
# The compact levels keep the cell names rxbf_group and rxbf_top, so their
# views carry the names of release 1.0's, in folders of their own.
$(foreach pair,$(HANDOFF_GROUP_COPIES),$(eval $(call handoff_copy,$(HANDOFF)/rxbf_group_compact/$(word 1,$(subst =, ,$(pair))),$(HANDOFF_COMPACT_GROUP)/$(word 2,$(subst =, ,$(pair))),make compact_group_handoff)))

# ---------------------------------------------------------------------------
# Top views of release 2.0
# ---------------------------------------------------------------------------
$(eval $(call handoff_copy,$(HANDOFF_COMPACT_OUT)/rxbf_top.gds,$(HANDOFF_COMPACT_TOP)/final.gds,make compact_top_routed))
$(eval $(call handoff_copy,$(HANDOFF_COMPACT_OUT)/rxbf_top.v,$(HANDOFF_COMPACT_TOP)/final.v,make compact_top_routed))

$(HANDOFF_WORK)/top_compact_views.stamp: FORCE
	@test -f $(HANDOFF_COMPACT_TOP_DB) || { echo "handoff: $(HANDOFF_COMPACT_TOP_DB) is missing (make compact_top_routed writes it)"; exit 1; }
	@$(STAMP) $@ $(FLOW_COMMON) $(SDC_rxbf_top) flow/abstract_top.tcl flow/views_sdc_top.tcl \
		$(HANDOFF_COMPACT_TOP_DB) $(HANDOFF_COMPACT_GROUP)/rxbf_group.lef $(HANDOFF_COMPACT_GROUP_LIBS)

# One corner a session
$(HANDOFF_COMPACT_OUT)/rxbf_top_%.lib: $(HANDOFF_WORK)/top_compact_views.stamp
	@mkdir -p $(HANDOFF_WORK)/logs
	@echo "handoff: rxbf_top views of release 2.0, corner $*"
	$(call HANDOFF_COMPACT_ENV,rxbf_top,rxbf_top_compact) RXBF_CORNER=$* RXBF_VIEWS_ODB=$(HANDOFF_COMPACT_TOP_DB) RXBF_VIEWS_OUT=$(@D) \
		$(PNR_RUN) flow/abstract_top.tcl > $(HANDOFF_WORK)/logs/abstract_top_compact_$*.log 2>&1 \
		|| { tail -30 $(HANDOFF_WORK)/logs/abstract_top_compact_$*.log; exit 1; }

$(HANDOFF_COMPACT_OUT)/rxbf_top.lef: $(HANDOFF_COMPACT_OUT)/rxbf_top_slow.lib
	@test -f $@
$(HANDOFF_COMPACT_OUT)/rxbf_top_%.spef: $(HANDOFF_COMPACT_OUT)/rxbf_top_%.lib
	@test -f $@

$(HANDOFF_COMPACT_OUT)/rxbf_top_%.sdc: $(HANDOFF_WORK)/top_compact_views.stamp
	@mkdir -p $(HANDOFF_WORK)/logs
	@echo "handoff: rxbf_top constraints of release 2.0, mode $*"
	$(call HANDOFF_COMPACT_ENV,rxbf_top,rxbf_top_compact) RXBF_MODE=$* RXBF_VIEWS_ODB=$(HANDOFF_COMPACT_TOP_DB) RXBF_VIEWS_OUT=$(@D) \
		$(PNR_RUN) flow/views_sdc_top.tcl > $(HANDOFF_WORK)/logs/sdc_top_compact_$*.log 2>&1 \
		|| { tail -30 $(HANDOFF_WORK)/logs/sdc_top_compact_$*.log; exit 1; }

HANDOFF_FILES += $(HANDOFF_COMPACT_OUT)/rxbf_top.lef \
	$(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_COMPACT_OUT)/rxbf_top_$(c).lib $(HANDOFF_COMPACT_OUT)/rxbf_top_$(c).spef) \
	$(foreach m,$(HANDOFF_MODES),$(HANDOFF_COMPACT_OUT)/rxbf_top_$(m).sdc)

# ---------------------------------------------------------------------------
# Partition views of release 3.0
# ---------------------------------------------------------------------------
# The grade's levels keep the cell names too, in folders named for the grade.
$(foreach pair,$(HANDOFF_GROUP_COPIES),$(eval $(call handoff_copy,$(HANDOFF)/rxbf_group_1150/$(word 1,$(subst =, ,$(pair))),$(HANDOFF_GRADE_GROUP)/$(word 2,$(subst =, ,$(pair))),make grade_group_handoff)))

# ---------------------------------------------------------------------------
# Top views of release 3.0
# ---------------------------------------------------------------------------
$(eval $(call handoff_copy,$(HANDOFF_GRADE_OUT)/rxbf_top.gds,$(HANDOFF_GRADE_TOP)/final.gds,make grade_top_routed))
$(eval $(call handoff_copy,$(HANDOFF_GRADE_OUT)/rxbf_top.v,$(HANDOFF_GRADE_TOP)/final.v,make grade_top_routed))

$(HANDOFF_WORK)/top_grade_views.stamp: FORCE
	@test -f $(HANDOFF_GRADE_TOP_DB) || { echo "handoff: $(HANDOFF_GRADE_TOP_DB) is missing (make grade_top_routed writes it)"; exit 1; }
	@$(STAMP) $@ $(FLOW_COMMON) $(GRADE_SDC_rxbf_top) flow/abstract_top.tcl flow/views_sdc_top.tcl \
		$(HANDOFF_GRADE_TOP_DB) $(HANDOFF_GRADE_GROUP)/rxbf_group.lef $(HANDOFF_GRADE_GROUP_LIBS)

# One corner a session
$(HANDOFF_GRADE_OUT)/rxbf_top_%.lib: $(HANDOFF_WORK)/top_grade_views.stamp
	@mkdir -p $(HANDOFF_WORK)/logs
	@echo "handoff: rxbf_top views of release 3.0, corner $*"
	$(call HANDOFF_GRADE_ENV,rxbf_top,rxbf_top_1150) RXBF_CORNER=$* RXBF_VIEWS_ODB=$(HANDOFF_GRADE_TOP_DB) RXBF_VIEWS_OUT=$(@D) \
		$(PNR_RUN) flow/abstract_top.tcl > $(HANDOFF_WORK)/logs/abstract_top_1150_$*.log 2>&1 \
		|| { tail -30 $(HANDOFF_WORK)/logs/abstract_top_1150_$*.log; exit 1; }

$(HANDOFF_GRADE_OUT)/rxbf_top.lef: $(HANDOFF_GRADE_OUT)/rxbf_top_slow.lib
	@test -f $@
$(HANDOFF_GRADE_OUT)/rxbf_top_%.spef: $(HANDOFF_GRADE_OUT)/rxbf_top_%.lib
	@test -f $@

$(HANDOFF_GRADE_OUT)/rxbf_top_%.sdc: $(HANDOFF_WORK)/top_grade_views.stamp
	@mkdir -p $(HANDOFF_WORK)/logs
	@echo "handoff: rxbf_top constraints of release 3.0, mode $*"
	$(call HANDOFF_GRADE_ENV,rxbf_top,rxbf_top_1150) RXBF_MODE=$* RXBF_VIEWS_ODB=$(HANDOFF_GRADE_TOP_DB) RXBF_VIEWS_OUT=$(@D) \
		$(PNR_RUN) flow/views_sdc_top.tcl > $(HANDOFF_WORK)/logs/sdc_top_1150_$*.log 2>&1 \
		|| { tail -30 $(HANDOFF_WORK)/logs/sdc_top_1150_$*.log; exit 1; }

HANDOFF_FILES += $(HANDOFF_GRADE_OUT)/rxbf_top.lef \
	$(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_GRADE_OUT)/rxbf_top_$(c).lib $(HANDOFF_GRADE_OUT)/rxbf_top_$(c).spef) \
	$(foreach m,$(HANDOFF_MODES),$(HANDOFF_GRADE_OUT)/rxbf_top_$(m).sdc)

# ---------------------------------------------------------------------------
# Partition views of release 3.1
# ---------------------------------------------------------------------------
# The spare levels keep the cell names as well, in folders of their own.
$(foreach pair,$(HANDOFF_GROUP_COPIES),$(eval $(call handoff_copy,$(HANDOFF)/rxbf_group_spare/$(word 1,$(subst =, ,$(pair))),$(HANDOFF_SPARE_GROUP)/$(word 2,$(subst =, ,$(pair))),make spare_group_handoff)))

# ---------------------------------------------------------------------------
# Top views of release 3.1
# ---------------------------------------------------------------------------
$(eval $(call handoff_copy,$(HANDOFF_SPARE_OUT)/rxbf_top.gds,$(HANDOFF_SPARE_TOP)/final.gds,make spare_top_routed))
$(eval $(call handoff_copy,$(HANDOFF_SPARE_OUT)/rxbf_top.v,$(HANDOFF_SPARE_TOP)/final.v,make spare_top_routed))

$(HANDOFF_WORK)/top_spare_views.stamp: FORCE
	@test -f $(HANDOFF_SPARE_TOP_DB) || { echo "handoff: $(HANDOFF_SPARE_TOP_DB) is missing (make spare_top_routed writes it)"; exit 1; }
	@$(STAMP) $@ $(FLOW_COMMON) $(GRADE_SDC_rxbf_top) flow/abstract_top.tcl flow/views_sdc_top.tcl \
		$(HANDOFF_SPARE_TOP_DB) $(HANDOFF_SPARE_GROUP)/rxbf_group.lef $(HANDOFF_SPARE_GROUP_LIBS)

# One corner a session
$(HANDOFF_SPARE_OUT)/rxbf_top_%.lib: $(HANDOFF_WORK)/top_spare_views.stamp
	@mkdir -p $(HANDOFF_WORK)/logs
	@echo "handoff: rxbf_top views of release 3.1, corner $*"
	$(call HANDOFF_SPARE_ENV,rxbf_top,rxbf_top_spare) RXBF_CORNER=$* RXBF_VIEWS_ODB=$(HANDOFF_SPARE_TOP_DB) RXBF_VIEWS_OUT=$(@D) \
		$(PNR_RUN) flow/abstract_top.tcl > $(HANDOFF_WORK)/logs/abstract_top_spare_$*.log 2>&1 \
		|| { tail -30 $(HANDOFF_WORK)/logs/abstract_top_spare_$*.log; exit 1; }

$(HANDOFF_SPARE_OUT)/rxbf_top.lef: $(HANDOFF_SPARE_OUT)/rxbf_top_slow.lib
	@test -f $@
$(HANDOFF_SPARE_OUT)/rxbf_top_%.spef: $(HANDOFF_SPARE_OUT)/rxbf_top_%.lib
	@test -f $@

$(HANDOFF_SPARE_OUT)/rxbf_top_%.sdc: $(HANDOFF_WORK)/top_spare_views.stamp
	@mkdir -p $(HANDOFF_WORK)/logs
	@echo "handoff: rxbf_top constraints of release 3.1, mode $*"
	$(call HANDOFF_SPARE_ENV,rxbf_top,rxbf_top_spare) RXBF_MODE=$* RXBF_VIEWS_ODB=$(HANDOFF_SPARE_TOP_DB) RXBF_VIEWS_OUT=$(@D) \
		$(PNR_RUN) flow/views_sdc_top.tcl > $(HANDOFF_WORK)/logs/sdc_top_spare_$*.log 2>&1 \
		|| { tail -30 $(HANDOFF_WORK)/logs/sdc_top_spare_$*.log; exit 1; }

HANDOFF_FILES += $(HANDOFF_SPARE_OUT)/rxbf_top.lef \
	$(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_SPARE_OUT)/rxbf_top_$(c).lib $(HANDOFF_SPARE_OUT)/rxbf_top_$(c).spef) \
	$(foreach m,$(HANDOFF_MODES),$(HANDOFF_SPARE_OUT)/rxbf_top_$(m).sdc)

# ---------------------------------------------------------------------------
# Spare maps of release 3.1
# ---------------------------------------------------------------------------
$(eval $(call handoff_copy,$(HANDOFF)/rxbf_group_spare/spare_map.tsv,$(HANDOFF_SPARE_GROUP)/spare_map.tsv,make spare_maps))
$(eval $(call handoff_copy,$(HANDOFF_SPARE_OUT)/spare_map.tsv,$(HANDOFF_SPARE_TOP)/spare_map.tsv,make spare_maps))

# ---------------------------------------------------------------------------
# Top views of release 3.2
# ---------------------------------------------------------------------------
# The ECO's top keeps the cell name rxbf_top, in a folder of its own. Its
# partitions are release 3.1's, whose views are in rxbf_group_spare/. Its
# unused spares are those of release 3.1's map but the two that ECO 2 takes,
# so it has no map of its own.
$(eval $(call handoff_copy,$(HANDOFF_ECO2_OUT)/rxbf_top.gds,$(HANDOFF_ECO2)/final.gds,make eco2_routed))
$(eval $(call handoff_copy,$(HANDOFF_ECO2_OUT)/rxbf_top.v,$(HANDOFF_ECO2)/final.v,make eco2_routed))

$(HANDOFF_WORK)/top_eco2_views.stamp: FORCE
	@test -f $(HANDOFF_ECO2_DB) || { echo "handoff: $(HANDOFF_ECO2_DB) is missing (make eco2_routed writes it)"; exit 1; }
	@$(STAMP) $@ $(FLOW_COMMON) $(GRADE_SDC_rxbf_top) flow/abstract_top.tcl flow/views_sdc_top.tcl \
		$(HANDOFF_ECO2_DB) $(HANDOFF_SPARE_GROUP)/rxbf_group.lef $(HANDOFF_SPARE_GROUP_LIBS)

# One corner a session
$(HANDOFF_ECO2_OUT)/rxbf_top_%.lib: $(HANDOFF_WORK)/top_eco2_views.stamp
	@mkdir -p $(HANDOFF_WORK)/logs
	@echo "handoff: rxbf_top views of release 3.2, corner $*"
	$(call HANDOFF_SPARE_ENV,rxbf_top,rxbf_top_eco2) RXBF_CORNER=$* RXBF_VIEWS_ODB=$(HANDOFF_ECO2_DB) RXBF_VIEWS_OUT=$(@D) \
		$(PNR_RUN) flow/abstract_top.tcl > $(HANDOFF_WORK)/logs/abstract_top_eco2_$*.log 2>&1 \
		|| { tail -30 $(HANDOFF_WORK)/logs/abstract_top_eco2_$*.log; exit 1; }

$(HANDOFF_ECO2_OUT)/rxbf_top.lef: $(HANDOFF_ECO2_OUT)/rxbf_top_slow.lib
	@test -f $@
$(HANDOFF_ECO2_OUT)/rxbf_top_%.spef: $(HANDOFF_ECO2_OUT)/rxbf_top_%.lib
	@test -f $@

$(HANDOFF_ECO2_OUT)/rxbf_top_%.sdc: $(HANDOFF_WORK)/top_eco2_views.stamp
	@mkdir -p $(HANDOFF_WORK)/logs
	@echo "handoff: rxbf_top constraints of release 3.2, mode $*"
	$(call HANDOFF_SPARE_ENV,rxbf_top,rxbf_top_eco2) RXBF_MODE=$* RXBF_VIEWS_ODB=$(HANDOFF_ECO2_DB) RXBF_VIEWS_OUT=$(@D) \
		$(PNR_RUN) flow/views_sdc_top.tcl > $(HANDOFF_WORK)/logs/sdc_top_eco2_$*.log 2>&1 \
		|| { tail -30 $(HANDOFF_WORK)/logs/sdc_top_eco2_$*.log; exit 1; }

HANDOFF_FILES += $(HANDOFF_ECO2_OUT)/rxbf_top.lef \
	$(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_ECO2_OUT)/rxbf_top_$(c).lib $(HANDOFF_ECO2_OUT)/rxbf_top_$(c).spef) \
	$(foreach m,$(HANDOFF_MODES),$(HANDOFF_ECO2_OUT)/rxbf_top_$(m).sdc)

# ---------------------------------------------------------------------------
# Timing reports
# ---------------------------------------------------------------------------
$(HANDOFF_WORK)/timing.stamp: FORCE
	@test -f $(HANDOFF_GROUP_DB) || { echo "handoff: $(HANDOFF_GROUP_DB) is missing (make group_routed writes it)"; exit 1; }
	@test -f $(HANDOFF_TOP_DB) || { echo "handoff: $(HANDOFF_TOP_DB) is missing (make top_routed writes it)"; exit 1; }
	@$(STAMP) $@ $(FLOW_COMMON) $(SDC_rxbf_group) $(SDC_rxbf_top) scripts/level_timing.tcl \
		$(HANDOFF_GROUP_DB) $(HANDOFF_TOP_DB) $(HANDOFF_GROUP)/rxbf_group.lef $(HANDOFF_GROUP_LIBS)

# $(1) level, $(2) its final database, $(3) mode, $(4) corner, $(5) name of the
# views, $(6) stamp of the sources, $(7) the variable of the environment
define handoff_timing
$(HANDOFF)/timing/$(5)_$(3)_$(4).txt: $(6)
	@mkdir -p $$(@D) $(HANDOFF_WORK)/logs
	$(call $(7),$(1),$(5)) RXBF_MODE=$(3) RXBF_CORNER=$(4) RXBF_TIMING_ODB=$(2) RXBF_OUT=$$@ \
		$(PNR_RUN) scripts/level_timing.tcl > $(HANDOFF_WORK)/logs/timing_$(5)_$(3)_$(4).log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK)/logs/timing_$(5)_$(3)_$(4).log; exit 1; }

HANDOFF_FILES += $(HANDOFF)/timing/$(5)_$(3)_$(4).txt
endef
$(foreach m,$(HANDOFF_MODES),$(foreach c,$(HANDOFF_CORNERS),\
	$(eval $(call handoff_timing,rxbf_group,$(HANDOFF_GROUP_DB),$(m),$(c),rxbf_group,$(HANDOFF_WORK)/timing.stamp,HANDOFF_ENV))\
	$(eval $(call handoff_timing,rxbf_top,$(HANDOFF_TOP_DB),$(m),$(c),rxbf_top,$(HANDOFF_WORK)/timing.stamp,HANDOFF_ENV))\
	$(eval $(call handoff_timing,rxbf_group,$(HANDOFF_COMPACT_GROUP_DB),$(m),$(c),rxbf_group_compact,$(HANDOFF_WORK)/timing_compact.stamp,HANDOFF_COMPACT_ENV))\
	$(eval $(call handoff_timing,rxbf_top,$(HANDOFF_COMPACT_TOP_DB),$(m),$(c),rxbf_top_compact,$(HANDOFF_WORK)/timing_compact.stamp,HANDOFF_COMPACT_ENV))\
	$(eval $(call handoff_timing,rxbf_group,$(HANDOFF_GRADE_GROUP_DB),$(m),$(c),rxbf_group_1150,$(HANDOFF_WORK)/timing_grade.stamp,HANDOFF_GRADE_ENV))\
	$(eval $(call handoff_timing,rxbf_top,$(HANDOFF_GRADE_TOP_DB),$(m),$(c),rxbf_top_1150,$(HANDOFF_WORK)/timing_grade.stamp,HANDOFF_GRADE_ENV))\
	$(eval $(call handoff_timing,rxbf_group,$(HANDOFF_SPARE_GROUP_DB),$(m),$(c),rxbf_group_spare,$(HANDOFF_WORK)/timing_spare.stamp,HANDOFF_SPARE_ENV))\
	$(eval $(call handoff_timing,rxbf_top,$(HANDOFF_SPARE_TOP_DB),$(m),$(c),rxbf_top_spare,$(HANDOFF_WORK)/timing_spare.stamp,HANDOFF_SPARE_ENV))\
	$(eval $(call handoff_timing,rxbf_top,$(HANDOFF_ECO2_DB),$(m),$(c),rxbf_top_eco2,$(HANDOFF_WORK)/timing_eco2.stamp,HANDOFF_SPARE_ENV))))

$(HANDOFF_WORK)/timing_compact.stamp: FORCE
	@test -f $(HANDOFF_COMPACT_GROUP_DB) || { echo "handoff: $(HANDOFF_COMPACT_GROUP_DB) is missing (make compact_group_routed writes it)"; exit 1; }
	@test -f $(HANDOFF_COMPACT_TOP_DB) || { echo "handoff: $(HANDOFF_COMPACT_TOP_DB) is missing (make compact_top_routed writes it)"; exit 1; }
	@$(STAMP) $@ $(FLOW_COMMON) $(SDC_rxbf_group) $(SDC_rxbf_top) scripts/level_timing.tcl \
		$(HANDOFF_COMPACT_GROUP_DB) $(HANDOFF_COMPACT_TOP_DB) $(HANDOFF_COMPACT_GROUP)/rxbf_group.lef $(HANDOFF_COMPACT_GROUP_LIBS)

$(HANDOFF_WORK)/timing_grade.stamp: FORCE
	@test -f $(HANDOFF_GRADE_GROUP_DB) || { echo "handoff: $(HANDOFF_GRADE_GROUP_DB) is missing (make grade_group_routed writes it)"; exit 1; }
	@test -f $(HANDOFF_GRADE_TOP_DB) || { echo "handoff: $(HANDOFF_GRADE_TOP_DB) is missing (make grade_top_routed writes it)"; exit 1; }
	@$(STAMP) $@ $(FLOW_COMMON) $(GRADE_SDC_rxbf_group) $(GRADE_SDC_rxbf_top) scripts/level_timing.tcl \
		$(HANDOFF_GRADE_GROUP_DB) $(HANDOFF_GRADE_TOP_DB) $(HANDOFF_GRADE_GROUP)/rxbf_group.lef $(HANDOFF_GRADE_GROUP_LIBS)

$(HANDOFF_WORK)/timing_spare.stamp: FORCE
	@test -f $(HANDOFF_SPARE_GROUP_DB) || { echo "handoff: $(HANDOFF_SPARE_GROUP_DB) is missing (make spare_group_routed writes it)"; exit 1; }
	@test -f $(HANDOFF_SPARE_TOP_DB) || { echo "handoff: $(HANDOFF_SPARE_TOP_DB) is missing (make spare_top_routed writes it)"; exit 1; }
	@$(STAMP) $@ $(FLOW_COMMON) $(GRADE_SDC_rxbf_group) $(GRADE_SDC_rxbf_top) scripts/level_timing.tcl \
		$(HANDOFF_SPARE_GROUP_DB) $(HANDOFF_SPARE_TOP_DB) $(HANDOFF_SPARE_GROUP)/rxbf_group.lef $(HANDOFF_SPARE_GROUP_LIBS)

$(HANDOFF_WORK)/timing_eco2.stamp: FORCE
	@test -f $(HANDOFF_ECO2_DB) || { echo "handoff: $(HANDOFF_ECO2_DB) is missing (make eco2_routed writes it)"; exit 1; }
	@$(STAMP) $@ $(FLOW_COMMON) $(GRADE_SDC_rxbf_top) scripts/level_timing.tcl \
		$(HANDOFF_ECO2_DB) $(HANDOFF_SPARE_GROUP)/rxbf_group.lef $(HANDOFF_SPARE_GROUP_LIBS)

# The flat script stops with an error after writing its report where setup
# at SS or hold fails. That is a result for the hand-off, so only a run that
# wrote no report or stopped for another reason fails here.
# $(1) name of the reports, $(2) the top's build folder, $(3) its work folder,
# $(4) the target that writes its netlist and SPEF, $(5) the partition's build
# folder, $(6) the variable of the environment, $(7) the variable of the
# top's constraints where it is not SDC_rxbf_top
# The constraints are named, not expanded, at the call. grade.mk is included
# after this file, so its lists are only set when the recipe runs.
define handoff_flat
$(HANDOFF_WORK)/$(1).stamp: FORCE
	@test -f $(2)/final.v -a -f $(2)/final.spef || { echo "handoff: $(2)/final.v or final.spef is missing ($(4) writes them)"; exit 1; }
	@$$(STAMP) $$@ $(FLOW_COMMON) $$($(or $(7),SDC_rxbf_top)) scripts/flat_timing.tcl flow/skew_util.tcl flow/skew_flat.tcl \
		$(2)/final.v $(2)/final.spef $(5)/rxbf_group_final.v \
		$(foreach c,slow fast,$(5)/rxbf_group_$(c).spef) $(5)/rxbf_group.lef $(foreach c,$(HANDOFF_CORNERS),$(5)/rxbf_group_$(c).lib)

$(HANDOFF)/timing/$(1)_func_%.txt: $(HANDOFF_WORK)/$(1).stamp
	@mkdir -p $$(@D) $(HANDOFF_WORK)/logs
	@rm -f $$@
	$(call $(6),rxbf_top,$(3)) RXBF_CORNER=$$* RXBF_OUT=$$@ \
		RXBF_TOP_NETLIST=$(2)/final.v RXBF_TOP_SPEF=$(2)/final.spef \
		RXBF_GROUP_NETLIST=$(5)/rxbf_group_final.v RXBF_GROUP_SPEF=$(5)/rxbf_group_$$*.spef \
		$(PNR_RUN) scripts/flat_timing.tcl > $(HANDOFF_WORK)/logs/$(1)_func_$$*.log 2>&1 \
		|| grep -q "flat_timing.tcl: the whole design fails at" $(HANDOFF_WORK)/logs/$(1)_func_$$*.log \
		|| { tail -20 $(HANDOFF_WORK)/logs/$(1)_func_$$*.log; exit 1; }
	@test -s $$@

HANDOFF_FILES += $(foreach c,slow fast,$(HANDOFF)/timing/$(1)_func_$(c).txt)
endef
$(eval $(call handoff_flat,flat,$(HANDOFF_TOP),rxbf_top,make top_routed,$(HANDOFF_GROUP),HANDOFF_ENV))
$(eval $(call handoff_flat,flat_compact,$(HANDOFF_COMPACT_TOP),rxbf_top_compact,make compact_top_routed,$(HANDOFF_COMPACT_GROUP),HANDOFF_COMPACT_ENV))
$(eval $(call handoff_flat,flat_grade,$(HANDOFF_GRADE_TOP),rxbf_top_1150,make grade_top_routed,$(HANDOFF_GRADE_GROUP),HANDOFF_GRADE_ENV,GRADE_SDC_rxbf_top))
$(eval $(call handoff_flat,flat_spare,$(HANDOFF_SPARE_TOP),rxbf_top_spare,make spare_top_routed,$(HANDOFF_SPARE_GROUP),HANDOFF_SPARE_ENV,GRADE_SDC_rxbf_top))
$(eval $(call handoff_flat,flat_eco2,$(HANDOFF_ECO2),rxbf_top_eco2,make eco2_routed,$(HANDOFF_SPARE_GROUP),HANDOFF_SPARE_ENV,GRADE_SDC_rxbf_top))

# ---------------------------------------------------------------------------
# IR maps by rail and workload
# ---------------------------------------------------------------------------
# $(1) level, $(2) workload, $(3) sign-off run, $(4) limit in %, $(5) bin in um,
# $(6) net, $(7) the variable that names the run
define handoff_ir
$(HANDOFF_WORK)/ir_$(1)_$(2)_$(6).stamp: FORCE
	@test -d $(3) || { echo "handoff: no sign-off run $(3) for the $(2) IR map of $(1) (set $(7))"; exit 1; }
	@test -f $(3)/ir/$(6).voltage.csv || { echo "handoff: $(3)/ir/$(6).voltage.csv is missing (a run of power and ir writes it)"; exit 1; }
	@$(STAMP) $$@ $(3)/ir/$(6).voltage.csv $(3)/report.json scripts/ir_map.py

$(HANDOFF)/ir/$(1)_$(2)_$(6).png: $(HANDOFF_WORK)/ir_$(1)_$(2)_$(6).stamp
	@mkdir -p $$(@D)
	$(PYTHON) scripts/ir_map.py $(3)/ir $(6) 0.70 $(4) $(HANDOFF)/ir/$(1)_$(2)_$(6) $(5) > /dev/null
$(HANDOFF)/ir/$(1)_$(2)_$(6).txt: $(HANDOFF)/ir/$(1)_$(2)_$(6).png
	@test -f $$@

HANDOFF_FILES += $(HANDOFF)/ir/$(1)_$(2)_$(6).png $(HANDOFF)/ir/$(1)_$(2)_$(6).txt
endef
$(foreach n,VDD VSS,\
	$(eval $(call handoff_ir,rxbf_group,virus,$(HANDOFF_IR_GROUP),0.5,0.5,$(n),HANDOFF_IR_GROUP))\
	$(eval $(call handoff_ir,rxbf_group,virus_swing,$(HANDOFF_IR_GROUP_SWING),0.5,0.5,$(n),HANDOFF_IR_GROUP_SWING))\
	$(eval $(call handoff_ir,rxbf_top,virus,$(HANDOFF_IR_TOP),1.9,2.0,$(n),HANDOFF_IR_TOP))\
	$(eval $(call handoff_ir,rxbf_top,virus_swing,$(HANDOFF_IR_TOP_SWING),1.9,2.0,$(n),HANDOFF_IR_TOP_SWING))\
	$(eval $(call handoff_ir,rxbf_group_compact,virus,$(HANDOFF_IR_COMPACT_GROUP),0.5,0.5,$(n),HANDOFF_IR_COMPACT_GROUP))\
	$(eval $(call handoff_ir,rxbf_group_compact,virus_swing,$(HANDOFF_IR_COMPACT_GROUP_SWING),0.5,0.5,$(n),HANDOFF_IR_COMPACT_GROUP_SWING))\
	$(eval $(call handoff_ir,rxbf_top_compact,virus,$(HANDOFF_IR_COMPACT_TOP),1.9,2.0,$(n),HANDOFF_IR_COMPACT_TOP))\
	$(eval $(call handoff_ir,rxbf_top_compact,virus_swing,$(HANDOFF_IR_COMPACT_TOP_SWING),1.9,2.0,$(n),HANDOFF_IR_COMPACT_TOP_SWING))\
	$(eval $(call handoff_ir,rxbf_group_1150,virus,$(HANDOFF_IR_GRADE_GROUP),0.5,0.5,$(n),HANDOFF_IR_GRADE_GROUP))\
	$(eval $(call handoff_ir,rxbf_group_1150,virus_swing,$(HANDOFF_IR_GRADE_GROUP_SWING),0.5,0.5,$(n),HANDOFF_IR_GRADE_GROUP_SWING))\
	$(eval $(call handoff_ir,rxbf_top_1150,virus,$(HANDOFF_IR_GRADE_TOP),1.9,2.0,$(n),HANDOFF_IR_GRADE_TOP))\
	$(eval $(call handoff_ir,rxbf_top_1150,virus_swing,$(HANDOFF_IR_GRADE_TOP_SWING),1.9,2.0,$(n),HANDOFF_IR_GRADE_TOP_SWING))\
	$(eval $(call handoff_ir,rxbf_group_spare,virus,$(HANDOFF_IR_SPARE_GROUP),0.5,0.5,$(n),HANDOFF_IR_SPARE_GROUP))\
	$(eval $(call handoff_ir,rxbf_group_spare,virus_swing,$(HANDOFF_IR_SPARE_GROUP_SWING),0.5,0.5,$(n),HANDOFF_IR_SPARE_GROUP_SWING))\
	$(eval $(call handoff_ir,rxbf_top_spare,virus,$(HANDOFF_IR_SPARE_TOP),1.9,2.0,$(n),HANDOFF_IR_SPARE_TOP))\
	$(eval $(call handoff_ir,rxbf_top_spare,virus_swing,$(HANDOFF_IR_SPARE_TOP_SWING),1.9,2.0,$(n),HANDOFF_IR_SPARE_TOP_SWING))\
	$(eval $(call handoff_ir,rxbf_top_eco2,virus,$(HANDOFF_IR_TOP_ECO2),1.9,2.0,$(n),HANDOFF_IR_TOP_ECO2))\
	$(eval $(call handoff_ir,rxbf_top_eco2,virus_swing,$(HANDOFF_IR_TOP_ECO2_SWING),1.9,2.0,$(n),HANDOFF_IR_TOP_ECO2_SWING)))

# ---------------------------------------------------------------------------
# Manifest
# ---------------------------------------------------------------------------
$(HANDOFF)/README.txt: $(HANDOFF_FILES) scripts/handoff_manifest.py FORCE
	$(PYTHON) scripts/handoff_manifest.py --handoff $(HANDOFF) --group $(HANDOFF_GROUP) --top $(HANDOFF_TOP) \
		--ir rxbf_group:virus:$(HANDOFF_IR_GROUP) --ir rxbf_group:virus_swing:$(HANDOFF_IR_GROUP_SWING) \
		--ir rxbf_top:virus:$(HANDOFF_IR_TOP) --ir rxbf_top:virus_swing:$(HANDOFF_IR_TOP_SWING) \
		--compact-group $(HANDOFF_COMPACT_GROUP) --compact-top $(HANDOFF_COMPACT_TOP) \
		--ir rxbf_group_compact:virus:$(HANDOFF_IR_COMPACT_GROUP) --ir rxbf_group_compact:virus_swing:$(HANDOFF_IR_COMPACT_GROUP_SWING) \
		--ir rxbf_top_compact:virus:$(HANDOFF_IR_COMPACT_TOP) --ir rxbf_top_compact:virus_swing:$(HANDOFF_IR_COMPACT_TOP_SWING) \
		--grade-group $(HANDOFF_GRADE_GROUP) --grade-top $(HANDOFF_GRADE_TOP) \
		--ir rxbf_group_1150:virus:$(HANDOFF_IR_GRADE_GROUP) --ir rxbf_group_1150:virus_swing:$(HANDOFF_IR_GRADE_GROUP_SWING) \
		--ir rxbf_top_1150:virus:$(HANDOFF_IR_GRADE_TOP) --ir rxbf_top_1150:virus_swing:$(HANDOFF_IR_GRADE_TOP_SWING) \
		--spare-group $(HANDOFF_SPARE_GROUP) --spare-top $(HANDOFF_SPARE_TOP) \
		--ir rxbf_group_spare:virus:$(HANDOFF_IR_SPARE_GROUP) --ir rxbf_group_spare:virus_swing:$(HANDOFF_IR_SPARE_GROUP_SWING) \
		--ir rxbf_top_spare:virus:$(HANDOFF_IR_SPARE_TOP) --ir rxbf_top_spare:virus_swing:$(HANDOFF_IR_SPARE_TOP_SWING) \
		--eco2 $(HANDOFF_ECO2) \
		--ir rxbf_top_eco2:virus:$(HANDOFF_IR_TOP_ECO2) --ir rxbf_top_eco2:virus_swing:$(HANDOFF_IR_TOP_ECO2_SWING)

.PHONY: handoff
handoff: $(HANDOFF)/README.txt
