# ============================================================================
# flat.mk    Flat timing of the top with its partitions
# ============================================================================

STA           ?= sta
FLAT_DIR       = $(BUILD)/flat
FLAT_JOBS     ?= 2
FLAT_RUNS     := func_SS func_FF shift_SS shift_FF
FLAT_REPORTS   = $(FLAT_RUNS:%=$(FLAT_DIR)/%.rpt)
FLAT_INPUTS    = tools/flat_timing.tcl flow/platform.tcl flow/yosys/nbic_top.tcl \
                 constraints/nbic_top.flat.sdc constraints/nbic_top.crossings.sdc \
                 $(BUILD)/nbic_top/nbic_top.v $(BUILD)/nbic_top/nbic_top.spef \
                 $(BUILD)/nbic_port/nbic_port.v $(BUILD)/nbic_port/nbic_port.spef

# Settings files sourced after the script's own, for other inputs or limits
FLAT_SETTINGS ?=

.PHONY: flat-timing flat-timing-bad

# One session a mode and corner. The report is moved into place only when
# the session ends well, so that a failed one is run again.
define flat_session
	@mkdir -p $(FLAT_DIR)
	@echo "== flat timing $(1) $(2)"
	@MODE=$(1) CORNER=$(2) BUILD_DIR=$(BUILD) REPORT=$@.new SETTINGS="$(FLAT_SETTINGS)" \
	$(STA) -no_init -no_splash -exit tools/flat_timing.tcl > $(FLAT_DIR)/$(1)_$(2).log 2>&1 \
	    || { tail -5 $(FLAT_DIR)/$(1)_$(2).log; exit 1; }
	@mv $@.new $@
endef

$(filter $(FLAT_DIR)/func_%,$(FLAT_REPORTS)): $(FLAT_DIR)/func_%.rpt: constraints/nbic_top.func.sdc $(FLAT_INPUTS)
	$(call flat_session,func,$*)

$(filter $(FLAT_DIR)/shift_%,$(FLAT_REPORTS)): $(FLAT_DIR)/shift_%.rpt: constraints/nbic_top.shift.sdc $(FLAT_INPUTS)
	$(call flat_session,shift,$*)

flat-timing:
	@$(MAKE) --no-print-directory -j $(FLAT_JOBS) $(FLAT_REPORTS)
	@SUMMARY=$(FLAT_DIR)/summary.rpt REPORTS="$(FLAT_REPORTS)" \
	    $(STA) -no_init -no_splash -exit tools/flat_timing.tcl

# The session must stop at the annotation check when one partition copy is
# read without its SPEF.
FLAT_BAD = $(FLAT_DIR)/bad

flat-timing-bad:
	@mkdir -p $(FLAT_BAD)
	@if MODE=func CORNER=SS BUILD_DIR=$(BUILD) REPORT=$(FLAT_BAD)/func_SS.rpt \
	    SETTINGS="$(FLAT_SETTINGS) tests/cases/flat_timing/partition_spef_dropped.tcl" \
	    $(STA) -no_init -no_splash -exit tools/flat_timing.tcl > $(FLAT_BAD)/func_SS.log 2>&1; then \
	    echo "flat timing passed a bad input"; exit 1; \
	elif ! grep -q "loaded nets without parasitics" $(FLAT_BAD)/func_SS.log; then \
	    echo "flat timing failed on something other than the bad input:"; \
	    tail -5 $(FLAT_BAD)/func_SS.log; exit 1; \
	else \
	    echo "flat timing: bad input rejected"; \
	    grep "loaded nets without parasitics" $(FLAT_BAD)/func_SS.log; \
	fi
