# ============================================================================
# scan.mk    Scan shift simulation of the final netlists
# ============================================================================

.PHONY: scan-shift scan-shift-bad nbic_port-scan-shift nbic_top-scan-shift

SCAN_SHIFT = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) PARTITION_DIR=$(BUILD)/nbic_port \
             WORK_DIR=$(BUILD)/$(1)/scan_shift$(2) tclsh tools/scan_shift.tcl

scan-shift: $(LEVEL)-scan-shift

nbic_port-scan-shift: $(BUILD)/nbic_port/final.odb
	@set -o pipefail; $(call SCAN_SHIFT,nbic_port) | tee $(BUILD)/nbic_port/scan_shift.rpt

nbic_top-scan-shift: $(BUILD)/nbic_top/final.odb $(BUILD)/nbic_port/final.odb
	@set -o pipefail; $(call SCAN_SHIFT,nbic_top) | tee $(BUILD)/nbic_top/scan_shift.rpt

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# A chain cut in the partition netlist and a chain list one flop short must
# each fail on the chain concerned.
SCAN_BAD = $(BUILD)/nbic_port/scan_shift_bad

scan-shift-bad: $(BUILD)/nbic_port/final.odb
	@mkdir -p $(SCAN_BAD)
	@tclsh tests/cases/scan_shift/tie_scan_input.tcl $(BUILD)/nbic_port/nbic_port.v \
	    $(BUILD)/nbic_port/scan_chains.txt $(SCAN_BAD)/nbic_port.v
	@if NETLIST=$(SCAN_BAD)/nbic_port.v $(call SCAN_SHIFT,nbic_port,_bad/cut) \
	    > $(SCAN_BAD)/cut.log 2>&1; then \
	    echo "scan_shift passed a cut chain"; exit 1; \
	elif grep -q '^scan_in\[1\] .* broken (stuck' $(SCAN_BAD)/cut.log; then \
	    echo "scan_shift: cut chain scan_in[1] rejected"; \
	else \
	    cat $(SCAN_BAD)/cut.log; echo "scan_shift failed on something else"; exit 1; \
	fi
	@sed -f tests/cases/scan_shift/drop_flop.sed $(BUILD)/nbic_port/scan_chains.txt \
	    > $(SCAN_BAD)/scan_chains.txt
	@if CHAINS=$(SCAN_BAD)/scan_chains.txt $(call SCAN_SHIFT,nbic_port,_bad/short) \
	    > $(SCAN_BAD)/short.log 2>&1; then \
	    echo "scan_shift passed a wrong chain list"; exit 1; \
	elif grep -q '^scan_in\[2\] .* long$$' $(SCAN_BAD)/short.log; then \
	    echo "scan_shift: chain list one flop short on scan_in[2] rejected"; \
	else \
	    cat $(SCAN_BAD)/short.log; echo "scan_shift failed on something else"; exit 1; \
	fi
