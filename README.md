# Sheathbill-BIME

Sheathbill-BIME is the back-invalidate page-migration engine of a CXL memory expander, one engine
per DDR5 channel. An inclusive snoop filter (four banks of 256 sets by 8 ways) records which of
four hosts hold each line. To move a 4 KB page the engine recalls the page's cached lines with
back-invalidate snoops, merges the dirty data that comes back, copies the page through a page
buffer and commits the remap to the memory controller. It is one flat block, `bime`, in
SystemVerilog on ASAP7 at 1.0 GHz, with 20 SRAM macros.

![Routed layout, run 021](doc/figures/bime_routed.png)

The picture is the routed layout of run 021 (commit 286d7e2, RTL of cb837c3, TRACKER_DEPTH 16):
filter SRAMs along the north edge, page buffer SRAMs above the memory-controller band in the
south, the dirty buffer between the filter pairs, and the monitor keep-out at the south-east corner.

## Status

The whole sign-off run of run 021 ends **SIGNOFF PASS** (28 checks passed; frozen, antenna, rebuilt,
levels and faults not applicable; record written to runs/signoff.csv). signoff/pending holds one row
of the project's own, limits-cells, which sign-off does not judge. What stays open is listed after the
table.

RTL freeze is declared with this README: the RTL in rtl/ is frozen as it stands at cb837c3, where
it last changed, and from here an RTL change needs a reason from a report, a review or a failing
test, written in its commit message. Coverage runs in CI from freeze on.

The figures below come from run 021: the layout of 286d7e2 and the whole sign-off run
`signoff run signoff/bime.toml -D flow=build/flow --out build/signoff/final -j 8 --record` on it
(its figures are in runs/signoff.csv), with the testbench of f9767b9. Excerpts of the report are
in runs/021-signoff-excerpts.rst.

| Target (requirements) | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, every mode | slack >= 0 | +45.2 ps at SS (func and capture), +136.4 ps in shift; TT and FF +209.6 ps and more | 021, sign-off slack |
| Hold at SS, TT and FF, every mode | slack >= 0 | +1.3 ps at FF (every mode, the same path into an SRAM write-data pin of filter bank 0), +15.3 ps at TT (shift), +23.0 ps at SS (shift) | 021, sign-off slack |
| Uncertainty, derates, port budgets, drivers and loads | as specified | in constraints/bime.sdc; sign-off's sdc, constrained and exceptions checks passed | 021 |
| mclk and lclk skew, func and capture, SS TT FF | 80 ps | 50.4 ps (mclk), 32.8 ps (lclk), both at SS | 021, make check-clocks |
| mclk and lclk insertion from the clock pin, controller included | 350 ps | func 304.7 ps (mclk), 285.7 ps (lclk); capture 336.7 ps (mclk), 321.4 ps (lclk), at SS | 021, make check-clocks |
| SLVT share of cells | at most 32% | 4.7% (3,547 of 75,013 cells) | 021, make check-slvt |
| Starting utilization and outline | 52%, 1.6:1 | core 285.01 x 177.12 um (1.609:1), sized for 52% by the first synthesis (26,396 um2); the frozen netlist's 26,017 um2 fill it to 51.5% | make check-floorplan |
| Keep-out at the south-east corner | 30 x 30 um clear | clear of cells, pins and M1 to M7 | make check-floorplan |
| Signal layers | M1 to M7, M8 and M9 supply only | routing check passed | 021, sign-off routing |
| Static IR drop per rail | 2% | VDD 1.61% (11.3 mV), VSS 1.54% (10.8 mV), worst at the dirty buffer's register files, with the bump array of the specification as feed points and the specification's macro powers | 021, sign-off ir |
| DRC and LVS | no error beyond a stock block's | passed (258 rules; LVS traced without device extraction, as the kit has no deck) | 021, sign-off drc and lvs |
| Scan | 8 chains within 10%, a pattern through each | 1,848 to 1,849 flops a chain; 516 checks pass on the final netlist | make check-floorplan, make scan-sim-final |
| Controller simulation | two pulses per capture, none in shift | passes on the RTL and on both controllers of the final netlist | make occ-sim, make occ-sim-netlist |
| No unknown control output after reset | four-state run | 18 checks pass | make x-sim |
| Coverage and mutants | 90% of lines and branches; mutant bars | lines 99.1%, branches 98.4%; mutants 29 of 30, control 19 of 20 | 021, sign-off coverage and mutants |
| Uncached page copy | at most 128 mclk cycles | 128 (bench_page_cycles) | sign-off bench, +test=workload |
| Lookup from FIFO read to result | 5 mclk cycles | 5 unblocked; up to 8 with the structural waits that the specification lists | request-path unit bench; the interface specification, section Figures for verification |
| Size | about 50,000 placed instances | **57,513 synthesized, 67,123 placed and 75,013 routed cells** (TRACKER_DEPTH 16; taps, fill and decap not counted) | 021, sign-off size, cell counts of the placed and final DEF |

