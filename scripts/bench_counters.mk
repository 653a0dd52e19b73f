# ==============================================================================
# bench_counters.mk    Port and R-channel counters over run small
# ==============================================================================

.PHONY: port-counters trial-window-write-wins

# Run small at each seed with the counters bound into the block. COUNTER_COMMIT
# takes the RTL of another commit (the one before a change, say) instead of the
# working tree. These are measurements: a run that misses its target still
# reports, and only a run that gives no figures fails the target.
COUNTER_DIR    := $(BUILD)/checks/port_counters
COUNTER_SEEDS  := 1 2 3 4 5
COUNTER_COMMIT ?=
COUNTER_BENCH   = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

# $(1) folder, $(2) RTL edit script or nothing, $(3) seeds
define counter_runs
( rm -rf $(1) && mkdir -p $(1)/rtl; \
  command -v $(firstword $(SIMULATE)) > /dev/null || { echo "CANNOT RUN  no simulator $(firstword $(SIMULATE))"; exit 2; }; \
  for file in $(RTL_FILES); do \
      if [ -n "$(COUNTER_COMMIT)" ]; then git show $(COUNTER_COMMIT):$$file > $(1)/$$file || exit 2; \
      else cp $$file $(1)/$$file || exit 2; fi; \
  done; \
  if [ -n "$(2)" ]; then python3 $(2) $(1)/rtl || { echo "CANNOT RUN  $(2) failed"; exit 2; }; fi; \
  printf '%s\n' tb/models/fakeram_256x64.sv tb/models/ICGx1_ASAP7_75t_R.sv $(addprefix $(1)/,$(RTL_FILES)) \
      $(COUNTER_BENCH) tests/counters/txg_port_counters.sv > $(1)/files.f; \
  for seed in $(3); do \
      $(call SIM_SEEDED,$(1)/files.f,txg_tb,$$seed) +test=small > $(1)/small.seed$$seed.log 2>&1; \
      grep -E '^FIGURE small' $(1)/small.seed$$seed.log | sed "s/^/seed $$seed: /"; \
  done; \
  python3 scripts/bench_counters/summary.py $(foreach seed,$(3),$(1)/small.seed$(seed).log) | tee $(1)/summary.txt; \
  exit $${PIPESTATUS[0]} )
endef

port-counters: SHELL := /bin/bash
port-counters:
	@$(call counter_runs,$(COUNTER_DIR)/$(if $(COUNTER_COMMIT),$(COUNTER_COMMIT),tree),,$(COUNTER_SEEDS))

# Trial of design review WR-4: a held window write wins its bank over a pop
trial-window-write-wins: SHELL := /bin/bash
trial-window-write-wins:
	@$(call counter_runs,$(COUNTER_DIR)/window_write_wins,tests/trials/window_write_wins.py,1 2 3)
