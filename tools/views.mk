# Hand-off views of the routed block, laid out by laypnr, and the check of its timing models

VIEWS_DIR ?= build/views
VIEWS_THREADS ?= 4
VIEWS_MODES = func shift capture
VIEWS_CORNERS = SS TT FF
VIEWS_CASES = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(mode)_$(corner)))
VIEWS_ODB = $(FLOW_RESULTS)/6_final.odb
VIEWS_DEF = $(FLOW_RESULTS)/6_final.def
VIEWS_FLOW_GDS = $(FLOW_RESULTS)/6_final.gds
VIEWS_COMMITTED = views

VIEWS_GDS = $(VIEWS_DIR)/bime.gds
VIEWS_LEF = $(VIEWS_DIR)/bime.lef
VIEWS_NETLIST = $(VIEWS_DIR)/netlist/bime.v
VIEWS_PG_NETLIST = $(VIEWS_DIR)/netlist/bime_pg.v
VIEWS_SPEFS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/spef/bime_$(corner).spef)
VIEWS_SDCS = $(foreach case,$(VIEWS_CASES),$(VIEWS_DIR)/sdc/bime_$(case).sdc)
VIEWS_LIBS = $(foreach case,$(VIEWS_CASES),$(VIEWS_DIR)/lib/bime_$(case).lib)
VIEWS_SCAN = $(VIEWS_DIR)/bime_scan.json
VIEWS_NOTED_SDC = $(VIEWS_DIR)/sdc/bime_noted.sdc
VIEWS_MODEL_SDC = $(VIEWS_DIR)/sdc/bime_model.sdc

# ORFS variables of the libraries and LEFs, kept apart from the flow's own copy, which
# belongs to the layout run
VIEWS_VARIABLES = $(VIEWS_DIR)/variables.sh
VIEWS_VARIABLE_NAMES = TECH_LEF SC_LEF ADDITIONAL_LEFS SLOW_LIB_FILES FAST_LIB_FILES PLATFORM_DIR

$(VIEWS_VARIABLES): $(FLOW_CONFIG) tools/views.mk
	mkdir -p $(VIEWS_DIR)/orfs
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
	  WORK_HOME=$(abspath $(VIEWS_DIR)/orfs) $(addprefix print-,$(VIEWS_VARIABLE_NAMES)) \
	  | sed -n 's/^\([A-Z_]*\): \(.*\)$$/\1="\2"/p' > $@.new
	test $$(grep -c . $@.new) -eq $(words $(VIEWS_VARIABLE_NAMES))
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# Libraries of a corner, SS, TT or FF, in $$libs. The macros have one typical view for all three.
views_libs = case $(1) in SS) libs="$$SLOW_LIB_FILES";; FF) libs="$$FAST_LIB_FILES";; \
  TT) libs=$$(echo "$$SLOW_LIB_FILES" | sed 's/_SS_/_TT_/g');; *) echo "no corner $(1)"; exit 1;; esac

# One laypnr session: script $(1), log $(2); it must end with the script's last line $(3)
views_laypnr = $(FLOW_LAYPNR) -threads $(VIEWS_THREADS) -exit $(1) > $(2) 2>&1; \
  grep -q '^$(3)' $(2) || { tail -20 $(2); exit 1; }

views_mode = $(word 1,$(subst _, ,$(1)))
views_corner = $(word 2,$(subst _, ,$(1)))

.PHONY: views views-update
views: $(VIEWS_GDS) $(VIEWS_LEF) $(VIEWS_NETLIST) $(VIEWS_PG_NETLIST) $(VIEWS_SPEFS) $(VIEWS_SDCS) $(VIEWS_LIBS) $(VIEWS_SCAN)
	@ls -l $^

# GDS, merged with the macros' layouts by the flow
$(VIEWS_GDS): $(VIEWS_FLOW_GDS)
	mkdir -p $(@D)
	cp $< $@

