# Sheathbill-BIME

Sheathbill-BIME is the back-invalidate page-migration engine of a CXL memory expander, one engine
per DDR5 channel. An inclusive snoop filter (four banks of 256 sets by 8 ways) records which of
four hosts hold each line. To move a 4 KB page the engine recalls the page's cached lines with
back-invalidate snoops, merges the dirty data that comes back, copies the page through a page
buffer and commits the remap to the memory controller. It is one flat block, `bime`, in
SystemVerilog on ASAP7 at 1.0 GHz, with 20 SRAM macros.

![Routed layout, run 008](doc/figures/bime_routed.png)

The picture is the routed layout of run 008 (RTL of fcf1c60, TRACKER_DEPTH 16): filter SRAMs
along the north edge, page buffer SRAMs above the memory-controller band in the south, the dirty
buffer between the filter pairs, and the monitor keep-out at the south-east corner.

## Status

The design is **not signed off**. It is routed to GDS. The layout figures below come from run 008
(RTL of fcf1c60, TRACKER_DEPTH 16) and from a whole sign-off run on that layout and its RTL, with the
current sign-off configuration; placement figures come from run 011 (RTL of cb837c3, which adds a timing
fix in the copy engine that the routed layout does not have yet). What is open is listed under
each target and in signoff/pending. RTL freeze has not been declared.

| Target (requirements) | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, every mode | slack >= 0 | +6.5 ps (func, a register port crossing); met in all modes and corners | 008, sign-off slack |
| Hold at SS and FF (and TT), every mode | slack >= 0 | func and capture met; **shift misses**: -15.8 ps at FF, -3.7 ps at TT on scan_in[7] | 008, sign-off slack |
| Uncertainty, derates, port budgets, drivers and loads | as specified | in constraints/bime.sdc; sign-off's sdc check passed on the placed design of cb837c3 | CI's early run |
| mclk and lclk skew, func and capture | 80 ps | 71.3 ps (mclk), 48.3 ps (lclk) at SS | 008, make check-clocks |
| mclk and lclk insertion from the clock pin | 350 ps | func: 349.5 ps (mclk), 324.9 ps (lclk); **capture: 405.1 ps (mclk), 383.8 ps (lclk)** | 008, make check-clocks |
| SLVT share of cells | at most 32% | 5.8% | 008, make check-slvt |
| Starting utilization and outline | 52%, 1.6:1 | 52.3%; core 285.01 x 177.12 um (1.609:1) | placement of 3720b20, make check-floorplan |
| Keep-out at the south-east corner | 30 x 30 um clear | clear of cells, pins and M1 to M7 | make check-floorplan |
| Signal layers | M1 to M7, M8 and M9 supply only | routing check passed | 008, sign-off routing |
| Static IR drop per rail | 2% | **VDD 2.59%, VSS 2.86%**, with the 40 um bump array on M9 as feed points and the specification's macro powers | 008, sign-off ir |
| DRC and LVS | no error beyond a stock block's | passed | 008, sign-off drc and lvs |
| Setup at placement, func and capture | no worse than -50 ps | -28.7 ps (register unit's parity counter) | 011 |
| Controller simulation | two pulses per capture, none in shift | passes | make occ-sim |
| Uncached page copy | at most 128 mclk cycles | 128 (bench_page_cycles) | sign-off bench, +test=workload |
| Lookup from FIFO read to result | 5 mclk cycles | 5 unblocked; up to 8 with the structural waits that the specification lists | request-path unit bench; the interface specification, section Figures for verification |
| Size | about 50,000 placed instances | **76,697 routed cells** (57,637 synthesized, 65,431 placed) at TRACKER_DEPTH 16 | 009 |

In the whole sign-off run on run 008, these passed: lock, design, bench, coverage, mutants,
gatesim, size, structure, crossings, equiv, rtl, placement, macros, grid, routing, power, drc,
lvs, corners, parasitics and electrical (antenna is N/A: the kit has no antenna rules). slack is
open on the shift-mode hold of one scan input, and ir failed. The run's timing audit (sdc,
constrained, exceptions, clocks) and goals, faults and record had not finished when these
figures were written; sdc, constrained and exceptions passed in CI's early run on the placed
design of cb837c3. Open: the shift hold on scan_in[7], insertion in capture, static IR drop, and the size.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the reference model's self-test, sign-off's source checks with mutants
(`signoff run signoff/bime.toml --only lock,design,bench,mutants`), synthesis and placement with
the floorplan check, the equivalence of the placed netlist with the RTL, and sign-off's early run
on the placed DEF.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | the top-level testbench, every run |
| `make occ-sim` | the clock controller testbench |
| `make model` | the two Murphi models (needs rumur; outside CI) |
| `make place`, `make gds` | the layout through placement, or to GDS |
| `make check-floorplan`, `check-clocks`, `check-slvt` | the project's own checks of targets that sign-off does not measure, each with a `-fails` case |
| `make scan-sim`, `make x-sim`, `make equivalence` | scan shift through every chain, the four-state reset run, the equivalence proof |
| `make signoff` | everything from a clean checkout to GDS, the whole sign-off and the checks above |

The tools needed are the `signoff` command (the project's sign-off), Verilator, Yosys, OpenROAD
with OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout and Python 3. Synthesis, layout, the
four-state simulator and the equivalence checker are set up in tools/, whose README gives their
versions and which tool runs each step.

## Where things are

| Folder | Contents |
|---|---|
| doc/ | plan.rst (the specification with floorplan and clocking), interface.rst (ports, registers, outcomes where requests meet), design_review.rst, models.rst, integration.rst |
| rtl/ | the design, one module per file; rtl/macro/ our models of the SRAM macros |
| tb/ | the top-level testbench, the controller testbench, unit benches, scan and reset runs |
| model/ | the reference model and the Murphi models |
| constraints/ | the SDC of the three modes |
| flow/ | flow settings and the floorplan, grid, scan, clock and repair scripts |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| runs/ | the run table and a record of each run that decided something |
