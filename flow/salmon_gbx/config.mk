PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)

export PLATFORM    = asap7
export DESIGN_NAME = salmon_gbx
export DESIGN_NICKNAME = salmon_gbx

# sources
# The partition comes in as a Liberty cell, so its own RTL is left out.
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/rtl/, \
  salmon_gbx.sv \
  axil_regs.sv \
  event_counters.sv \
  flit_writer.sv \
  rob_bank.sv \
  sram_64x256.sv \
  tracker.sv \
  window_bank.sv \
  retx_sender.sv \
  release_stage.sv \
  release_select.sv \
  release_merge.sv \
  release_select_copy.sv \
  clock_mux.sv \
  clock_gate.sv \
  reset_sync.sv \
  sync_cell.sv)
export SDC_FILE = $(PROJECT_ROOT)/constraints/salmon_gbx_func.sdc

# partition views
# The partition flow's views are used once they exist, the stand-in abstract
# of the planned size until then.
RECEIVER_VIEWS ?= $(if $(wildcard $(PROJECT_ROOT)/build/module_receiver/views/module_receiver.lef), \
                    $(PROJECT_ROOT)/build/module_receiver/views, $(PROJECT_ROOT)/build/salmon_gbx/abstract)
export RECEIVER_LEF       = $(strip $(RECEIVER_VIEWS))/module_receiver.lef
export RECEIVER_SLOW_LIB  = $(firstword $(wildcard $(strip $(RECEIVER_VIEWS))/module_receiver*slow*.lib))
export RECEIVER_FAST_LIB  = $(firstword $(wildcard $(strip $(RECEIVER_VIEWS))/module_receiver*fast*.lib))

# macros
export SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export ADDITIONAL_LEFS = $(SRAM_LEF) $(RECEIVER_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB) $(RECEIVER_SLOW_LIB)

# synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_HIERARCHICAL = 0
# the release chain stays one stage a bank (see release_stage.sv)
export SYNTH_KEEP_MODULES = release_select release_merge release_select_copy
export ABC_CLOCK_PERIOD_IN_PS = 888.89
