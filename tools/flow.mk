# Synthesis with gatesyn, and the ORFS make flow with laypnr in place of openroad

FLOW_DIR ?= build/flow
FLOW_THREADS ?= 4
FLOW_TOP = bime
FLOW_RTL ?= $(sort $(wildcard rtl/*.sv))
FLOW_SDC = constraints/bime.sdc
FLOW_CONFIG = flow/config.mk
FLOW_LAYPNR = $(shell command -v laypnr)
FLOW_GATESYN = $(shell command -v gatesyn)

FLOW_SYNTH_DIR = $(FLOW_DIR)/synth
FLOW_NETLIST = $(FLOW_SYNTH_DIR)/bime.v
FLOW_WORK = $(abspath $(FLOW_DIR)/orfs)
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/bime/base
FLOW_PLACED_DEF = $(FLOW_DIR)/bime_placed.def
FLOW_REPORTS = $(FLOW_DIR)/reports

# ORFS, run from its work folder. 1_2_yosys.v and .sdc are ours: -o keeps make from building
# them again with Yosys, so the netlist comes in only through flow-synth-odb.
FLOW_ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(FLOW_WORK) \
  OPENROAD_EXE=$(FLOW_LAYPNR) NUM_CORES=$(FLOW_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) \
  GLOBAL_PLACEMENT_ARGS='$(FLOW_PLACE_ARGS)' CTS_ARGS='$(FLOW_CTS_ARGS)'

# laypnr options of the flow's steps
# -virtual_cts times placement against the latency of the tree still to be built (early clock
# estimation). The leaf trees are built from SLVT buffers, each leaf's skew bounded by -max_skew
# (ps), on the nets that clock_prepare.tcl lists; the top of the tree and its rule come from
# clock_tree.tcl, so the tree builder applies none. -no_tree_balance keeps it from delaying a
# whole leaf tree for hold (99 ps on one tap in run 022), since clock_balance.tcl balances the
# branches. BUFx4f is left out: in run 014 one drove 18 fF at a 54 ps slew in the branch of the
# latest 1,200 mclk registers.
FLOW_PLACE_ARGS = -virtual_cts
FLOW_CTS_ARGS = -buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -root_buf BUFx16f_ASAP7_75t_SL -max_skew 30 -apply_ndr none -no_tree_balance
FLOW_ORFS = mkdir -p $(FLOW_WORK) && cd $(FLOW_WORK) && $(FLOW_ORFS_MAKE) \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

# ORFS variables as the flow sees them, for synthesis and the reports, in one shell file. It is
# rewritten only when a value changes, so that an edit of the outline does not synthesize again.
FLOW_VARIABLES = $(FLOW_DIR)/variables.sh
FLOW_VARIABLE_NAMES = WC_NLDM_LIB_FILES ADDITIONAL_LIBS TECH_LEF SC_LEF ADDITIONAL_LEFS DONT_USE_CELLS \
  SLOW_LIB_FILES FAST_LIB_FILES PLATFORM_DIR HOLD_SLACK_MARGIN DIE_AREA

$(FLOW_VARIABLES): $(FLOW_CONFIG) tools/flow.mk
	mkdir -p $(FLOW_DIR)
	$(FLOW_ORFS_MAKE) $(addprefix print-,$(FLOW_VARIABLE_NAMES)) \
	  | sed -n 's/^\([A-Z_]*\): \(.*\)$$/\1="\2"/p' > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

.PHONY: flow-synth flow-synth-odb flow-floorplan flow-place flow-placed-def flow-report-modes

# Synthesis
flow-synth: $(FLOW_NETLIST)

$(FLOW_NETLIST): $(FLOW_RTL) $(FLOW_SDC) tools/synth.tcl $(FLOW_VARIABLES)
	mkdir -p $(FLOW_SYNTH_DIR)/reports
	. $(FLOW_VARIABLES) && \
	SYNTH_THREADS=$(FLOW_THREADS) \
	SYNTH_TOP=$(FLOW_TOP) \
	SYNTH_RTL="$(FLOW_RTL)" \
	SYNTH_CELL_LIBS="$$WC_NLDM_LIB_FILES" \
	SYNTH_MACRO_LIBS="$$ADDITIONAL_LIBS" \
	SYNTH_TECH_LEF="$$TECH_LEF" \
	SYNTH_CELL_LEFS="$$SC_LEF $$ADDITIONAL_LEFS" \
	SYNTH_DONT_USE="$$DONT_USE_CELLS" \
	SYNTH_SDC=$(FLOW_SDC) \
	SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_STAGES=$(FLOW_SYNTH_DIR)/stages \
	SYNTH_REPORTS=$(FLOW_SYNTH_DIR)/reports \
	SYNTH_NETLIST=$@.new \
	$(FLOW_GATESYN) tools/synth.tcl > $(FLOW_SYNTH_DIR)/synth.log 2>&1 \
	  || (tail -20 $(FLOW_SYNTH_DIR)/synth.log; exit 1)
	grep -E '^(Note|Warning): \[FLOW-04[016]\]' $(FLOW_SYNTH_DIR)/synth.log || true
	mv $@.new $@

# Netlist into the flow
flow-synth-odb: $(FLOW_RESULTS)/1_synth.odb

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_NETLIST) $(FLOW_SDC)
	mkdir -p $(FLOW_RESULTS)
	cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_ORFS) do-1_synth

# Stages
# The hooks are no prerequisites of the flow's own rules, so a stage whose scripts changed is
# removed here and the flow starts again from it.
flow_restart = for script in $(2); do \
  if [ -f $(FLOW_RESULTS)/$(1) ] && [ $$script -nt $(FLOW_RESULTS)/$(1) ]; then \
    echo "$$script changed: $(1) again"; rm -f $(FLOW_RESULTS)/$(1); fi; done

flow-floorplan: $(FLOW_RESULTS)/1_synth.odb
	@$(call flow_restart,2_1_floorplan.odb,flow/floorplan.tcl flow/pins.tcl flow/scan_swap.tcl $(FLOW_CONFIG))
	@$(call flow_restart,2_4_floorplan_pdn.odb,flow/pdn.tcl)
	$(FLOW_ORFS) floorplan

flow-place: flow-floorplan
	@$(call flow_restart,3_1_place_gp_skip_io.odb,flow/scan_stitch.tcl)
	$(FLOW_ORFS) place

# DEF of the placed design, for OpenROAD, the checks and sign-off
flow-placed-def: flow-place
	$(MAKE) --no-print-directory $(FLOW_PLACED_DEF)

$(FLOW_PLACED_DEF): $(FLOW_RESULTS)/3_place.odb
	FLOW_ODB=$< FLOW_DEF=$(abspath $@) $(FLOW_LAYPNR) -threads $(FLOW_THREADS) -exit flow/write_def.tcl \
	  > $(FLOW_DIR)/write_def.log 2>&1 || (tail -20 $(FLOW_DIR)/write_def.log; exit 1)

# Timing of the placed design in each mode at the slow corner
flow-report-modes: flow-place $(FLOW_VARIABLES)
	mkdir -p $(FLOW_REPORTS)
	. $(FLOW_VARIABLES) && for mode in func shift capture; do \
	  SIGNOFF_MODE=$$mode FLOW_ODB=$(FLOW_RESULTS)/3_place.odb FLOW_SDC=$(FLOW_SDC) \
	  FLOW_LIBS="$$SLOW_LIB_FILES" FLOW_PLATFORM=$$PLATFORM_DIR \
	  $(FLOW_LAYPNR) -threads $(FLOW_THREADS) -exit flow/report_modes.tcl \
	    > $(FLOW_REPORTS)/place_$$mode.txt 2>&1 || exit 1; \
	  grep -E '^(mode|wns|tns|hold)' $(FLOW_REPORTS)/place_$$mode.txt; \
	done

# Clock tree, routing, fill, the final DEF and the GDS
# The final DEF is written before extraction, which drops the router's patches. The GDS is
# merged by KLayout from that DEF.
FLOW_FINAL_DEF = $(FLOW_RESULTS)/6_final.def
FLOW_GDS = $(FLOW_RESULTS)/6_final.gds

.PHONY: flow-cts flow-grt flow-route flow-final

# The tree is built again when its options change
FLOW_CTS_STAMP = $(FLOW_DIR)/cts_args

flow-cts: flow-place
	@$(call flow_restart,4_1_cts.odb,flow/clock_prepare.tcl flow/clock_tree.tcl flow/clock_balance.tcl flow/clock_finish.tcl flow/mode_hold.tcl)
	@echo '$(FLOW_CTS_ARGS)' > $(FLOW_CTS_STAMP).new; \
	if ! cmp -s $(FLOW_CTS_STAMP).new $(FLOW_CTS_STAMP); then \
	  echo "tree options changed: 4_1_cts.odb again"; rm -f $(FLOW_RESULTS)/4_1_cts.odb; fi; \
	mv $(FLOW_CTS_STAMP).new $(FLOW_CTS_STAMP)
	$(FLOW_ORFS) cts
	$(MAKE) --no-print-directory $(FLOW_RESULTS)/4_1_cts.modes

# Hold repair in shift and capture, one laypnr session each, on the tree's database. laypnr
# ends with 0 after an error in its script, so the log must show the repair's last line.
FLOW_HOLD_MODES = shift capture

$(FLOW_RESULTS)/4_1_cts.modes: $(FLOW_RESULTS)/4_1_cts.odb $(FLOW_VARIABLES)
	. $(FLOW_VARIABLES) && for mode in $(FLOW_HOLD_MODES); do \
	  SIGNOFF_MODE=$$mode FLOW_ODB=$(FLOW_RESULTS)/4_1_cts.odb FLOW_SDC=$(FLOW_SDC) \
	  FLOW_SLOW_LIBS="$$SLOW_LIB_FILES" FLOW_FAST_LIBS="$$FAST_LIB_FILES" FLOW_PLATFORM=$$PLATFORM_DIR \
	  DONT_USE_CELLS="$$DONT_USE_CELLS" HOLD_SLACK_MARGIN=$$HOLD_SLACK_MARGIN \
	  $(FLOW_LAYPNR) -threads $(FLOW_THREADS) -exit flow/mode_hold.tcl > $(FLOW_DIR)/mode_hold_$$mode.log 2>&1; \
	  grep -E '^mode ' $(FLOW_DIR)/mode_hold_$$mode.log; \
	  grep -q '^mode .* after:' $(FLOW_DIR)/mode_hold_$$mode.log || { tail -20 $(FLOW_DIR)/mode_hold_$$mode.log; exit 1; }; \
	done
	touch $@

flow-grt: flow-cts
	$(FLOW_ORFS) grt

flow-route: flow-grt
	@$(call flow_restart,5_2_route.odb,flow/route_threads.tcl)
	$(FLOW_ORFS) route

flow-final: flow-route
	$(FLOW_ORFS) finish

# ECO on the routed database
# Each mode is timed at each corner on the final database and its extraction, one laypnr session
# each, as sign-off times them. A mode with an endpoint under the ECO margins, or a slew,
# capacitance or fanout violation, is repaired on the routed database by flow/eco_repair.tcl,
# modes one after another. The result goes back as 6_1_fill.odb, from which the flow writes the
# final database, DEF, extraction and GDS again, and the check runs once more and must pass.
# With nothing under the margins the database is left as routed.
FLOW_ECO_DIR = $(FLOW_DIR)/eco
FLOW_ECO_SUMMARY = $(FLOW_ECO_DIR)/summary.txt
FLOW_ECO_MODES = func shift capture
FLOW_ECO_SETUP_MARGIN ?= 0
FLOW_ECO_HOLD_MARGIN ?= 2
# Added to the hold margin at the SRAM inputs: the project's margin for typical-only timing views
FLOW_ECO_SRAM_HOLD_MARGIN ?= 10
FLOW_ECO_MARGINS = $(FLOW_DIR)/eco_margins

# The margins in a file of their own, rewritten only when they change
$(FLOW_ECO_MARGINS): FORCE
	@mkdir -p $(@D)
	@echo 'setup $(FLOW_ECO_SETUP_MARGIN) hold $(FLOW_ECO_HOLD_MARGIN) sram $(FLOW_ECO_SRAM_HOLD_MARGIN)' > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

.PHONY: FORCE
FORCE:

flow_eco_check = . $(FLOW_VARIABLES) && : > $(FLOW_ECO_DIR)/$(1).txt && \
  for mode in $(FLOW_ECO_MODES); do for corner in slow fast; do \
    case $$corner in slow) libs="$$SLOW_LIB_FILES";; fast) libs="$$FAST_LIB_FILES";; esac; \
    log=$(FLOW_ECO_DIR)/$(1)_$${mode}_$$corner.log; \
    SIGNOFF_MODE=$$mode FLOW_CORNER=$$corner FLOW_LIBS="$$libs" FLOW_ODB=$(FLOW_RESULTS)/6_final.odb \
    FLOW_SPEF=$(FLOW_RESULTS)/6_final.spef FLOW_SDC=$(FLOW_SDC) \
    FLOW_ECO_SETUP_MARGIN=$(FLOW_ECO_SETUP_MARGIN) FLOW_ECO_HOLD_MARGIN=$(FLOW_ECO_HOLD_MARGIN) \
    FLOW_ECO_SRAM_HOLD_MARGIN=$(FLOW_ECO_SRAM_HOLD_MARGIN) \
      $(FLOW_LAYPNR) -threads $(FLOW_THREADS) -exit flow/eco_check.tcl > $$log 2>&1; \
    grep -E '^(PASS|MISS) eco' $$log >> $(FLOW_ECO_DIR)/$(1).txt \
      || { tail -20 $$log; echo "FAIL eco check $$mode $$corner, see $$log"; exit 1; }; \
  done; done; cat $(FLOW_ECO_DIR)/$(1).txt

.PHONY: flow-eco
flow-eco: flow-final
	$(MAKE) --no-print-directory $(FLOW_ECO_SUMMARY)

# The repair's shell ends the recipe early when nothing is under the margins
$(FLOW_ECO_SUMMARY): $(FLOW_RESULTS)/6_final.odb flow/eco_check.tcl flow/eco_repair.tcl $(FLOW_VARIABLES) \
  $(FLOW_ECO_MARGINS)
	rm -rf $(FLOW_ECO_DIR) && mkdir -p $(FLOW_ECO_DIR)
	$(call flow_eco_check,before)
	@if ! grep -q '^MISS' $(FLOW_ECO_DIR)/before.txt; then \
	  { echo "eco: every mode and corner within the margins, database left as routed"; \
	    cat $(FLOW_ECO_DIR)/before.txt; } > $@; cat $@; exit 0; fi; \
	. $(FLOW_VARIABLES) && \
	fill=$$($(FLOW_ORFS_MAKE) print-FILL_CELLS | sed -n 's/^FILL_CELLS: //p'); \
	cp $(FLOW_RESULTS)/6_final.odb $(FLOW_ECO_DIR)/eco.odb && \
	for mode in $(FLOW_ECO_MODES); do \
	  repairs=$$(sed -n "s/^MISS eco $$mode [a-z]*: .* to repair: //p" $(FLOW_ECO_DIR)/before.txt \
	    | tr ', ' '\n\n' | sed '/^$$/d' | sort -u | tr '\n' ' '); \
	  test -n "$$repairs" || continue; \
	  echo "eco $$mode: repairs $$repairs"; \
	  SIGNOFF_MODE=$$mode FLOW_ODB=$(FLOW_ECO_DIR)/eco.odb FLOW_SPEF=$(FLOW_RESULTS)/6_final.spef FLOW_SDC=$(FLOW_SDC) \
	  FLOW_SLOW_LIBS="$$SLOW_LIB_FILES" FLOW_FAST_LIBS="$$FAST_LIB_FILES" FLOW_PLATFORM=$$PLATFORM_DIR \
	  DONT_USE_CELLS="$$DONT_USE_CELLS" FILL_CELLS="$$fill" FLOW_ECO_REPAIRS="$$repairs" \
	  FLOW_ECO_SETUP_MARGIN=$(FLOW_ECO_SETUP_MARGIN) FLOW_ECO_HOLD_MARGIN=$(FLOW_ECO_HOLD_MARGIN) \
    FLOW_ECO_SRAM_HOLD_MARGIN=$(FLOW_ECO_SRAM_HOLD_MARGIN) \
	  FLOW_ECO_DRC=$(FLOW_ECO_DIR)/drc_$$mode.rpt BIME_ROUTE_THREADS=$(FLOW_THREADS) \
	    $(FLOW_LAYPNR) -threads $(FLOW_THREADS) -exit flow/eco_repair.tcl > $(FLOW_ECO_DIR)/repair_$$mode.log 2>&1; \
	  grep -E '^eco ' $(FLOW_ECO_DIR)/repair_$$mode.log; \
	  grep -q "^eco $$mode: done" $(FLOW_ECO_DIR)/repair_$$mode.log \
	    || { tail -20 $(FLOW_ECO_DIR)/repair_$$mode.log; exit 1; }; \
	done && \
	cp $(FLOW_ECO_DIR)/eco.odb $(FLOW_RESULTS)/6_1_fill.odb && \
	( $(FLOW_ORFS) finish ) > $(FLOW_ECO_DIR)/finish.log 2>&1 || { tail -20 $(FLOW_ECO_DIR)/finish.log; exit 1; }; \
	$(call flow_eco_check,after) || exit 1; \
	if grep -q '^MISS' $(FLOW_ECO_DIR)/after.txt; then echo "eco: misses remain after the repair"; exit 1; fi; \
	{ echo "eco: repaired, every mode and corner within the margins"; \
	  cat $(FLOW_ECO_DIR)/before.txt $(FLOW_ECO_DIR)/after.txt; } > $@; cat $@
