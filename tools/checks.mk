# Simulator command of the project's checks

# Scan shift through a stitched netlist: the check fills in the file list and the bench's top
# The kit's cell models need no timing here, so their specify blocks are left out.
SCAN_SIM ?= poppy sim -nospecify --threads $(CHECK_THREADS) -f {files} --top {top}
