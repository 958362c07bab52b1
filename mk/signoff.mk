# Release sign-off and the project's own checks

OWN_DIR := $(BUILD)/signoff/own
OWN_JOBS := 2
OWN_RUN := BUILD=$(BUILD) FLOW_HOME=$(FLOW_HOME) OWN_SCRATCH=$(BUILD)/own_checks scripts/run_own_check.sh

# A run is CHECK.LEVEL.MODE.CORNER. Flat timing of the partition alone is
# the sign-off's own timing, so it runs only at the top.
OWN_RUNS := \
  $(foreach mode,func shift,$(foreach corner,SS FF,flat_timing.salmon_gbx.$(mode).$(corner))) \
  $(foreach level,module_receiver salmon_gbx,$(foreach corner,SS FF,gray_bus.$(level).func.$(corner))) \
  $(foreach level,module_receiver salmon_gbx,$(foreach corner,SS FF,clock_targets.$(level).func.$(corner))) \
  $(foreach level,module_receiver salmon_gbx,$(foreach stage,start final,targets.$(level).$(stage).-))

.PHONY: own-checks own-checks-selftest release-verdict-selftest

# Each run leaves its report, its log and one status line, and never stops
# the others.
$(OWN_DIR)/%.status: FORCE
	@mkdir -p $(OWN_DIR)
	@$(OWN_RUN) $(subst ., ,$*) $(OWN_DIR)/$*.txt > $@ || true
	@cat $@

own-checks:
	rm -rf $(OWN_DIR)
	mkdir -p $(OWN_DIR)
	$(MAKE) --no-print-directory -j$(OWN_JOBS) $(addprefix $(OWN_DIR)/,$(addsuffix .status,$(OWN_RUNS)))
	for run in $(OWN_RUNS); do \
	  grep -E '^(pass|FAIL)  ' $(OWN_DIR)/$$run.status 2> /dev/null || printf 'FAIL  %-46s no status line\n' $$run; \
	done > $(OWN_DIR)/summary.txt
	if [ $$(grep -l '^Gray pointer crossings' $(OWN_DIR)/gray_bus.salmon_gbx.func.SS.txt $(OWN_DIR)/gray_bus.salmon_gbx.func.FF.txt 2> /dev/null | wc -l) -eq 2 ]; then \
	  cat $(OWN_DIR)/gray_bus.salmon_gbx.func.SS.txt $(OWN_DIR)/gray_bus.salmon_gbx.func.FF.txt > $(BUILD)/signoff/gray_bus.txt; \
	else \
	  echo "FAIL  gray_bus                                         no report of the top for $(BUILD)/signoff/gray_bus.txt" >> $(OWN_DIR)/summary.txt; \
	fi
	@echo "own checks: $$(grep -c '^pass' $(OWN_DIR)/summary.txt) passed, $$(grep -c '^FAIL' $(OWN_DIR)/summary.txt) failed, in $(OWN_DIR)/summary.txt"
	@! grep -q '^FAIL' $(OWN_DIR)/summary.txt

# Each case is CHECK:INPUT:ITEM on the partition alone. The check must fail,
# not time out, and name ITEM in a FAIL line.
OWN_SELFTEST_DIR := $(BUILD)/own_checks/selftest
OWN_CASES := \
  flat_timing:tests/cases/flat_timing/core_uncertainty.sdc:setup_core_clk \
  gray_bus:tests/cases/gray_bus/late_pointer_bit.sdc:spread_module_receiver_write_gray \
  gray_bus:tests/cases/gray_bus/pointer_cut.sdc:bus_module_receiver_read_gray \
  clock_targets:tests/cases/targets/rxclk_source_latency.sdc:rxclk_insertion \
  targets:tests/cases/targets/slvt_swap.tcl:slvt_share

