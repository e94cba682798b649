# Simulator, flat-timing and equivalence commands of the project's own checks,
# included by checks/checks.mk

CHECK_THREADS ?= 4

# Four-state simulation; netlists run from X on the kit's cell models without their timing
SIM_RUN = poppy sim --timescale 1ns/1ps --threads $(CHECK_THREADS) --seed 1
SIM_NETLIST = -nospecify

# Flat timing of the whole hierarchy takes the layout tool a fraction of the timer's time.
FLAT_RUN = laypnr -exit

# The top's IR solve, in seconds where OpenROAD takes minutes a rail
IR_RUN = laypnr -exit

# Equivalence of the placed tile with its RTL (tools/equiv_tile.yaml)
EQUIV_TILE_RUN = bash tools/equiv_tile.sh

# Tile bench on the simulator that sign-off uses for the top's bench
TILE_BENCH_RUN = sh tools/tile_bench.sh verilator 20000 1

# Equivalence proofs of mutants that no input reveals (tools/mutant_proofs.sh)
MUTANT_PROOFS_RUN = bash tools/mutant_proofs.sh

# Job of the equivalence of a routed tile, whose clock gates the tree step copied
EQUIV_ROUTED_JOB = tools/equiv_tile_routed.yaml

# Unit benches of the APB registers and of the spine (tools/unit_bench.sh)
UNIT_BENCH_RUN = sh tools/unit_bench.sh
