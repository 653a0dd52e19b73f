# ==============================================================================
# sim_checks.mk    Simulator command lines of the scan and four-state checks
# ==============================================================================

# Four-state run of a file list: $(1) list, $(2) top module; plusargs follow
SIM_CHECK   = $(SIMULATE) -f $(1) --top $(2) --threads $(THREADS) --seed 1 --timescale 1ns/1ps

# The same at seed $(3)
SIM_SEEDED  = $(SIMULATE) -f $(1) --top $(2) --threads $(THREADS) --seed $(3) --timescale 1ns/1ps

# Option that marks a file of a list as a cell library
SIM_LIBRARY := -v

# The netlist runs without the cells' timing; their models carry a clock to
# output delay instead
SIM_GATE    := -nospecify
