# Simulator commands

# Four-state simulation of a bench: the reset check fills in the file list, top and seed
FOURSTATE_SIM ?= poppy sim -f $(SIM_FILES) --top $(SIM_TOP) --seed $(SIM_SEED)
