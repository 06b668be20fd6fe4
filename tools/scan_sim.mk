# ==========================================================================
# scan_sim.mk    Cell models and simulator command of the scan check
# ==========================================================================

# $(call scan_cell_models,LIBRARIES,OUTPUT): delay-free models from Liberty.
# Clock gates get none, so the check writes its own.
scan_cell_models = \
    $(SYNTH_TOOL) models $(addprefix --lib ,$(1)) -o $(2) > $(2).log 2>&1

# $(call scan_sim_run,FILE LIST,LOG)
scan_sim_run = \
    $(SIM_TOOL) sim -f $(1) --top scan_shift_tb --seed 1 --timescale 1ns/1ps \
        --threads $(THREADS) > $(2) 2>&1
