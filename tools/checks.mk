# Simulator command of the project's checks

# Scan shift through a stitched netlist: the check fills in the file list and the bench's top
# The kit's cell models need no timing here, so their specify blocks are left out.
SCAN_SIM ?= poppy sim -nospecify --threads $(CHECK_THREADS) -f {files} --top {top}

# Bench run on final netlists for the idle-power check: file list, bench top, plusargs and the VCD to write
# The activity counts toggles only, so the cells run without their timing.
POWER_SIM = poppy sim -nospecify --threads $(POWER_THREADS) -f $(1) --top $(2) $(3) -vcd $(4)
