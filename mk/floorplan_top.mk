# Floorplan check of the final top, and its bad cases

FLOORPLAN_TOP_DIR := $(BUILD)/floorplan_check
FLOORPLAN_TOP_DATABASE := $(BUILD)/salmon_gbx/6_final.odb
FLOORPLAN_TOP_TARGETS := flow/salmon_gbx/targets.tcl
FLOORPLAN_TOP_CASE_DIR := tests/cases/check_floorplan
FLOORPLAN_TOP_PINS := doc/pins/salmon_gbx.pins.txt
FLOORPLAN_TIMEOUT := 900
FLOORPLAN_TOP_CHECK = CHECK_DATABASE=$(FLOORPLAN_TOP_DATABASE) CHECK_TARGETS=$(FLOORPLAN_TOP_TARGETS) \
  CHECK_PIN_ORDER=$(FLOORPLAN_TOP_PINS) timeout $(FLOORPLAN_TIMEOUT) openroad -exit -no_splash -threads 2 scripts/check_floorplan.tcl

.PHONY: check-floorplan-top check-floorplan-top-selftest

# The final database is read as it stands, since the supply pins are made
# in the final stage. Nothing here builds it.
check-floorplan-top:
	@test -f $(FLOORPLAN_TOP_DATABASE) || { echo "check-floorplan-top: FAIL: no database $(FLOORPLAN_TOP_DATABASE)"; exit 1; }
	$(FLOORPLAN_TOP_CHECK)

# Each case is FILE:CHECK:PATTERN. The case edits the top's database in
# memory, and the check must then fail, not time out, with a line
# 'FAIL  CHECK:' that matches PATTERN. Every top_*.tcl among the cases must
# be listed here.
FLOORPLAN_TOP_CASES := \
  top_chain_across_clocks.tcl:scan_chains:chain.46.crosses.clocks \
  top_partition_turned.tcl:macro_orientation:u_receiver_2.MX \
  top_partition_chain_swap.tcl:partition_chains:scan_in.13..reaches.u_receiver_1/scan_in.4 \
  top_supply_above_grid.tcl:supply_layers:1.supply.shapes.above.M9 \
  top_pin_swap.tcl:committed_pins:2.of.*pins.differ.*cfg_rst_n.*core_rst_n

check-floorplan-top-selftest:
	@test -f $(FLOORPLAN_TOP_DATABASE) || { echo "check-floorplan-top-selftest: FAIL: no database $(FLOORPLAN_TOP_DATABASE)"; exit 1; }
	rm -rf $(FLOORPLAN_TOP_DIR)/selftest
	mkdir -p $(FLOORPLAN_TOP_DIR)/selftest
	@failed=0; \
	for file in $(FLOORPLAN_TOP_CASE_DIR)/top_*.tcl; do \
	  case " $(FLOORPLAN_TOP_CASES) " in \
	    *" $$(basename $$file):"*) ;; \
	    *) echo "FAIL  $$file: not listed in FLOORPLAN_TOP_CASES"; failed=1;; \
	  esac; \
	done; \
	for entry in $(FLOORPLAN_TOP_CASES); do \
	  IFS=: read -r file item pattern <<< "$$entry"; \
	  log=$(FLOORPLAN_TOP_DIR)/selftest/$${file%.tcl}.log; \
	  status=0; \
	  CHECK_EDIT=$(FLOORPLAN_TOP_CASE_DIR)/$$file $(FLOORPLAN_TOP_CHECK) > $$log 2>&1 || status=$$?; \
	  seen=$$(grep -E -m1 "^FAIL  $$item: .*$$pattern" $$log || true); \
	  if [ $$status -ne 0 ] && [ $$status -ne 124 ] && [ -n "$$seen" ]; then \
	    echo "pass  $$file: failed as it must, $$seen"; \
	  else \
	    echo "FAIL  $$file: exit $$status, no line 'FAIL  $$item:' matching $$pattern, log $$log"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed
