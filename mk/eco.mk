# ============================================================================
# eco.mk    Metal-fix rehearsal: patch, layout and sign-off
# ============================================================================

# designs/nbic_top_eco.json names the patched sources in build/ whatever
# folder the layout is built in.
ECO_DIR     = $(BUILD)/nbic_top_eco
ECO_SOURCE := build/nbic_top_eco/src
ECO_PATCH  := eco/rehearsal.patch
ECO_TREES  := rtl tb model
ECO_INPUTS  = $(shell find $(ECO_TREES) -type f)

.PHONY: eco-source

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
# The copy is made afresh each time. Patch takes no fuzz, so a hunk whose
# context has moved in the released files stops the rule.
$(ECO_SOURCE)/.patched: $(ECO_PATCH) $(ECO_INPUTS)
	@rm -rf $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)
	@cp -R $(ECO_TREES) $(ECO_SOURCE)/
	@patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch --forward --batch --fuzz=0 < $(ECO_PATCH) \
	    || { echo "eco: $(ECO_PATCH) does not apply to the released sources"; exit 1; }
	@touch $@

eco-source: $(ECO_SOURCE)/.patched

# ----------------------------------------------------------------------------
# Patched synthesis
# ----------------------------------------------------------------------------
# The flow's own synthesis on the patched copy. Equivalence proves the fixed
# layout against this netlist.
ECO_RTL = $(addprefix $(ECO_SOURCE)/,$(nbic_top_RTL))

$(ECO_DIR)/synth.hash: FORCE $(ECO_SOURCE)/.patched
	$(call write_hash,$(call synth_inputs,nbic_top) $(ECO_PATCH),$(nbic_top_RTL))

$(ECO_DIR)/synth.v: $(ECO_DIR)/synth.hash
	@echo "== nbic_top_eco synth"
	@LEVEL=nbic_top BUILD_DIR=$(ECO_DIR) RTL_FILES="$(ECO_RTL)" \
	    $(YOSYS) -c flow/yosys/synth.tcl > $(ECO_DIR)/synth.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/synth.log; exit 1; }
	@cat $(ECO_DIR)/synth_summary.txt

# ----------------------------------------------------------------------------
# Fixed layout
# ----------------------------------------------------------------------------
# The fix starts from the released top's final database and only rewires
# spare cells. The finish stage then runs on it as on the release: filler
# finds no free site, and it extracts, reports and writes the GDS.
ECO_START := $(BUILD)/nbic_top/final.odb

$(ECO_DIR)/rehearsal.hash: FORCE
	$(call write_hash,eco/rehearsal.tcl eco/rehearsal_route.tcl eco/rehearsal_cone.v $(ECO_START) \
	    $(call finish_inputs,nbic_top),)

$(ECO_DIR)/eco.odb: $(ECO_DIR)/rehearsal.hash | $(ECO_START)
	@echo "== nbic_top_eco rehearsal"
	@start=$$SECONDS; \
	START_ODB=$(ECO_START) LEVEL=nbic_top BUILD_DIR=$(ECO_DIR) SDC=$(nbic_top_SDC) \
	THREADS=$(THREADS_nbic_top) $(OPENROAD) -no_init -no_splash -exit eco/rehearsal.tcl \
	    > $(ECO_DIR)/rehearsal.log 2>&1 || { tail -20 $(ECO_DIR)/rehearsal.log; exit 1; }; \
	echo "rehearsal $$((SECONDS - start)) s" >> $(ECO_DIR)/runtime.txt; \
	grep '^rehearsal: ' $(ECO_DIR)/rehearsal.log

$(ECO_DIR)/final.odb: $(ECO_DIR)/eco.odb
	@echo "== nbic_top_eco finish"
	@start=$$SECONDS; \
	LEVEL=nbic_top BUILD_DIR=$(ECO_DIR) SDC=$(nbic_top_SDC) THREADS=$(THREADS_nbic_top) \
	$(OPENROAD) -no_init -no_splash -exit flow/finish.tcl > $(ECO_DIR)/finish.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/finish.log; exit 1; }; \
	echo "finish $$((SECONDS - start)) s" >> $(ECO_DIR)/runtime.txt

# ----------------------------------------------------------------------------
# Sign-off of the rehearsal
# ----------------------------------------------------------------------------
# make signoff runs it when the top's settings place spare cells. With them
# off, make rehearsal-signoff BUILD=build/spares SPARE_CELLS=1 builds both
# levels with spares in a folder of their own and judges the rehearsal there.
.PHONY: rehearsal rehearsal-targets rehearsal-signoff

rehearsal: $(ECO_DIR)/synth.v $(ECO_DIR)/final.odb

rehearsal-targets: $(ECO_DIR)/final.odb
	@status=0; \
	LEVEL=nbic_top BUILD_DIR=$(ECO_DIR) STAGE=final \
	    $(OPENROAD) -no_init -no_splash -exit tools/check_floorplan.tcl || status=1; \
	log=$(ECO_DIR)/targets.log; \
	LEVEL=nbic_top BUILD_DIR=$(ECO_DIR) THREADS=$(THREADS) \
	    $(OPENROAD) -no_init -no_splash -exit tools/check_targets.tcl > $$log 2>&1 || status=1; \
	if grep -q '^check_targets: ' $$log; then sed -n '/^check_targets: /,$$p' $$log; else tail -20 $$log; fi; \
	exit $$status

rehearsal-signoff:
	@$(MAKE) --no-print-directory PARTITION_STAGE=final rehearsal || exit 1; \
	status=0; \
	$(SIGNOFF) run signoff/nbic_top_eco.toml -D build=$(BUILD) -j $(CHECK_JOBS) || status=1; \
	$(MAKE) --no-print-directory rehearsal-targets || status=1; \
	exit $$status

# The patched bench must fail on the released RTL, and in its config run
.PHONY: rehearsal-bench-bad

rehearsal-bench-bad: eco-source
	@echo "== rehearsal-bench-bad"
	@mkdir -p $(ECO_DIR); \
	log=$(ECO_DIR)/bench_bad.log; \
	if $(SIGNOFF) run tests/cases/rehearsal/released_rtl.toml --only bench -j $(CHECK_JOBS) \
	    --out $(SIGNOFF_OUT)/rehearsal_bench_bad > $$log 2>&1; then \
	    echo "rehearsal-bench-bad: the patched bench passed on the released RTL"; exit 1; \
	fi; \
	grep -q 'fail run/test=config: BENCH FAIL read core 0e gives 00000005, expected 00010005' $$log \
	    || { echo "rehearsal-bench-bad: no failure of the config run's flag read"; tail -5 $$log; exit 1; }; \
	echo "   rejected, as expected"
