# simulator commands of the project's own checks
# The kit's cell models clock through nets that only their timing checks drive; the
# simulator drives them from the pins when specify blocks are off.
SIM_CPUS ?= 12-14
SIM_TIMEOUT ?= 900
SIM_THREADS ?= 3
SIM_RUN = timeout $(SIM_TIMEOUT) taskset -c $(SIM_CPUS) $(SIMULATOR) sim --threads $(SIM_THREADS) --error-exit 1
SIM_NETLIST_OPTIONS = -nospecify
SIM_FILES = -f $(1)
SIM_TOP = --top $(1)
