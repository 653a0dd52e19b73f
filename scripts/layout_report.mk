# ==============================================================================
# layout_report.mk    Cells added by the layout, clock tree and buffers
# ==============================================================================

.PHONY: layout-report layout-report-fails scan-enable-report scan-enable-report-fails port-paths port-paths-fails \
        clock-tree-report clock-tree-report-fails clock-picture clock-picture-fails

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

REPORT_BUILD   ?= $(BUILD)
REPORT_NETLIST ?= $(REPORT_BUILD)/synth/$(BLOCK).v
REPORT_STAGES  ?= place cts groute finish
REPORT_SPEF    ?= $(REPORT_BUILD)/finish/$(BLOCK).spef
REPORT_CORNER  ?= slow
REPORT_OUT     ?= $(REPORT_BUILD)/layout_report
REPORT_CLOCKS  := $(shell python3 -c 'import json; print(" ".join(c["port"] for c in json.load(open("design.json"))["clocks"]))')

REPORT_DIR := scripts/layout_report
report_db   = $(REPORT_BUILD)/$(1)/$(BLOCK).odb

# A layout run may be rewriting the build, so every input is copied first
# $(1) source, $(2) copy
define report_copy
	@test -s $(1) || { echo "LAYOUT REPORT CANNOT RUN: no $(1)"; exit 2; }
	@cmp -s $(1) $(2) || cp -p $(1) $(2) || { rm -f $(2); echo "LAYOUT REPORT CANNOT RUN: $(1) not copied"; exit 2; }

endef

# $(1) stage
define stage_cells
	@echo "$(1): cells of $(call report_db,$(1)), dated $$(date -r $(call report_db,$(1)) '+%F %T')"
	@BLOCK_DIR=flow/$(BLOCK) THREADS=$(THREADS) STAGE_DB=$(REPORT_OUT)/inputs/$(1).odb STAGE_NAME=$(1) \
	    CLOCKS="$(REPORT_CLOCKS)" OUTPUT=$(REPORT_OUT)/$(1)_cells.tsv \
	    $(LAYOUT) $(REPORT_DIR)/stage_cells.tcl > $(REPORT_OUT)/$(1)_cells.log 2>&1 \
	    || { tail -5 $(REPORT_OUT)/$(1)_cells.log; echo "LAYOUT REPORT CANNOT RUN: $(1) cells"; exit 2; }

endef

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

layout-report:
	@rm -rf $(REPORT_OUT) && mkdir -p $(REPORT_OUT)/inputs
	$(call report_copy,$(REPORT_NETLIST),$(REPORT_OUT)/inputs/$(BLOCK).v)
	$(foreach stage,$(REPORT_STAGES),$(call report_copy,$(call report_db,$(stage)),$(REPORT_OUT)/inputs/$(stage).odb))
	$(foreach stage,$(REPORT_STAGES),$(call report_copy,$(REPORT_BUILD)/$(stage)/figures.txt,$(REPORT_OUT)/inputs/$(stage)_figures.txt))
	$(if $(REPORT_SPEF),$(call report_copy,$(REPORT_SPEF),$(REPORT_OUT)/inputs/$(BLOCK).spef))
	$(foreach stage,$(REPORT_STAGES),$(call stage_cells,$(stage)))
	@BLOCK_DIR=flow/$(BLOCK) THREADS=$(THREADS) STAGE_DB=$(REPORT_OUT)/inputs/$(lastword $(REPORT_STAGES)).odb \
	    STAGE_NAME=$(lastword $(REPORT_STAGES)) CLOCKS="$(REPORT_CLOCKS)" SDC=$(SDC_FUNC) CORNER=$(REPORT_CORNER) \
	    SPEF=$(if $(REPORT_SPEF),$(REPORT_OUT)/inputs/$(BLOCK).spef) OUTPUT=$(REPORT_OUT)/clock_levels.tsv \
	    $(LAYOUT) $(REPORT_DIR)/clock_levels.tcl > $(REPORT_OUT)/clock_levels.log 2>&1 \
	    || { tail -5 $(REPORT_OUT)/clock_levels.log; echo "LAYOUT REPORT CANNOT RUN: clock levels"; exit 2; }
	@python3 $(REPORT_DIR)/report.py --netlist $(REPORT_OUT)/inputs/$(BLOCK).v \
	    $(foreach stage,$(REPORT_STAGES),--stage $(stage)=$(REPORT_OUT)/$(stage)_cells.tsv:$(REPORT_OUT)/inputs/$(stage)_figures.txt) \
	    --clock $(REPORT_OUT)/clock_levels.tsv --output $(REPORT_OUT)/report.txt --figures $(REPORT_OUT)/figures.txt

