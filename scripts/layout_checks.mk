# ==============================================================================
# layout_checks.mk    Own layout and idle power checks of the block
# ==============================================================================

include tools/power_sim.mk

.PHONY: check-layout check-layout-fails check-idle-power check-idle-power-fails power-shares power-shares-fails \
        check-outline check-vt-share check-clock-tree check-clock-slew

# ------------------------------------------------------------------------------
# Inputs and limits
# ------------------------------------------------------------------------------

FLOORPLAN_DEF    ?= $(BUILD)/floorplan/$(BLOCK).def
FLOORPLAN_RECORD ?= $(BUILD)/floorplan/outline.txt
FINAL_DEF        ?= $(BUILD)/final/$(BLOCK).def
FINAL_NETLIST    ?= $(BUILD)/final/$(BLOCK).v

SLVT_LIMIT_PCT       := 32
IDLE_POWER_LIMIT_PCT := 15

CHECKS_DIR   := scripts/layout_checks
LAYOUT_OUT   := $(BUILD)/checks/layout
POWER_OUT    := $(BUILD)/checks/power
POWER_RUNS   ?= $(CHECKS_DIR)/power_runs.txt
CLOCK_MODES  := func shift
CLOCK_PORTS  := $(shell python3 -c 'import json; print(" ".join(c["port"] for c in json.load(open("design.json"))["clocks"]))')
MACRO_NAMES  := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
BENCH_FILES  := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_MODELS := $(wildcard tb/models/*.sv)
PACKAGES     := $(filter %_pkg.sv,$(RTL_FILES))

run_check   = BLOCK_DIR=flow/$(BLOCK) THREADS=$(THREADS) bash $(CHECKS_DIR)/run_check.sh
mode_sdc    = constraints/$(BLOCK)_$(1).sdc
timed_db    = LAYOUT_DB=$(LAYOUT_OUT)/$(BLOCK).odb SPEF=$(LAYOUT_OUT)/$(BLOCK).spef
corner_kind = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))

# A layout run may be writing the build while a check reads it, so each input
# is copied first, dated, and checked whole by the step that reads it. The copy
# keeps the date of its source, so that only a new source is extracted again.
define copy_input
	@mkdir -p $(@D)
	@test -s $(1) || { rm -f $@; echo "$(2) CHECK CANNOT RUN: no $(1)"; exit 2; }
	@cmp -s $(1) $@ || { cp -p $(1) $@.part && mv $@.part $@; }
	@echo "$(notdir $@) copied from $(1), dated $$(date -r $(1) '+%F %T')"
endef

# $(1) folder, $(2) check, $(3) bad input, $(4) command that must fail
define must_fail
	@$(4) > $(1)/$(2).out 2>&1; status=$$?; \
	    grep -E '^(MISS|session|[a-z_]+_pct|[A-Z_]+ CHECK)' $(1)/$(2).out | head -12; \
	    if [ $$status -eq 1 ]; then echo "the $(2) check failed on $(3), as it must"; \
	    else echo "the $(2) check did not fail on $(3) (exit $$status)"; echo $(2) >> $(1)/missed; fi
endef

# ------------------------------------------------------------------------------
# Layout checks
# ------------------------------------------------------------------------------

check-layout:
	@$(MAKE) -k --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-outline check-vt-share check-clock-tree check-clock-slew

check-outline:
	@mkdir -p $(LAYOUT_OUT)/inputs && rm -f $(LAYOUT_OUT)/inputs/floorplan.def $(LAYOUT_OUT)/inputs/outline.txt
	@cp -p $(FLOORPLAN_DEF) $(LAYOUT_OUT)/inputs/floorplan.def 2>/dev/null; \
	    cp -p $(FLOORPLAN_RECORD) $(LAYOUT_OUT)/inputs/outline.txt 2>/dev/null; \
	    echo "floorplan dated $$(date -r $(FLOORPLAN_DEF) '+%F %T' 2>/dev/null)"; \
	    $(run_check) outline $(LAYOUT_OUT) \
	    "run=CHECK_DEF=$(LAYOUT_OUT)/inputs/floorplan.def OUTLINE_RECORD=$(LAYOUT_OUT)/inputs/outline.txt \
	         $(OPEN_LAYOUT) $(CHECKS_DIR)/outline.tcl"

check-vt-share: $(LAYOUT_OUT)/inputs/$(BLOCK).v
	@$(run_check) vt_share $(LAYOUT_OUT) \
	    "run=python3 $(CHECKS_DIR)/vt_share.py $< --report \$$REPORT --limit-pct $(SLVT_LIMIT_PCT) --macros $(MACRO_NAMES)"

check-clock-tree: $(LAYOUT_OUT)/$(BLOCK).spef
	@$(run_check) clock_tree $(LAYOUT_OUT) $(foreach corner,slow fast, \
	    "$(corner)=$(timed_db) SDC=$(call mode_sdc,func) CORNER=$(corner) CORNER_KIND=$(call corner_kind,$(corner)) \
	         CLOCKS='$(CLOCK_PORTS)' $(OPEN_LAYOUT) $(CHECKS_DIR)/clock_tree.tcl")

check-clock-slew: $(LAYOUT_OUT)/$(BLOCK).spef
	@$(run_check) clock_slew $(LAYOUT_OUT) $(foreach mode,$(CLOCK_MODES),$(foreach corner,slow fast, \
	    "$(mode)_$(corner)=$(timed_db) SDC=$(call mode_sdc,$(mode)) SDC_FILES='$(SDC_FILES)' MODE=$(mode) \
	         CORNER=$(corner) CORNER_KIND=$(call corner_kind,$(corner)) $(OPEN_LAYOUT) $(CHECKS_DIR)/clock_slew.tcl"))

$(LAYOUT_OUT)/inputs/$(BLOCK).def: FORCE
	$(call copy_input,$(FINAL_DEF),EXTRACT)

$(LAYOUT_OUT)/inputs/$(BLOCK).v: FORCE
	$(call copy_input,$(FINAL_NETLIST),VT_SHARE)

# Parasitics of the final layout, shared by the timed checks
$(LAYOUT_OUT)/$(BLOCK).spef $(LAYOUT_OUT)/$(BLOCK).odb &: $(LAYOUT_OUT)/inputs/$(BLOCK).def $(CHECKS_DIR)/extract.tcl
	@$(run_check) extract $(LAYOUT_OUT) \
	    "run=CHECK_DEF=$< $(timed_db) $(OPEN_LAYOUT) $(CHECKS_DIR)/extract.tcl"

# ------------------------------------------------------------------------------
# Layout checks on bad inputs
# ------------------------------------------------------------------------------

# The clock-slew case takes the real layout, whose extraction it shares
check-layout-fails: $(LAYOUT_OUT)/$(BLOCK).spef
	@rm -rf $(LAYOUT_OUT)/fails && mkdir -p $(LAYOUT_OUT)/fails
	$(call must_fail,$(LAYOUT_OUT)/fails,outline,tests/cases/layout_outline_bad.def,$(run_check) outline $(LAYOUT_OUT)/fails \
	    "run=CHECK_DEF=tests/cases/layout_outline_bad.def $(OPEN_LAYOUT) $(CHECKS_DIR)/outline.tcl")
	$(call must_fail,$(LAYOUT_OUT)/fails,vt_share,tests/cases/layout_vt_bad.v,$(run_check) vt_share $(LAYOUT_OUT)/fails \
	    "run=python3 $(CHECKS_DIR)/vt_share.py tests/cases/layout_vt_bad.v --report \$$REPORT \
	         --limit-pct $(SLVT_LIMIT_PCT) --macros $(MACRO_NAMES)")
	$(call must_fail,$(LAYOUT_OUT)/fails,clock_tree,tests/cases/layout_clock_unclocked.def,$(run_check) clock_tree $(LAYOUT_OUT)/fails \
	    "slow=CHECK_DEF=tests/cases/layout_clock_unclocked.def SPEF=tests/cases/layout_clock_unclocked.spef \
	         SDC=tests/cases/layout_clock_unclocked.sdc CORNER=slow CORNER_KIND=SS CLOCKS='$(CLOCK_PORTS)' \
	         $(OPEN_LAYOUT) $(CHECKS_DIR)/clock_tree.tcl")
	$(call must_fail,$(LAYOUT_OUT)/fails,clock_slew,tests/cases/layout_clock_slew.sdc,$(run_check) clock_slew $(LAYOUT_OUT)/fails \
	    "func_slow=$(timed_db) SDC=tests/cases/layout_clock_slew.sdc MODE=func CORNER=slow CORNER_KIND=SS \
	         $(OPEN_LAYOUT) $(CHECKS_DIR)/clock_slew.tcl")
	@if [ -s $(LAYOUT_OUT)/fails/missed ]; then echo "check-layout-fails: a check passed a bad input"; exit 1; fi
	@echo "check-layout-fails: every layout check failed on its bad input"

# ------------------------------------------------------------------------------
# Idle power
# ------------------------------------------------------------------------------

$(POWER_OUT)/inputs/$(BLOCK).v: FORCE
	$(call copy_input,$(FINAL_NETLIST),IDLE_POWER)

# Cell models from the typical Liberty, for the bench on the netlist
$(POWER_OUT)/cells.v: $(CHECKS_DIR)/sim_models.py $(CHECKS_DIR)/libraries.tcl flow/$(BLOCK)/setup.tcl
	@mkdir -p $(@D)
	@python3 $(CHECKS_DIR)/sim_models.py --out $@ \
	    --liberty $$(tclsh $(CHECKS_DIR)/libraries.tcl flow/$(BLOCK) TT) \
	    --physical $$(tclsh $(CHECKS_DIR)/libraries.tcl flow/$(BLOCK) platform)/verilog/stdcell/empty.v \
	    > $(POWER_OUT)/cells.log 2>&1 || { tail -5 $(POWER_OUT)/cells.log; exit 2; }

sim_files = $(POWER_OUT)/cells.v $(BENCH_MODELS) $(POWER_OUT)/inputs/$(BLOCK).v $(PACKAGES) $(BENCH_FILES) \
            $(CHECKS_DIR)/power_window.sv

$(POWER_OUT)/sim/bench: $(sim_files)
	@echo "building the recording bench on $(POWER_OUT)/inputs/$(BLOCK).v"
	@$(call power_sim_build,power_window,$(@D),$(sim_files),tb rtl,record) > $(@D).log 2>&1 \
	    || { tail -20 $(@D).log; echo "IDLE_POWER CHECK CANNOT RUN: the bench did not build on the netlist"; exit 2; }

$(POWER_OUT)/plain/bench: $(sim_files)
	@echo "building the plain bench on $(POWER_OUT)/inputs/$(BLOCK).v"
	@$(call power_sim_build,power_window,$(@D),$(sim_files),tb rtl,) > $(@D).log 2>&1 \
	    || { tail -20 $(@D).log; echo "IDLE_POWER CHECK CANNOT RUN: the bench did not build on the netlist"; exit 2; }

# Each window is timed at each corner in a session of its own, since the power
# of a window takes minutes on one thread; the ratio is taken after them all.
# $(1) folder, $(2) table of runs and windows
power_corners = slow typical
idle_power = ( start=$$(date +%s); rm -rf $(1) && mkdir -p $(1) \
    && python3 $(CHECKS_DIR)/power_runs.py --binary $(POWER_OUT)/sim/bench --plain-binary $(POWER_OUT)/plain/bench \
       --run-args "$(POWER_SIM_RUN_ARGS)" \
       --design design.json --runs $(2) --netlist $(POWER_OUT)/inputs/$(BLOCK).v --models $(POWER_OUT)/cells.v \
       --jobs $(THREADS) --out $(1) \
    && { $(run_check) cell_power $(1) $(foreach run,idle workload,$(foreach corner,$(power_corners), \
         "$(run)_$(corner)=$(timed_db) SDC=$(call mode_sdc,func) ACTIVITY=$(1) RUN=$(run) CORNER=$(corner) \
              CORNER_KIND=$(call corner_kind,$(corner)) $(OPEN_LAYOUT) $(CHECKS_DIR)/cell_power.tcl")) \
         > $(1)/cell_power.out 2>&1 || { cat $(1)/cell_power.out; echo "IDLE_POWER CHECK CANNOT RUN: no power"; (exit 2); }; } \
    && python3 $(CHECKS_DIR)/power_ratio.py --folder $(1) --corners $(power_corners) --limit-pct $(IDLE_POWER_LIMIT_PCT); \
    status=$$?; echo "idle_power_seconds $$(( $$(date +%s) - start ))"; \
    [ $$status -le 1 ] && exit $$status; exit 2 )

power_inputs = $(POWER_OUT)/sim/bench $(POWER_OUT)/plain/bench $(LAYOUT_OUT)/$(BLOCK).spef

check-idle-power: $(power_inputs)
	@$(call idle_power,$(POWER_OUT)/run,$(POWER_RUNS))

# An idle figure taken in the busy window of the workload run must fail
check-idle-power-fails: $(power_inputs)
	@mkdir -p $(POWER_OUT) && rm -f $(POWER_OUT)/missed
	$(call must_fail,$(POWER_OUT),idle_power,tests/cases/power_idle_busy.txt, \
	    $(call idle_power,$(POWER_OUT)/fails,tests/cases/power_idle_busy.txt))
	@if [ -s $(POWER_OUT)/missed ]; then exit 1; fi

# ------------------------------------------------------------------------------
# Idle power by clock group
# ------------------------------------------------------------------------------

# Each window of the last idle power check, split by clock group, with a list
# of the flops clocked in it. The sessions reuse that check's activity files.
# $(1) folder of the activity files
power_shares = $(run_check) power_shares $(1) $(foreach run,idle workload,$(foreach corner,$(power_corners), \
    "$(run)_$(corner)=$(timed_db) SDC=$(call mode_sdc,func) ACTIVITY=$(1) RUN=$(run) CORNER=$(corner) \
         CORNER_KIND=$(call corner_kind,$(corner)) $(OPEN_LAYOUT) $(CHECKS_DIR)/power_shares.tcl"))

power-shares: $(LAYOUT_OUT)/$(BLOCK).spef
	@$(call power_shares,$(POWER_OUT)/run)

# Activity of a handful of nets must stop the split, not give a share of zero
power-shares-fails: $(LAYOUT_OUT)/$(BLOCK).spef
	@rm -rf $(POWER_OUT)/shares_fails && mkdir -p $(POWER_OUT) && cp -r tests/cases/power_shares $(POWER_OUT)/shares_fails
	@$(run_check) power_shares $(POWER_OUT)/shares_fails \
	    "idle_slow=$(timed_db) SDC=$(call mode_sdc,func) ACTIVITY=$(POWER_OUT)/shares_fails RUN=idle CORNER=slow \
	         CORNER_KIND=SS $(OPEN_LAYOUT) $(CHECKS_DIR)/power_shares.tcl" > $(POWER_OUT)/shares_fails.out 2>&1; \
	    status=$$?; grep -E 'CHECK (FAILED|CANNOT RUN)' $(POWER_OUT)/shares_fails.out | tail -1; \
	    if [ $$status -ne 0 ]; then echo "the power split stopped on tests/cases/power_shares/idle.saif, as it must"; \
	    else echo "the power split did not stop on tests/cases/power_shares/idle.saif"; exit 1; fi
