# ==============================================================================
# eqcheck.mk    Equivalence of the synthesized netlist against the RTL
# ==============================================================================

.PHONY: equivalence equivalence-fails equivalence-routed

# eqcheck refuses paths through the build link and inputs beside its job file,
# so it runs in the real folder and reads copies one folder below
EQCHECK_LIBRARIES = $(shell tclsh tools/eqcheck_libraries.tcl)

# ------------------------------------------------------------------------------
# Job file and inputs
# ------------------------------------------------------------------------------

# $(1) folder, $(2) netlist, $(3) more lines of the job
define eqcheck_job
	rm -rf $(1) && mkdir -p $(1)/inputs
	cp $(BUILD)/synth/$(BLOCK).ref.v $(BUILD)/synth/$(BLOCK).ref.v.boxes $(1)/inputs/
	cp -r $(BUILD)/synth/hints $(1)/inputs/hints
	{ echo "input_paths:"; \
	  echo "  - ['inputs/$(BLOCK).ref.v', 'inputs/$(BLOCK).ref.v.boxes']"; \
	  echo "  - ['inputs/$(notdir $(2))', 'inputs/$(BLOCK).ref.v.boxes']"; \
	  echo "verilog_design1_top: $(BLOCK)"; \
	  echo "verilog_design2_top: $(BLOCK)"; \
	  echo "liberty_files: [$(EQCHECK_LIBRARIES)]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk, hclk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: [inputs/hints]"; \
	  echo "clock_gates: as_enables"; \
	  echo "threads: 4"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	  printf '%s\n' $(3); } > $(1)/job.yaml
endef

# Reads past the end of the context and window tables give x in the RTL, so
# golden_x is dont_care; golden_x free gave no answer in 5 minutes

# ------------------------------------------------------------------------------
# Netlist against the RTL
# ------------------------------------------------------------------------------

equivalence: synth
	$(eval EQCHECK_DIR := $(shell readlink -m $(BUILD))/eqcheck)
	$(call eqcheck_job,$(EQCHECK_DIR),$(BLOCK).v,'budget_wall_s: 1200')
	cp $(BUILD)/synth/$(BLOCK).v $(EQCHECK_DIR)/inputs/
	cd $(EQCHECK_DIR) && start=$$(date +%s); eqcheck --config job.yaml > run.log 2>&1; \
	    status=$$?; grep -h Verdict run.log; echo "eqcheck: exit $$status after $$(( $$(date +%s) - start )) s"; exit $$status

# ------------------------------------------------------------------------------
# A netlist with one gate complemented must fail
# ------------------------------------------------------------------------------

# The AND that drives m_axi_wr_awvalid becomes a NAND, next to a port so that
# the difference is found early
equivalence-fails: synth
	$(eval EQCHECK_DIR := $(shell readlink -m $(BUILD))/eqcheck-fails)
	$(call eqcheck_job,$(EQCHECK_DIR),$(BLOCK)_bad.v,'budget_wall_s: 600' 'max_reported_differences: 1')
	sed -E '/^  AND2x[0-9p]+_ASAP7_75t_[RL] \S+ \($$/{N;s/^  AND2x[0-9p]+_ASAP7_75t_([RL])( \S+ \(\n    \.Y\(m_axi_wr_awvalid\),)/  NAND2xp5_ASAP7_75t_\1\2/}' \
	    $(BUILD)/synth/$(BLOCK).v > $(EQCHECK_DIR)/inputs/$(BLOCK)_bad.v
	! cmp -s $(BUILD)/synth/$(BLOCK).v $(EQCHECK_DIR)/inputs/$(BLOCK)_bad.v
	cd $(EQCHECK_DIR) && start=$$(date +%s); eqcheck --config job.yaml > run.log 2>&1; \
	    status=$$?; grep -h Verdict run.log; echo "eqcheck: exit $$status after $$(( $$(date +%s) - start )) s"; \
	    if [ $$status -ne 1 ]; then echo "equivalence-fails: exit $$status, not 1"; exit 1; fi

# ------------------------------------------------------------------------------
# Routed netlist against the RTL
# ------------------------------------------------------------------------------

# The flow drives scan_out from the chains, where the RTL ties it low, so both
# designs lose that port and scan_en is held low. Fill, decap and tap cells
# carry no logic and are dropped.
EQCHECK_LIBRARY_FILES = $(shell tclsh tools/eqcheck_libraries.tcl | tr -d "'" | tr ',' ' ')

equivalence-routed: finish
	$(eval EQCHECK_DIR := $(shell readlink -m $(BUILD))/eqcheck-routed)
	$(call eqcheck_job,$(EQCHECK_DIR),$(BLOCK)_routed.v,'budget_wall_s: 1800' 'ignored_cells:' '  - TAPCELL*' '  - FILLER*' '  - DECAP*')
	gatesyn ref --top $(BLOCK) $(addprefix --lib ,$(EQCHECK_LIBRARY_FILES)) --remove-port scan_out \
	    -o $(EQCHECK_DIR)/inputs/$(BLOCK).ref.v $(RTL_FILES) > $(EQCHECK_DIR)/ref.log 2>&1
	perl -0pe 's/,\n\s*scan_out\);/);/; s/\boutput \[15:0\] scan_out;/wire [15:0] scan_out;/' \
	    $(BUILD)/final/$(BLOCK).v > $(EQCHECK_DIR)/inputs/$(BLOCK)_routed.v
	cd $(EQCHECK_DIR) && start=$$(date +%s); eqcheck --config job.yaml > run.log 2>&1; \
	    status=$$?; grep -h Verdict run.log; echo "eqcheck: exit $$status after $$(( $$(date +%s) - start )) s"; exit $$status