# ------------------------------------------------------------------------------
# Report on bad inputs
# ------------------------------------------------------------------------------

# A cells table with an unparsed line, and a netlist that is not there
layout-report-fails:
	@mkdir -p $(BUILD)/layout_report_fails
	@for case in "tests/cases/layout_report_cells.v tests/cases/layout_report_cells_bad.tsv" \
	             "tests/cases/layout_report_missing.v tests/cases/layout_report_cells_good.tsv"; do \
	    set -- $$case; \
	    python3 $(REPORT_DIR)/report.py --netlist $$1 --stage place=$$2 \
	        --output $(BUILD)/layout_report_fails/report.txt --figures $(BUILD)/layout_report_fails/figures.txt \
	        > $(BUILD)/layout_report_fails/out.txt 2>&1; status=$$?; \
	    grep 'CANNOT RUN' $(BUILD)/layout_report_fails/out.txt; \
	    if [ $$status -ne 2 ]; then echo "the layout report did not fail on $$1 $$2 (exit $$status)"; exit 1; fi; \
	done
	@python3 $(REPORT_DIR)/report.py --netlist tests/cases/layout_report_cells.v \
	    --stage place=tests/cases/layout_report_cells_good.tsv \
	    --output $(BUILD)/layout_report_fails/report.txt --figures $(BUILD)/layout_report_fails/figures.txt \
	    > $(BUILD)/layout_report_fails/out.txt 2>&1 \
	    || { cat $(BUILD)/layout_report_fails/out.txt; echo "the layout report failed on its good case"; exit 1; }
	@echo "the layout report failed on each bad input, as it must, and passed its good case"

# ------------------------------------------------------------------------------
# Delay of scan_en
# ------------------------------------------------------------------------------

# scan_en is a constant in each timed mode, so its delay from the port to the
# last scan flop or clock gate is reported here, with the shift constraints
# less that constant, at the slow corner on the final layout
SCAN_ENABLE_OUT := $(REPORT_BUILD)/scan_enable

# The tester's rule for scan_en in txg Integration, section 7
SCAN_ENABLE_LIMIT_NS := 3.8

scan-enable-report:
	@rm -rf $(SCAN_ENABLE_OUT) && mkdir -p $(SCAN_ENABLE_OUT)
	$(call report_copy,$(call report_db,finish),$(SCAN_ENABLE_OUT)/finish.odb)
	$(call report_copy,$(REPORT_SPEF),$(SCAN_ENABLE_OUT)/$(BLOCK).spef)
	@BLOCK_DIR=flow/$(BLOCK) THREADS=$(THREADS) STAGE_DB=$(SCAN_ENABLE_OUT)/finish.odb SDC=constraints/$(BLOCK)_shift.sdc \
	    SPEF=$(SCAN_ENABLE_OUT)/$(BLOCK).spef CORNER=slow PORT=scan_en OUTPUT=$(SCAN_ENABLE_OUT)/figures.txt \
	    LIMIT_NS=$(SCAN_ENABLE_LIMIT_NS) $(LAYOUT) $(REPORT_DIR)/scan_enable.tcl > $(SCAN_ENABLE_OUT)/log 2>&1; status=$$?; \
	    grep -E 'SCAN ENABLE (REPORT|MISS)' $(SCAN_ENABLE_OUT)/log; \
	    if [ $$status -gt 1 ] || ! grep -q 'SCAN ENABLE REPORT' $(SCAN_ENABLE_OUT)/log; then \
	        tail -5 $(SCAN_ENABLE_OUT)/log; echo "LAYOUT REPORT CANNOT RUN: scan_en delay"; exit 2; fi; \
	    exit $$status

