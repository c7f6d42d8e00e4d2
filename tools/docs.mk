# Runs behind the documents: the controller waveforms (poppy) and the cell counts by unit (gatesyn)

DOCS_DIR ?= build/docs
DOCS_THREADS ?= 2

# Controller run with a waveform dump
# The run of occ-sim, seed and all, with every signal of the testbench written to the VCD $(1).
docs_occ_vcd_run = $(SIM) $(SIM_FLAGS) -vcd $(1) $(OCC_SOURCES) $(SIM_TOP) bime_occ_tb $(SIM_SEED) $(OCC_SEED) \
  +seed=$(OCC_SEED) +skew=0

# Trial synthesis with the units kept
# The libraries, cell bars, constraints and register policy of flow-synth, with each unit kept as
# a module. The flow's variables are printed into this folder, so that the flow's own folder is
# never written.
DOCS_VARIABLES = $(DOCS_DIR)/variables.sh
DOCS_SIZE_DIR = $(DOCS_DIR)/size_by_unit
DOCS_SIZE_NETLIST = $(DOCS_SIZE_DIR)/bime_units.v
DOCS_SIZE_TABLE = $(DOCS_DIR)/size_by_unit.txt
DOCS_KEEP_MODULES = bime_ingest bime_filter bime_filter_bank bime_tracker bime_link bime_copy bime_seq \
  bime_regs bime_occ bime_async_fifo bime_skid_buffer

.PHONY: size-by-unit
size-by-unit:
	mkdir -p $(DOCS_SIZE_DIR)/reports
	$(FLOW_ORFS_MAKE) $(addprefix print-,$(FLOW_VARIABLE_NAMES)) \
	  | sed -n 's/^\([A-Z_]*\): \(.*\)$$/\1="\2"/p' > $(DOCS_VARIABLES)
	. $(DOCS_VARIABLES) && \
	SYNTH_THREADS=$(DOCS_THREADS) \
	SYNTH_TOP=$(FLOW_TOP) \
	SYNTH_RTL="$(FLOW_RTL)" \
	SYNTH_KEEP_MODULES="$(DOCS_KEEP_MODULES)" \
	SYNTH_CELL_LIBS="$$WC_NLDM_LIB_FILES" \
	SYNTH_MACRO_LIBS="$$ADDITIONAL_LIBS" \
	SYNTH_TECH_LEF="$$TECH_LEF" \
	SYNTH_CELL_LEFS="$$SC_LEF $$ADDITIONAL_LEFS" \
	SYNTH_DONT_USE="$$DONT_USE_CELLS" \
	SYNTH_SDC=$(FLOW_SDC) \
	SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_REPORTS=$(DOCS_SIZE_DIR)/reports \
	SYNTH_NETLIST=$(DOCS_SIZE_NETLIST).new \
	$(FLOW_GATESYN) tools/size_by_unit.tcl > $(DOCS_SIZE_DIR)/synth.log 2>&1 \
	  || (tail -20 $(DOCS_SIZE_DIR)/synth.log; exit 1)
	mv $(DOCS_SIZE_NETLIST).new $(DOCS_SIZE_NETLIST)
	python3 scripts/unit_sizes.py --top $(FLOW_TOP) $(DOCS_SIZE_NETLIST) > $(DOCS_SIZE_TABLE).new
	mv $(DOCS_SIZE_TABLE).new $(DOCS_SIZE_TABLE)
	cat $(DOCS_SIZE_TABLE)
