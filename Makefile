# Sheathbill-BIME build
# Tool command lines live in tools/*.mk.

include $(wildcard tools/*.mk)

BUILD ?= build

.PHONY: all
all: bench

# Clock controller testbench
# A netlist run sets OCC_SOURCES to the netlist and the cell models, and OCC_SKEW to its delay.
OCC_SOURCES ?= tb/occ/bime_occ_tb.sv rtl/bime_occ.sv rtl/bime_sync.sv rtl/bime_clock_gate.sv \
               rtl/bime_clock_or.sv rtl/bime_clock_mux.sv $(wildcard tb/cells/*.sv)
OCC_SEED ?= 1
OCC_SKEW ?= 0

.PHONY: occ-sim
occ-sim:
	$(SIM) $(SIM_FLAGS) $(OCC_SOURCES) $(SIM_TOP) bime_occ_tb $(SIM_SEED) $(OCC_SEED) +seed=$(OCC_SEED) +skew=$(OCC_SKEW)

# Clock controller testbench on a layout netlist
# scripts/extract_occ.py copies each controller out of OCC_NETLIST as a module bime_occ, which runs
# with the kit's cell models in zero delay. Every output edge then falls in the time step of its
# source edge, so OCC_SKEW stays 0. occ-sim-netlist-fails puts each fault of OCC_BAD_CASES into a
# copy and passes only when the testbench counts errors there.
OCC_NETLIST ?= $(VERIFY_DIR)/netlist_6_final.v
OCC_CONTROLLERS = u_occ_mclk u_occ_lclk
OCC_NETLIST_DIR = $(VERIFY_DIR)/occ/$(basename $(notdir $(OCC_NETLIST)))
OCC_EXTRACTS = $(foreach occ,$(OCC_CONTROLLERS),$(OCC_NETLIST_DIR)/$(occ).v)
OCC_BAD_CASES = occ_netlist_pulse_enable occ_netlist_or_and

# One run on the copy $(1) with its log in $(2), leaving the exit in $$code
occ_netlist_run = $(SIM) $(SIM_NETLIST_FLAGS) tb/occ/bime_occ_tb.sv $(1) $(VERIFY_CELLS)/*.v \
  $(SIM_TOP) bime_occ_tb $(SIM_SEED) $(OCC_SEED) +seed=$(OCC_SEED) +skew=$(OCC_SKEW) > $(2) 2>&1; code=$$?

$(OCC_NETLIST_DIR)/u_occ_%.v: $(OCC_NETLIST) scripts/extract_occ.py $(VERIFY_CELLS)/done
	mkdir -p $(@D)
	python3 scripts/extract_occ.py --prefix u_occ_$* --cells $(VERIFY_CELLS) $(OCC_NETLIST) $@.new
	mv $@.new $@

.PHONY: occ-sim-netlist occ-sim-netlist-fails
occ-sim-netlist: $(OCC_EXTRACTS)
	failed=0; for occ in $(OCC_CONTROLLERS); do \
	  log=$(OCC_NETLIST_DIR)/$$occ.log; \
	  $(call occ_netlist_run,$(OCC_NETLIST_DIR)/$$occ.v,$$log); \
	  grep -E '^(occ:|ERROR)|^[0-9]* passed' $$log | head -20; \
	  if [ $$code -eq 0 ] && grep -q '^1 passed, 0 failed$$' $$log; then echo "PASS $$occ of $(OCC_NETLIST)"; \
	  else echo "FAIL $$occ of $(OCC_NETLIST), exit $$code, see $$log"; failed=1; fi; \
	done; test $$failed -eq 0

occ-sim-netlist-fails: $(OCC_EXTRACTS)
	mkdir -p $(OCC_NETLIST_DIR)/bad
	for case in $(OCC_BAD_CASES); do for occ in $(OCC_CONTROLLERS); do \
	  bad=$(OCC_NETLIST_DIR)/bad/$${case}_$$occ; \
	  sed -f tests/cases/$$case.sed $(OCC_NETLIST_DIR)/$$occ.v > $$bad.v || exit 1; \
	  if cmp -s $(OCC_NETLIST_DIR)/$$occ.v $$bad.v; then echo "$$case changes nothing in $$occ"; exit 1; fi; \
	  $(call occ_netlist_run,$$bad.v,$$bad.log); \
	  grep -E '^occ:|^[0-9]* passed' $$bad.log; \
	  if [ $$code -ne 0 ] && grep -q '^ERROR' $$bad.log && $(VERIFY_MISSED) $$bad.log; then \
	    echo "$$case on $$occ: $$(grep -c '^ERROR' $$bad.log) errors, the run fails, as it must"; \
	  else echo "$$case on $$occ: no errors counted, exit $$code, see $$bad.log"; exit 1; fi; \
	done; done

# Waveforms of the controller for the test notes
# The occ-sim run again with a VCD, from which the shift and capture figures are drawn. The run
# must pass, and the script stops when it finds no shift or capture in the dump.
OCC_FIGURES_VCD = $(DOCS_DIR)/occ.vcd

.PHONY: occ-figures
occ-figures:
	mkdir -p $(DOCS_DIR)
	$(call docs_occ_vcd_run,$(OCC_FIGURES_VCD)) > $(DOCS_DIR)/occ_figures.log 2>&1; code=$$?; \
	  grep -E '^occ:|^[0-9]* passed' $(DOCS_DIR)/occ_figures.log; \
	  test $$code -eq 0 && grep -q '^1 passed, 0 failed$$' $(DOCS_DIR)/occ_figures.log
	python3 scripts/occ_waveforms.py $(OCC_FIGURES_VCD) --capture doc/figures/occ_capture.svg \
	  --shift doc/figures/occ_shift.svg

# Unit testbenches of the periphery and the register unit
PERIPHERY_SEED ?= 1

.PHONY: periphery-sim
periphery-sim:
	$(SIM) $(SIM_FLAGS) tb/unit/bime_periphery_tb.sv rtl/bime_sram_256x128.sv rtl/bime_sram_256x64.sv \
	  rtl/bime_sram_2c_64x64.sv rtl/macro/fakeram_256x128.sv rtl/macro/fakeram_256x64.sv \
	  rtl/macro/fakeregfile_64x64.sv rtl/bime_sync.sv rtl/bime_reset_sync.sv rtl/bime_clock_gate.sv \
	  rtl/bime_clock_mux.sv rtl/bime_clock_or.sv $(wildcard tb/cells/*.sv) \
	  $(SIM_TOP) bime_periphery_tb $(SIM_SEED) $(PERIPHERY_SEED) +seed=$(PERIPHERY_SEED)
	$(SIM) $(SIM_FLAGS) tb/unit/bime_async_fifo_tb.sv rtl/bime_async_fifo.sv rtl/bime_sync.sv \
	  $(SIM_TOP) bime_async_fifo_tb $(SIM_SEED) $(PERIPHERY_SEED) +seed=$(PERIPHERY_SEED)
	$(SIM) $(SIM_FLAGS) tb/unit/bime_regs_tb.sv rtl/bime_regs.sv rtl/bime_sync.sv rtl/bime_reset_sync.sv \
	  $(wildcard tb/cells/*.sv) \
	  $(SIM_TOP) bime_regs_tb $(SIM_SEED) $(PERIPHERY_SEED) +seed=$(PERIPHERY_SEED)

# Unit testbenches of the request path (filter bank, then ingest, filter and tracker together)
REQUEST_SEED ?= 1
REQUEST_SOURCES = rtl/bime_ingest.sv rtl/bime_filter.sv rtl/bime_filter_bank.sv rtl/bime_tracker.sv \
                  rtl/bime_async_fifo.sv rtl/bime_sync.sv rtl/bime_skid_buffer.sv rtl/bime_clock_gate.sv \
                  rtl/bime_sram_256x128.sv rtl/macro/fakeram_256x128.sv $(wildcard tb/cells/*.sv)

.PHONY: request-sim
request-sim:
	$(SIM) $(SIM_FLAGS) tb/unit/bime_filter_bank_tb.sv rtl/bime_filter_bank.sv rtl/bime_sram_256x128.sv \
	  rtl/macro/fakeram_256x128.sv $(SIM_TOP) bime_filter_bank_tb $(SIM_SEED) $(REQUEST_SEED) +seed=$(REQUEST_SEED)
	$(SIM) $(SIM_FLAGS) tb/unit/bime_request_path_tb.sv $(REQUEST_SOURCES) \
	  $(SIM_TOP) bime_request_path_tb $(SIM_SEED) $(REQUEST_SEED) +seed=$(REQUEST_SEED)

# Unit testbenches of the copy engine, the sequencer and the link (the link at both tracker depths)
DATAPATH_SEED ?= 1
DATAPATH_CELLS = rtl/bime_skid_buffer.sv rtl/bime_clock_gate.sv $(wildcard tb/cells/*.sv)

.PHONY: datapath-sim
datapath-sim:
	$(SIM) $(SIM_FLAGS) tb/unit/bime_copy_tb.sv rtl/bime_copy.sv rtl/bime_sram_256x64.sv rtl/bime_sram_2c_64x64.sv \
	  rtl/macro/fakeram_256x64.sv rtl/macro/fakeregfile_64x64.sv $(DATAPATH_CELLS) \
	  $(SIM_TOP) bime_copy_tb $(SIM_SEED) $(DATAPATH_SEED)
	$(SIM) $(SIM_FLAGS) tb/unit/bime_seq_tb.sv rtl/bime_seq.sv $(DATAPATH_CELLS) \
	  $(SIM_TOP) bime_seq_tb $(SIM_SEED) $(DATAPATH_SEED)
	for depth in 32 16; do \
	  $(SIM) $(SIM_FLAGS) tb/unit/bime_link_tb.sv rtl/bime_link.sv rtl/bime_async_fifo.sv rtl/bime_sync.sv \
	    rtl/bime_sram_2c_64x64.sv rtl/macro/fakeregfile_64x64.sv $(DATAPATH_CELLS) \
	    -G TRACKER_DEPTH=$$depth $(SIM_TOP) bime_link_tb $(SIM_SEED) $(DATAPATH_SEED) || exit 1; \
	done

# Layout through placement
# Synthesis, the flow's stages and the placed DEF are made by tools/flow.mk. Each stage keeps
# its database, and a stage whose inputs or scripts changed runs again from there.
PLACED_DEF = $(FLOW_PLACED_DEF)
PLACED_PICTURE = doc/figures/bime_placed.png

.PHONY: synth floorplan place place-timing early check-floorplan check-floorplan-fails placed-picture

synth: flow-synth

floorplan: flow-floorplan

place: flow-placed-def

place-timing: flow-report-modes

early: flow-placed-def
	signoff run signoff/bime.toml --early $(PLACED_DEF) --out $(BUILD)/signoff/bime.early

check-floorplan: flow-placed-def
	openroad -python -no_splash -exit scripts/check_floorplan.py $(PLACED_DEF) flow/config.mk

# The check must fail on its small bad case: an outline other than the frozen one, pins on the
# wrong edges, a turned macro and a cell
# in the keep-out
check-floorplan-fails:
	openroad -python -no_splash -exit scripts/check_floorplan.py tests/cases/floorplan_bad.def flow/config.mk; \
	  test $$? -eq 1

placed-picture: flow-placed-def
	mkdir -p $(dir $(PLACED_PICTURE))
	. $(FLOW_VARIABLES) && PICTURE_LEFS="$$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS" PICTURE_DEF=$(PLACED_DEF) \
	  PICTURE_FILE=$(PLACED_PICTURE) QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl

# Top-level testbench
# bench builds it once with Verilator and runs every run of design.json, bench-four-state runs them
# in the simulator with unknown values, and bench-depth32 runs them in the simulator at TRACKER_DEPTH
# 32, which a second top sets over the design's default of 16. bench and bench-fails add the probe
# of BENCH_PROBES, which measures lookups and replays on the RTL's own signals, so the workload and
# collide runs fail there when it is missing. Sign-off's bench and netlist runs go without it.
BENCH_DIR = $(BUILD)/bench
BENCH_RUNS = workload cached collide order latency errors review random reset_mclk reset_lclk reset_cfg murphi
BENCH_SOURCES = tb/bime_tb_pkg.sv tb/bime_tb_hosts.sv tb/bime_tb_memory.sv tb/bime_tb_regs.sv tb/bime_tb.sv \
                $(wildcard rtl/*.sv) $(wildcard rtl/macro/*.sv) $(wildcard tb/cells/*.sv)
BENCH_PROBES = tb/bime_tb_lookup.sv
BENCH_SEED ?= 1
BENCH_CHECK = grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log

.PHONY: bench bench-four-state bench-depth32
bench:
	mkdir -p $(BENCH_DIR)
	$(BENCH_VERILATE) $(BENCH_DIR)/obj $(BENCH_SOURCES) $(BENCH_PROBES) > $(BENCH_DIR)/build.log
	failed=0; for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/$$run.log; \
	  $(BENCH_DIR)/obj/bime_tb +test=$$run +seed=$(BENCH_SEED) +lookup_probe +period_ns=1.0 > $$log 2>&1; \
	  if $(BENCH_CHECK); then echo "PASS $$run"; else echo "FAIL $$run, see $$log"; failed=1; fi; \
	done; test $$failed -eq 0

# The reset runs over many seeds, on the bench that make bench builds. Each run's phases of reset
# against the clocks follow its seed. Lists every run that does not end in BENCH PASS with its first
# error, and fails if there is one.
SEEDS_RUNS = reset_mclk reset_lclk reset_cfg
SEEDS_LIST = $(shell seq 1 300)
SEEDS_JOBS = 12
SEEDS_DIR = $(BUILD)/bench_seeds

.PHONY: bench-seeds
bench-seeds: bench
	rm -rf $(SEEDS_DIR); mkdir -p $(SEEDS_DIR)
	for seed in $(SEEDS_LIST); do for run in $(SEEDS_RUNS); do echo "$$run $$seed"; done; done | \
	  xargs -P $(SEEDS_JOBS) -n 2 sh -c '$(BENCH_DIR)/obj/bime_tb +test=$$0 +seed=$$1 +lookup_probe +period_ns=1.0 > $(SEEDS_DIR)/$$0_$$1.log 2>&1; true'
	status=0; python3 scripts/bench_seeds.py --dir $(SEEDS_DIR) --runs "$(SEEDS_RUNS)" --seeds "$(SEEDS_LIST)" \
	  > $(SEEDS_DIR)/summary.txt || status=1; cat $(SEEDS_DIR)/summary.txt; exit $$status

# The bench on copies of the RTL, each with one fault of tests/cases/bench_*.sed, and the run
# that must fail on it. Passes only when every such run ends in BENCH FAIL. A case marked ports
# builds without the probe, as sign-off's bench does, so only a check at the ports can fail it.
BENCH_BAD_DIR = $(BUILD)/bench_bad
BENCH_BAD_CASES = clock_or_inverted:clock_or:reset_mclk reset_sync_unreset:reset_sync:reset_cfg \
  filter_bank_unchanged_write:filter_bank:errors filter_bank_sharer_dropped:filter_bank:order \
  filter_credit_wait_lost:filter:cached filter_head_idle:filter:cached tracker_entry_skipped:tracker:cached \
  filter_bank_nru_every_lookup:filter_bank:collide ingest_replay_late:ingest:collide \
  filter_bank_no_follow:filter_bank:collide:ports filter_bank_unpaced:filter_bank:latency \
  filter_bank_follow_stale:filter_bank:collide:ports filter_bank_room_no_l4:filter_bank:latency \
  filter_follow_needs_room:filter:murphi filter_walk_turn_kept:filter:murphi \
  filter_bank_follow_odd_lost:filter_bank:errors:ports filter_bank_follow_held:filter_bank:latency:ports \
  copy_writeback_beside_drain:copy:workload:ports sync_one_stage:sync:reset_lclk \
  filter_inject_rewrite_closed:filter:errors

.PHONY: bench-fails
bench-fails:
	for item in $(BENCH_BAD_CASES); do \
	  case=$${item%%:*}; rest=$${item#*:}; module=$${rest%%:*}; run=$${rest#*:}; \
	  probes="$(BENCH_PROBES)"; probe=+lookup_probe; \
	  case $$run in *:ports) run=$${run%:ports}; probes=; probe=;; esac; \
	  dir=$(BENCH_BAD_DIR)/$$case; rm -rf $$dir; mkdir -p $$dir/rtl; \
	  cp $(wildcard rtl/bime_*.sv) $$dir/rtl/ || exit 1; \
	  sed -i -f tests/cases/bench_$$case.sed $$dir/rtl/bime_$$module.sv || exit 1; \
	  if cmp -s rtl/bime_$$module.sv $$dir/rtl/bime_$$module.sv; then echo "$$case changes nothing"; exit 1; fi; \
	  sources=$$(for file in $(BENCH_SOURCES); do case $$file in rtl/bime_*) echo $$dir/$$file;; *) echo $$file;; esac; done); \
	  $(BENCH_VERILATE) $$dir/obj $$sources $$probes > $$dir/build.log 2>&1 || { echo "$$case: no build, see $$dir/build.log"; exit 1; }; \
	  log=$$dir/$$run.log; \
	  $$dir/obj/bime_tb +test=$$run +seed=$(BENCH_SEED) $$probe +period_ns=1.0 > $$log 2>&1; \
	  if grep -q '^BENCH FAIL' $$log; then echo "$$case: $$run fails, as it must"; \
	  else echo "$$case: $$run did not fail, see $$log"; exit 1; fi; \
	done

# Lookup figures of the adopted start rules of the filter bank and of earlier ones. Each variant is
# a copy of the RTL with the knobs of tests/lookup applied (frozen: the rules of RTL freeze), built
# with the probe and run over LOOKUP_SEEDS. Every variant runs the testbench and probe of
# LOOKUP_BENCH, the last commit before the new rules, since the checks of the new rules stop a run
# of the older ones at its first hold. The summary goes to $(LOOKUP_DIR)/summary.txt.
LOOKUP_DIR = $(BUILD)/lookup_sweep
LOOKUP_BENCH = d4d01a8
LOOKUP_SEEDS = 1 2 3 4 5 6 7 8
LOOKUP_RUNS = workload collide random order latency murphi
LOOKUP_VARIANTS = frozen:rows2,no_follow,unpaced,spare0 follow:rows2,unpaced,spare0 \
  follow_rows:unpaced,spare0 follow_paced:rows2,spare1 adopted:
LOOKUP_JOBS = 12

.PHONY: lookup-sweep
lookup-sweep:
	for item in $(LOOKUP_VARIANTS); do \
	  name=$${item%%:*}; knobs=$$(echo $${item#*:} | tr ',' ' '); \
	  dir=$(LOOKUP_DIR)/$$name; rm -rf $$dir; mkdir -p $$dir/rtl $$dir/tb; \
	  cp $(wildcard rtl/bime_*.sv) $$dir/rtl/ || exit 1; \
	  for file in $(filter tb/%,$(BENCH_SOURCES) $(BENCH_PROBES)); do \
	    mkdir -p $$dir/$$(dirname $$file); git show $(LOOKUP_BENCH):$$file > $$dir/$$file || exit 1; \
	  done; \
	  for knob in $$knobs; do \
	    cp $$dir/rtl/bime_filter_bank.sv $$dir/before.sv; \
	    sed -i -f tests/lookup/$$knob.sed $$dir/rtl/bime_filter_bank.sv || exit 1; \
	    if cmp -s $$dir/before.sv $$dir/rtl/bime_filter_bank.sv; then echo "$$name: $$knob changes nothing"; exit 1; fi; \
	  done; \
	  sources=$$(for file in $(BENCH_SOURCES) $(BENCH_PROBES); do case $$file in rtl/bime_*|tb/*) echo $$dir/$$file;; *) echo $$file;; esac; done); \
	  $(BENCH_VERILATE) $$dir/obj $$sources > $$dir/build.log 2>&1 || { echo "$$name: no build, see $$dir/build.log"; exit 1; }; \
	done
	python3 scripts/lookup_sweep.py --dir $(LOOKUP_DIR) --variants "$(LOOKUP_VARIANTS)" --runs "$(LOOKUP_RUNS)" \
	  --seeds "$(LOOKUP_SEEDS)" --jobs $(LOOKUP_JOBS) > $(LOOKUP_DIR)/summary.txt
	cat $(LOOKUP_DIR)/summary.txt

bench-four-state:
	mkdir -p $(BENCH_DIR)
	failed=0; for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/$$run.four-state.log; \
	  $(BENCH_SIM) $(BENCH_SOURCES) $(BENCH_SIM_TOP) bime_tb $(BENCH_SIM_SEED) $(BENCH_SEED) \
	    +test=$$run +seed=$(BENCH_SEED) +period_ns=1.0 > $$log 2>&1; \
	  if $(BENCH_CHECK); then echo "PASS $$run"; else echo "FAIL $$run, see $$log"; failed=1; fi; \
	done; test $$failed -eq 0

bench-depth32:
	mkdir -p $(BENCH_DIR)
	failed=0; for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/$$run.depth32.log; \
	  $(BENCH_SIM) $(BENCH_SOURCES) tb/bime_tb_depth32.sv $(BENCH_SIM_TOP) bime_tb $(BENCH_SIM_TOP) bime_tb_depth32 \
	    $(BENCH_SIM_SEED) $(BENCH_SEED) +test=$$run +tracker_depth=32 +seed=$(BENCH_SEED) +period_ns=1.0 > $$log 2>&1; \
	  if $(BENCH_CHECK); then echo "PASS $$run at depth 32"; else echo "FAIL $$run at depth 32, see $$log"; failed=1; fi; \
	done; test $$failed -eq 0

# Scan shift and four-state reset runs
# scan-sim shifts a pattern through the eight chains of the placed netlist, or of SCAN_NETLIST with
# its chain record SCAN_CHAINS, and x-sim checks the one-bit outputs of the RTL after the three
# resets. Each -fails target runs its check on the bad cases of tests/cases and passes only when the
# check fails there. The equivalence check and the command lines are in tools/verify.mk.
VERIFY_BAD_DIR = $(VERIFY_DIR)/bad
SCAN_BAD_CASES = scan_chain_cut scan_chain_swap
VERIFY_MISSED = grep -q '^[0-9]* passed, [1-9][0-9]* failed$$'

.PHONY: scan-sim scan-sim-fails x-sim x-sim-fails

scan-sim: $(if $(filter $(VERIFY_PLACED_NETLIST),$(SCAN_NETLIST)),verify-placed-netlist)
	$(MAKE) --no-print-directory verify-scan-sim

scan-sim-fails: verify-placed-netlist
	mkdir -p $(VERIFY_BAD_DIR)
	for case in $(SCAN_BAD_CASES); do \
	  sed -f tests/cases/$$case.sed $(VERIFY_PLACED_NETLIST) > $(VERIFY_BAD_DIR)/$$case.v || exit 1; \
	  ! cmp -s $(VERIFY_PLACED_NETLIST) $(VERIFY_BAD_DIR)/$$case.v || exit 1; \
	  ! $(MAKE) --no-print-directory verify-scan-sim SCAN_NETLIST=$(VERIFY_BAD_DIR)/$$case.v \
	    SCAN_LOG=$(VERIFY_BAD_DIR)/$$case.log || exit 1; \
	  $(VERIFY_MISSED) $(VERIFY_BAD_DIR)/$$case.log || exit 1; \
	  echo "$$case: the scan run fails, as it must"; \
	done

# Scan shift run of the final layout, with the chain record of the stitch
.PHONY: scan-sim-final
scan-sim-final: $(VERIFY_DIR)/netlist_6_final.v
	$(MAKE) --no-print-directory verify-scan-sim SCAN_NETLIST=$(VERIFY_DIR)/netlist_6_final.v \
	  SCAN_LOG=$(VERIFY_DIR)/scan_final.log

x-sim:
	$(MAKE) --no-print-directory verify-x-sim

x-sim-fails:
	rm -rf $(VERIFY_BAD_DIR)/rtl
	mkdir -p $(VERIFY_BAD_DIR)/rtl
	cp $(X_SIM_RTL) $(VERIFY_BAD_DIR)/rtl/
	sed -i -f tests/cases/skid_buffer_unreset.sed $(VERIFY_BAD_DIR)/rtl/bime_skid_buffer.sv
	! cmp -s rtl/bime_skid_buffer.sv $(VERIFY_BAD_DIR)/rtl/bime_skid_buffer.sv
	! $(MAKE) --no-print-directory verify-x-sim X_SIM_RTL="$(addprefix $(VERIFY_BAD_DIR)/rtl/,$(notdir $(X_SIM_RTL)))" \
	  X_SIM_LOG=$(VERIFY_BAD_DIR)/x_sim.log
	$(VERIFY_MISSED) $(VERIFY_BAD_DIR)/x_sim.log
	@echo "skid_buffer_unreset: the reset run fails, as it must"

# Layout to GDS and the whole sign-off
# Clock tree, routing, fill, the ECO on the routed database, the final DEF and the GDS are made
# by tools/flow.mk. make signoff builds all of it from a clean checkout, runs the whole sign-off
# and then the project's own checks, and fails when any of them fails.
FINAL_DEF = $(FLOW_FINAL_DEF)
FINAL_SPEF = $(FLOW_RESULTS)/6_final.spef
ROUTED_PICTURE = doc/figures/bime_routed.png
CLOCK_TABLE = runs/clock_tree.csv
SIGNOFF_OUT = $(BUILD)/signoff/full
SIGNOFF_JOBS ?= 8
SIGNOFF_SCRIPTS = scan-sim-final x-sim occ-sim occ-sim-netlist check-clocks check-floorplan check-slvt feed-points \
  check-lef check-model check-sram-hold

.PHONY: route gds check-clocks check-clocks-fails check-clocks-skew-fails check-slvt check-slvt-fails routed-picture signoff

route: flow-route

gds: flow-eco

# Hold at the SRAM input pins at FF against the margin for typical-only views, and its bad case:
# the constraints with a hold uncertainty of 60 ps on mclk and lclk
sram_hold_check = . $(FLOW_VARIABLES) && mkdir -p $(BUILD)/sram_hold && failed=0; for mode in func capture; do \
    log=$(BUILD)/sram_hold/$(2)_$$mode.log; \
    CLOCK_MODE=$$mode CLOCK_CORNER=FF CLOCK_LIBS="$$FAST_LIB_FILES" CLOCK_LEFS="$$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS" \
    CLOCK_DEF=$(FINAL_DEF) CLOCK_SPEF=$(FINAL_SPEF) CLOCK_SDC=$(1) \
      openroad -no_splash -threads 4 -exit scripts/check_sram_hold.tcl > $$log 2>&1 || failed=1; \
    grep -E '^(PASS|MISS)' $$log || { echo "FAIL $$mode, see $$log"; failed=1; }; \
  done; test $$failed -eq 0

.PHONY: check-sram-hold check-sram-hold-fails
check-sram-hold: flow-eco $(FLOW_VARIABLES)
	$(call sram_hold_check,constraints/bime.sdc,final)

check-sram-hold-fails: flow-eco $(FLOW_VARIABLES)
	mkdir -p $(BUILD)/sram_hold
	sed -f tests/cases/sram_hold_bad.sed constraints/bime.sdc > $(BUILD)/sram_hold/bad.sdc
	! ( $(call sram_hold_check,$(BUILD)/sram_hold/bad.sdc,bad) )

# Skew and insertion delay of mclk and lclk in the given modes and corners, one session each
clock_check = . $(FLOW_VARIABLES) && mkdir -p $(BUILD)/clocks && \
  echo "clock,mode,corner,registers,srams,insertion_ps,skew_ps,register_skew_ps,register_mean_ps,sram_advance_ps,pin_arrival_ps,controller_ps,trunk_ps,taps_ps,leaf_ps,sram_branch_ps,verdict" > $(3) && \
  failed=0; for mode in $(5); do for corner in $(6); do \
    case $$corner in SS) libs="$$SLOW_LIB_FILES";; FF) libs="$$FAST_LIB_FILES";; \
      TT) libs=$$(echo "$$SLOW_LIB_FILES" | sed 's/_SS_/_TT_/g');; esac; \
    log=$(BUILD)/clocks/$(4)_$${mode}_$$corner.log; \
    CLOCK_MODE=$$mode CLOCK_CORNER=$$corner CLOCK_LIBS="$$libs" CLOCK_LEFS="$$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS" \
    CLOCK_DEF=$(1) CLOCK_SPEF=$(2) CLOCK_SDC=$(or $(7),constraints/bime.sdc) CLOCK_PLATFORM=$$PLATFORM_DIR CLOCK_TABLE=$(3) \
      openroad -no_splash -threads 4 -exit scripts/check_clocks.tcl > $$log 2>&1 || failed=1; \
    grep -E '^(PASS|MISS)' $$log || { echo "FAIL $$mode $$corner, see $$log"; failed=1; }; \
  done; done; test $$failed -eq 0

check-clocks: flow-eco $(FLOW_VARIABLES)
	$(call clock_check,$(FINAL_DEF),$(FINAL_SPEF),$(CLOCK_TABLE),final,func capture,SS TT FF)

# The check must fail on the placed design, whose clock nets have no tree yet
check-clocks-fails: flow-placed-def $(FLOW_VARIABLES)
	! ( $(call clock_check,$(PLACED_DEF),,$(BUILD)/clocks/placed.csv,placed,func,SS) )

# It must also fail when one SRAM pair's clock buffer runs at 70% of its delay, which puts that
# pair about 20 ps further ahead (86.5 ps of skew on run 046). A count that leaves the pin's 22 ps
# out of the skew, as the check did up to run 045, passes this case.
CLOCK_SKEW_BAD = tests/cases/clock_sram_early.sed

check-clocks-skew-fails: flow-eco $(FLOW_VARIABLES)
	mkdir -p $(BUILD)/clocks
	sed -f $(CLOCK_SKEW_BAD) constraints/bime.sdc > $(BUILD)/clocks/sram_early.sdc
	! ( $(call clock_check,$(FINAL_DEF),$(FINAL_SPEF),$(BUILD)/clocks/sram_early.csv,sram_early,func,SS,$(BUILD)/clocks/sram_early.sdc) )

# SLVT share of the routed cells, and its small bad case
check-slvt: flow-eco
	python3 scripts/check_slvt.py $(FINAL_DEF)

check-slvt-fails:
	python3 scripts/check_slvt.py tests/cases/slvt_bad.def; test $$? -eq 1

# The IR check's feed points in the sign-off configuration against the bump array, and a bad case
.PHONY: feed-points feed-points-fails
feed-points: $(FLOW_VARIABLES)
	. $(FLOW_VARIABLES) && set -- $$DIE_AREA && python3 scripts/bump_sources.py --check --die $$3 $$4 signoff/bime.toml

feed-points-fails: $(FLOW_VARIABLES)
	. $(FLOW_VARIABLES) && set -- $$DIE_AREA && python3 scripts/bump_sources.py --check --die $$3 $$4 \
	  tests/cases/feed_points_bad.toml; test $$? -eq 1

# The feed points written again for the die of flow/config.mk
.PHONY: feed-points-write
feed-points-write: $(FLOW_VARIABLES)
	. $(FLOW_VARIABLES) && set -- $$DIE_AREA && python3 scripts/bump_sources.py --die $$3 $$4 signoff/bime.toml

routed-picture: flow-eco
	mkdir -p $(dir $(ROUTED_PICTURE))
	. $(FLOW_VARIABLES) && PICTURE_LEFS="$$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS" PICTURE_DEF=$(FINAL_DEF) \
	  PICTURE_FILE=$(ROUTED_PICTURE) QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/routed_picture.tcl

# The project's checks run beside the sign-off run, each with its log in $(SIGNOFF_SCRIPTS_DIR).
# The hand-off views come first, since sign-off compares the committed ones with them; a view
# that fails to build fails the target but stops nothing else.
SIGNOFF_SCRIPTS_DIR = $(BUILD)/signoff_scripts
# After a change that moves the main figures, SIGNOFF_RECORD=--record renews runs/signoff.csv,
# which is then committed.
SIGNOFF_RECORD ?=

signoff:
	$(MAKE) flow-eco
	mkdir -p $(SIGNOFF_SCRIPTS_DIR)
	status=0; \
	$(MAKE) -j 3 -k views > $(SIGNOFF_SCRIPTS_DIR)/views.log 2>&1 || { echo "FAIL views, see $(SIGNOFF_SCRIPTS_DIR)/views.log"; status=1; }; \
	( for target in $(SIGNOFF_SCRIPTS); do \
	    if $(MAKE) $$target > $(SIGNOFF_SCRIPTS_DIR)/$$target.log 2>&1; then echo "PASS $$target"; \
	    else echo "FAIL $$target, see $(SIGNOFF_SCRIPTS_DIR)/$$target.log"; fi; \
	  done ) > $(SIGNOFF_SCRIPTS_DIR)/summary.txt & scripts=$$!; \
	signoff run signoff/bime.toml -D flow=$(FLOW_DIR) --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) || status=1; \
	wait $$scripts; \
	cat $(SIGNOFF_SCRIPTS_DIR)/summary.txt; \
	if grep -q '^FAIL' $(SIGNOFF_SCRIPTS_DIR)/summary.txt || \
	  [ $$(grep -c '^PASS' $(SIGNOFF_SCRIPTS_DIR)/summary.txt) -ne $(words $(SIGNOFF_SCRIPTS)) ]; then status=1; fi; \
	exit $$status

# Murphi models of the protocol and the filter bank pipeline (rumur and gcc must be installed)
MODEL_BUILD = $(BUILD)/model
MURPHI = python3 model/murphi/check.py --build $(MODEL_BUILD)
MURPHI_FAULTS = python3 model/murphi/check.py --build $(MODEL_BUILD)/faults
PIPELINE_PROGRESS = --name bime_pipeline_progress --set SHARED_READS=false --set OTHER_SETS=0 --set CHECK_PROGRESS=true
PIPELINE_LOAD = --name bime_pipeline_load --set PLACES=3 --set SHARED_READS=false --set OTHER_SETS=0 \
  --set BACK_PRESSURE=false
PIPELINE_BUSY = --name bime_pipeline_busy --set PLACES=5 --set MODELLED_PLACES=1 --set OTHER_SETS=1 \
  --set SHARED_READS=false --set BACK_PRESSURE=false --set WALK_OTHER_SETS=2
PIPELINE_STARTS = --name bime_pipeline_starts --set PLACES=6 --set MODELLED_PLACES=0 --set SHARED_READS=false \
  --set BACK_PRESSURE=false --set WALK_OTHER_SETS=15

.PHONY: model model-faults
model:
	$(MURPHI) model/murphi/bime_messages.m
	$(MURPHI) model/murphi/bime_pipeline.m
	$(MURPHI) $(PIPELINE_PROGRESS) model/murphi/bime_pipeline.m
	$(MURPHI) $(PIPELINE_LOAD) model/murphi/bime_pipeline.m
	$(MURPHI) $(PIPELINE_BUSY) model/murphi/bime_pipeline.m
	$(MURPHI) $(PIPELINE_STARTS) model/murphi/bime_pipeline.m

# Every seeded fault must give a counterexample
model-faults:
	$(MURPHI_FAULTS) --all-faults model/murphi/bime_messages.m
	$(MURPHI_FAULTS) --fault NO_L4_MATCH --fault WALK_OVERTAKES --fault QUEUE_ORDER --fault NO_L4_FORWARD \
	  --fault FOLLOW_STALE model/murphi/bime_pipeline.m
	$(MURPHI_FAULTS) $(PIPELINE_PROGRESS) --fault PLACE_AT_PARK model/murphi/bime_pipeline.m
	$(MURPHI_FAULTS) $(PIPELINE_BUSY) --fault FOLLOW_NO_ROOM_WRITE model/murphi/bime_pipeline.m
	$(MURPHI_FAULTS) $(PIPELINE_STARTS) --fault WALK_NO_TURN --fault UNPACED --fault WALK_NO_SPARE \
	  model/murphi/bime_pipeline.m

# Continuous integration
# The reference model's self-test, the feed-point check, sign-off's source checks with coverage
# (from RTL freeze on) and mutants, the flow through global
# placement with the floorplan check, the equivalence of the placed netlist with the RTL, and
# sign-off's early run on the placed DEF. Any failure stops the run.
CI_OUT = $(BUILD)/signoff/ci

.PHONY: ci model-test
model-test:
	python3 model/test_bime_model.py

ci: model-test feed-points feed-points-fails
	signoff run signoff/bime.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT) -j 8
	$(MAKE) place
	$(MAKE) check-floorplan check-floorplan-fails
	$(MAKE) equivalence
	$(MAKE) early