# The report must refuse a port that the shift constraints do not hold constant
scan-enable-report-fails:
	@mkdir -p $(SCAN_ENABLE_OUT)_fails
	@BLOCK_DIR=flow/$(BLOCK) THREADS=$(THREADS) STAGE_DB=$(call report_db,finish) SDC=constraints/$(BLOCK)_shift.sdc \
	    SPEF=$(REPORT_SPEF) CORNER=slow PORT=scan_in OUTPUT=$(SCAN_ENABLE_OUT)_fails/figures.txt \
	    LIMIT_NS=$(SCAN_ENABLE_LIMIT_NS) $(LAYOUT) $(REPORT_DIR)/scan_enable.tcl > $(SCAN_ENABLE_OUT)_fails/log 2>&1; status=$$?; \
	    grep 'CANNOT RUN' $(SCAN_ENABLE_OUT)_fails/log; \
	    if [ $$status -ne 2 ]; then echo "the scan_en report did not refuse port scan_in (exit $$status)"; exit 1; fi; \
	    echo "the scan_en report refused a port with no case analysis, as it must"
	@BLOCK_DIR=flow/$(BLOCK) THREADS=$(THREADS) STAGE_DB=$(call report_db,finish) SDC=constraints/$(BLOCK)_shift.sdc \
	    SPEF=$(REPORT_SPEF) CORNER=slow PORT=scan_en OUTPUT=$(SCAN_ENABLE_OUT)_fails/figures.txt \
	    LIMIT_NS=1.0 $(LAYOUT) $(REPORT_DIR)/scan_enable.tcl > $(SCAN_ENABLE_OUT)_fails/limit.log 2>&1; status=$$?; \
	    grep 'SCAN ENABLE MISS' $(SCAN_ENABLE_OUT)_fails/limit.log; \
	    if [ $$status -ne 1 ]; then echo "the scan_en report passed a rule of 1.0 ns (exit $$status)"; exit 1; fi; \
	    echo "the scan_en report failed a rule of 1.0 ns, as it must"

# ------------------------------------------------------------------------------
# Payload buffer paths by column
# ------------------------------------------------------------------------------

# Worst setup slack at SS of the access paths from each column's macros and of
# the issue paths into its pin registers, and the longest routed wire and the
# farthest load of the macros' output pins, by column, on the final layout
PORT_PATHS_OUT := $(REPORT_BUILD)/port_paths

port-paths:
	@rm -rf $(PORT_PATHS_OUT) && mkdir -p $(PORT_PATHS_OUT)
	$(call report_copy,$(call report_db,finish),$(PORT_PATHS_OUT)/finish.odb)
	$(call report_copy,$(REPORT_SPEF),$(PORT_PATHS_OUT)/$(BLOCK).spef)
	@BLOCK_DIR=flow/$(BLOCK) THREADS=$(THREADS) STAGE_DB=$(PORT_PATHS_OUT)/finish.odb SDC=$(SDC_FUNC) \
	    SPEF=$(PORT_PATHS_OUT)/$(BLOCK).spef CORNER=slow OUTPUT=$(PORT_PATHS_OUT)/paths.txt \
	    $(LAYOUT) $(REPORT_DIR)/port_paths.tcl > $(PORT_PATHS_OUT)/log 2>&1 \
	    || { tail -5 $(PORT_PATHS_OUT)/log; echo "LAYOUT REPORT CANNOT RUN: port paths"; exit 2; }
	@cat $(PORT_PATHS_OUT)/paths.txt

# The report must refuse a layout whose parasitics it cannot read
port-paths-fails:
	@mkdir -p $(PORT_PATHS_OUT)_fails && printf 'not a parasitics file\n' > $(PORT_PATHS_OUT)_fails/bad.spef
	@BLOCK_DIR=flow/$(BLOCK) THREADS=$(THREADS) STAGE_DB=$(call report_db,finish) SDC=$(SDC_FUNC) \
	    SPEF=$(PORT_PATHS_OUT)_fails/bad.spef CORNER=slow OUTPUT=$(PORT_PATHS_OUT)_fails/paths.txt \
	    $(LAYOUT) $(REPORT_DIR)/port_paths.tcl > $(PORT_PATHS_OUT)_fails/log 2>&1; status=$$?; \
	    grep 'CANNOT RUN' $(PORT_PATHS_OUT)_fails/log; \
	    if [ $$status -ne 2 ]; then echo "the port paths report did not refuse a bad parasitics file (exit $$status)"; exit 1; fi; \
	    echo "the port paths report refused a bad parasitics file, as it must"

# ------------------------------------------------------------------------------
# Clock tree, hold buffers and repair buffers
# ------------------------------------------------------------------------------

