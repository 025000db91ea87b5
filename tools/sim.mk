# Simulator command lines of the project's own checks

# Each command takes the file list as its last argument, and plusargs after it
SIMULATION_THREADS = --threads 4 --build-threads 4

# Gate netlist with the kit's cell models, from X, with timing off
SCAN_SIMULATE = $(SIMULATE) -nospecify $(SIMULATION_THREADS) --seed 1 --top scan_shift_tb -f

# RTL in four states
FOUR_STATE_SIMULATE = $(SIMULATE) $(SIMULATION_THREADS) --seed 1 --top four_state_tb -f

# Layout netlist in four states, with the kit's cell models and timing off
FOUR_STATE_NETLIST_SIMULATE = $(SIMULATE) -nospecify $(SIMULATION_THREADS) --seed 1 --top four_state_tb -f
