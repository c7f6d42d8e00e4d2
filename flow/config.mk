# Flow settings of the bime block, read by the ORFS make flow

BIME_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BIME_FLOW := $(BIME_ROOT)/flow

# Design
export DESIGN_NAME = bime
export PLATFORM = asap7
export VERILOG_FILES = $(sort $(wildcard $(BIME_ROOT)/rtl/*.sv))
export SDC_FILE = $(BIME_ROOT)/constraints/bime.sdc

# Cells
# Flops and clock buffers come from the first flavour (LVT). RVT gives the port drivers of the
# constraints, and SLVT is kept for late paths, within 32% of the cells.
export ASAP7_USE_VT = LVT RVT SLVT

# DFFHQx4 and DFFLQx4 have no scan twin, so every flop must map to a DFFHQN that the scan swap
# can replace. The platform assigns this list after us, so it needs override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

# Macros
BIME_MACROS = fakeram_256x128 fakeram_256x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(BIME_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(BIME_MACROS),$(LIB_DIR)/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# Corners
# Setup at SS, hold at SS and FF. The macros have one typical view, used at both corners.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Outline
# Fixed at RTL freeze. The frozen netlist has 57,513 cells of 8,589 um2 and the 20 macros of
# 17,429 um2, 26,017 um2 in all. At 52% utilization and 1.6:1 that asks for a core of
# 282.94 x 176.84 um. The width is rounded to whole sites (0.054 um), and the height and the
# margin to whole multiples of 2.16 um (8 rows, 45 M4 tracks), so that macros flush with an
# edge have their M4 pins on track: a core of 282.96 x 177.12 um (51.9%, 1.598:1) and a die of
# 287.28 x 181.44 um (52,124 um2).
BIME_FROZEN_AREA = 26017
BIME_UTILIZATION = 52
BIME_ASPECT = 1.6
BIME_MARGIN = 2.16
BIME_CORE_WIDTH = 282.96
BIME_CORE_HEIGHT = 177.12
export CORE_AREA := $(BIME_MARGIN) $(BIME_MARGIN) \
  $(shell python3 -c "print('%.3f %.3f' % ($(BIME_MARGIN) + $(BIME_CORE_WIDTH), $(BIME_MARGIN) + $(BIME_CORE_HEIGHT)))")
export DIE_AREA := 0 0 \
  $(shell python3 -c "print('%.3f %.3f' % (2 * $(BIME_MARGIN) + $(BIME_CORE_WIDTH), 2 * $(BIME_MARGIN) + $(BIME_CORE_HEIGHT)))")

# Floorplan
# Macros, the monitor keep-out and the pins are placed by our own script, so the flow's pin
# placer is skipped (it runs only where FOOTPRINT_TCL is empty).
export FOOTPRINT_TCL = $(BIME_FLOW)/floorplan.tcl
export TAPCELL_TCL = $(BIME_FLOW)/taps.tcl
export PDN_TCL = $(BIME_FLOW)/pdn.tcl
export POST_FLOORPLAN_TCL = $(BIME_FLOW)/scan_swap.tcl
export BIME_KEEPOUT = 30
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Routing layers
# Signals on M2 to M7, M8 and M9 carry the supply only. The router takes the clock range for
# the trunk nets alone, those that reach no register or macro clock pin, so the trunks run on
# M6 and M7 and the leaf nets on the signal layers.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M6
export MAX_ROUTING_LAYER = M7

# Placement
# The chains are stitched after a first placement without timing, ahead of the flow's own
# timing-driven global placement.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(BIME_FLOW)/scan_stitch.tcl
export BIME_SCAN_CHAINS = 8
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Clock trees
# clock_tree.tcl builds the top of the mclk and lclk trees ahead of the tree builder: a trunk from
# each controller to a root, an H-tree of nodes and taps (BIME_CLOCK_SHAPE gives the fanout of each
# level), feeders for the clock gates and a buffer for each SRAM pair, both on the nodes. The tree
# builder then makes the leaf trees under the taps and the gates, and clock_balance.tcl pads the
# early branches, the SRAM branches to BIME_SRAM_CLOCK_ADVANCE (ps) ahead of the register mean.
# That advance is the tree step's estimate. After routing the registers end about 18 ps later
# than estimated and the SRAMs about 14 ps (run 045), so 30 ps here gives about 35 ps at SS.
# Timing is repaired after the tree in clock_finish.tcl, once the constraints are read again for
# the port budgets.
export PRE_CTS_TCL = $(BIME_FLOW)/clock_prepare.tcl
export POST_CTS_TCL = $(BIME_FLOW)/clock_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export BIME_SDC = $(BIME_ROOT)/constraints/bime.sdc
export BIME_SRAM_CLOCK_BUFFER = BUFx8_ASAP7_75t_SL
export BIME_SRAM_CLOCK_ADVANCE = 30
# A register branch is padded to at most BIME_CLOCK_BALANCE_AIM_BELOW (ps) under the latest branch
# of 32 registers or more, and never past that aim (tolerance 0). Padded branches end 8 to 28 ps
# later after routing than estimated, against 8 to 16 ps for the latest taps, so the aim stays
# under the latest branch by about the difference (runs 051 and 070).
export BIME_CLOCK_BALANCE_TOLERANCE ?= 0
export BIME_CLOCK_BALANCE_AIM_BELOW ?= 10
export BIME_CLOCK_SHAPE ?= mclk {4 4} lclk {4}
# Clock gates that no node reaches within BIME_GATE_NODE_REACH (um) get nodes of their own on the
# root. The nodes' own taps lie within 70 um of them.
export BIME_GATE_NODE_REACH ?= 90

# Repair
# Setup is judged at SS and hold at SS and FF, in one session with both corners. The hold
# margin (ps) covers the gap between the flow's estimate and sign-off's extraction.
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 5

# Detailed routing
# Detailed routing runs on eight threads and every other step on the flow's four, so that a
# run repeats.
export PRE_DETAIL_ROUTE_TCL = $(BIME_FLOW)/route_threads.tcl
export BIME_ROUTE_THREADS = 8

# Power analysis
# The platform gives M8 and M9 no resistance, which stops the flow's drop analysis.
export PRE_FINAL_REPORT_TCL = $(BIME_FLOW)/layer_rc.tcl
