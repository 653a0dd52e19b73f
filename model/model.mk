# ==============================================================================
# model.mk    Ring protocol models and the reference model
# ==============================================================================

MODEL_DIR     := model
MODEL_BUILD   ?= build/model
MODEL_THREADS ?= 4
MODEL_CFLAGS  := -O2 -mcx16
RUMUR         ?= rumur
PYTHON        ?= python3

MODEL_DEADLOCK_ring     := stuck
MODEL_DEADLOCK_prefetch := off

.PHONY: model model-ring model-prefetch model-fault refmodel

model: model-ring model-prefetch

# ------------------------------------------------------------------------------
# Murphi models
# ------------------------------------------------------------------------------

# A model passes only with no error and every cover point hit
model-ring model-prefetch: model-%: $(MODEL_BUILD)/%
	@echo "model: $* (log in $(MODEL_BUILD)/$*.log)"
	@start=$$(date +%s); $< > $(MODEL_BUILD)/$*.log 2>&1; echo "model: $* took $$(( $$(date +%s) - start )) s"
	@grep -E "cover|states," $(MODEL_BUILD)/$*.log | grep -v "liveness"
	@grep -q "No error found" $(MODEL_BUILD)/$*.log || { sed -n '/error trace/,/^$$/p' $(MODEL_BUILD)/$*.log; echo "model: $* FAILED"; exit 1; }
	@! grep -q "not hit" $(MODEL_BUILD)/$*.log || { echo "model: $* has a cover point not hit"; exit 1; }
	@echo "model: $* passed"

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	gcc $(MODEL_CFLAGS) -o $@ $< -lpthread

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@command -v $(RUMUR) > /dev/null || { echo "model: rumur is missing (apt-get install rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection $(MODEL_DEADLOCK_$*) --output $@ $<

# ------------------------------------------------------------------------------
# Mutants: each must give its counterexample
# ------------------------------------------------------------------------------

# ring: wake bit as eligibility. prefetch: the take's clear wins over a doorbell stored in the
# same cycle, at three entries without disable, because the liveness proof of a failing model
# is slow at full size. prefetch_early: the flag check reads the row in the cycle of the write
# ahead of it. prefetch_whole: reads wait for room for the whole read in a window that holds no
# whole packet, at four entries. Cover points are stripped, since a mutant need not reach them.
$(MODEL_BUILD)/ring_fault.m: $(MODEL_DIR)/ring.m
	@mkdir -p $(MODEL_BUILD)
	sed -e 's/^  FAULT       : false;/  FAULT       : true;/' -e '/^ *cover "/d' $< > $@

$(MODEL_BUILD)/prefetch_fault.m: $(MODEL_DIR)/prefetch.m
	@mkdir -p $(MODEL_BUILD)
	sed -e 's/^  FAULT         : false;/  FAULT         : true;/' \
	    -e 's/^  ENTRIES       : [0-9]*;/  ENTRIES       : 3;/' \
	    -e 's/^  DISABLES      : [0-9]*;/  DISABLES      : 0;/' \
	    -e 's/^  CHAIN_MAX     : [0-9]*;/  CHAIN_MAX     : 2;/' \
	    -e 's/^  TABLE_SIZE    : [0-9]*;/  TABLE_SIZE    : 1;/' \
	    -e '/^ *cover "/d' $< > $@

$(MODEL_BUILD)/prefetch_early.m: $(MODEL_DIR)/prefetch.m
	@mkdir -p $(MODEL_BUILD)
	sed -e 's/^  EARLY_CHECK   : false;/  EARLY_CHECK   : true;/' -e '/^ *cover "/d' $< > $@

$(MODEL_BUILD)/prefetch_whole.m: $(MODEL_DIR)/prefetch.m
	@mkdir -p $(MODEL_BUILD)
	sed -e 's/^  WHOLE_READS   : false;/  WHOLE_READS   : true;/' \
	    -e 's/^  ENTRIES       : [0-9]*;/  ENTRIES       : 4;/' \
	    -e 's/^  DISABLES      : [0-9]*;/  DISABLES      : 0;/' \
	    -e 's/^  TABLE_SIZE    : [0-9]*;/  TABLE_SIZE    : 1;/' \
	    -e '/^ *cover "/d' $< > $@

$(MODEL_BUILD)/ring_fault.c: $(MODEL_BUILD)/ring_fault.m
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

PREFETCH_MUTANTS := prefetch_fault prefetch_early prefetch_whole
MODEL_MUTANTS    := ring_fault $(PREFETCH_MUTANTS)

$(PREFETCH_MUTANTS:%=$(MODEL_BUILD)/%.c): $(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection off --output $@ $<

MODEL_COUNTEREXAMPLE := ^\s+(deadlock|liveness property .* violated|Assertion failed: .*)

model-fault: $(addprefix $(MODEL_BUILD)/,$(MODEL_MUTANTS))
	@for name in $(MODEL_MUTANTS); do \
	  $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
	  if grep -q -E "$(MODEL_COUNTEREXAMPLE)" $(MODEL_BUILD)/$$name.log; then \
	    echo "model-fault: $$name gives the counterexample: $$(grep -m1 -E '$(MODEL_COUNTEREXAMPLE)' $(MODEL_BUILD)/$$name.log | sed 's/^\s*//')"; \
	  else \
	    echo "model-fault: $$name shows no counterexample (log in $(MODEL_BUILD)/$$name.log)"; exit 1; \
	  fi; \
	done

# ------------------------------------------------------------------------------
# Reference model: regenerate the expected results and compare
# ------------------------------------------------------------------------------

REF_CASES := $(filter-out %.expected.json,$(wildcard tests/cases/ref_*.json))

refmodel:
	@mkdir -p $(MODEL_BUILD)/refmodel
	@status=0; \
	for case in $(REF_CASES); do \
	  name=$$(basename $$case .json); \
	  $(PYTHON) $(MODEL_DIR)/txg_ref.py $$case --output $(MODEL_BUILD)/refmodel/$$name.expected.json || status=1; \
	  if diff -u tests/cases/$$name.expected.json $(MODEL_BUILD)/refmodel/$$name.expected.json; then \
	    echo "refmodel: $$name matches"; \
	  else \
	    echo "refmodel: $$name differs"; status=1; \
	  fi; \
	done; \
	exit $$status
