# ============================================================================
# release.mk    Release tables of the documents from a sign-off build
# ============================================================================

RUN            ?=
REV            ?=
RELEASE_TABLES := doc/release_tables.rst
RELEASE_BAD    ?= $(BUILD)/release_bad

# The reports that tools/release_tables.py reads, relative to the build
RELEASE_INPUTS := nbic_port/targets.rpt nbic_top/targets.rpt nbic_top/synth_stat.txt \
                  signoff/nbic_port/report.json signoff/nbic_top/report.json \
                  signoff/nbic_top/bench/run.test=workload.log \
                  handoff/offsets.rpt handoff/liberty_check.rpt handoff/bad/*.rpt

.PHONY: release-tables release-tables-bad release-arguments

release-arguments:
	@if [ -z "$(RUN)" ] || [ -z "$(REV)" ]; then \
	    echo "make $(MAKECMDGOALS) BUILD=<make signoff build> RUN=<run> REV=<built revision>"; exit 1; \
	fi

release-tables: release-arguments
	python3 tools/release_tables.py $(BUILD) $(RUN) $(REV) --out $(RELEASE_TABLES)

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# The reports are copied out of the build, and the copy must give the
# tables before each case breaks one report. A case must fail, name the
# report and leave no tables behind.
define release_failure
	@echo "== release tables, $(1)"
	@rm -rf $(RELEASE_BAD)/$(1) && cp -r $(RELEASE_BAD)/build $(RELEASE_BAD)/$(1)
	@$(2)
	@if python3 tools/release_tables.py $(RELEASE_BAD)/$(1) $(RUN) $(REV) \
	    --out $(RELEASE_BAD)/$(1).rst > $(RELEASE_BAD)/$(1).log 2>&1; then \
	    echo "release tables: bad input passed"; exit 1; \
	fi
	@test ! -e $(RELEASE_BAD)/$(1).rst || { echo "release tables: tables written from a bad input"; exit 1; }
	@grep -q -F -- "$(strip $(3))" $(RELEASE_BAD)/$(1).log || \
	    { cat $(RELEASE_BAD)/$(1).log; echo "release tables failed on something else"; exit 1; }
	@cat $(RELEASE_BAD)/$(1).log
	@echo "   rejected, as expected"
endef

release-tables-bad: release-arguments
	@rm -rf $(RELEASE_BAD) && mkdir -p $(RELEASE_BAD)/build
	@cd $(BUILD) && cp --parents $(RELEASE_INPUTS) $(abspath $(RELEASE_BAD))/build
	@python3 tools/release_tables.py $(RELEASE_BAD)/build $(RUN) $(REV) --out $(RELEASE_BAD)/build.rst
	$(call release_failure,targets_cut_short,\
	    sed -i -f tests/cases/release_tables/targets_cut_short.sed $(RELEASE_BAD)/targets_cut_short/nbic_top/targets.rpt,\
	    targets_cut_short/nbic_top/targets.rpt: does not end with the check_targets verdict)
	$(call release_failure,offsets_removed,\
	    rm $(RELEASE_BAD)/offsets_removed/handoff/offsets.rpt,\
	    offsets_removed/handoff/offsets.rpt: missing)
