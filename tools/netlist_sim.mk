# NETLIST SIMULATION
# Poppy runs the testbenches in four states from X, without the cells' timing. The cell
# models come from cell_models.sh, and the SRAM models need FUNCTIONAL for their
# behavioural view. A failed $error ends the run with exit 1.
SIM_THREADS = 4
SIM_RUN     = $(SIM_TOOL) sim --threads $(SIM_THREADS) --timescale 1ns/1ps -nospecify -DFUNCTIONAL
SIM_MODELS  = $(PROJECT_DIR)/tools/cell_models.sh

# $(call sim_run,FILE_LIST,TOP,LOG): the file list holds sources and plusargs, one a line.
sim_run = $(SIM_RUN) -f $(1) --top $(2) > $(3) 2>&1
