# Views of both levels for chip integration, from their final databases

HANDOFF := $(BUILD)/handoff
HANDOFF_LEVELS := $(PARTITION) $(TOP)
HANDOFF_THREADS := 4
HANDOFF_TCL := flow/common/handoff.tcl flow/common/setup.tcl flow/common/corners.tcl $(TOP_FLOW)/setup.tcl
HANDOFF_CORNER_slow := SS
HANDOFF_CORNER_typical := TT
HANDOFF_CORNER_fast := FF

# The runs that built the final databases, named in the pin orders and the
# Gray-bus report (PARTITION_RUN=module_receiver_route_2 TOP_RUN=top_route_4)
PARTITION_RUN ?=
TOP_RUN ?=
handoff_run = $(if $(filter $(PARTITION),$(1)),$(PARTITION_RUN),$(TOP_RUN))
handoff_run_variable = $(if $(filter $(PARTITION),$(1)),PARTITION_RUN,TOP_RUN)

.PHONY: views views-pins gray-bus-report

# One openroad session: level, script, log name, settings. The top reads
# the partition's handoff views, never those in build/module_receiver/views.
define handoff_session
	mkdir -p $(HANDOFF)/$(1)/logs
	FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(BUILD)/$(1) DESIGN_NAME=$(1) PROJECT=$(PROJECT) \
	  FLOW_THREADS=$(HANDOFF_THREADS) HANDOFF_DIR=$(HANDOFF)/$(1) RECEIVER_VIEWS=$(HANDOFF)/$(PARTITION) $(4) \
	  openroad -exit -no_splash -threads $(HANDOFF_THREADS) flow/common/handoff_$(2).tcl \
	  > $(HANDOFF)/$(1)/logs/$(3).log 2>&1 \
	  || (tail -20 $(HANDOFF)/$(1)/logs/$(3).log; exit 1)
endef

define handoff_level
HANDOFF_FILES_$(1) := $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v _slow.lib _typical.lib _fast.lib \
  _SS.spef _TT.spef _FF.spef _func.sdc _shift.sdc .pins.txt)
HANDOFF_SPEF_$(1) := $(addprefix $(HANDOFF)/$(1)/$(1)_,SS.spef TT.spef FF.spef)

# the top's GDS already holds the partitions, and the SRAMs as empty cells
$(HANDOFF)/$(1)/$(1).gds: $(BUILD)/$(1)/6_final.gds
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).v: $(BUILD)/$(1)/6_final.odb
	mkdir -p $$(@D)
	cp $(BUILD)/$(1)/6_final.v $$@

$(HANDOFF)/$(1)/$(1).lef: $(BUILD)/$(1)/6_final.odb flow/common/handoff_lef.tcl $(HANDOFF_TCL)
	$$(call handoff_session,$(1),lef,lef)

$$(HANDOFF_SPEF_$(1)) &: $(BUILD)/$(1)/6_final.odb flow/common/handoff_spef.tcl $(HANDOFF_TCL)
	$$(call handoff_session,$(1),spef,spef)

$(HANDOFF)/$(1)/$(1)_%.lib: $(BUILD)/$(1)/6_final.odb $$(HANDOFF_SPEF_$(1)) constraints/$(1)_func.sdc \
  $(wildcard constraints/$(1)_func_final.sdc) \
  flow/common/handoff_liberty.tcl $(HANDOFF_TCL) $(if $(filter $(TOP),$(1)),$(HANDOFF)/$(PARTITION)/$(PARTITION)_%.lib)
	$$(call handoff_session,$(1),liberty,liberty_$$*,VIEW_CORNER=$$(HANDOFF_CORNER_$$*))

