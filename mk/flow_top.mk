TOP := salmon_gbx
TOP_BUILD := $(BUILD)/$(TOP)
TOP_FLOW := flow/$(TOP)
TOP_CONFIG := $(TOP_FLOW)/config.mk
TOP_THREADS ?= 8
TOP_ORFS := $(abspath $(TOP_BUILD))/orfs
TOP_ORFS_RESULTS := $(TOP_ORFS)/results/asap7/$(TOP)/base
TOP_RTL = $(shell sed -n 's|^  \([a-z_0-9]*\.sv\).*|rtl/\1|p' $(TOP_CONFIG))
TOP_SDC := constraints/$(TOP)_func.sdc
TOP_SHIFT_SDC := constraints/$(TOP)_shift.sdc

# DFFHQx4 has no scan twin, and the platform sets DONT_USE_CELLS itself
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Synthesis needs only the partition's ports, so it takes the routed views,
# else those of the placed partition, else the stand-in abstract. Layout
# takes the routed views.
TOP_SYNTH_VIEWS = $(or $(patsubst %/$(PARTITION).lef,%,$(firstword $(wildcard \
  $(PARTITION_BUILD)/views/$(PARTITION).lef $(PARTITION_PLACE_VIEWS)/$(PARTITION).lef))),$(TOP_BUILD)/abstract)
TOP_RECEIVER_VIEWS := $(PARTITION_BUILD)/views
TOP_RECEIVER_FILES := $(addprefix $(TOP_RECEIVER_VIEWS)/$(PARTITION),.lef _slow.lib _typical.lib _fast.lib)

# The layout stages wait for the partition's routed views and GDS. Set
# TOP_PARTITION_TARGETS empty to take them as they stand in build/.
TOP_PARTITION_TARGETS ?= $(PARTITION_FINAL_VIEWS) $(PARTITION_BUILD)/6_final.gds

.PHONY: top-abstract top-synth top-floorplan top-place top-place-groute top-cts
.PHONY: top-grt-balance top-groute top-route top-final top-eco top-shift-clock top-gds top-pins

define top_digest
	mkdir -p $(TOP_BUILD)/digests
	sha256sum $(1) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define top_run
	mkdir -p $(TOP_BUILD)/logs
	FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(TOP_BUILD) DESIGN_NAME=$(TOP) PROJECT=$(PROJECT) \
	  RECEIVER_VIEWS=$(TOP_RECEIVER_VIEWS) $(2) \
	  openroad -exit -no_splash -threads $(TOP_THREADS) $(3) $(TOP_FLOW)/$(1).tcl \
	  > $(TOP_BUILD)/logs/$(notdir $(basename $@)).log 2>&1 \
	  || (tail -40 $(TOP_BUILD)/logs/$(notdir $(basename $@)).log; exit 1)
	grep -h '^timing \|^design \|^clock \|^scan: chain\|^overflow ' $(TOP_BUILD)/logs/$(notdir $(basename $@)).log || true
endef

TOP_SETUP_TCL := flow/common/setup.tcl $(TOP_FLOW)/setup.tcl
TOP_REPORT_TCL := flow/common/report.tcl flow/common/checks.tcl flow/common/corners.tcl

top-abstract: $(TOP_BUILD)/abstract/$(PARTITION).lef

$(TOP_BUILD)/abstract/$(PARTITION).lef: $(TOP_FLOW)/provisional_abstract.tcl
	tclsh $< $(TOP_BUILD)/abstract

