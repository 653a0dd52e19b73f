# ==============================================================================
# port_cases.mk    Buffer port checker bound into bench runs
# ==============================================================================

.PHONY: check-port-cases check-port-cases-fails port-cases-bad

# ------------------------------------------------------------------------------
# Port checks and case counts
# ------------------------------------------------------------------------------

PORT_CASES_DIR      := $(BUILD)/checks/port_cases
PORT_CASES_RUNS     := small fragments stress drain resets
PORT_CASES_SECONDS  := 900
PORT_CASES_FILES     = tb/models/fakeram_256x64.sv tb/models/ICGx1_ASAP7_75t_R.sv \
                       $(shell python3 -c 'import json; d = json.load(open("design.json")); \
                           print(" ".join(d["files"] + d["bench"]["files"]))') \
                       tests/port_cases/txg_port_cases.sv

# $(1) folder, $(2) RTL edit or nothing, $(3) runs. Exit 0 passed, 1 failed,
# 2 could not run. The simulator's own exit status is not used, because the
# checker's errors and the bench verdict are read from each log instead.
define port_cases_check
( start=$$(date +%s); rm -rf $(1) && mkdir -p $(1)/tests && cp -r rtl tb $(1)/ && cp -r tests/port_cases $(1)/tests/; \
  command -v $(firstword $(SIMULATE)) > /dev/null || { echo "CANNOT CHECK  no simulator $(firstword $(SIMULATE))"; exit 2; }; \
  if [ -n "$(2)" ]; then python3 $(2) $(1)/rtl || { echo "CANNOT CHECK  $(2) failed"; exit 2; }; fi; \
  for file in $(PORT_CASES_FILES); do test -f $(1)/$$file || { echo "CANNOT CHECK  no $$file"; exit 2; }; done; \
  printf '$(1)/%s\n' $(PORT_CASES_FILES) > $(1)/files.f; \
  for run in $(3); do \
      timeout $(PORT_CASES_SECONDS) $(call SIM_CHECK,$(1)/files.f,txg_tb) +test=$$run > $(1)/$$run.log 2>&1; \
      test $$? -ne 124 || { echo "CANNOT CHECK  run $$run took over $(PORT_CASES_SECONDS) s, see $(1)/$$run.log"; exit 2; }; \
  done; \
  python3 $(1)/tests/port_cases/summary.py $(1) $(3) > $(1)/summary.txt; status=$$?; cat $(1)/summary.txt; \
  echo "port cases: $$(( $$(date +%s) - start )) s, logs in $(1)"; exit $$status )
endef

check-port-cases:
	@$(call port_cases_check,$(PORT_CASES_DIR)/run,,$(PORT_CASES_RUNS))

# Each bad RTL must fail on the checker's errors of its own kind, not merely on
# the bench or on a missed case: a write beside a read on a shared column
# (overlap), landing reported a clock early (slot_gap), and slots freed at the
# cut while reads are held back (write_under_read)
PORT_CASES_BAD := port_shared_column:overlap:small+fragments port_early_landing:slot_gap:small \
                  port_early_release:write_under_read:workload

check-port-cases-fails:
	@mkdir -p $(PORT_CASES_DIR); failed=0; \
	for bad in $(PORT_CASES_BAD); do \
	    name=$${bad%%:*}; rest=$${bad#*:}; kind=$${rest%%:*}; runs=$$(echo $${rest#*:} | tr + ' '); \
	    $(MAKE) --no-print-directory port-cases-bad PORT_CASES_NAME=$$name PORT_CASES_BAD_RUNS="$$runs" \
	        > $(PORT_CASES_DIR)/$$name.txt 2>&1; status=$$?; \
	    tail -4 $(PORT_CASES_DIR)/$$name.txt; \
	    count=$$(sed -n "s/^PORT_NOTE errors .* $$kind \([0-9][0-9]*\).*$$/\1/p" $(PORT_CASES_DIR)/$$name/*.log \
	        | awk '{ total += $$1 } END { print total + 0 }'); \
	    if [ $$status -ne 0 ] && grep -q '^PORT CASES FAIL' $(PORT_CASES_DIR)/$$name.txt && [ $$count -gt 0 ]; then \
	        echo "$$name: the port check failed on $$count $$kind errors, as it must"; \
	    else echo "$$name: the port check did not fail on $$kind errors as it must (exit $$status)"; failed=1; fi; \
	done; exit $$failed

port-cases-bad:
	@$(call port_cases_check,$(PORT_CASES_DIR)/$(PORT_CASES_NAME),tests/cases/$(PORT_CASES_NAME).py,$(PORT_CASES_BAD_RUNS))
