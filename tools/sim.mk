# Simulator command lines (Poppy for event-driven runs, Verilator for compiled runs)

SIM = poppy sim
SIM_FLAGS = --threads 1
SIM_TOP = --top
SIM_SEED = --seed

VERILATE = verilator --binary --timing --no-sched-zero-delay -j 4
VERILATE_TOP = --top-module
VERILATE_DIR = --Mdir