# synthesis
# The digest takes the settings that this file passes to synthesis as text,
# so that other edits here do not synthesize again.
$(TOP_BUILD)/digests/1_synth: FORCE | $(TOP_BUILD)/abstract/$(PARTITION).lef
	mkdir -p $(TOP_BUILD)/digests
	(sha256sum $(TOP_RTL) $(TOP_CONFIG) $(TOP_SYNTH_VIEWS)/$(PARTITION)_slow.lib; \
	  echo 'DONT_USE_CELLS $(TOP_DONT_USE)') > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/digests/1_synth
	mkdir -p $(TOP_BUILD)/logs
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) \
	  WORK_HOME=$(TOP_ORFS) clean_synth > $(TOP_BUILD)/logs/1_synth.log 2>&1
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) \
	  WORK_HOME=$(TOP_ORFS) NUM_CORES=$(TOP_THREADS) \
	  RECEIVER_VIEWS=$(abspath $(TOP_SYNTH_VIEWS)) DONT_USE_CELLS="$(TOP_DONT_USE)" \
	  $(TOP_ORFS_RESULTS)/1_2_yosys.v >> $(TOP_BUILD)/logs/1_synth.log 2>&1 \
	  || (tail -40 $(TOP_BUILD)/logs/1_synth.log; exit 1)
	cmp -s $(TOP_ORFS_RESULTS)/1_2_yosys.v $@ || cp $(TOP_ORFS_RESULTS)/1_2_yosys.v $@
	touch $@
	grep -A3 'Chip area' $(TOP_ORFS)/reports/asap7/$(TOP)/base/synth_stat.txt
	grep -m1 ' cells$$' $(TOP_ORFS)/reports/asap7/$(TOP)/base/synth_stat.txt

top-synth: $(TOP_BUILD)/1_synth.v

# floorplan and scan flops
$(TOP_BUILD)/digests/2_1_floorplan: $(TOP_BUILD)/1_synth.v $(TOP_PARTITION_TARGETS) FORCE
	$(call top_digest,$< $(TOP_RECEIVER_FILES) $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/pins.tcl \
	  $(TOP_FLOW)/pdn.tcl $(TOP_SETUP_TCL))

$(TOP_BUILD)/2_1_floorplan.odb: $(TOP_BUILD)/digests/2_1_floorplan
	$(call top_run,floorplan)

$(TOP_BUILD)/digests/2_2_scan_swap: $(TOP_BUILD)/2_1_floorplan.odb FORCE
	$(call top_digest,$< $(TOP_FLOW)/scan_swap.tcl flow/common/scan.tcl $(TOP_SETUP_TCL))

$(TOP_BUILD)/2_2_scan_swap.odb: $(TOP_BUILD)/digests/2_2_scan_swap
	$(call top_run,scan_swap)

top-floorplan: $(TOP_BUILD)/2_2_scan_swap.odb

# placement
$(TOP_BUILD)/digests/3_1_place_gp: $(TOP_BUILD)/2_2_scan_swap.odb FORCE
	$(call top_digest,$< $(TOP_FLOW)/global_place.tcl $(TOP_SETUP_TCL) $(TOP_SDC))

$(TOP_BUILD)/3_1_place_gp.odb: $(TOP_BUILD)/digests/3_1_place_gp
	$(call top_run,global_place)

$(TOP_BUILD)/digests/3_2_scan_stitch: $(TOP_BUILD)/3_1_place_gp.odb FORCE
	$(call top_digest,$< $(TOP_FLOW)/scan_stitch.tcl $(TOP_FLOW)/lines.tcl flow/common/scan.tcl $(TOP_SETUP_TCL) $(TOP_REPORT_TCL) $(TOP_SDC))

$(TOP_BUILD)/3_2_scan_stitch.odb: $(TOP_BUILD)/digests/3_2_scan_stitch
	$(call top_run,scan_stitch)

$(TOP_BUILD)/digests/3_3_place_dp: $(TOP_BUILD)/3_2_scan_stitch.odb FORCE
	$(call top_digest,$< $(TOP_FLOW)/detail_place.tcl $(TOP_SETUP_TCL) $(TOP_REPORT_TCL) $(TOP_SDC))

$(TOP_BUILD)/3_3_place_dp.odb: $(TOP_BUILD)/digests/3_3_place_dp
	$(call top_run,detail_place)

top-place: $(TOP_BUILD)/3_3_place_dp.odb

# trial global route of the placement, reports and pictures only
$(TOP_BUILD)/digests/3_4_place_groute: $(TOP_BUILD)/3_3_place_dp.odb FORCE
	$(call top_digest,$< $(TOP_FLOW)/place_groute.tcl $(TOP_SETUP_TCL) $(TOP_SDC))

