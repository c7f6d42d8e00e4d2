# Equivalence of the placed netlist (eqcheck) and the scan and reset runs (poppy)

VERIFY_DIR ?= build/verify
VERIFY_THREADS ?= 4

# Netlist of the placement database
# laypnr writes it, since OpenROAD cannot read its databases.
VERIFY_PLACED_NETLIST = $(VERIFY_DIR)/bime_placed.v

.PHONY: verify-placed-netlist
verify-placed-netlist: flow-place
	$(MAKE) --no-print-directory $(VERIFY_PLACED_NETLIST)

$(VERIFY_PLACED_NETLIST): $(FLOW_RESULTS)/3_place.odb scripts/write_netlist.tcl
	mkdir -p $(VERIFY_DIR)
	NETLIST_ODB=$< NETLIST_FILE=$(abspath $@).new $(FLOW_LAYPNR) -threads $(VERIFY_THREADS) -exit scripts/write_netlist.tcl \
	  > $(VERIFY_DIR)/write_netlist.log 2>&1 || (tail -20 $(VERIFY_DIR)/write_netlist.log; exit 1)
	mv $@.new $@

# Netlist of any stage, such as build/verify/netlist_6_final.v for the final layout
$(VERIFY_DIR)/netlist_%.v: $(FLOW_RESULTS)/%.odb scripts/write_netlist.tcl
	mkdir -p $(VERIFY_DIR)
	NETLIST_ODB=$< NETLIST_FILE=$(abspath $@).new $(FLOW_LAYPNR) -threads $(VERIFY_THREADS) -exit scripts/write_netlist.tcl \
	  > $(VERIFY_DIR)/write_netlist_$*.log 2>&1 || (tail -20 $(VERIFY_DIR)/write_netlist_$*.log; exit 1)
	mv $@.new $@

# Equivalence check
# Two proofs, RTL to synthesized netlist and synthesized to placed netlist, make the claim. The
# first runs in mode replace with the synthesis stages as hints. The second compares register by
# register (the placed netlist keeps every flop's name and polarity), which the direct proof from
# the RTL did not finish within its budget. The reference and both netlists lose scan_out, and
# scan_en is held at 0. The placed copy has its lockup latches replaced by buffers: they reach
# only scan inputs, have no partner and would leave the second proof without an answer.
# eqcheck refuses paths through a symbolic link and inputs in its working folder, so each run
# works in the real folder behind EQUIV_DIR with its inputs in in/. The first proof must exit 0,
# and the second passes only with EQUIV_EXIT: 0 for a proof, 1 for the bad case.
EQUIV_DIR ?= build/eqcheck
EQUIV_RUN ?= placed
EQUIV_NETLIST ?= $(VERIFY_PLACED_NETLIST)
EQUIV_EXIT ?= 0
EQUIV_WALL_S ?= 3600
EQUIV_CLOCKS = mclk lclk cfg_clk scan_clk
EQUIV_STAGES = $(FLOW_SYNTH_DIR)/stages
EQUIV_GATESYN_REF = $(FLOW_GATESYN) ref --top $(FLOW_TOP) --remove-port scan_out
EQUIV_EQCHECK = eqcheck

# Job lines common to both proofs, for a shell with the flow's variables
EQUIV_JOB_COMMON = \
  echo "verilog_design1_top: '$(FLOW_TOP)'"; \
  echo "verilog_design2_top: '$(FLOW_TOP)'"; \
  echo "liberty_files: [$$(for lib in $$WC_NLDM_LIB_FILES $$ADDITIONAL_LIBS; do printf "'%s', " $$lib; done | sed 's/, $$//')]"; \
  echo "clock: [$$(for clock in $(EQUIV_CLOCKS); do printf "'%s', " $$clock; done | sed 's/, $$//')]"; \
  echo "control_rule: off"; \
  echo "constants: {scan_en: 0}"; \
  echo "threads: $(VERIFY_THREADS)"; \
  echo "budget_wall_s: $(EQUIV_WALL_S)"

# One proof in the folder $$work/$(1), with its job on standard input; leaves its exit in $$code
equiv_run = mkdir -p $$work/$(1) && cat > $$work/$(1)/job.yaml && \
  (cd $$work/$(1) && timeout $$(($(EQUIV_WALL_S) + 600)) $(EQUIV_EQCHECK) --config job.yaml > run.log 2>&1); \
  code=$$?; \
  grep -h 'Verdict' $$work/$(1)/run.log | sed 's/^.*\] //'; \
  echo "eqcheck $(1): exit $$code, log $$work/$(1)/run.log"

.PHONY: eqcheck eqcheck-fails verify-equivalence

eqcheck: verify-placed-netlist
	$(MAKE) --no-print-directory verify-equivalence

