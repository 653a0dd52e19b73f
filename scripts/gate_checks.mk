# ==============================================================================
# gate_checks.mk    Clock gate check and unit proofs beside the bench
# ==============================================================================

include tools/sim_checks.mk

.PHONY: check-gates check-gates-fails check-indirect check-indirect-fails check-three-across check-proofs \
        check-proofs-fails

# ------------------------------------------------------------------------------
# Clock gates closed on an idle block
# ------------------------------------------------------------------------------

GATE_DIR   := $(BUILD)/checks/gates
GATE_RUNS  := workload small latency chains fragments ring drain config stress resets random_reset idle
GATE_FILES  = tb/models/fakeram_256x64.sv tb/models/ICGx1_ASAP7_75t_R.sv \
              $(shell python3 -c 'import json; d = json.load(open("design.json")); \
                  print(" ".join(d["files"] + d["bench"]["files"][:-1]))') \
              tb/txg_tb_gate_check.sv tb/txg_tb.sv

# $(1) folder, $(2) RTL edit or nothing. Exit 0 passed, 1 failed, 2 could not run.
# The check binds into the design, so the bench's other verdicts belong to the
# sign-off bench check: they are listed here and fail nothing. Every run must
# still reach its verdict and report the gate watch, and some run must have an
# idle stretch, or nothing was checked.
define gate_check
( start=$$(date +%s); rm -rf $(1) && mkdir -p $(1)/rtl && cp rtl/*.sv $(1)/rtl/; \
  command -v $(firstword $(SIMULATE)) > /dev/null || { echo "CANNOT CHECK  no simulator $(firstword $(SIMULATE))"; exit 2; }; \
  test -f tb/txg_tb_gate_check.sv || { echo "CANNOT CHECK  no tb/txg_tb_gate_check.sv"; exit 2; }; \
  if [ -n "$(2)" ]; then python3 $(2) $(1)/rtl || { echo "CANNOT CHECK  $(2) failed"; exit 2; }; fi; \
  for file in $(GATE_FILES); do test -f $$file || { echo "CANNOT CHECK  no $$file"; exit 2; }; done; \
  printf '%s\n' $(GATE_FILES) | sed "s|^rtl/|$(1)/rtl/|" > $(1)/files.f; \
  failed=0; stretches=0; \
  for run in $(GATE_RUNS); do \
      $(call SIM_CHECK,$(1)/files.f,txg_tb) +test=$$run > $(1)/$$run.log 2>&1; \
      verdict=$$(grep -E '^BENCH (PASS|FAIL:)' $(1)/$$run.log | tail -1); \
      watched=$$(sed -n 's/^GATE CHECK \([0-9]*\) idle stretches$$/\1/p' $(1)/$$run.log | tail -1); \
      test -n "$$verdict" || { echo "CANNOT CHECK  run $$run gave no verdict, see $(1)/$$run.log"; exit 2; }; \
      test -n "$$watched" || { echo "CANNOT CHECK  run $$run has no gate watch, see $(1)/$$run.log"; exit 2; }; \
      stretches=$$((stretches + watched)); \
      open=$$(grep -c 'clock gate open on an idle block' $(1)/$$run.log); \
      if [ $$open -gt 0 ]; then \
          failed=1; echo "$$run: FAIL, $$watched idle stretches"; \
          grep 'BENCH FAIL at cycle.*clock gate open on an idle block' $(1)/$$run.log | head -2 | sed 's/^/  /'; \
      else echo "$$run: pass, $$watched idle stretches"; fi; \
      grep 'BENCH FAIL at cycle' $(1)/$$run.log | grep -v 'clock gate open' | head -3 \
          | sed 's/^/  other bench failure: /'; \
  done; \
  test $$stretches -gt 0 || { echo "CANNOT CHECK  no run had an idle stretch"; exit 2; }; \
  if [ $$failed -eq 0 ]; then echo "GATE CHECK PASS"; else echo "GATE CHECK FAIL"; fi; \
  echo "gates: $$(( $$(date +%s) - start )) s, logs in $(1)"; exit $$failed )
endef

check-gates:
	@$(call gate_check,$(GATE_DIR)/run,)

# A read master whose clock enable is held on must fail the check
check-gates-fails:
	@mkdir -p $(GATE_DIR); \
	$(call gate_check,$(GATE_DIR)/fails,tests/cases/gate_held_open.py) > $(GATE_DIR)/fails.txt 2>&1; \
	status=$$?; cat $(GATE_DIR)/fails.txt; \
	if [ $$status -eq 1 ] && grep -q '^GATE CHECK FAIL' $(GATE_DIR)/fails.txt; then \
	    echo "gate_held_open: the gate check failed, as it must"; \
	else echo "gate_held_open: the gate check did not fail as it must (exit $$status)"; exit 1; fi

# ------------------------------------------------------------------------------
# Rate of indirect packets
# ------------------------------------------------------------------------------

# Run indirect judges packets behind INDIRECT ring entries against the cost of
# Specification 12.3. Sign-off's design check allows twelve bench runs, which
# the others take, so it runs here on the RTL instead.
INDIRECT_DIR   := $(BUILD)/checks/indirect
INDIRECT_FILES  = tb/models/fakeram_256x64.sv tb/models/ICGx1_ASAP7_75t_R.sv \
                  $(shell python3 -c 'import json; d = json.load(open("design.json")); \
                      print(" ".join(d["files"] + d["bench"]["files"]))')

# $(1) folder, $(2) bench edit or nothing, $(3) run, $(4) figure prefix, $(5) check name. Exit 0 passed,
# 1 failed, 2 could not run.
define bench_run_check
( rm -rf $(1) && mkdir -p $(1)/tb && cp tb/*.sv $(1)/tb/; \
  command -v $(firstword $(SIMULATE)) > /dev/null || { echo "CANNOT CHECK  no simulator $(firstword $(SIMULATE))"; exit 2; }; \
  if [ -n "$(2)" ]; then python3 $(2) $(1)/tb || { echo "CANNOT CHECK  $(2) failed"; exit 2; }; fi; \
  for file in $(INDIRECT_FILES); do test -f $$file || { echo "CANNOT CHECK  no $$file"; exit 2; }; done; \
  printf '%s\n' $(INDIRECT_FILES) | sed "s|^tb/txg_|$(1)/tb/txg_|" > $(1)/files.f; \
  $(call SIM_CHECK,$(1)/files.f,txg_tb) +test=$(3) > $(1)/$(3).log 2>&1; \
  grep -E '^FIGURE $(4)' $(1)/$(3).log; \
  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(1)/$(3).log | tail -1); \
  test -n "$$verdict" || { echo "CANNOT CHECK  run $(3) gave no verdict, see $(1)/$(3).log"; exit 2; }; \
  grep -E '^BENCH FAIL' $(1)/$(3).log | head -3; \
  case "$$verdict" in "BENCH PASS"*) echo "$(5) CHECK PASS"; exit 0;; *) echo "$(5) CHECK FAIL"; exit 1;; esac )
endef

indirect_check = $(call bench_run_check,$(1),$(2),indirect,indirect_,INDIRECT)

check-indirect:
	@$(call indirect_check,$(INDIRECT_DIR)/run,)

# Tables that cross 4 KB cost another round trip, so the rate must fail
check-indirect-fails:
	@mkdir -p $(INDIRECT_DIR); \
	$(call indirect_check,$(INDIRECT_DIR)/fails,tests/cases/indirect_split_table.py) > $(INDIRECT_DIR)/fails.txt 2>&1; \
	status=$$?; cat $(INDIRECT_DIR)/fails.txt; \
	if [ $$status -eq 1 ] && grep -q '^INDIRECT CHECK FAIL' $(INDIRECT_DIR)/fails.txt; then \
	    echo "indirect_split_table: the indirect check failed, as it must"; \
	else echo "indirect_split_table: the indirect check did not fail as it must (exit $$status)"; exit 1; fi

# ------------------------------------------------------------------------------
# Rate of small packets with three fragments across a line
# ------------------------------------------------------------------------------

# Run three_across is judged against the R channel's floor of 6.75 clocks a
# packet (Specification 12.1). It misses it and the requirements' 6, as
# signoff/pending lists, so it runs in the sign-off's own checks and not in CI.
THREE_ACROSS_DIR := $(BUILD)/checks/three_across

check-three-across:
	@$(call bench_run_check,$(THREE_ACROSS_DIR)/run,,three_across,small_fragments_three_across,THREE ACROSS)

# ------------------------------------------------------------------------------
# Unit proofs
# ------------------------------------------------------------------------------

PROOF_DIR   := $(BUILD)/checks/proofs
PROOFS      := txg_cfg_regs_guest_first txg_intake_open_enabled txg_intake_error_queue
PROOF_CASES := txg_cfg_regs_guest_first:proof_guest_late txg_intake_open_enabled:proof_open_unchecked \
               txg_intake_error_queue:proof_error_queue_lagging

# Each proof must end within PROOF_SECONDS; an undecided one cannot pass
PROOF_SECONDS := 600

# $(1) folder, $(2) proof, $(3) RTL edit or nothing. Exit 0 proved, 1 failed, 2 could not run.
define proof
( start=$$(date +%s); rm -rf $(1) && mkdir -p $(1)/tb && cp -r rtl $(1)/ && cp -r tb/formal $(1)/tb/; \
  command -v $(firstword $(FORMAL)) > /dev/null || { echo "CANNOT CHECK  no prover $(firstword $(FORMAL))"; exit 2; }; \
  test -f $(1)/tb/formal/$(2).sby || { echo "CANNOT CHECK  no tb/formal/$(2).sby"; exit 2; }; \
  if [ -n "$(3)" ]; then python3 $(3) $(1)/rtl || { echo "CANNOT CHECK  $(3) failed"; exit 2; }; fi; \
  cd $(1) && timeout $(PROOF_SECONDS) $(FORMAL) -d work tb/formal/$(2).sby > proof.log 2>&1; \
  seconds=$$(( $$(date +%s) - start )); \
  grep -q 'DONE (PASS' work/logfile.txt 2>/dev/null && { echo "$(2): proved in $$seconds s"; exit 0; }; \
  grep -q 'DONE (FAIL' work/logfile.txt 2>/dev/null && { echo "$(2): FAIL in $$seconds s"; \
      grep -E 'failed assertion|was asserted in frame' work/logfile.txt | head -2 | sed 's/^/  /'; exit 1; }; \
  echo "CANNOT CHECK  $(2) undecided after $$seconds s, see $(1)/proof.log"; exit 2 )
endef

check-proofs:
	@failed=0; for proof in $(PROOFS); do \
	    $(call proof,$(PROOF_DIR)/$$proof,$$proof,); test $$? -eq 0 || failed=1; \
	done; \
	if [ $$failed -eq 0 ]; then echo "PROOFS PASS"; else echo "PROOFS FAIL"; fi; exit $$failed

# Each bad RTL must end in a failed proof, not in one that could not run
check-proofs-fails:
	@failed=0; for case in $(PROOF_CASES); do proof=$${case%%:*}; edit=$${case#*:}; \
	    $(call proof,$(PROOF_DIR)/fails/$$edit,$$proof,tests/cases/$$edit.py); status=$$?; \
	    if [ $$status -eq 1 ]; then echo "$$edit: $$proof failed, as it must"; \
	    else echo "$$edit: $$proof did not fail as it must (exit $$status)"; failed=1; fi; \
	done; exit $$failed