$(TOP_BUILD)/reports/3_4_place_groute.rpt: $(TOP_BUILD)/digests/3_4_place_groute
	$(call top_run,place_groute,QT_QPA_PLATFORM=offscreen,-gui)

top-place-groute: $(TOP_BUILD)/reports/3_4_place_groute.rpt

# clock trees and repair after them
$(TOP_BUILD)/digests/4_1_cts: $(TOP_BUILD)/3_3_place_dp.odb FORCE
	$(call top_digest,$< $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/clock_balance.tcl $(TOP_FLOW)/lines.tcl $(TOP_SETUP_TCL) $(TOP_REPORT_TCL) $(TOP_SDC))

$(TOP_BUILD)/4_1_cts.odb: $(TOP_BUILD)/digests/4_1_cts
	$(call top_run,cts)

$(TOP_BUILD)/digests/4_2_post_cts: $(TOP_BUILD)/4_1_cts.odb FORCE
	$(call top_digest,$< $(TOP_FLOW)/post_cts.tcl $(TOP_SETUP_TCL) $(TOP_REPORT_TCL) $(TOP_SDC))

$(TOP_BUILD)/4_2_post_cts.odb: $(TOP_BUILD)/digests/4_2_post_cts
	$(call top_run,post_cts)

# core_clk leaves balanced again on global-route parasitics
$(TOP_BUILD)/digests/4_3_grt_balance: $(TOP_BUILD)/4_2_post_cts.odb FORCE
	$(call top_digest,$< $(TOP_FLOW)/grt_balance.tcl $(TOP_FLOW)/clock_balance.tcl $(TOP_FLOW)/lines.tcl $(TOP_FLOW)/groute_setup.tcl \
	  $(TOP_SETUP_TCL) $(TOP_REPORT_TCL) $(TOP_SDC))

$(TOP_BUILD)/4_3_grt_balance.odb: $(TOP_BUILD)/digests/4_3_grt_balance
	$(call top_run,grt_balance)

top-grt-balance: $(TOP_BUILD)/4_3_grt_balance.odb

# shift mode: scan clock balance and hold repair, after the last change to
# the functional trees, so that the partitions' clock pins stay aligned
$(TOP_BUILD)/digests/4_4_shift_hold: $(TOP_BUILD)/4_3_grt_balance.odb FORCE
	$(call top_digest,$< $(TOP_FLOW)/shift_hold.tcl $(TOP_SETUP_TCL) $(TOP_REPORT_TCL) $(TOP_SHIFT_SDC))

$(TOP_BUILD)/4_4_shift_hold.odb: $(TOP_BUILD)/digests/4_4_shift_hold
	$(call top_run,shift_hold)

top-cts: $(TOP_BUILD)/4_4_shift_hold.odb

# routing
$(TOP_BUILD)/digests/5_1_grt: $(TOP_BUILD)/4_4_shift_hold.odb FORCE
	$(call top_digest,$< $(TOP_FLOW)/global_route.tcl $(TOP_FLOW)/groute_setup.tcl $(TOP_SETUP_TCL) $(TOP_REPORT_TCL) $(TOP_SDC))

$(TOP_BUILD)/5_1_grt.odb: $(TOP_BUILD)/digests/5_1_grt
	mkdir -p $(TOP_BUILD)/pictures
	$(call top_run,global_route,QT_QPA_PLATFORM=offscreen,-gui)

$(TOP_BUILD)/digests/5_2_route: $(TOP_BUILD)/5_1_grt.odb FORCE
	$(call top_digest,$< $(TOP_FLOW)/detail_route.tcl $(TOP_FLOW)/groute_setup.tcl $(TOP_SETUP_TCL) $(TOP_REPORT_TCL) $(TOP_SDC))

$(TOP_BUILD)/5_2_route.odb: $(TOP_BUILD)/digests/5_2_route
	$(call top_run,detail_route)