own-checks-selftest:
	rm -rf $(OWN_SELFTEST_DIR)
	mkdir -p $(OWN_SELFTEST_DIR)
	@failed=0; \
	for entry in $(OWN_CASES); do \
	  IFS=: read -r check input item <<< "$$entry"; \
	  stage=func; [ $$check = targets ] && stage=final; \
	  report=$(OWN_SELFTEST_DIR)/$$check.$$(basename $${input%.*}).txt; \
	  status=0; \
	  line=$$($(OWN_RUN) $$check module_receiver $$stage SS $$report $$input) || status=$$?; \
	  seen=$$(grep -m1 "^FAIL  $$item:" $${report%.txt}.log || true); \
	  if [ $$status -ne 0 ] && [ -n "$$seen" ] && ! echo "$$line" | grep -q 'timed out'; then \
	    echo "pass  $$input: failed as it must, $$seen"; \
	  else \
	    echo "FAIL  $$input: exit $$status, no line 'FAIL  $$item:' ($$line)"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

# The release run's reading of a sign-off log (scripts/release_verdict.sh)
# on the cases of tests/cases/release_verdict: only pass.log with exit 0
# may read pass. Before this script, the run compared the whole verdict
# line with "SIGNOFF PASS" and recorded the partition's pass as a FAIL.
RELEASE_VERDICT_CASES := pass:0:pass pass:1:FAIL open:0:FAIL fail:0:FAIL no_verdict:0:FAIL partial_last:0:FAIL missing:0:FAIL

release-verdict-selftest:
	@failed=0; \
	for entry in $(RELEASE_VERDICT_CASES); do \
	  IFS=: read -r name status want <<< "$$entry"; \
	  line=$$(scripts/release_verdict.sh tests/cases/release_verdict/$$name.log $$status) || true; \
	  got=$${line%%  *}; \
	  if [ "$$got" = "$$want" ]; then echo "pass  $$name.log, exit $$status: reads $$got as it must"; \
	  else echo "FAIL  $$name.log, exit $$status: reads '$$line', not $$want"; failed=1; fi; \
	done; \
	exit $$failed

# Release: every level is built from the checkout to GDS, judged by the
# sign-off command and then by the own checks. A failing step does not stop
# the later ones. The target fails unless every level gives SIGNOFF PASS and
# every own check passes.
# Each level's sign-off records its figures in runs/signoff.csv (--record),
# so that the release run's figures are the ones committed.
SIGNOFF_LEVELS := module_receiver salmon_gbx
SIGNOFF_SIMULATIONS := scan-shift-partition scan-shift-top scan-func-check fourstate own-checks-selftest gatesim-selftest \
  check-floorplan-top check-floorplan-top-selftest

signoff:
	mkdir -p $(BUILD)/signoff
	@rm -f $(BUILD)/signoff/release.txt; \
	record() { printf '%-4s  %s\n' "$$1" "$$2" >> $(BUILD)/signoff/release.txt; }; \
	status=0; $(MAKE) --no-print-directory partition-gds partition-views-final || status=$$?; \
	if [ $$status -eq 0 ]; then record pass "module_receiver built to GDS and views"; else record FAIL "module_receiver build (exit $$status)"; fi; \
	status=0; $(MAKE) --no-print-directory top-gds || status=$$?; \
	if [ $$status -eq 0 ]; then record pass "salmon_gbx built to GDS"; else record FAIL "salmon_gbx build (exit $$status)"; fi; \
	for level in $(SIGNOFF_LEVELS); do \
	  status=0; \
	  signoff run signoff/$$level.toml --record --out $(BUILD)/signoff/$$level > $(BUILD)/signoff/$$level.log 2>&1 || status=$$?; \
	  tail -n 40 $(BUILD)/signoff/$$level.log; \
	  line=$$(scripts/release_verdict.sh $(BUILD)/signoff/$$level.log $$status) || true; \
	  record "$${line%%  *}" "signoff $$level: $${line#*  }"; \
	done; \
	status=0; $(MAKE) --no-print-directory own-checks || status=$$?; \
	if [ $$status -eq 0 ]; then record pass "own checks"; else record FAIL "own checks (exit $$status), $(OWN_DIR)/summary.txt"; fi; \
	for target in $(SIGNOFF_SIMULATIONS); do \
	  status=0; $(MAKE) --no-print-directory $$target || status=$$?; \
	  if [ $$status -eq 0 ]; then record pass "$$target"; else record FAIL "$$target (exit $$status)"; fi; \
	done; \
	echo; cat $(BUILD)/signoff/release.txt; \
	! grep -q '^FAIL' $(BUILD)/signoff/release.txt