# LEF abstract
$(VIEWS_LEF): $(VIEWS_ODB) flow/views_lef.tcl
	mkdir -p $(@D)
	VIEWS_ODB=$< VIEWS_LEF=$@.new \
	VIEWS_HEADER="bime abstract, written by flow/views_lef.tcl in the layout tool (make views) from 6_final.odb" \
	  $(call views_laypnr,flow/views_lef.tcl,$(VIEWS_DIR)/lef.log,views_lef:)
	mv $@.new $@

# Netlists
$(VIEWS_NETLIST) $(VIEWS_PG_NETLIST) &: $(VIEWS_ODB) flow/views_netlist.tcl
	mkdir -p $(@D)
	VIEWS_ODB=$< VIEWS_NETLIST=$(VIEWS_NETLIST) VIEWS_PG_NETLIST=$(VIEWS_PG_NETLIST) \
	VIEWS_HEADER="bime netlist, written by write_verilog of the layout tool in flow/views_netlist.tcl (make views) from 6_final.odb" \
	  $(call views_laypnr,flow/views_netlist.tcl,$(VIEWS_DIR)/netlist.log,views_netlist:)

# Parasitics
# OpenROAD extracts from the final DEF with sign-off's rules and cut resistances. laypnr's own
# extraction gave 107.9 pF of wire capacitance, 9% over sign-off's 98.96 pF.
$(VIEWS_SPEFS) &: $(VIEWS_DEF) flow/views_spef.tcl $(VIEWS_VARIABLES)
	mkdir -p $(VIEWS_DIR)/spef
	. $(VIEWS_VARIABLES) && VIEWS_LEFS="$$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS" VIEWS_LIBS="$$SLOW_LIB_FILES" \
	  VIEWS_DEF=$< VIEWS_PLATFORM=$$PLATFORM_DIR VIEWS_SPEFS="$(VIEWS_SPEFS)" \
	  openroad -no_splash -no_init -threads $(VIEWS_THREADS) -exit flow/views_spef.tcl > $(VIEWS_DIR)/spef.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/spef.log; exit 1; }

# Constraints
# The noted copy carries each exception's reason as -comment, which write_sdc keeps. The model
# copy has no driving cell on the clock ports: write_timing_model would count its delay into
# every arc, and the chip counts it again at its own port.
$(VIEWS_NOTED_SDC) $(VIEWS_MODEL_SDC) &: $(FLOW_SDC) scripts/views_sdc.py
	mkdir -p $(@D)
	python3 scripts/views_sdc.py --noted $< $(VIEWS_NOTED_SDC) --model $< $(VIEWS_MODEL_SDC)

# Stand-alone constraints of a mode at a corner
# OpenSTA writes them, as sign-off times them: its port budgets count from the register that
# OpenSTA picks near the mean arrival, at its late arrival for -max and early for -min. laypnr
# picks another register and times a reference pin from its early arrival with reconvergence
# credit, which moved an output's setup slack by 24 ps.
$(VIEWS_DIR)/sdc/bime_%.sdc: $(VIEWS_NETLIST) $(VIEWS_NOTED_SDC) scripts/views_sdc.tcl scripts/views_sdc.py \
  $(VIEWS_VARIABLES) $(VIEWS_SPEFS)
	. $(VIEWS_VARIABLES) && $(call views_libs,$(call views_corner,$*)) && \
	VIEWS_LIBS="$$libs" VIEWS_NETLIST=$(VIEWS_NETLIST) VIEWS_TOP=$(FLOW_TOP) \
	  VIEWS_SPEF=$(VIEWS_DIR)/spef/bime_$(call views_corner,$*).spef VIEWS_SDC=$(VIEWS_NOTED_SDC) \
	  VIEWS_MODE=$(call views_mode,$*) VIEWS_WRITTEN=$(@D)/bime_$*.written VIEWS_ARRIVALS=$(@D)/bime_$*.arrivals \
	  sta -no_splash -threads $(VIEWS_THREADS) -exit scripts/views_sdc.tcl > $(@D)/bime_$*.log 2>&1 \
	  || { tail -20 $(@D)/bime_$*.log; exit 1; }
	python3 scripts/views_sdc.py --finish $(@D)/bime_$*.written $(@D)/bime_$*.arrivals $@.new \
	  --title "bime constraints, mode $(call views_mode,$*) at $(call views_corner,$*), stand-alone\nWritten by OpenSTA write_sdc in scripts/views_sdc.tcl (make views) after the clock tree, with\nthe port budgets counted from the reference registers' arrivals at this corner"
	mv $@.new $@