# Inner gates and units, tree levels and their cells, clock power by level,
# the clocks of the paths that took hold buffers, and what each repair buffer's
# tree needs. The power sessions load the layout and the activity of the idle
# power check, as its split by clock group does.
REPORT_POWER_DB     ?= $(REPORT_BUILD)/checks/layout/$(BLOCK).odb
REPORT_POWER_SPEF   ?= $(REPORT_BUILD)/checks/layout/$(BLOCK).spef
REPORT_ACTIVITY     ?= $(REPORT_BUILD)/checks/power/run
REPORT_LOGS         ?= floorplan place cts groute droute leaf_eco finish
REPORT_WINDOWS      := idle workload
REPORT_HOLD_CORNER  := fast
REPORT_SCAN_ENABLE  := scan_en
CLOCK_OUT           := $(REPORT_OUT)/clock_tree

# Each window and corner in a session of its own, about 3.3 GB and 9 minutes
# on R19 at one thread, all four side by side
# $(1) window, $(2) corner
clock_power = CHECK_NAME=clock_power REPORT=$(CLOCK_OUT)/power_$(1)_$(2).txt THREADS=1 BLOCK_DIR=flow/$(BLOCK) \
    LAYOUT_DB=$(CLOCK_OUT)/inputs/power.odb SPEF=$(CLOCK_OUT)/inputs/power.spef SDC=$(SDC_FUNC) \
    ACTIVITY=$(CLOCK_OUT)/inputs RUN=$(1) CORNER=$(2) CORNER_KIND=$(call corner_kind,$(2)) CLOCKS="$(REPORT_CLOCKS)" \
    $(OPEN_LAYOUT) $(REPORT_DIR)/clock_power.tcl > $(CLOCK_OUT)/power_$(1)_$(2).log 2>&1

# $(1) script, $(2) corner, $(3) output
clock_session = BLOCK_DIR=flow/$(BLOCK) THREADS=$(THREADS) STAGE_DB=$(REPORT_OUT)/inputs/$(lastword $(REPORT_STAGES)).odb \
    STAGE_NAME=$(lastword $(REPORT_STAGES)) CLOCKS="$(REPORT_CLOCKS)" SDC=$(SDC_FUNC) CORNER=$(2) \
    SPEF=$(REPORT_OUT)/inputs/$(BLOCK).spef OUTPUT=$(CLOCK_OUT)/$(3).tsv \
    $(LAYOUT) $(REPORT_DIR)/$(1).tcl > $(CLOCK_OUT)/$(3).log 2>&1