Open:

- Size: the block is about 15% over the planned 50,000 instances at synthesis and more after
  placement and the tree. The locked limit plans 100,000 cells, which the size check then
  allows 150% of; this misstates the requirements and stands as the pending row limits-cells.
- The interface specification clears a way's NRU bit on every lookup that leaves it valid; the
  RTL does so only when the row's state or presence changes (doc/design_review.rst, Open after
  RTL freeze). Replacement only, no bench check.
- The insertion margin in capture is 13 ps (mclk), and it depends on how the tree builder
  clusters a placement: an outline from the frozen netlist (run 017) and controllers held at
  their pins (runs 018, 019) missed insertion or skew, so the outline stays as derived from the
  first synthesis.
- `make signoff` has not been run from a clean checkout in one go. Its parts ran here: the flow
  from synthesis to GDS in an empty build folder (the same final DEF as run 021), the whole
  sign-off, and each of the project's checks on the final layout.
- The equivalence proof goes RTL to synthesized to placed netlist in two steps; the direct
  proof gave no answer within its budget.
- The specification's lookup can take up to 8 cycles with its listed structural waits
  (requirements: five).
- Hold into the filter SRAMs' write-data pins is met by 1.3 ps at FF. The SRAM views are
  typical only and carry a 10% derate, and the SRAM clock pins come 10.7 ps ahead of the
  registers where the plan aimed at 40 ps, so this margin is thin.
- Surviving mutants: 6 (a same-line replay one cycle later; the specification sets no bound) and
  103 (presence changed only for a bad opcode, which writes nothing).

## Building and testing

The test command, which CI runs, is:

    make ci

From a clean clone of c19bca2 it passed in 24 minutes on this machine. It runs the reference
model's self-test, the check of the IR feed points against the bump array,
sign-off's source checks with coverage and mutants
(`signoff run signoff/bime.toml --only lock,design,bench,coverage,mutants`), synthesis and
placement with the floorplan check, the equivalence of the placed netlist with the RTL, and
sign-off's early run on the placed DEF.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | the top-level testbench, every run |
| `make bench-fails` | the testbench on seven faulted copies of the RTL, each of which must fail |
| `make occ-sim`, `make occ-sim-netlist` | the clock controller testbench on the RTL, and on each controller copied out of the final netlist |
| `make model` | the two Murphi models (needs rumur; outside CI) |
| `make place`, `make gds` | the layout through placement, or to GDS |
| `make check-floorplan`, `check-clocks`, `check-slvt`, `feed-points` | the project's own checks of targets that sign-off does not measure, each with a `-fails` case |
| `make scan-sim`, `make scan-sim-final`, `make x-sim`, `make equivalence` | scan shift through every chain of the placed or final netlist, the four-state reset run, the equivalence proof |
| `make signoff` | everything to GDS, the whole sign-off and the checks above; fails if any of them fails |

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