# Timing models, one session each
$(VIEWS_DIR)/lib/bime_%.lib: $(VIEWS_ODB) $(VIEWS_MODEL_SDC) flow/views_model.tcl $(VIEWS_VARIABLES) $(VIEWS_SPEFS)
	mkdir -p $(@D)
	. $(VIEWS_VARIABLES) && $(call views_libs,$(call views_corner,$*)) && \
	VIEWS_LIBS="$$libs" VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEWS_DIR)/spef/bime_$(call views_corner,$*).spef \
	  VIEWS_SDC=$(VIEWS_MODEL_SDC) VIEWS_MODE=$(call views_mode,$*) VIEWS_LIBRARY=bime_$* VIEWS_MODEL=$@.new \
	  VIEWS_HEADER="bime timing model, mode $(call views_mode,$*) at $(call views_corner,$*), written by write_timing_model of the layout tool in flow/views_model.tcl (make views) from 6_final.odb; tool versions in tools/README.rst" \
	  $(call views_laypnr,flow/views_model.tcl,$(@D)/bime_$*.log,views_model: bime_$*)
	mv $@.new $@

# Scan chains, traced in func and shift mode for the clock of each segment
$(VIEWS_DIR)/scan/trace_%.tsv: $(VIEWS_ODB) $(FLOW_SDC) flow/views_scan.tcl $(VIEWS_VARIABLES)
	mkdir -p $(@D)
	. $(VIEWS_VARIABLES) && VIEWS_LIBS="$$SLOW_LIB_FILES" VIEWS_ODB=$(VIEWS_ODB) VIEWS_SDC=$(FLOW_SDC) \
	  VIEWS_MODE=$* VIEWS_SCAN_TABLE=$@.new VIEWS_SCAN_LISTING=$(FLOW_RESULTS)/scan_chains.tsv \
	  $(call views_laypnr,flow/views_scan.tcl,$(@D)/trace_$*.log,views_scan: mode $*)
	mv $@.new $@

$(VIEWS_SCAN): $(VIEWS_DIR)/scan/trace_func.tsv $(VIEWS_DIR)/scan/trace_shift.tsv scripts/views_scan.py
	python3 scripts/views_scan.py $(filter %.tsv,$^) $@.new \
	  --source "bime scan chains, traced by flow/views_scan.tcl in the layout tool (make views) from 6_final.odb"
	mv $@.new $@

# Intermediate files that make would otherwise delete after each run
.PRECIOUS: $(VIEWS_DIR)/scan/trace_%.tsv $(VIEWS_DIR)/check/ports_%.sdc

# Committed copies of the LEF abstract and the timing models
views-update: $(VIEWS_LEF) $(VIEWS_LIBS)
	mkdir -p $(VIEWS_COMMITTED)
	cp $^ $(VIEWS_COMMITTED)/

# LEF abstract against the final DEF
# Sign-off's lef check runs on drawn layouts only, and stops on ASAP7 with "asap7 has no deck
# for drawn layouts", so this check stands in for it. check-lef-fails opens the M7 obstruction
# over the monitor keep-out in a copy and passes only when the check fails there.
VIEWS_LEF_BAD = tests/cases/model_lef_keepout_open.sed

