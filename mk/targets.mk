# ============================================================================
# targets.mk    Floorplan, cell and clock targets of the finished levels
# ============================================================================

TARGET_CASES := tests/cases/check_targets

.PHONY: targets targets-bad $(LEVELS:%=%-targets) $(LEVELS:%=%-targets-bad)

targets:     $(LEVELS:%=%-targets)
targets-bad: $(LEVELS:%=%-targets-bad)

# A check on a bad input must fail, and with a FAIL line for every item
# listed (extended regular expressions).
define expect_failure
	@echo "== $(2)"
	@log=$(BUILD)/$(1)/$(2).log; \
	if LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) THREADS=$(THREADS) $(3) \
	    $(OPENROAD) -no_init -no_splash -exit $(4) > $$log 2>&1; then \
	    echo "$(2): bad input passed"; exit 1; \
	fi; \
	for item in $(5); do \
	    grep FAIL $$log | grep -q -E -- "$$item" || { echo "$(2): no failure of $$item"; exit 1; }; \
	done; \
	echo "   rejected, as expected"
endef

# ============================================================================
# Finished levels
# ============================================================================
# The floorplan check runs again on the finished design, then the targets
# that sign-off leaves to the project. Both run whatever the other found.
# The table is shown, or the end of the log if the run broke off.
define level_target_rules
$(1)-targets: $(BUILD)/$(1)/final.odb
	@status=0; \
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) STAGE=final \
	    $(OPENROAD) -no_init -no_splash -exit tools/check_floorplan.tcl || status=1; \
	log=$(BUILD)/$(1)/targets.log; \
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) THREADS=$(THREADS) \
	    $(OPENROAD) -no_init -no_splash -exit tools/check_targets.tcl > $$$$log 2>&1 || status=1; \
	if grep -q '^check_targets: ' $$$$log; then \
	    sed -n '/^check_targets: /,$$$$p' $$$$log; \
	else \
	    tail -20 $$$$log; \
	fi; \
	exit $$$$status
endef

$(foreach level,$(LEVELS),$(eval $(call level_target_rules,$(level))))

# ============================================================================
# Bad inputs
# ============================================================================
# Each case writes its table beside the level's own, never over it. The
# missing SPEF is looked for in the cases folder, which holds none.
nbic_port-targets-bad: $(BUILD)/nbic_port/final.odb
	$(call expect_failure,nbic_port,targets_floorplan_tight,STAGE=final \
	    SETTINGS=$(TARGET_CASES)/nbic_port_tight.tcl,tools/check_floorplan.tcl,\
	    'routing layer M7' 'utilization' 'clk_rx off the north')
	$(call expect_failure,nbic_port,targets_tight,SETTINGS=$(TARGET_CASES)/nbic_port_tight.tcl \
	    REPORT=$(BUILD)/nbic_port/targets_tight.rpt,tools/check_targets.tcl,\
	    '^SLVT' '^hold buffer' '^clk_rx insertion' '^clk_rx skew')
	$(call expect_failure,nbic_port,targets_stray_clock,SDC_FILE=$(TARGET_CASES)/nbic_port_stray_clock.sdc \
	    REPORT=$(BUILD)/nbic_port/targets_stray_clock.rpt,tools/check_targets.tcl,\
	    '^stray +no sinks')
	$(call expect_failure,nbic_port,targets_missing_spef,SPEF=$(TARGET_CASES)/nbic_port.spef \
	    REPORT=$(BUILD)/nbic_port/targets_missing_spef.rpt,tools/check_targets.tcl,\
	    '^input nbic_port.spef +missing')

nbic_top-targets-bad: $(BUILD)/nbic_top/final.odb
	$(call expect_failure,nbic_top,targets_floorplan_tight,STAGE=final \
	    SETTINGS=$(TARGET_CASES)/nbic_top_tight.tcl,tools/check_floorplan.tcl,\
	    'routing layer M8' 'channel of' 'keep-out' 'clk_core off the south')
	$(call expect_failure,nbic_top,targets_tight,SETTINGS=$(TARGET_CASES)/nbic_top_tight.tcl \
	    REPORT=$(BUILD)/nbic_top/targets_tight.rpt,tools/check_targets.tcl,\
	    '^SLVT' '^hold buffer' '^clk_core insertion' '^clk_core skew' \
	    '^clk_rx0 insertion' '^clk_rx0 skew')
	$(call expect_failure,nbic_top,targets_wrong_offsets,OFFSETS=$(TARGET_CASES)/wrong_offsets.tcl \
	    REPORT=$(BUILD)/nbic_top/targets_wrong_offsets.rpt,tools/check_targets.tcl,\
	    '^schedule u_state' '^schedule u_pwr.* no pin' '^offset u_state0\.u_macro/clk' \
	    '^offset u_capbuf0\.u_macro/rclk +on clk_core' '^schedule u_capbuf\*\.u_macro/wclk +unparsed')
