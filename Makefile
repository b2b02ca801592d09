# ============================================================================
# Makefile    Implementation flow and project checks
# ============================================================================

SHELL      := /bin/bash
LEVELS     := nbic_port nbic_top
STAGES     := synth floorplan pdn place cts route eco finish abstract
LEVEL      ?= nbic_port
# Thread count of each level's stages, pinned so that a run repeats
# exactly (placement and routing depend on it). The partition's signed-off
# database was built with 7, the top's with 12.
THREADS    ?= 8
THREADS_nbic_port ?= 7
THREADS_nbic_top  ?= 12
BUILD      := build

FLOW_HOME  ?= /opt/orfs/flow
export FLOW_HOME
export TMPDIR := /tmp

YOSYS      ?= yosys
OPENROAD   ?= openroad

.PHONY: help $(STAGES) clean FORCE
.DEFAULT_GOAL := help

help:
	@echo "make <stage> LEVEL=<level>   or   make <level>-<stage>"
	@echo "levels: $(LEVELS)"
	@echo "stages: $(STAGES)"
	@echo "make check                    benches, mutants, partition flow through placement, early sign-off"
	@echo "make signoff                  both levels to GDS, their whole sign-off and the own checks"
	@echo "own checks: scan-shift, reset-x, targets, flat-timing, probes, mutant-proofs (each with a -bad rule)"
	@echo "make handoff                  hand-off views of both levels from a make signoff build"
	@echo "make rehearsal-signoff        the metal-fix rehearsal on the released top, and its sign-off"

