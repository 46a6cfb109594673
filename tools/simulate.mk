ifndef SIMULATE_MK
SIMULATE_MK := 1

# THREADS
# The scan shift and reset checks run on cores of their own, beside the flow's
CHECK_CPUS ?= 8-11
CHECK_THREADS ?= 4
CHECK_TIMEOUT ?= 600

# SIMULATION
# simulate: file list, top module, log, plusargs. The simulator runs in four states from X, stops at
# CHECK_TIMEOUT seconds (status 124), and exits 1 on $error.
simulate = timeout $(CHECK_TIMEOUT) taskset -c $(CHECK_CPUS) poppy sim --threads $(CHECK_THREADS) --seed 1 \
  -f $(1) --top $(2) $(4) > $(3) 2>&1

# TESTBENCH
# build_bench: file list, top module, folder, log. The testbench is built in two states with every
# unknown drawn at random, as the sign-off command builds it, into FOLDER/bench.
build_bench = timeout $(CHECK_TIMEOUT) taskset -c $(CHECK_CPUS) poppy verilate --binary --timing \
  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
  --top-module $(2) --Mdir $(3) -o bench -f $(1) > $(4) 2>&1

# run_bench: folder, plusargs, log
run_bench = timeout $(CHECK_TIMEOUT) taskset -c $(CHECK_CPUS) $(1)/bench +verilator+seed+1 $(2) > $(3) 2>&1

endif