clock-tree-report: layout-report
	@rm -rf $(CLOCK_OUT) && mkdir -p $(CLOCK_OUT)/inputs
	@test -n "$(REPORT_SPEF)" || { echo "LAYOUT REPORT CANNOT RUN: the clock tree report needs REPORT_SPEF"; exit 2; }
	$(call report_copy,$(REPORT_POWER_DB),$(CLOCK_OUT)/inputs/power.odb)
	$(call report_copy,$(REPORT_POWER_SPEF),$(CLOCK_OUT)/inputs/power.spef)
	$(foreach run,$(REPORT_WINDOWS),$(call report_copy,$(REPORT_ACTIVITY)/$(run).saif,$(CLOCK_OUT)/inputs/$(run).saif))
	$(call report_copy,$(REPORT_ACTIVITY)/windows.txt,$(CLOCK_OUT)/inputs/windows.txt)
	$(foreach stage,$(REPORT_LOGS),$(call report_copy,$(REPORT_BUILD)/$(stage)/log,$(CLOCK_OUT)/inputs/$(stage).log))
	@echo "clock tree report on $(REPORT_BUILD), power layout dated $$(date -r $(REPORT_POWER_DB) '+%F %T')"
	@$(call clock_session,clock_network,$(REPORT_HOLD_CORNER),network) \
	    || { tail -5 $(CLOCK_OUT)/network.log; echo "LAYOUT REPORT CANNOT RUN: clock network"; exit 2; }
	@$(call clock_session,repair_trees,$(REPORT_CORNER),trees) \
	    || { tail -5 $(CLOCK_OUT)/trees.log; echo "LAYOUT REPORT CANNOT RUN: repair trees"; exit 2; }
	@sessions=""; \
	    $(foreach run,$(REPORT_WINDOWS),$(foreach corner,$(power_corners), \
	        ( $(call clock_power,$(run),$(corner)) ) & sessions="$$sessions $(run)_$(corner):$$!";)) \
	    status=0; \
	    for entry in $$sessions; do \
	        name=$${entry%%:*}; \
	        wait $${entry##*:} && grep -q '^CLOCK POWER:' $(CLOCK_OUT)/power_$$name.txt \
	            || { tail -5 $(CLOCK_OUT)/power_$$name.log; echo "LAYOUT REPORT CANNOT RUN: clock power $$name"; status=2; }; \
	    done; \
	    exit $$status
	@python3 $(REPORT_DIR)/clock_report.py --network $(CLOCK_OUT)/network.tsv --levels $(REPORT_OUT)/clock_levels.tsv \
	    --trees $(CLOCK_OUT)/trees.tsv $(foreach stage,$(REPORT_STAGES),--stage $(stage)=$(REPORT_OUT)/$(stage)_cells.tsv) \
	    $(foreach run,$(REPORT_WINDOWS),$(foreach corner,$(power_corners), \
	        --power $(run)_$(corner)=$(CLOCK_OUT)/power_$(run)_$(corner).txt)) \
	    --windows $(CLOCK_OUT)/inputs/windows.txt \
	    $(foreach stage,$(REPORT_LOGS),--log $(stage)=$(CLOCK_OUT)/inputs/$(stage).log) \
	    $(foreach file,$(SDC_FILES),--sdc $(file)) --clocks "$(REPORT_CLOCKS)" --scan-enable $(REPORT_SCAN_ENABLE) \
	    --output $(CLOCK_OUT)/report.txt --figures $(CLOCK_OUT)/figures.txt

# A clock network table cut short must stop the report
clock-tree-report-fails:
	@mkdir -p $(BUILD)/clock_tree_fails
	@python3 $(REPORT_DIR)/clock_report.py --network tests/cases/clock_network_cut.tsv --levels /dev/null \
	    --trees /dev/null --stage finish=/dev/null --power idle_slow=/dev/null --windows /dev/null --log finish=/dev/null \
	    --clocks "$(REPORT_CLOCKS)" --scan-enable $(REPORT_SCAN_ENABLE) --output $(BUILD)/clock_tree_fails/report.txt \
	    --figures $(BUILD)/clock_tree_fails/figures.txt > $(BUILD)/clock_tree_fails/out.txt 2>&1; status=$$?; \
	    grep 'CANNOT RUN' $(BUILD)/clock_tree_fails/out.txt; \
	    if [ $$status -ne 2 ] || ! grep -q 'clock_network_cut.tsv:[0-9]*: unparsed line' $(BUILD)/clock_tree_fails/out.txt; then \
	        echo "the clock tree report did not stop on tests/cases/clock_network_cut.tsv (exit $$status)"; exit 1; fi; \
	    echo "the clock tree report stopped on the cut line, as it must"

# ------------------------------------------------------------------------------
# Clock tree picture
# ------------------------------------------------------------------------------

# The tree down to the inner gates over the floorplan, registers coloured by
# unit, from the network table of the clock tree report
CLOCK_PICTURE_LEF ?= $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef

clock-picture:
	@test -s $(CLOCK_OUT)/network.tsv || { echo "CLOCK PICTURE CANNOT RUN: no $(CLOCK_OUT)/network.tsv"; exit 2; }
	@$(STREAM) -r $(REPORT_DIR)/clock_picture.py -rd network=$(CLOCK_OUT)/network.tsv \
	    -rd def_file=$(REPORT_BUILD)/final/$(BLOCK).def -rd macro_lef=$(CLOCK_PICTURE_LEF) -rd png=$(CLOCK_OUT)/clock_tree.png

clock-picture-fails:
	@mkdir -p $(BUILD)/clock_picture_fails
	@$(STREAM) -r $(REPORT_DIR)/clock_picture.py -rd network=tests/cases/clock_network_cut.tsv \
	    -rd def_file=$(REPORT_BUILD)/final/$(BLOCK).def -rd macro_lef=$(CLOCK_PICTURE_LEF) \
	    -rd png=$(BUILD)/clock_picture_fails/clock_tree.png > $(BUILD)/clock_picture_fails/out.txt 2>&1; status=$$?; \
	    grep 'CANNOT RUN' $(BUILD)/clock_picture_fails/out.txt; \
	    if [ $$status -ne 2 ]; then echo "the clock picture did not stop on tests/cases/clock_network_cut.tsv (exit $$status)"; exit 1; fi; \
	    echo "the clock picture stopped on the cut line, as it must"
