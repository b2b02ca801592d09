# ============================================================================
# reset.mk    Four-state reset simulation of the RTL
# ============================================================================

.PHONY: reset-x reset-x-bad nbic_port-reset-x nbic_top-reset-x

RESET_X = LEVEL=$(1) WORK_DIR=$(BUILD)/$(1)/reset_x$(2) tclsh tools/reset_x.tcl

reset-x: nbic_port-reset-x nbic_top-reset-x

nbic_port-reset-x nbic_top-reset-x: %-reset-x:
	@mkdir -p $(BUILD)/$*
	@set -o pipefail; $(call RESET_X,$*) | tee $(BUILD)/$*/reset_x.rpt

# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------
# The capture writer without its cap_seq reset must fail on cap_seq.
RESET_BAD = $(BUILD)/nbic_port/reset_x_bad

reset-x-bad:
	@mkdir -p $(RESET_BAD)/rtl
	@sed -f tests/cases/reset_x/no_cap_seq_reset.sed rtl/port/nbic_capture_writer.sv \
	    > $(RESET_BAD)/rtl/nbic_capture_writer.sv
	@if cmp -s rtl/port/nbic_capture_writer.sv $(RESET_BAD)/rtl/nbic_capture_writer.sv; then \
	    echo "reset_x: the cap_seq reset was not found to remove"; exit 1; \
	fi
	@if RTL_OVERRIDE=$(RESET_BAD)/rtl $(call RESET_X,nbic_port,_bad/work) \
	    > $(RESET_BAD)/reset_x.log 2>&1; then \
	    echo "reset_x passed a missing reset"; exit 1; \
	elif grep -q '^cap_seq .* control unknown' $(RESET_BAD)/reset_x.log; then \
	    echo "reset_x: missing cap_seq reset rejected"; \
	else \
	    cat $(RESET_BAD)/reset_x.log; echo "reset_x failed on something else"; exit 1; \
	fi
