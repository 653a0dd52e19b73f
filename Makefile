# ==============================================================================
# Makefile    Synthesis, layout and checks of txg
# ==============================================================================

include tools/tools.mk

define newline


endef

BLOCK     := txg
BUILD     ?= build/$(BLOCK)
THREADS   := 4
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FUNC  := constraints/txg_func.sdc
SDC_FILES := $(wildcard constraints/*.sdc)

export THREADS LAYOUT_TIMING
export BLOCK_DIR := flow/$(BLOCK)
export SDC_FILE  := $(SDC_FUNC)

.DELETE_ON_ERROR:
.SECONDEXPANSION:
.PHONY: FORCE ci bench synth floorplan place cts groute droute leaf_eco finish flow flow-ci check-floorplan check-floorplan-fails early gds picture \
        routed-checks mutants handoff own-checks signoff signoff-parts ci-routed

# ------------------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------------------

# A stage is redone when the content of its inputs changes, not their dates:
# each stage keeps the hashes of its inputs, rewritten only when they differ.
setup_files      := flow/$(BLOCK)/setup.tcl flow/lib/common.tcl $(LAYOUT_TIMING)
synth_inputs     := $(RTL_FILES) tools/synth.tcl flow/$(BLOCK)/setup.tcl $(SDC_FILES)
floorplan_inputs := $(BUILD)/synth/$(BLOCK).v $(setup_files) $(SDC_FILES) flow/lib/scan.tcl \
                    flow/lib/floorplan.tcl flow/$(BLOCK)/floorplan.tcl flow/$(BLOCK)/power.tcl
place_inputs     := $(BUILD)/floorplan/$(BLOCK).odb $(setup_files) $(SDC_FILES) flow/lib/scan.tcl flow/lib/place.tcl
cts_inputs       := $(BUILD)/place/$(BLOCK).odb $(setup_files) $(SDC_FILES) flow/lib/scan.tcl flow/lib/cts.tcl \
                    flow/$(BLOCK)/clock.tcl flow/$(BLOCK)/eco.tcl
groute_inputs    := $(BUILD)/cts/$(BLOCK).odb $(setup_files) $(SDC_FILES) flow/lib/groute.tcl flow/$(BLOCK)/eco.tcl
droute_inputs    := $(BUILD)/groute/$(BLOCK).odb $(setup_files) $(SDC_FILES) flow/lib/droute.tcl flow/$(BLOCK)/eco.tcl
leaf_eco_inputs  := $(BUILD)/droute/$(BLOCK).odb $(setup_files) $(SDC_FILES) flow/lib/leaf_eco.tcl flow/$(BLOCK)/leaves.tcl \
                    flow/$(BLOCK)/eco.tcl
finish_inputs    := $(BUILD)/leaf_eco/$(BLOCK).odb $(setup_files) $(SDC_FILES) flow/lib/finish.tcl flow/$(BLOCK)/eco.tcl

$(BUILD)/%/inputs.sha256: $$($$*_inputs) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$*: inputs changed"; fi

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

layout_stage = STAGE_DIR=$(BUILD)/$(1) PREVIOUS=$(BUILD)/$(2)/$(BLOCK).odb NETLIST=$(BUILD)/synth/$(BLOCK).v \
               $(LAYOUT) flow/lib/$(1).tcl > $(BUILD)/$(1)/log 2>&1 || { tail -30 $(BUILD)/$(1)/log; exit 1; }

$(BUILD)/synth/$(BLOCK).v: $(BUILD)/synth/inputs.sha256
	STAGE_DIR=$(BUILD)/synth RTL_FILES="$(RTL_FILES)" $(SYNTHESIZE) > $(BUILD)/synth/log 2>&1 \
	    || { tail -30 $(BUILD)/synth/log; exit 1; }

$(BUILD)/floorplan/$(BLOCK).odb: $(BUILD)/floorplan/inputs.sha256
	$(call layout_stage,floorplan,synth)

$(BUILD)/place/$(BLOCK).odb: $(BUILD)/place/inputs.sha256
	$(call layout_stage,place,floorplan)

$(BUILD)/cts/$(BLOCK).odb: $(BUILD)/cts/inputs.sha256
	$(call layout_stage,cts,place)

$(BUILD)/groute/$(BLOCK).odb: $(BUILD)/groute/inputs.sha256
	$(call layout_stage,groute,cts)

$(BUILD)/droute/$(BLOCK).odb: $(BUILD)/droute/inputs.sha256
	$(call layout_stage,droute,groute)

$(BUILD)/leaf_eco/$(BLOCK).odb: $(BUILD)/leaf_eco/inputs.sha256
	$(call layout_stage,leaf_eco,droute)

$(BUILD)/finish/$(BLOCK).odb: $(BUILD)/finish/inputs.sha256
	FINAL_DIR=$(BUILD)/final $(call layout_stage,finish,leaf_eco)

# The final DEF streamed with the cells' own layouts
$(BUILD)/final/$(BLOCK).gds: $(BUILD)/finish/$(BLOCK).odb flow/lib/stream.py
	$(STREAM) -rd def_file=$(BUILD)/final/$(BLOCK).def -rd gds_file=$@ \
	    -rd lef_files="$$(sed -n 1p $(BUILD)/final/stream_inputs.txt)" \
	    -rd cell_layouts="$$(sed -n 2p $(BUILD)/final/stream_inputs.txt)" \
	    -rd technology_file="$$(sed -n 3p $(BUILD)/final/stream_inputs.txt)" \
	    -r flow/lib/stream.py > $(BUILD)/final/stream.log 2>&1 || { tail -20 $(BUILD)/final/stream.log; exit 1; }

# Views for the tile: timing models at each corner, an SDC for each mode, the
# abstract, the macro map, and the final netlist, parasitics and layout
HANDOFF := $(BUILD)/handoff
handoff_view = VIEW=$(1) $(2) HANDOFF_DIR=$(HANDOFF) STAGE_DIR=$(HANDOFF)/work PREVIOUS=$(BUILD)/finish/$(BLOCK).odb \
               SPEF=$(BUILD)/finish/$(BLOCK).spef $(LAYOUT) flow/lib/handoff.tcl > $(HANDOFF)/work/$(1)$(3).log 2>&1 \
               || { tail -20 $(HANDOFF)/work/$(1)$(3).log; exit 1; }

handoff: $(BUILD)/final/$(BLOCK).gds
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/work
	$(foreach corner,slow typical fast,$(call handoff_view,model,CORNER=$(corner),_$(corner))$(newline))
	$(foreach mode,func shift,$(call handoff_view,sdc,MODE=$(mode),_$(mode))$(newline))
	$(call handoff_view,lef)
	$(call handoff_view,map)
	cp $(BUILD)/final/$(BLOCK).gds $(BUILD)/final/$(BLOCK).v $(BUILD)/final/$(BLOCK).def $(BUILD)/finish/$(BLOCK).spef $(HANDOFF)/
	ls -l $(HANDOFF)

synth:     $(BUILD)/synth/$(BLOCK).v
floorplan: $(BUILD)/floorplan/$(BLOCK).odb
place:     $(BUILD)/place/$(BLOCK).odb
cts:       $(BUILD)/cts/$(BLOCK).odb
groute:    $(BUILD)/groute/$(BLOCK).odb
droute:    $(BUILD)/droute/$(BLOCK).odb
leaf_eco:  $(BUILD)/leaf_eco/$(BLOCK).odb
finish:    $(BUILD)/finish/$(BLOCK).odb
gds:       $(BUILD)/final/$(BLOCK).gds
flow:      gds

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_floorplan = CHECK_DEF=$(1) BLOCK_DIR=flow/$(BLOCK) LIMITS=signoff/$(BLOCK).limits.toml \
                  $(OPEN_LAYOUT) scripts/check_floorplan.tcl

check-floorplan: $(BUILD)/place/$(BLOCK).odb
	$(call check_floorplan,$(BUILD)/place/$(BLOCK).def) > $(BUILD)/place/check_floorplan.log 2>&1; \
	    status=$$?; grep -E '^(ok|MISS|CANNOT|FLOORPLAN)' $(BUILD)/place/check_floorplan.log; exit $$status

# The check must fail on a floorplan that breaks the plan
check-floorplan-fails:
	@mkdir -p $(BUILD)
	@if $(call check_floorplan,tests/cases/floorplan_bad.def) > $(BUILD)/check_floorplan_bad.log 2>&1; then \
	    echo "the floorplan check passed tests/cases/floorplan_bad.def"; exit 1; fi
	@grep -E '^(MISS|CANNOT)' $(BUILD)/check_floorplan_bad.log | head -12
	@echo "the floorplan check failed on tests/cases/floorplan_bad.def, as it must"

# Picture of the routed layout, for doc/images
picture: $(BUILD)/final/$(BLOCK).gds
	QT_QPA_PLATFORM=offscreen BLOCK_DIR=flow/$(BLOCK) PICTURE_DEF=$(BUILD)/final/$(BLOCK).def \
	    PICTURE_PNG=$(BUILD)/final/$(BLOCK).png $(OPEN_LAYOUT) flow/lib/picture.tcl > $(BUILD)/final/picture.log 2>&1

early: $(BUILD)/place/$(BLOCK).odb
	$(SIGNOFF) run signoff/$(BLOCK).toml --early $(BUILD)/place/$(BLOCK).def -j $(THREADS)

# The routed layout against sign-off's constraint, macro, grid, routing and
# timing checks, for use between layouts. Misses pass only where
# signoff/pending lists them. These checks take 40 minutes or more and are
# left out of CI, because the whole sign-off runs them too.
routed-checks: gds
	$(SIGNOFF) run signoff/$(BLOCK).toml --only constrained,sdc,exceptions,macros,grid,routing,slack,electrical \
	    -j $(THREADS) --out $(BUILD)/signoff-routed

# The flow must reach GDS. The early and floorplan checks read the placed
# layout, so they run beside the later stages.
flow-ci: gds early check-floorplan check-floorplan-fails
	@for stage in place cts groute droute leaf_eco finish; do paste -s -d' ' $(BUILD)/$$stage/figures.txt; done

# The function checks of sign-off; coverage joined them at RTL freeze
bench:
	$(SIGNOFF) run signoff/$(BLOCK).toml --only lock,design,bench,coverage -j $(THREADS) --out $(BUILD)/signoff-bench

mutants:
	$(SIGNOFF) run signoff/$(BLOCK).toml --only mutants -j $(MUTANT_JOBS) --out $(BUILD)/signoff-mutants

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# CI runs three parts at a time and stays within 15 cores. The mutants take 7
# of them and run longest, so they start first. Every other part takes THREADS.
CI_JOBS     := 3
MUTANT_JOBS := 7
CI_PARTS    := mutants bench flow-ci equivalence ci-routed check-four-state check-four-state-fails check-indirect \
               check-indirect-fails check-port-cases check-port-cases-fails

ci:
	@$(MAKE) --no-print-directory --jobs=$(CI_JOBS) --output-sync=target --keep-going $(CI_PARTS)

# Checks of the routed layout. The early check holds the constraints; these
# sign-off checks fail on an illegal macro, an unconnected supply, an unrouted
# net, a router violation or negative slack. The scan checks do not depend on
# the flow's targets, so they wait for GDS here.
ci-routed: gds
	$(SIGNOFF) run signoff/$(BLOCK).toml --only macros,grid,routing,slack -j $(THREADS) --out $(BUILD)/signoff-ci-routed
	@$(MAKE) --no-print-directory equivalence-routed check-scan check-scan-fails

# ------------------------------------------------------------------------------
# Own sign-off checks
# ------------------------------------------------------------------------------

include scripts/sim_checks.mk
include scripts/layout_checks.mk
include scripts/handoff_checks.mk
include scripts/layout_report.mk
include scripts/gate_checks.mk
include scripts/bench_counters.mk
include scripts/port_cases.mk

own-checks: check-scan check-scan-fails check-four-state check-four-state-fails check-layout check-layout-fails \
            check-idle-power check-idle-power-fails power-shares power-shares-fails layout-report \
            layout-report-fails handoff check-handoff check-handoff-fails check-gates check-gates-fails check-proofs \
            check-proofs-fails scan-enable-report scan-enable-report-fails check-indirect check-indirect-fails \
            check-three-across check-port-cases check-port-cases-fails port-paths port-paths-fails

# The sign-off: the project's own checks, then one whole run of every check at a
# pinned job count, with nothing run beside it. A failing own check does not
# stop the sign-off, but fails the target.
#
# The whole run on R19 took 2.9 hours. Its main process held about 32 GB from
# ten minutes in, most of it taken by the rtl check's comparison, and with that
# check's synthesis beside it the machine had 45.1 GB of its 47 GB in use and
# 1.0 GB in swap (Sign-off runs, section 5).
# Where memory and swap fall short of SIGNOFF_MEMORY_GB, that peak with 27 GB in
# hand, the target first adds a swap file of the missing size under
# SIGNOFF_SWAP_DIR, and fails plainly where it cannot. The run's memory is
# sampled every 20 seconds into $(BUILD)/signoff-memory.csv.
SIGNOFF_JOBS      := 4
SIGNOFF_MEMORY_GB := 72
SIGNOFF_SWAP_DIR  := /var/cache/signoff-swap
# --record renews runs/signoff.csv from the run. The sign-off command refuses it
# beside --release, which compares the figures with that record, so a release
# run is a run of its own (SIGNOFF_RECORD=--release) after a recorded one.
SIGNOFF_RECORD ?=

signoff: gds
	@$(MAKE) --no-print-directory --keep-going own-checks; own=$$?; \
	    scripts/signoff_memory/prepare_swap.sh $(SIGNOFF_MEMORY_GB) $(SIGNOFF_SWAP_DIR) || exit 1; \
	    scripts/signoff_memory/record.py $(BUILD)/signoff-memory.csv $(BUILD)/signoff 20 -- \
	        $(SIGNOFF) run signoff/$(BLOCK).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(BUILD)/signoff; status=$$?; \
	    if [ $$own -ne 0 ]; then echo "make signoff: an own check failed"; exit 1; fi; exit $$status

# Between layouts, the checks in three parts, each with its own folder: the part
# with crossings alone, then the constraint audits (one thread, over two hours)
# beside the rest. Each part ends in SIGNOFF PARTIAL at best: no sign-off.
# goals reads figures of bench and placement, so they share a part.
SIGNOFF_PART_1 := lock,design,size,structure,crossings,frozen,macros,grid,lvs,equiv,antenna,rebuilt
SIGNOFF_PART_2 := sdc,constrained,exceptions,clocks
SIGNOFF_PART_3 := bench,placement,goals,coverage,mutants,gatesim,rtl,electrical,parasitics,slack,corners,power,ir,routing,drc,levels,faults,record
PARTS_JOBS     := 2

signoff_part = $(SIGNOFF) run signoff/$(BLOCK).toml -j $(PARTS_JOBS) --only $(SIGNOFF_PART_$(1)) $(2) \
               --out $(BUILD)/signoff-part-$(1) > $(BUILD)/signoff-part-$(1).log 2>&1

signoff-parts: gds
	@$(call signoff_part,1); one=$$?; \
	    ( $(call signoff_part,2) ) & two_pid=$$!; \
	    $(call signoff_part,3,$(SIGNOFF_RECORD)); three=$$?; wait $$two_pid; two=$$?; \
	    for part in 1 2 3; do echo "sign-off part $$part:"; grep -E '^(PASS|FAIL|OPEN|N/A|ERROR) ' $(BUILD)/signoff-part-$$part.log; \
	        tail -1 $(BUILD)/signoff-part-$$part.log; done; \
	    if [ $$one -ne 0 ] || [ $$two -ne 0 ] || [ $$three -ne 0 ]; then echo "make signoff-parts: a part failed"; exit 1; fi

# ------------------------------------------------------------------------------
# Models, outside CI
# ------------------------------------------------------------------------------

include model/model.mk
