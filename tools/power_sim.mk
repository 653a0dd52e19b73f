# ==============================================================================
# power_sim.mk    Simulator command lines of the idle power check
# ==============================================================================

# A timed binary of the gate-level bench, FOLDER/bench. With RECORD set it
# writes SAIF: depth 3 keeps the nets of the design instance under
# power_window.bench and leaves the cells' own signals out, and the underscore
# nets of synthesis are recorded too. A binary that can record runs several
# times slower even before it starts to, so the plain one marks the windows.
# $(call power_sim_build,TOP,FOLDER,FILES,INCLUDE_DIRS,RECORD)
power_sim_build = poppy verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                  $(if $(5),--trace-saif --trace-underscore --trace-depth 3) \
                  --top-module $(1) --Mdir $(2) -o bench $(addprefix -I,$(4)) $(3)

# Every run of either binary takes the same seed, so that the windows marked
# in the first run are those recorded in the later ones
POWER_SIM_RUN_ARGS := +verilator+seed+1