top-groute: $(TOP_BUILD)/5_1_grt.odb
top-route: $(TOP_BUILD)/5_2_route.odb

# fill and final database
$(TOP_BUILD)/digests/5_3_fill: $(TOP_BUILD)/5_2_route.odb FORCE
	$(call top_digest,$< $(TOP_FLOW)/fill.tcl $(TOP_SETUP_TCL))

$(TOP_BUILD)/5_3_fill.odb: $(TOP_BUILD)/digests/5_3_fill
	$(call top_run,fill)

$(TOP_BUILD)/digests/6_final: $(TOP_BUILD)/6_2_shift.odb FORCE
	$(call top_digest,$< $(TOP_FLOW)/final.tcl $(TOP_SETUP_TCL) $(TOP_REPORT_TCL) $(TOP_SDC) constraints/$(TOP)_func_final.sdc)

$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/digests/6_final
	$(call top_run,final)

top-final: $(TOP_BUILD)/6_final.odb

# slew and hold repair on the routed and filled database, from its extracted
# parasitics, ahead of the final database
$(TOP_BUILD)/digests/5_3_fill_spef: $(TOP_BUILD)/5_3_fill.odb FORCE
	$(call top_digest,$< flow/common/extract.tcl flow/common/setup.tcl)

$(TOP_BUILD)/5_3_fill.spef: $(TOP_BUILD)/digests/5_3_fill_spef
	mkdir -p $(TOP_BUILD)/logs
	FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(TOP_BUILD) DESIGN_NAME=$(TOP) PROJECT=$(PROJECT) \
	  FLOW_THREADS=$(TOP_THREADS) openroad -exit -no_splash -threads $(TOP_THREADS) flow/common/extract.tcl \
	  > $(TOP_BUILD)/logs/5_3_fill_spef.log 2>&1 \
	  || (tail -40 $(TOP_BUILD)/logs/5_3_fill_spef.log; exit 1)

$(TOP_BUILD)/digests/6_1_eco: $(TOP_BUILD)/5_3_fill.odb $(TOP_BUILD)/5_3_fill.spef FORCE
	$(call top_digest,$(filter-out FORCE,$^) $(TOP_FLOW)/eco.tcl flow/common/eco.tcl flow/common/eco_repeaters.tcl \
	  $(TOP_FLOW)/eco_clock.tcl $(TOP_FLOW)/clock_balance.tcl $(TOP_FLOW)/lines.tcl \
	  $(TOP_SETUP_TCL) $(TOP_REPORT_TCL) $(TOP_SDC))

$(TOP_BUILD)/6_1_eco.odb: $(TOP_BUILD)/digests/6_1_eco
	$(call top_run,eco)

top-eco: $(TOP_BUILD)/6_1_eco.odb

# the partitions' rxclk pins take scan_clk from their own core_clk branch,
# and hold repair in shift, on the ECO's routed top and its extraction
# (flow/salmon_gbx/shift_clock.tcl)
$(TOP_BUILD)/digests/6_1_eco_spef: $(TOP_BUILD)/6_1_eco.odb FORCE
	$(call top_digest,$< $(TOP_FLOW)/extract_eco.tcl flow/common/setup.tcl)

$(TOP_BUILD)/6_1_eco.spef: $(TOP_BUILD)/digests/6_1_eco_spef
	mkdir -p $(TOP_BUILD)/logs
	FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(TOP_BUILD) DESIGN_NAME=$(TOP) PROJECT=$(PROJECT) \
	  FLOW_THREADS=$(TOP_THREADS) openroad -exit -no_splash -threads $(TOP_THREADS) $(TOP_FLOW)/extract_eco.tcl \
	  > $(TOP_BUILD)/logs/6_1_eco_spef.log 2>&1 \
	  || (tail -40 $(TOP_BUILD)/logs/6_1_eco_spef.log; exit 1)

