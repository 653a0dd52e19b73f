# ==============================================================================
# handoff_checks.mk    Checks of the hand-off views against the layout
# ==============================================================================

.PHONY: check-handoff check-handoff-fails check-handoff-abstract check-handoff-timing check-handoff-map

# ------------------------------------------------------------------------------
# Inputs and limits
# ------------------------------------------------------------------------------

HANDOFF_LEF     ?= $(HANDOFF)/$(BLOCK).lef
HANDOFF_NETLIST ?= $(HANDOFF)/$(BLOCK).v
HANDOFF_DEF     ?= $(HANDOFF)/$(BLOCK).def
HANDOFF_SPEF    ?= $(HANDOFF)/$(BLOCK).spef
HANDOFF_SDC     ?= $(HANDOFF)/$(BLOCK)_func.sdc
HANDOFF_MAP     ?= $(HANDOFF)/$(BLOCK)_macros.txt
RTL_PACKAGE     ?= rtl/$(BLOCK)_pkg.sv

HANDOFF_CORNERS     := slow typical fast
MODEL_TOLERANCE_PS  := 5
MODEL_TOLERANCE_PCT := 3
PORT_LOAD_FF        := 10

HANDOFF_CHECKS := scripts/handoff_checks
HANDOFF_OUT    := $(BUILD)/checks/handoff
HANDOFF_CASES  := tests/cases

# $(1) check, $(2) folder, $(3) command, $(4) lines of the report to leave
# off the screen; exits with the check's own status
handoff_check = mkdir -p $(2) && rm -f $(2)/$(1).rpt && ( export CHECK_NAME=$(1) REPORT=$(2)/$(1).rpt \
                BLOCK_DIR=flow/$(BLOCK) THREADS=$(THREADS); $(3) ) > $(2)/$(1).log 2>&1; status=$$?; \
                if [ -s $(2)/$(1).rpt ]; then grep -v -E '$(or $(4),^ok )' $(2)/$(1).rpt; else tail -5 $(2)/$(1).log; fi; \
                exit $$status

# $(1) folder, then the abstract, netlist and layout
abstract_check = $(call handoff_check,abstract,$(1),HANDOFF_LEF=$(2) NETLIST=$(3) LAYOUT_DEF=$(4) \
                 $(OPEN_LAYOUT) $(HANDOFF_CHECKS)/abstract.tcl)

# $(1) folder, $(2) macro map
map_check = $(call handoff_check,macro_map,$(1),python3 $(HANDOFF_CHECKS)/macro_map.py --map $(2) \
            --layout $(HANDOFF_DEF) --package $(RTL_PACKAGE) --report $$REPORT)

# $(1) folder, $(2) list of CORNER:MODEL:FIGURES
model_check = $(call handoff_check,model_timing,$(1),python3 $(HANDOFF_CHECKS)/model_arcs.py --report $$REPORT \
              --tolerance-ps $(MODEL_TOLERANCE_PS) --tolerance-pct $(MODEL_TOLERANCE_PCT) $(2))

# ------------------------------------------------------------------------------
# Checks of the views
# ------------------------------------------------------------------------------

check-handoff:
	@$(MAKE) -k --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-handoff-abstract check-handoff-timing \
	    check-handoff-map

check-handoff-abstract:
	@$(call abstract_check,$(HANDOFF_OUT),$(HANDOFF_LEF),$(HANDOFF_NETLIST),$(HANDOFF_DEF))

check-handoff-map:
	@$(call map_check,$(HANDOFF_OUT),$(HANDOFF_MAP))

# The block's own port timing at one corner; the sessions run one at a time
block_timing = LAYOUT_DEF=$(HANDOFF_DEF) SPEF=$(HANDOFF_SPEF) MODE_SDC=$(HANDOFF_SDC) CORNER=$(1) \
               PORTS=$(HANDOFF_CHECKS)/timing_ports.txt FIGURES=$(2) LOAD_FF=$(PORT_LOAD_FF) \
               $(OPEN_LAYOUT) $(HANDOFF_CHECKS)/block_timing.tcl

$(HANDOFF_OUT)/block_%.txt: $(HANDOFF_DEF) $(HANDOFF_SPEF) $(HANDOFF_SDC) $(HANDOFF_CHECKS)/timing_ports.txt \
                            $(HANDOFF_CHECKS)/block_timing.tcl $(HANDOFF_CHECKS)/common.tcl
	@echo "timing the block's sample ports at the $* corner"
	@$(call handoff_check,block_timing_$*,$(@D),$(call block_timing,$*,$@),^[a-z]+ +[a-z_]+ +[a-z])

timing_pairs = $(foreach corner,$(HANDOFF_CORNERS),$(corner):$(HANDOFF)/$(BLOCK)_$(corner).lib:$(HANDOFF_OUT)/block_$(corner).txt)

check-handoff-timing: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/block_$(corner).txt)
	@$(call model_check,$(HANDOFF_OUT),$(timing_pairs))

# ------------------------------------------------------------------------------
# Checks on bad inputs
# ------------------------------------------------------------------------------

# $(1) case, $(2) bad input, $(3) status it must end with, $(4) command
define handoff_must
	@( $(4) ) > $(HANDOFF_OUT)/fails/$(1).out 2>&1; status=$$?; \
	    grep '^MISS' $(HANDOFF_OUT)/fails/$(1).out | head -6; grep -E '^[A-Z_]+ CHECK' $(HANDOFF_OUT)/fails/$(1).out; \
	    if [ $$status -eq $(3) ]; then echo "the $(1) case ended with exit $(3) on $(2), as it must"; \
	    else echo "the $(1) case ended with exit $$status on $(2), not $(3)"; echo $(1) >> $(HANDOFF_OUT)/fails/missed; fi
endef

abstract_case := $(HANDOFF_CASES)/handoff_abstract/$(BLOCK)
timing_case   := $(HANDOFF_CASES)/handoff_timing/$(BLOCK)_fast.lib
map_case      := $(HANDOFF_CASES)/handoff_map/$(BLOCK)_macros.txt
unparsed_case := $(HANDOFF_CASES)/handoff_map/unparsed_macros.txt

# Each check must fail on its bad input. The timing case takes the block's own
# figures at the fast corner and a fast model that carries the slow arcs. A map
# with a line that cannot be read must end as a check that could not run.
check-handoff-fails: $(HANDOFF_OUT)/block_fast.txt
	@rm -rf $(HANDOFF_OUT)/fails && mkdir -p $(HANDOFF_OUT)/fails
	$(call handoff_must,abstract,$(abstract_case).lef,1,$(call abstract_check,$(HANDOFF_OUT)/fails,$(abstract_case).lef,$(abstract_case).v,$(abstract_case).def))
	$(call handoff_must,model_timing,$(timing_case),1,$(call model_check,$(HANDOFF_OUT)/fails,fast:$(timing_case):$<))
	$(call handoff_must,macro_map,$(map_case),1,$(call map_check,$(HANDOFF_OUT)/fails,$(map_case)))
	$(call handoff_must,macro_map_unparsed,$(unparsed_case),2,$(call map_check,$(HANDOFF_OUT)/fails,$(unparsed_case)))
	@if [ -s $(HANDOFF_OUT)/fails/missed ]; then echo "check-handoff-fails: a check passed a bad input"; exit 1; fi
	@echo "check-handoff-fails: every hand-off check failed on its bad input"
