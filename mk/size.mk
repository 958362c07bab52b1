# cell counts by unit and by kind
# The flat netlist keeps no unit names on its logic, so the split by unit
# comes from a second synthesis of the top that keeps every module. The
# counts read the databases in build/ as they stand and rebuild no stage.
SIZE_BUILD := $(BUILD)/size
SIZE_UNITS := $(abspath $(SIZE_BUILD))/units
SIZE_CONFIG ?= $(TOP_CONFIG)
SIZE_RUN = FLOW_HOME=$(FLOW_HOME) PROJECT=$(PROJECT) RECEIVER_VIEWS=$(TOP_RECEIVER_VIEWS) \
  openroad -exit -no_splash -threads 1 scripts/size_breakdown.tcl

.PHONY: size-breakdown
size-breakdown:
	mkdir -p $(SIZE_BUILD)
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(SIZE_CONFIG)) \
	  WORK_HOME=$(SIZE_UNITS) clean_synth > $(SIZE_BUILD)/units_synth.log 2>&1
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(SIZE_CONFIG)) \
	  WORK_HOME=$(SIZE_UNITS) NUM_CORES=4 RECEIVER_VIEWS=$(abspath $(TOP_SYNTH_VIEWS)) \
	  DONT_USE_CELLS="$(TOP_DONT_USE)" SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 \
	  $(SIZE_UNITS)/results/asap7/$(TOP)/base/1_2_yosys.v >> $(SIZE_BUILD)/units_synth.log 2>&1 \
	  || (tail -20 $(SIZE_BUILD)/units_synth.log; exit 1)
	FLOW_BUILD=$(TOP_BUILD) DESIGN_NAME=$(TOP) \
	  SIZE_NETLIST=$(SIZE_UNITS)/results/asap7/$(TOP)/base/1_2_yosys.v \
	  $(SIZE_RUN) > $(SIZE_BUILD)/$(TOP)_units.log 2>&1 || (tail -20 $(SIZE_BUILD)/$(TOP)_units.log; exit 1)
	FLOW_BUILD=$(TOP_BUILD) DESIGN_NAME=$(TOP) \
	  $(SIZE_RUN) > $(SIZE_BUILD)/$(TOP).log 2>&1 || (tail -20 $(SIZE_BUILD)/$(TOP).log; exit 1)
	FLOW_BUILD=$(PARTITION_BUILD) DESIGN_NAME=$(PARTITION) \
	  $(SIZE_RUN) > $(SIZE_BUILD)/$(PARTITION).log 2>&1 || (tail -20 $(SIZE_BUILD)/$(PARTITION).log; exit 1)
	sed -s -n '/synthesized,/,$$p' $(SIZE_BUILD)/$(TOP)_units.log $(SIZE_BUILD)/$(TOP).log $(SIZE_BUILD)/$(PARTITION).log