$(HANDOFF)/$(1)/$(1)_%.sdc: $(BUILD)/$(1)/6_final.odb $$(HANDOFF_SPEF_$(1)) constraints/$(1)_%.sdc \
  $(wildcard constraints/$(1)_*_final.sdc) \
  flow/common/handoff_sdc.tcl $(HANDOFF_TCL) \
  $(if $(filter $(TOP),$(1)),$(HANDOFF)/$(PARTITION)/$(PARTITION)_slow.lib $(HANDOFF)/$(PARTITION)/$(PARTITION)_fast.lib)
	$$(call handoff_session,$(1),sdc,sdc_$$*,VIEW_MODE=$$*)

$(HANDOFF)/$(1)/$(1).pins.txt: $(BUILD)/$(1)/6_final.odb scripts/pin_order.tcl scripts/pin_order_rows.tcl
	@test -n "$(call handoff_run,$(1))" || { echo "views: name the run of $(1) with $(call handoff_run_variable,$(1))=RUN"; exit 1; }
	mkdir -p $(HANDOFF)/$(1)/logs
	PIN_ORDER_DATABASE=$(BUILD)/$(1)/6_final.odb PIN_ORDER_FILE=$$@ PIN_ORDER_RUN=$(call handoff_run,$(1)) \
	  openroad -exit -no_splash -threads 1 scripts/pin_order.tcl > $(HANDOFF)/$(1)/logs/pins.log 2>&1 \
	  || (tail -20 $(HANDOFF)/$(1)/logs/pins.log; exit 1)
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

views: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_FILES_$(level))) views-pins
	ls -l $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_FILES_$(level)))

# The committed copies in doc/pins are what the top's floorplan check
# compares with its final database.
views-pins: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)/$(level).pins.txt)
	mkdir -p doc/pins
	$(foreach level,$(HANDOFF_LEVELS),cp $(HANDOFF)/$(level)/$(level).pins.txt doc/pins/$(level).pins.txt;)
	head -n 1 $(foreach level,$(HANDOFF_LEVELS),doc/pins/$(level).pins.txt)

# Gray pointer crossings of every partition copy at the top, flat, at SS and
# FF. Each corner report must end on its summary line, and a failed check
# fails the target once both are written.
GRAY_BUS_REPORT := $(HANDOFF)/$(TOP)/$(TOP).gray_bus.txt
GRAY_BUS_DIR := $(HANDOFF)/$(TOP)/gray_bus

gray-bus-report: $(TOP_BUILD)/6_final.odb $(PARTITION_BUILD)/6_final.odb
	@test -n "$(TOP_RUN)" -a -n "$(PARTITION_RUN)" || { echo "gray-bus-report: name the runs with TOP_RUN=RUN PARTITION_RUN=RUN"; exit 1; }
	rm -rf $(GRAY_BUS_DIR) $(GRAY_BUS_REPORT)
	mkdir -p $(GRAY_BUS_DIR)
	status=0; \
	for corner in SS FF; do \
	  BUILD=$(BUILD) FLOW_HOME=$(FLOW_HOME) OWN_SCRATCH=$(HANDOFF)/own_checks OWN_THREADS=$(HANDOFF_THREADS) \
	    scripts/run_own_check.sh gray_bus $(TOP) func $$corner $(GRAY_BUS_DIR)/$$corner.txt || status=1; \
	  grep -q '^gray_bus_report: ' $(GRAY_BUS_DIR)/$$corner.txt || { echo "gray-bus-report: no report at $$corner"; exit 1; }; \
	done; \
	{ echo "Gray pointer crossings of $(TOP) in $(TOP_RUN), on the partition of $(PARTITION_RUN), at commit $$(git describe --always --dirty)"; \
	  echo "written by scripts/gray_bus_report.tcl (make gray-bus-report) from $(TOP_BUILD)/6_final.v and $(PARTITION_BUILD)/6_final.v with their 6_final.spef"; \
	  for corner in SS FF; do echo; cat $(GRAY_BUS_DIR)/$$corner.txt; done; } > $(GRAY_BUS_REPORT); \
	echo "gray-bus-report: $(GRAY_BUS_REPORT)"; \
	exit $$status
