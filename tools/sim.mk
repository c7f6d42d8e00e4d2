# Simulator command lines (Poppy for event-driven runs, Verilator for compiled runs)

SIM = poppy sim
SIM_FLAGS = --threads 1
SIM_TOP = --top
SIM_SEED = --seed

# Netlist runs in zero delay, with the specify blocks of the kit's cell models off
SIM_NETLIST_FLAGS = --threads 1 -nospecify

VERILATE = verilator --binary --timing --no-sched-zero-delay -j 4
VERILATE_TOP = --top-module
VERILATE_DIR = --Mdir

# Top-level testbench: Verilator builds it as sign-off does, Poppy runs it in four states
BENCH_VERILATE = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module bime_tb -o bime_tb --Mdir
BENCH_SIM = poppy sim --threads 1
BENCH_SIM_TOP = --top
BENCH_SIM_SEED = --seed
