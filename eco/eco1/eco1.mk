# ============================================================================
# eco1.mk: patched copy of the sources with ECO 1
# ============================================================================
# Included by the Makefile. The patches of eco/eco1 are applied to a copy of
# the sources under $(ECO1)/src; the frozen design's files stay as they are.
# The grade's copy (grade.mk), and with it releases 3.0 to 3.2, start from
# it. ECO 1's own synthesis, layout stages and checks on the top of release
# 1.0 (eco/eco1/eco1_top.tcl, eco1_final.tcl) are not built from here.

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