# ============================================================================
# Sources
# ============================================================================
PACKAGE_RTL    := rtl/nbic_pkg.sv
COMMON_RTL      = $(sort $(wildcard rtl/common/*.sv))
PORT_RTL        = $(sort $(wildcard rtl/port/*.sv))
TOP_RTL         = $(sort $(wildcard rtl/top/*.sv))
RTL_INCLUDES   := rtl/nbic_sine_table.svh

nbic_port_RTL  ?= $(PACKAGE_RTL) $(COMMON_RTL) $(PORT_RTL)
nbic_top_RTL   ?= $(PACKAGE_RTL) $(COMMON_RTL) $(PORT_RTL) $(TOP_RTL)
nbic_port_SDC  ?= constraints/nbic_port.flow.sdc
nbic_top_SDC   ?= constraints/nbic_top.flow.sdc

# Placement of the top's rx I/O registers at their pins
nbic_top_REGISTER_PLAN := flow/floorplan/rx_registers.tcl

# Stage the partition's abstract is written from. The placed one serves the
# checks, which stop at placement. The top's clock tree and later stages
# need PARTITION_STAGE=final: only the routed view carries the partition's
# own clock tree, which the top's tree is balanced against.
PARTITION_STAGE ?= place

# ============================================================================
# Stage inputs
# ============================================================================
# A stage reruns when the content of its committed inputs changes: each
# stage keeps a hash list of them, rewritten only when it differs.
FLOW_COMMON      = flow/platform.tcl flow/load.tcl flow/report.tcl flow/yosys/$(1).tcl

synth_inputs     = flow/yosys/synth.tcl flow/yosys/$(1).tcl flow/platform.tcl \
                   $($(1)_RTL) $(RTL_INCLUDES)
floorplan_inputs = flow/floorplan.tcl flow/floorplan/pins.tcl flow/floorplan/$(1).tcl \
                   flow/scan_insert.tcl flow/settings/$(1).tcl $(FLOW_COMMON) $($(1)_SDC)
pdn_inputs       = flow/pdn.tcl flow/pdn/$(1).tcl flow/settings/$(1).tcl $(FLOW_COMMON) $($(1)_SDC)
place_inputs     = flow/place.tcl flow/scan_stitch.tcl $($(1)_REGISTER_PLAN) flow/settings/$(1).tcl \
                   $(FLOW_COMMON) $($(1)_SDC)
cts_inputs       = flow/cts.tcl flow/clock_tree.tcl flow/offsets.tcl flow/settings/$(1).tcl $(FLOW_COMMON) $($(1)_SDC)
route_inputs     = flow/route.tcl flow/shift_hold.tcl flow/clock_tree.tcl flow/offsets.tcl flow/settings/$(1).tcl $(FLOW_COMMON) $($(1)_SDC) \
                   constraints/$(1).shift.sdc constraints/$(1).crossings.sdc
eco_inputs       = flow/eco.tcl flow/eco_apply.tcl flow/eco_shift.tcl flow/eco_hold.tcl flow/clock_tree.tcl flow/offsets.tcl flow/settings/$(1).tcl $(FLOW_COMMON) $($(1)_SDC) \
                   constraints/$(1).shift.sdc constraints/$(1).crossings.sdc
finish_inputs    = flow/finish.tcl flow/clock_tree.tcl flow/settings/$(1).tcl $(FLOW_COMMON) $($(1)_SDC)
abstract_inputs  = flow/abstract.tcl flow/settings/$(1).tcl $(FLOW_COMMON) $($(1)_SDC)

define write_hash
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@echo "$(2)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs a stage script with its log and run time, for one corner if given
define run_stage
	@echo "== $(1) $(2)$(3:%= %)"
	@start=$$SECONDS; \
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) SDC=$($(1)_SDC) THREADS=$(THREADS_$(1)) CORNER=$(3) \
	ABSTRACT_SOURCE=$(BUILD)/$(1)/$(PARTITION_STAGE).odb \
	$(OPENROAD) -no_init -no_splash -exit flow/$(2).tcl > $(BUILD)/$(1)/$(2)$(3:%=_%).log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/$(2)$(3:%=_%).log; exit 1; }; \
	echo "$(2)$(3:%= %) $$((SECONDS - start)) s" >> $(BUILD)/$(1)/runtime.txt; \
	echo "   $(2)$(3:%= %) done in $$((SECONDS - start)) s"
endef

# ============================================================================
# Stages
# ============================================================================
define level_rules

$(BUILD)/$(1)/%.hash: FORCE
	$$(call write_hash,$$(call $$*_inputs,$(1)),$$($(1)_RTL) $$($(1)_SDC) $$(SPARE_CELLS:%=spare_cells=%))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.hash
	@echo "== $(1) synth"
	@start=$$$$SECONDS; \
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) RTL_FILES="$$($(1)_RTL)" \
	$(YOSYS) -c flow/yosys/synth.tcl > $(BUILD)/$(1)/synth.log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/synth.log; exit 1; }; \
	echo "synth $$$$((SECONDS - start)) s" >> $(BUILD)/$(1)/runtime.txt; \
	cat $(BUILD)/$(1)/synth_summary.txt

$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/synth.v $(BUILD)/$(1)/floorplan.hash
	$$(call run_stage,$(1),floorplan)

$(BUILD)/$(1)/pdn.odb: $(BUILD)/$(1)/floorplan.odb $(BUILD)/$(1)/pdn.hash
	$$(call run_stage,$(1),pdn)

$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/pdn.odb $(BUILD)/$(1)/place.hash
	$$(call run_stage,$(1),place)

$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/place.odb $(BUILD)/$(1)/cts.hash
	$$(call run_stage,$(1),cts)

$(BUILD)/$(1)/route.odb: $(BUILD)/$(1)/cts.odb $(BUILD)/$(1)/route.hash
	$$(call run_stage,$(1),route)

$(BUILD)/$(1)/eco.odb: $(BUILD)/$(1)/route.odb $(BUILD)/$(1)/eco.hash
	$$(call run_stage,$(1),eco)

$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/eco.odb $(BUILD)/$(1)/finish.hash
	$$(call run_stage,$(1),finish)

# One session a corner, the slow one first, which also writes the LEF
$(BUILD)/$(1)/abstract.lef: $(BUILD)/$(1)/$(PARTITION_STAGE).odb $(BUILD)/$(1)/abstract.hash
	$$(call run_stage,$(1),abstract,SS)
	$$(call run_stage,$(1),abstract,TT)
	$$(call run_stage,$(1),abstract,FF)

.PHONY: $(addprefix $(1)-,$(STAGES))
$(1)-synth:     $(BUILD)/$(1)/synth.v
$(1)-floorplan: $(BUILD)/$(1)/floorplan.odb
$(1)-pdn:       $(BUILD)/$(1)/pdn.odb
$(1)-place:     $(BUILD)/$(1)/place.odb
$(1)-cts:       $(BUILD)/$(1)/cts.odb
$(1)-route:     $(BUILD)/$(1)/route.odb
$(1)-eco:       $(BUILD)/$(1)/eco.odb
$(1)-finish:    $(BUILD)/$(1)/final.odb
$(1)-abstract:  $(BUILD)/$(1)/abstract.lef

endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# The top places the partition from its abstract
$(BUILD)/nbic_top/floorplan.odb: $(BUILD)/nbic_port/abstract.lef

$(STAGES): %: $(LEVEL)-%

# ============================================================================
# Flow checks
# ============================================================================
.PHONY: check flow-check

check: model-check bench mutants mutant-proofs mutant-proofs-bad probes probes-bad flow-check early

flow-check: $(BUILD)/nbic_port/place.odb
	LEVEL=nbic_port BUILD_DIR=$(BUILD)/nbic_port $(OPENROAD) -no_init -no_splash -exit \
	    tools/check_floorplan.tcl
	@if LEVEL=nbic_port BUILD_DIR=$(BUILD)/nbic_port \
	    SETTINGS=tests/cases/check_floorplan/wrong_top_layer.tcl \
	    $(OPENROAD) -no_init -no_splash -exit tools/check_floorplan.tcl \
	    > $(BUILD)/nbic_port/check_floorplan_bad.log 2>&1; then \
	    echo "check_floorplan passed a bad input"; exit 1; \
	else \
	    echo "check_floorplan: bad input rejected"; \
	fi

# ============================================================================
# Project checks
# ============================================================================
SIGNOFF     ?= signoff
CHECK_JOBS  ?= 8
SIGNOFF_OUT  = $(BUILD)/signoff

.PHONY: model-check bench mutants early signoff scan-shift-all picture bumps

model-check:
	$(MAKE) -C model check

# The rehearsal's patched bench runs too, so that a patch that no longer
# applies or passes shows at once.
bench: eco-source
	$(SIGNOFF) run signoff/nbic_port.toml --only lock,design,bench \
	    -j $(CHECK_JOBS) --out $(SIGNOFF_OUT)/nbic_port.bench
	$(SIGNOFF) run signoff/nbic_top.toml --only lock,design,bench \
	    -j $(CHECK_JOBS) --out $(SIGNOFF_OUT)/nbic_top.bench
	$(SIGNOFF) run signoff/nbic_top_eco.toml --only lock,design,bench \
	    -j $(CHECK_JOBS) --out $(SIGNOFF_OUT)/nbic_top_eco.bench

mutants:
	$(SIGNOFF) run signoff/nbic_port.toml --only mutants \
	    -j $(CHECK_JOBS) --out $(SIGNOFF_OUT)/nbic_port.mutants
	$(SIGNOFF) run signoff/nbic_top.toml --only mutants \
	    -j $(CHECK_JOBS) --out $(SIGNOFF_OUT)/nbic_top.mutants

# The partition is judged on its placed database, the top on its netlist
# with the partition's views, written from its placed database.
early: $(BUILD)/nbic_port/place.odb $(BUILD)/nbic_port/abstract.lef $(BUILD)/nbic_top/synth.v
	$(SIGNOFF) run signoff/nbic_port.toml --early $(BUILD)/nbic_port/place.odb \
	    -j $(CHECK_JOBS) --out $(SIGNOFF_OUT)/nbic_port.early
	$(SIGNOFF) run signoff/nbic_top.toml --early $(BUILD)/nbic_top/synth.v \
	    -j $(CHECK_JOBS) --out $(SIGNOFF_OUT)/nbic_top.early

# The metal-fix rehearsal is built and signed off with the release when the
# top's settings place spare cells.
SPARE_CELLS ?=
export SPARE_CELLS
SPARES := $(if $(SPARE_CELLS),$(filter-out 0,$(SPARE_CELLS)),$(shell grep -l '^set spare_cells *1' flow/settings/nbic_top.tcl))

# Both levels to GDS, the whole sign-off of each, then the project's own
# checks. The top is built on the routed partition's views. Every step runs
# whatever an earlier one found, and the target fails if any of them did.
# The partition is signed off before the top, whose levels and power checks
# read the partition's finished run. The own checks run beside the
# rehearsal, whose output is shown when it ends. The rehearsal's detailed
# route never runs beside a sign-off run of the top, since the two together
# have exhausted the machine's memory.
OWN_CHECKS := scan-shift-all reset-x reset-x-bad scan-shift-bad targets targets-bad \
              flat-timing flat-timing-bad probes probes-bad mutant-proofs mutant-proofs-bad \
              handoff handoff-bad

signoff: PARTITION_STAGE = final
signoff:
	@status=0; \
	$(MAKE) --no-print-directory PARTITION_STAGE=final nbic_port-abstract nbic_top-finish || exit 1; \
	mkdir -p $(SIGNOFF_OUT); \
	$(SIGNOFF) run signoff/nbic_port.toml -j $(CHECK_JOBS) || status=1; \
	$(SIGNOFF) run signoff/nbic_top.toml -j $(CHECK_JOBS) || status=1; \
	rehearsal_job=; \
	if [ -n "$(SPARES)" ]; then \
	    $(MAKE) --no-print-directory rehearsal-signoff > $(SIGNOFF_OUT)/rehearsal.out 2>&1 & \
	    rehearsal_job=$$!; \
	fi; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory PARTITION_STAGE=final $$check || status=1; \
	done; \
	if [ -n "$$rehearsal_job" ]; then \
	    wait $$rehearsal_job || status=1; \
	    cat $(SIGNOFF_OUT)/rehearsal.out; \
	    $(MAKE) --no-print-directory rehearsal-bench-bad || status=1; \
	fi; \
	exit $$status

scan-shift-all: nbic_port-scan-shift nbic_top-scan-shift

# Supply bumps of the top, as sign-off feed points. The file is committed;
# this rewrites it from the power grid.
bumps: $(BUILD)/nbic_top/pdn.odb
	ODB=$< OUT=signoff/nbic_top.power.toml $(OPENROAD) -no_init -no_splash -exit tools/bump_plan.tcl

# Layout picture of a level's placed database, for runs/
picture: $(BUILD)/$(LEVEL)/place.odb
	ODB=$< BOXES=$(BUILD)/$(LEVEL)/place.boxes $(OPENROAD) -no_init -no_splash -exit \
	    tools/layout_boxes.tcl > $(BUILD)/$(LEVEL)/picture.log 2>&1
	BOXES=$(BUILD)/$(LEVEL)/place.boxes PNG=runs/$(LEVEL)_place.png WIDTH=640 \
	    klayout -zz -r tools/layout_picture.py >> $(BUILD)/$(LEVEL)/picture.log 2>&1

# ============================================================================
# Own target checks
# ============================================================================
# Each group of checks keeps its rules in a fragment of its own.
include $(sort $(wildcard mk/*.mk))

# ============================================================================
# Housekeeping
# ============================================================================
clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS))

FORCE:
