# RTL simulation of the top-level testbench with Verilator

SIM_DIR ?= build/sim
SIM_JOBS ?= 3
SIM_PERIOD_NS ?= 0.88889
SIM_TESTS ?= workload latency skew errors rxstop race enable resets axil header counters link_rules

SIM_RTL = $(sort $(wildcard rtl/*.sv)) rtl/sim/fakeram7_64x256.sv
SIM_CELLS = tb/cells/ICGx1_ASAP7_75t_R.sv
SIM_TB = tb/salmon_ref_pkg.sv tb/salmon_tb_pkg.sv tb/salmon_phy_model.sv \
         tb/salmon_axil_master.sv tb/salmon_checker.sv tb/salmon_gbx_tb.sv
SIM_BIN = $(SIM_DIR)/obj/Vsalmon_gbx_tb

# plusargs of each run, +period_ns is appended last
# resets starts from random register and SRAM contents, which Verilator otherwise sets to zero
SIM_SEED ?= 1
sim_args = +test=$(1) $$(case $(1) in (resets) echo +verilator+rand+reset+2 +verilator+seed+$(SIM_SEED);; esac)

.PHONY: sim sim-build sim-run

sim-build: $(SIM_BIN)

$(SIM_BIN): $(SIM_TB) $(SIM_RTL) $(SIM_CELLS)
	mkdir -p $(SIM_DIR)
	verilator --binary --timing -Wno-fatal -j $(SIM_JOBS) --top-module salmon_gbx_tb \
	  --Mdir $(SIM_DIR)/obj -o Vsalmon_gbx_tb $(SIM_TB) $(SIM_CELLS) $(SIM_RTL) \
	  > $(SIM_DIR)/build.log 2>&1 || { tail -40 $(SIM_DIR)/build.log; exit 1; }

# a run passes only when its last line, ahead of the simulator's report, is BENCH PASS
sim: $(SIM_BIN)
	@failed=""; \
	for test in $(SIM_TESTS); do \
	  start=$$(date +%s.%N); \
	  status=0; \
	  $(SIM_BIN) $(call sim_args,$$test) +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/$$test.log 2>&1 || status=$$?; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v -e '^- ' -e '^FIGURE ' $(SIM_DIR)/$$test.log | tail -n 1); \
	  seconds=$$(echo "$$end - $$start" | bc); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
	    printf '%-10s pass %6.2f s\n' $$test $$seconds; \
	  else \
	    cause=$$(grep -m 1 -e '^ERROR' -e '^BENCH FAIL' $(SIM_DIR)/$$test.log || echo "$$last"); \
	    printf '%-10s FAIL %6.2f s (%s)\n' $$test $$seconds "$$cause"; \
	    failed="$$failed $$test"; \
	  fi; \
	  grep -h '^FIGURE' $(SIM_DIR)/$$test.log || true; \
	done; \
	if [ -n "$$failed" ]; then echo "failed runs:$$failed"; exit 1; fi

sim-run: $(SIM_BIN)
	@test -n "$(TEST)" || { echo "usage: make sim-run TEST=name"; exit 1; }
	$(SIM_BIN) $(call sim_args,$(TEST)) +period_ns=$(SIM_PERIOD_NS) 2>&1 | tee $(SIM_DIR)/$(TEST).log
	@test "$$(grep -v -e '^- ' -e '^FIGURE ' $(SIM_DIR)/$(TEST).log | tail -n 1)" = "BENCH PASS"