verify-equivalence: $(FLOW_VARIABLES)
	test -f $(EQUIV_NETLIST) && test -f $(FLOW_NETLIST) && test -d $(EQUIV_STAGES)
	mkdir -p $(EQUIV_DIR)
	work=$$(realpath $(EQUIV_DIR))/$(EQUIV_RUN) && rm -rf $$work && mkdir -p $$work/rtl/in $$work/layout/in && \
	. $(FLOW_VARIABLES) && \
	$(EQUIV_GATESYN_REF) $$(for lib in $$WC_NLDM_LIB_FILES $$ADDITIONAL_LIBS; do echo --lib $$lib; done) \
	  --findings $$work/rtl/in/ref.findings -o $$work/rtl/in/ref.v $(FLOW_RTL) > $$work/ref.log 2>&1 \
	  || (tail -20 $$work/ref.log; exit 1) && \
	cp -r $(EQUIV_STAGES) $$work/rtl/in/stages && \
	python3 scripts/remove_output.py $(FLOW_NETLIST) $$work/rtl/in/synth.v --top $(FLOW_TOP) --port scan_out && \
	cp $$work/rtl/in/synth.v $$work/layout/in/synth.v && \
	python3 scripts/remove_output.py $(EQUIV_NETLIST) $$work/placed_all.v --top $(FLOW_TOP) --port scan_out && \
	python3 scripts/bypass_lockup_latches.py $$work/placed_all.v $$work/layout/in/placed.v && \
	rm $$work/placed_all.v && \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/synth.v', 'in/ref.v.boxes']"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "hints: ['in/stages']"; \
	  $(EQUIV_JOB_COMMON); \
	} | { $(call equiv_run,rtl); test $$code -eq 0; } && \
	{ echo "input_paths:"; \
	  echo "  - ['in/synth.v']"; \
	  echo "  - ['in/placed.v']"; \
	  echo "mode: strict"; \
	  echo "registers: paired"; \
	  $(EQUIV_JOB_COMMON); \
	} | { $(call equiv_run,layout); echo "$(EQUIV_EXIT) expected"; test "$$code" = "$(EQUIV_EXIT)"; }

# The check must answer 1 on a copy of the netlist with one gate changed
EQUIV_BAD_NETLIST = $(VERIFY_DIR)/bime_placed_gate_changed.v

eqcheck-fails: verify-placed-netlist
	sed -f tests/cases/netlist_gate_changed.sed $(VERIFY_PLACED_NETLIST) > $(EQUIV_BAD_NETLIST)
	! cmp -s $(VERIFY_PLACED_NETLIST) $(EQUIV_BAD_NETLIST)
	diff $(VERIFY_PLACED_NETLIST) $(EQUIV_BAD_NETLIST) || true
	$(MAKE) --no-print-directory verify-equivalence EQUIV_RUN=gate_changed EQUIV_NETLIST=$(EQUIV_BAD_NETLIST) EQUIV_EXIT=1

# Cell models of the kit for netlist runs
# The kit has Verilog of its RVT cells alone. The copies for LVT and SLVT rename the modules and
# leave out the primitives, which the RVT files define once.
KIT_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELL_FILES = asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
                 asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v
VERIFY_CELLS = $(VERIFY_DIR)/cells

$(VERIFY_CELLS)/done:
	rm -rf $(VERIFY_CELLS)
	mkdir -p $(VERIFY_CELLS)
	for file in $(KIT_CELL_FILES); do \
	  cp $(KIT_CELLS)/$$file $(VERIFY_CELLS)/ || exit 1; \
	  for vt in L SL; do \
	    sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" \
	      $(KIT_CELLS)/$$file > $(VERIFY_CELLS)/$${file%.v}_$$vt.v || exit 1; \
	  done; \
	done
	touch $@

# Scan shift run
# The chain lengths come from the stitch's record as +chainN=length. For the final layout, give
# SCAN_NETLIST=build/verify/netlist_6_final.v.
SCAN_NETLIST ?= $(VERIFY_PLACED_NETLIST)
SCAN_CHAINS ?= $(FLOW_RESULTS)/scan_chains.tsv
SCAN_LOG ?= $(VERIFY_DIR)/scan.log
SCAN_SIM = poppy sim --threads 1 -nospecify --top bime_scan_tb
SCAN_SOURCES = tb/scan/bime_scan_tb.sv $(wildcard rtl/macro/*.sv)

.PHONY: verify-scan-sim
verify-scan-sim: $(SCAN_NETLIST) $(VERIFY_CELLS)/done
	test -f $(SCAN_CHAINS)
	chains=$$(awk -F'\t' 'NR > 1 {count[$$1]++} END {for (chain in count) printf "+chain%s=%d ", chain, count[chain]}' \
	  $(SCAN_CHAINS)) && \
	$(SCAN_SIM) $(SCAN_SOURCES) $(SCAN_NETLIST) $(VERIFY_CELLS)/*.v $$chains > $(SCAN_LOG) 2>&1; code=$$?; \
	grep -E '^(chain|ERROR)|^[0-9]* passed' $(SCAN_LOG) | head -60; \
	echo "poppy exit $$code, log $(SCAN_LOG)"; \
	test $$code -eq 0 && grep -q '^[0-9]* passed, 0 failed$$' $(SCAN_LOG)

# Four-state reset run on the RTL
X_SIM_RTL ?= $(sort $(wildcard rtl/*.sv))
X_SIM_LOG ?= $(VERIFY_DIR)/x_sim.log
X_SIM = poppy sim --threads 1 --seed 1 --top bime_reset_x_tb
X_SIM_SOURCES = tb/reset/bime_reset_x_tb.sv $(wildcard rtl/macro/*.sv) $(wildcard tb/cells/*.sv)

.PHONY: verify-x-sim
verify-x-sim:
	mkdir -p $(dir $(X_SIM_LOG))
	$(X_SIM) $(X_SIM_SOURCES) $(X_SIM_RTL) > $(X_SIM_LOG) 2>&1; code=$$?; \
	grep -E ': (known|unknown)|^ERROR|four states|^[0-9]* passed' $(X_SIM_LOG); \
	echo "poppy exit $$code, log $(X_SIM_LOG)"; \
	test $$code -eq 0 && grep -q '^[0-9]* passed, 0 failed$$' $(X_SIM_LOG)

# Tool-neutral names for the equivalence targets, used by the Makefile and the documents
.PHONY: equivalence equivalence-fails
equivalence: eqcheck
equivalence-fails: eqcheck-fails