$(TOP_BUILD)/digests/6_2_shift: $(TOP_BUILD)/6_1_eco.odb $(TOP_BUILD)/6_1_eco.spef FORCE
	$(call top_digest,$(filter-out FORCE,$^) $(TOP_FLOW)/shift_clock.tcl flow/common/eco.tcl \
	  $(TOP_SETUP_TCL) $(TOP_REPORT_TCL) $(TOP_SHIFT_SDC))

$(TOP_BUILD)/6_2_shift.odb: $(TOP_BUILD)/digests/6_2_shift
	$(call top_run,shift_clock)

top-shift-clock: $(TOP_BUILD)/6_2_shift.odb

# GDS, merged from the DEF, the cells' layouts and the partition's GDS
# The technology file names its LEFs relative to the DEF's folder, so it is
# written there. The platform ships no layout of the SRAM macro, which stays
# an empty cell.
TOP_KIT := $(FLOW_HOME)/platforms/asap7
TOP_CELL_LEFS := $(foreach vt,L R SL,$(TOP_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TOP_CELL_GDS := $(foreach vt,L R SL,$(TOP_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TOP_BUILD)/digests/6_gds: $(TOP_BUILD)/6_final.odb $(TOP_PARTITION_TARGETS) FORCE
	$(call top_digest,$(TOP_BUILD)/6_final.def $(PARTITION_BUILD)/6_final.gds $(TOP_RECEIVER_VIEWS)/$(PARTITION).lef \
	  $(TOP_FLOW)/merge_gds.py)

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/digests/6_gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(TOP_KIT)/KLayout/asap7.lyt \
	  --output $(TOP_BUILD)/klayout.lyt \
	  --lef-files $(TOP_KIT)/lef/asap7_tech_1x_201209.lef $(TOP_CELL_LEFS) \
	    $(TOP_KIT)/lef/fakeram7_64x256.lef $(abspath $(TOP_RECEIVER_VIEWS))/$(PARTITION).lef \
	  --reference-dir $(TOP_BUILD) \
	  --map-files $(wildcard $(TOP_KIT)/*map)
	klayout -zz -rd design_name=$(TOP) \
	  -rd in_def=$(TOP_BUILD)/6_final.def \
	  -rd cell_files="$(TOP_CELL_GDS)" \
	  -rd block_files=$(PARTITION_BUILD)/6_final.gds \
	  -rd empty_cells=fakeram7_64x256 \
	  -rd out_file=$(TOP_BUILD)/6_final.part.gds \
	  -rd tech_file=$(TOP_BUILD)/klayout.lyt \
	  -r $(TOP_FLOW)/merge_gds.py > $(TOP_BUILD)/logs/6_gds.log 2>&1 \
	  || (tail -20 $(TOP_BUILD)/logs/6_gds.log; exit 1)
	if grep -q 'WARNING\|ERROR' $(TOP_BUILD)/logs/6_gds.log; then grep 'WARNING\|ERROR' $(TOP_BUILD)/logs/6_gds.log | head; exit 1; fi
	mv $(TOP_BUILD)/6_final.part.gds $@

top-gds: $(TOP_BUILD)/6_final.gds

# committed pin order, refreshed from the floorplan's
top-pins: $(TOP_BUILD)/2_1_floorplan.odb
	cp $(TOP_BUILD)/$(TOP).pins $(TOP_FLOW)/$(TOP).pins

# picture of the routed layout for the run records
.PHONY: top-picture
TOP_PICTURE := $(TOP_BUILD)/pictures/$(TOP)_routed.png

$(TOP_PICTURE): $(TOP_BUILD)/6_final.odb flow/common/picture.tcl
	mkdir -p $(TOP_BUILD)/logs
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(TOP_BUILD) DESIGN_NAME=$(TOP) \
	  PROJECT=$(PROJECT) FLOW_THREADS=$(TOP_THREADS) \
	  openroad -exit -no_splash -gui -threads $(TOP_THREADS) flow/common/picture.tcl \
	  > $(TOP_BUILD)/logs/picture.log 2>&1 \
	  || (tail -20 $(TOP_BUILD)/logs/picture.log; exit 1)

top-picture: $(TOP_PICTURE)