.PHONY: check-lef check-lef-fails
check-lef: $(VIEWS_LEF)
	python3 scripts/views_check_lef.py $(VIEWS_LEF) $(VIEWS_DEF)

check-lef-fails: $(VIEWS_LEF)
	mkdir -p $(VIEWS_DIR)/bad
	sed -f $(VIEWS_LEF_BAD) $(VIEWS_LEF) > $(VIEWS_DIR)/bad/bime.lef
	! cmp -s $(VIEWS_LEF) $(VIEWS_DIR)/bad/bime.lef
	python3 scripts/views_check_lef.py $(VIEWS_DIR)/bad/bime.lef $(VIEWS_DEF) > $(VIEWS_DIR)/bad/lef.log; \
	  code=$$?; cat $(VIEWS_DIR)/bad/lef.log; \
	  if [ $$code -eq 1 ] && grep -q '^MISS obstructions: M7' $(VIEWS_DIR)/bad/lef.log; then \
	    echo "model_lef_keepout_open: the LEF check fails, as it must"; \
	  else echo "model_lef_keepout_open: the LEF check did not fail on M7, exit $$code"; exit 1; fi

# Timing models against flat timing
# Each mode and corner is timed twice in OpenSTA: flat, from the routed netlist, its SPEF and
# the block's own constraints, and through the model, from a top that holds one instance of it
# and the port commands of the stand-alone constraints. Every budgeted port's setup and hold
# slack must agree within CHECK_MODEL_LIMIT_PS, and a port bounded only by an exception must
# keep an arc. check-model-fails removes the arc of tests/cases/model_arc_dropped.txt from a
# copy of one model and passes only when the check reports it missing.
CHECK_MODEL_DIR = $(VIEWS_DIR)/check
CHECK_MODEL_LIMIT_PS ?= 5
CHECK_MODEL_LIB_DIR ?= $(VIEWS_DIR)/lib
CHECK_MODEL_CASES ?= $(VIEWS_CASES)
CHECK_MODEL_TOP = $(CHECK_MODEL_DIR)/top.v
CHECK_MODEL_BAD = tests/cases/model_arc_dropped.txt
CHECK_MODEL_BAD_CASE = func_SS

# One OpenSTA session; $(1) libraries, $(2) netlist, $(3) top, $(4) SPEF, $(5) mode, $(6) SDC, $(7) slacks
check_model_sta = CHECK_LIBS="$(1)" CHECK_NETLIST=$(2) CHECK_TOP=$(3) CHECK_SPEF=$(4) CHECK_MODE=$(5) \
  CHECK_SDC=$(6) CHECK_SLACKS=$(7).new sta -no_splash -threads $(VIEWS_THREADS) -exit scripts/check_model.tcl \
  > $(7).log 2>&1 && grep -q '^check_model: ' $(7).log || { tail -20 $(7).log; exit 1; }; mv $(7).new $(7)

$(CHECK_MODEL_DIR)/flat_%.tsv: $(VIEWS_NETLIST) $(VIEWS_SPEFS) $(FLOW_SDC) scripts/check_model.tcl $(VIEWS_VARIABLES)
	mkdir -p $(@D)
	. $(VIEWS_VARIABLES) && $(call views_libs,$(call views_corner,$*)) && \
	  $(call check_model_sta,$$libs,$(VIEWS_NETLIST),$(FLOW_TOP),$(VIEWS_DIR)/spef/bime_$(call views_corner,$*).spef,$(call views_mode,$*),$(FLOW_SDC),$@)

$(CHECK_MODEL_TOP): $(VIEWS_NETLIST) scripts/check_model.py
	mkdir -p $(@D)
	python3 scripts/check_model.py top $< $@

$(CHECK_MODEL_DIR)/ports_%.sdc: $(VIEWS_DIR)/sdc/bime_%.sdc scripts/check_model.py
	mkdir -p $(@D)
	python3 scripts/check_model.py sdc $< $@

