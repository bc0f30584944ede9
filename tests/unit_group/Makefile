# ============================================================================
# Makefile: unit tests of the rxbf_group partition
# ============================================================================

ROOT    := $(abspath ../..)
include $(ROOT)/tools/tools.mk
BUILD   := $(ROOT)/build/unit_group
PYTHON  ?= python3
export PYTHONDONTWRITEBYTECODE := 1

# Cases
SEED    ?= 1
CASES   := random impulse extremes rate0 reset
ILLEGAL := illegal_bound illegal_early_run illegal_table_write

# Sources
RTL     := $(wildcard $(ROOT)/rtl/group/*.v)
MODELS  := $(ROOT)/models/fakeram_256x64.v $(ROOT)/models/fakeram7_64x256.v
BENCH   := $(ROOT)/tests/unit_group/tb_group.sv
GEN     := $(ROOT)/tests/unit_group/gen_group_vectors.py
GEN_DEP := $(GEN) $(ROOT)/model/rxbf_model.py $(ROOT)/rtl/rxbf_defs.vh

VL_FLAGS := --binary --timing --assert -j 4 -Wno-fatal -Wno-WIDTH -Wno-UNUSED \
            --top-module tb_group

.PHONY: all verilator four_state asserts clean
.SECONDARY:
.SECONDEXPANSION:

# Variant folder of a stem
variant = $(word 1,$(subst /, ,$(1)))

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------
all: verilator

verilator: $(foreach c,$(CASES),$(BUILD)/nb_def/$(c).vl.pass)
	@echo "unit_group: all Verilator cases passed"

four_state: $(foreach c,$(CASES),$(BUILD)/nb_def/$(c).four_state.pass)
	@echo "unit_group: all four-state cases passed"

asserts: $(foreach c,$(ILLEGAL),$(BUILD)/nb_def/$(c).assert.pass)
	@echo "unit_group: every listed assertion fired"

nb%: $(foreach c,random impulse extremes,$(BUILD)/nb%/$(c).vl.pass)
	@echo "unit_group: NUM_BEAMS $* cases passed"

# ---------------------------------------------------------------------------
# Headers
# ---------------------------------------------------------------------------
# nb_def reads rtl/rxbf_defs.vh, and nbN a copy with NUM_BEAMS = N.
$(BUILD)/nb_def/inc/.stamp:
	mkdir -p $(dir $@)
	touch $@

$(BUILD)/nb%/inc/.stamp: $(ROOT)/rtl/rxbf_defs.vh
	mkdir -p $(dir $@)
	sed 's/^`define RXBF_NUM_BEAMS .*/`define RXBF_NUM_BEAMS        $*/' $< > $(dir $@)rxbf_defs.vh
	grep -q '^`define RXBF_NUM_BEAMS        $*$$' $(dir $@)rxbf_defs.vh
	touch $@

# NUM_BEAMS of a variant folder
nb_of = $(patsubst nb%,%,$(filter-out nb_def,$(1)))

# ---------------------------------------------------------------------------
# Vectors
# ---------------------------------------------------------------------------
$(BUILD)/%/stim.hex: $(GEN_DEP)
	$(PYTHON) $(GEN) $(notdir $*) --out $(dir $@) --seed $(SEED) \
	    $(if $(call nb_of,$(call variant,$*)),--nb $(call nb_of,$(call variant,$*)))

# ---------------------------------------------------------------------------
# Verilator
# ---------------------------------------------------------------------------
$(BUILD)/%/vl/tb_group: $(BUILD)/%/inc/.stamp $(RTL) $(MODELS) $(BENCH)
	verilator $(VL_FLAGS) -I$(BUILD)/$*/inc -I$(ROOT)/rtl -I$(ROOT)/models \
	    --Mdir $(BUILD)/$*/vl -o tb_group $(BENCH) $(RTL) $(MODELS) \
	    > $(BUILD)/$*/vl.build.log 2>&1 || (tail -20 $(BUILD)/$*/vl.build.log; exit 1)

$(BUILD)/%.vl.pass: $(BUILD)/%/stim.hex $(BUILD)/$$(call variant,$$*)/vl/tb_group
	rm -f $@
	$(BUILD)/$(call variant,$*)/vl/tb_group +dir=$(BUILD)/$* +case=$(notdir $*) \
	    > $(BUILD)/$*.vl.log 2>&1 || true
	@grep -E "UNIT_GROUP|ERROR|Error" $(BUILD)/$*.vl.log | head -5
	@grep -q "UNIT_GROUP PASS" $(BUILD)/$*.vl.log
	touch $@

# ---------------------------------------------------------------------------
# Four-state simulation
# ---------------------------------------------------------------------------
$(BUILD)/%.four_state.pass: $(BUILD)/%/stim.hex $(BUILD)/nb_def/inc/.stamp $(RTL) $(MODELS) $(BENCH)
	rm -f $@
	cd $(ROOT) && THREADS=4 $(SIM_FOUR_STATE) tb_group $(SEED) \
	    +incdir+$(BUILD)/$(call variant,$*)/inc +incdir+$(ROOT)/rtl +incdir+$(ROOT)/models \
	    $(BENCH) $(RTL) $(MODELS) \
	    +dir=$(BUILD)/$* +case=$(notdir $*) > $(BUILD)/$*.four_state.log 2>&1 || true
	@grep -E "UNIT_GROUP|ERROR|FATAL" $(BUILD)/$*.four_state.log | head -5
	@grep -q "UNIT_GROUP PASS" $(BUILD)/$*.four_state.log
	touch $@

# ---------------------------------------------------------------------------
# Assertions
# ---------------------------------------------------------------------------
# Each illegal schedule must fire every assertion listed for it, with the
# patterns separated by semicolons. The run goes on after a failed assertion,
# so that the first one to fire does not hide the others, and the verdict of
# the bench is not read.
ASSERT_illegal_bound        := reads block .* outside the history;chan_delay: delay .* outside the history
ASSERT_illegal_early_run    := run frame before the preload is complete;chan_delay: channel .* shifts during its preload
ASSERT_illegal_table_write  := focus_tbl: table write during a line's table read

$(BUILD)/nb_def/%.assert.pass: $(BUILD)/nb_def/%/stim.hex $(BUILD)/nb_def/vl/tb_group
	rm -f $@
	$(BUILD)/nb_def/vl/tb_group +dir=$(BUILD)/nb_def/$* +case=$* +verilator+error+limit+100000 \
	    > $(BUILD)/nb_def/$*.assert.log 2>&1 || true
	@printf '%s\n' "$(ASSERT_$*)" | tr ';' '\n' | while read -r p; do \
	    n=$$(grep -c -E "$$p" $(BUILD)/nb_def/$*.assert.log); \
	    echo "$*: $$n failures of: $$p"; \
	    [ "$$n" -gt 0 ] || exit 1; \
	done
	touch $@

clean:
	rm -rf $(BUILD)