$(CHECK_MODEL_DIR)/model_%.tsv: $(CHECK_MODEL_LIB_DIR)/bime_%.lib $(CHECK_MODEL_TOP) $(CHECK_MODEL_DIR)/ports_%.sdc \
  scripts/check_model.tcl $(VIEWS_VARIABLES)
	. $(VIEWS_VARIABLES) && $(call views_libs,$(call views_corner,$*)) && \
	  $(call check_model_sta,$$libs $<,$(CHECK_MODEL_TOP),bime_model_top,,$(call views_mode,$*),$(CHECK_MODEL_DIR)/ports_$*.sdc,$@)

.PHONY: check-model check-model-fails
check-model: $(foreach case,$(CHECK_MODEL_CASES),$(CHECK_MODEL_DIR)/flat_$(case).tsv $(CHECK_MODEL_DIR)/model_$(case).tsv)
	failed=0; for case in $(CHECK_MODEL_CASES); do \
	  python3 scripts/check_model.py compare $(CHECK_MODEL_DIR)/flat_$$case.tsv $(CHECK_MODEL_DIR)/model_$$case.tsv \
	    $(VIEWS_DIR)/sdc/bime_$$case.sdc --label $$(echo $$case | tr _ /) --limit $(CHECK_MODEL_LIMIT_PS) || failed=1; \
	done; test $$failed -eq 0

check-model-fails: $(CHECK_MODEL_DIR)/flat_$(CHECK_MODEL_BAD_CASE).tsv $(CHECK_MODEL_TOP) \
  $(CHECK_MODEL_DIR)/ports_$(CHECK_MODEL_BAD_CASE).sdc $(CHECK_MODEL_LIB_DIR)/bime_$(CHECK_MODEL_BAD_CASE).lib
	mkdir -p $(VIEWS_DIR)/bad
	python3 scripts/check_model.py drop-arc $(CHECK_MODEL_LIB_DIR)/bime_$(CHECK_MODEL_BAD_CASE).lib \
	  $(VIEWS_DIR)/bad/bime_$(CHECK_MODEL_BAD_CASE).lib $(CHECK_MODEL_BAD)
	. $(VIEWS_VARIABLES) && $(call views_libs,$(call views_corner,$(CHECK_MODEL_BAD_CASE))) && \
	  $(call check_model_sta,$$libs $(VIEWS_DIR)/bad/bime_$(CHECK_MODEL_BAD_CASE).lib,$(CHECK_MODEL_TOP),bime_model_top,,$(call views_mode,$(CHECK_MODEL_BAD_CASE)),$(CHECK_MODEL_DIR)/ports_$(CHECK_MODEL_BAD_CASE).sdc,$(VIEWS_DIR)/bad/model_$(CHECK_MODEL_BAD_CASE).tsv)
	python3 scripts/check_model.py compare $(CHECK_MODEL_DIR)/flat_$(CHECK_MODEL_BAD_CASE).tsv \
	  $(VIEWS_DIR)/bad/model_$(CHECK_MODEL_BAD_CASE).tsv $(VIEWS_DIR)/sdc/bime_$(CHECK_MODEL_BAD_CASE).sdc \
	  --label bad/$(CHECK_MODEL_BAD_CASE) --limit $(CHECK_MODEL_LIMIT_PS) > $(VIEWS_DIR)/bad/model.log; \
	  code=$$?; cat $(VIEWS_DIR)/bad/model.log; \
	  if [ $$code -eq 1 ] && grep -q 'missing arc' $(VIEWS_DIR)/bad/model.log; then \
	    echo "model_arc_dropped: the model check fails, as it must"; \
	  else echo "model_arc_dropped: the model check did not report the missing arc, exit $$code"; exit 1; fi

# Sign-off's comparison of the committed views with this build
.PHONY: views-rebuilt
views-rebuilt: $(VIEWS_LEF) $(VIEWS_LIBS)
	signoff run signoff/bime.toml --only rebuilt --out $(VIEWS_DIR)/signoff_rebuilt
