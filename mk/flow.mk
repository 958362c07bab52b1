FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS := 8

PARTITION := module_receiver
PARTITION_BUILD := $(BUILD)/$(PARTITION)
PARTITION_FLOW := flow/$(PARTITION)
PARTITION_ORFS := $(abspath $(PARTITION_BUILD))/orfs
PARTITION_ORFS_RESULTS := $(PARTITION_ORFS)/results/asap7/$(PARTITION)/base
PARTITION_CONFIG := $(PARTITION_FLOW)/config.mk
PARTITION_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
PARTITION_RTL = $(shell sed -n 's|^  \([a-z_]*\.sv\).*|rtl/\1|p' $(PARTITION_CONFIG))
PARTITION_SDC := constraints/$(PARTITION)_func.sdc

.PHONY: partition-synth partition-floorplan partition-place partition-views
.PHONY: partition-pins partition-tapcell partition-pdn partition-scan-swap
.PHONY: partition-capture partition-global-place partition-scan-stitch
.PHONY: ci-partition-place ci-check-floorplan FORCE
FORCE:

# A stage restarts only when the content of its inputs changed: each stage
# keeps a digest of its scripts and of the previous stage's result, and the
# digest file is rewritten only when it differs. A second argument adds
# settings to the digest as text. The lines carry a plus so that make -n
# computes the digests too and lists only the stages that would run. Under
# make -n a result that an earlier stage would build is still missing, and
# its digest line is left out.
DRY_RUN := $(findstring n,$(firstword -$(MAKEFLAGS)))

define stage_digest
	+mkdir -p $(PARTITION_BUILD)/digests
	+sha256sum $(1) > $@.new$(if $(DRY_RUN), || true)
	$(if $(2),+echo '$(2)' >> $@.new)
	+if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# The log takes the name of the target unless a third argument names it.
define stage_run
	mkdir -p $(PARTITION_BUILD)/logs
	FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(PARTITION_BUILD) DESIGN_NAME=$(PARTITION) PROJECT=$(PROJECT) \
	  FLOW_THREADS=$(FLOW_THREADS) $(2) \
	  openroad -exit -no_splash -threads $(FLOW_THREADS) $(PARTITION_FLOW)/$(1).tcl \
	  > $(PARTITION_BUILD)/logs/$(or $(3),$(notdir $(basename $@))).log 2>&1 \
	  || (tail -40 $(PARTITION_BUILD)/logs/$(or $(3),$(notdir $(basename $@))).log; exit 1)
	grep -h '^timing \|^design \|^electrical \|^eco: \|^scan: chain' $(PARTITION_BUILD)/logs/$(or $(3),$(notdir $(basename $@))).log || true
endef

COMMON_TCL := flow/common/setup.tcl

# synthesis
# The digest takes the settings that synthesis reads from this file, not the
# file itself, so that an edit of a later stage leaves the netlist alone.
PARTITION_SYNTH_SETTINGS := FLOW_HOME=$(FLOW_HOME) DONT_USE_CELLS=$(PARTITION_DONT_USE)

$(PARTITION_BUILD)/digests/1_synth: FORCE
	$(call stage_digest,$(PARTITION_RTL) $(PARTITION_CONFIG),$(PARTITION_SYNTH_SETTINGS))

$(PARTITION_BUILD)/1_synth.v: $(PARTITION_BUILD)/digests/1_synth
	mkdir -p $(PARTITION_BUILD)/logs
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(PARTITION_CONFIG)) \
	  WORK_HOME=$(PARTITION_ORFS) clean_synth > $(PARTITION_BUILD)/logs/1_synth.log 2>&1
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(PARTITION_CONFIG)) \
	  WORK_HOME=$(PARTITION_ORFS) NUM_CORES=$(FLOW_THREADS) \
	  DONT_USE_CELLS="$(PARTITION_DONT_USE)" \
	  $(PARTITION_ORFS_RESULTS)/1_2_yosys.v >> $(PARTITION_BUILD)/logs/1_synth.log 2>&1 \
	  || (tail -40 $(PARTITION_BUILD)/logs/1_synth.log; exit 1)
	cmp -s $(PARTITION_ORFS_RESULTS)/1_2_yosys.v $@ || cp $(PARTITION_ORFS_RESULTS)/1_2_yosys.v $@
	touch $@
	grep -A3 'Chip area' $(PARTITION_ORFS)/reports/asap7/$(PARTITION)/base/synth_stat.txt
	grep -m1 ' cells$$' $(PARTITION_ORFS)/reports/asap7/$(PARTITION)/base/synth_stat.txt

partition-synth: $(PARTITION_BUILD)/1_synth.v

# floorplan
$(PARTITION_BUILD)/digests/2_1_floorplan: $(PARTITION_BUILD)/1_synth.v FORCE
	$(call stage_digest,$< $(PARTITION_FLOW)/floorplan.tcl $(COMMON_TCL) $(PARTITION_SDC))

$(PARTITION_BUILD)/2_1_floorplan.odb: $(PARTITION_BUILD)/digests/2_1_floorplan
	$(call stage_run,floorplan)

$(PARTITION_BUILD)/digests/2_2_pins: $(PARTITION_BUILD)/2_1_floorplan.odb FORCE
	$(call stage_digest,$< $(PARTITION_FLOW)/place_pins.tcl $(PARTITION_FLOW)/pins.tcl flow/common/place_pins.tcl $(COMMON_TCL))

$(PARTITION_BUILD)/2_2_pins.odb: $(PARTITION_BUILD)/digests/2_2_pins
	$(call stage_run,place_pins)

$(PARTITION_BUILD)/digests/2_3_tapcell: $(PARTITION_BUILD)/2_2_pins.odb FORCE
	$(call stage_digest,$< $(PARTITION_FLOW)/tapcell.tcl $(COMMON_TCL))

$(PARTITION_BUILD)/2_3_tapcell.odb: $(PARTITION_BUILD)/digests/2_3_tapcell
	$(call stage_run,tapcell)

$(PARTITION_BUILD)/digests/2_4_pdn: $(PARTITION_BUILD)/2_3_tapcell.odb FORCE
	$(call stage_digest,$< $(PARTITION_FLOW)/pdn.tcl $(COMMON_TCL))

$(PARTITION_BUILD)/2_4_pdn.odb: $(PARTITION_BUILD)/digests/2_4_pdn
	$(call stage_run,pdn)

$(PARTITION_BUILD)/digests/2_5_scan_swap: $(PARTITION_BUILD)/2_4_pdn.odb FORCE
	$(call stage_digest,$< $(PARTITION_FLOW)/scan_swap.tcl flow/common/scan.tcl $(COMMON_TCL))

$(PARTITION_BUILD)/2_5_scan_swap.odb: $(PARTITION_BUILD)/digests/2_5_scan_swap
	$(call stage_run,scan_swap)

partition-floorplan: $(PARTITION_BUILD)/2_1_floorplan.odb
partition-pins: $(PARTITION_BUILD)/2_2_pins.odb
partition-tapcell: $(PARTITION_BUILD)/2_3_tapcell.odb
partition-pdn: $(PARTITION_BUILD)/2_4_pdn.odb
partition-scan-swap: $(PARTITION_BUILD)/2_5_scan_swap.odb

# placement
$(PARTITION_BUILD)/digests/3_1_place_capture: $(PARTITION_BUILD)/2_5_scan_swap.odb FORCE
	$(call stage_digest,$< $(PARTITION_FLOW)/place_capture.tcl $(COMMON_TCL))

$(PARTITION_BUILD)/3_1_place_capture.odb: $(PARTITION_BUILD)/digests/3_1_place_capture
	$(call stage_run,place_capture)

$(PARTITION_BUILD)/digests/3_3_place_gp: $(PARTITION_BUILD)/3_1_place_capture.odb FORCE
	$(call stage_digest,$< $(PARTITION_FLOW)/global_place.tcl flow/common/checks.tcl flow/common/report.tcl $(COMMON_TCL) $(PARTITION_SDC))

$(PARTITION_BUILD)/3_3_place_gp.odb: $(PARTITION_BUILD)/digests/3_3_place_gp
	$(call stage_run,global_place)

$(PARTITION_BUILD)/digests/3_4_scan_stitch: $(PARTITION_BUILD)/3_3_place_gp.odb FORCE
	$(call stage_digest,$< $(PARTITION_FLOW)/scan_stitch.tcl flow/common/scan.tcl flow/common/checks.tcl flow/common/report.tcl $(COMMON_TCL))

$(PARTITION_BUILD)/3_4_scan_stitch.odb: $(PARTITION_BUILD)/digests/3_4_scan_stitch
	$(call stage_run,scan_stitch)

$(PARTITION_BUILD)/digests/3_5_place_dp: $(PARTITION_BUILD)/3_4_scan_stitch.odb FORCE
	$(call stage_digest,$< $(PARTITION_FLOW)/detail_place.tcl flow/common/checks.tcl flow/common/report.tcl $(COMMON_TCL))

$(PARTITION_BUILD)/3_5_place_dp.odb: $(PARTITION_BUILD)/digests/3_5_place_dp
	$(call stage_run,detail_place)

partition-capture: $(PARTITION_BUILD)/3_1_place_capture.odb
partition-global-place: $(PARTITION_BUILD)/3_3_place_gp.odb
partition-scan-stitch: $(PARTITION_BUILD)/3_4_scan_stitch.odb
partition-place: $(PARTITION_BUILD)/3_5_place_dp.odb

# abstract views of the placed partition, one corner a session
# They go to views_place, so that they never stand in for the routed views
# in views, which the top's layout and sign-off read.
PARTITION_PLACE_VIEWS := $(PARTITION_BUILD)/views_place
PARTITION_VIEWS := $(foreach view,slow typical fast,$(PARTITION_PLACE_VIEWS)/$(PARTITION)_$(view).lib)

PARTITION_VIEWS_TCL := $(PARTITION_FLOW)/views_common.tcl $(COMMON_TCL) $(PARTITION_SDC)

$(PARTITION_BUILD)/digests/views: $(PARTITION_BUILD)/3_5_place_dp.odb FORCE
	$(call stage_digest,$< $(PARTITION_FLOW)/views.tcl $(PARTITION_VIEWS_TCL))

$(PARTITION_PLACE_VIEWS)/$(PARTITION)_slow.lib: $(PARTITION_BUILD)/digests/views
	$(call stage_run,views,VIEW_CORNER=SS VIEW_DIR=views_place)

$(PARTITION_PLACE_VIEWS)/$(PARTITION)_typical.lib: $(PARTITION_BUILD)/digests/views
	$(call stage_run,views,VIEW_CORNER=TT VIEW_DIR=views_place)

$(PARTITION_PLACE_VIEWS)/$(PARTITION)_fast.lib: $(PARTITION_BUILD)/digests/views
	$(call stage_run,views,VIEW_CORNER=FF VIEW_DIR=views_place)

$(PARTITION_PLACE_VIEWS)/$(PARTITION).lef: $(PARTITION_PLACE_VIEWS)/$(PARTITION)_slow.lib

partition-views: $(PARTITION_VIEWS) $(PARTITION_PLACE_VIEWS)/$(PARTITION).lef

# continuous integration
ci-partition-place: $(PARTITION_BUILD)/3_4_scan_stitch.odb

# The check takes the legal placement: on the global placement of the
# 196-row partition two scan flops reached 0.03 um into the die margin.
ci-check-floorplan: $(PARTITION_BUILD)/3_5_place_dp.odb
	CHECK_DATABASE=$< CHECK_TARGETS=$(PARTITION_FLOW)/targets.tcl \
	  openroad -exit -no_splash -threads $(FLOW_THREADS) scripts/check_floorplan.tcl

# clock tree and repair after it
.PHONY: partition-cts partition-global-route partition-route partition-fill partition-eco
.PHONY: partition-final partition-gds partition-views-final
POST_TREE_TCL := flow/common/corners.tcl flow/common/checks.tcl flow/common/report.tcl $(COMMON_TCL) $(PARTITION_SDC)

$(PARTITION_BUILD)/digests/4_1_cts: $(PARTITION_BUILD)/3_5_place_dp.odb FORCE
	$(call stage_digest,$< $(PARTITION_FLOW)/cts.tcl $(POST_TREE_TCL))

$(PARTITION_BUILD)/4_1_cts.odb: $(PARTITION_BUILD)/digests/4_1_cts
	$(call stage_run,cts)

$(PARTITION_BUILD)/digests/4_2_post_cts: $(PARTITION_BUILD)/4_1_cts.odb FORCE
	$(call stage_digest,$< $(PARTITION_FLOW)/post_cts.tcl $(POST_TREE_TCL))

$(PARTITION_BUILD)/4_2_post_cts.odb: $(PARTITION_BUILD)/digests/4_2_post_cts
	$(call stage_run,post_cts)

$(PARTITION_BUILD)/digests/4_3_shift_hold: $(PARTITION_BUILD)/4_2_post_cts.odb FORCE
	$(call stage_digest,$< $(PARTITION_FLOW)/shift_hold.tcl $(POST_TREE_TCL) constraints/$(PARTITION)_shift.sdc)

$(PARTITION_BUILD)/4_3_shift_hold.odb: $(PARTITION_BUILD)/digests/4_3_shift_hold
	$(call stage_run,shift_hold)

partition-cts: $(PARTITION_BUILD)/4_3_shift_hold.odb

# routing
$(PARTITION_BUILD)/digests/5_1_grt: $(PARTITION_BUILD)/4_3_shift_hold.odb FORCE
	$(call stage_digest,$< $(PARTITION_FLOW)/global_route.tcl $(POST_TREE_TCL))

$(PARTITION_BUILD)/5_1_grt.odb: $(PARTITION_BUILD)/digests/5_1_grt
	$(call stage_run,global_route)

$(PARTITION_BUILD)/digests/5_2_route: $(PARTITION_BUILD)/5_1_grt.odb FORCE
	$(call stage_digest,$< $(PARTITION_FLOW)/detail_route.tcl $(COMMON_TCL))

$(PARTITION_BUILD)/5_2_route.odb: $(PARTITION_BUILD)/digests/5_2_route
	$(call stage_run,detail_route)

partition-global-route: $(PARTITION_BUILD)/5_1_grt.odb
partition-route: $(PARTITION_BUILD)/5_2_route.odb

# fill and final database
$(PARTITION_BUILD)/digests/5_3_fill: $(PARTITION_BUILD)/5_2_route.odb FORCE
	$(call stage_digest,$< $(PARTITION_FLOW)/fill.tcl $(COMMON_TCL))

$(PARTITION_BUILD)/5_3_fill.odb: $(PARTITION_BUILD)/digests/5_3_fill
	$(call stage_run,fill)

$(PARTITION_BUILD)/digests/6_final: $(PARTITION_BUILD)/5_3_fill.odb FORCE
	$(call stage_digest,$< $(PARTITION_FLOW)/final.tcl $(POST_TREE_TCL))

$(PARTITION_BUILD)/6_final.odb: $(PARTITION_BUILD)/digests/6_final
	$(call stage_run,final)

partition-fill: $(PARTITION_BUILD)/5_3_fill.odb
partition-final: $(PARTITION_BUILD)/6_final.odb

# slew and hold repair on the routed database, from its extracted parasitics
# The stage does not feed 6_final. Its detailed route stopped on DRT-1231
# (runs/module_receiver_eco_1.rst) and later kept 403 violations
# (module_receiver_route_4). It routes clean since module_receiver_eco_2, but
# its result has not been signed off.
$(PARTITION_BUILD)/digests/5_3_fill_spef: $(PARTITION_BUILD)/5_3_fill.odb FORCE
	$(call stage_digest,$< flow/common/extract.tcl $(COMMON_TCL))

$(PARTITION_BUILD)/5_3_fill.spef: $(PARTITION_BUILD)/digests/5_3_fill_spef
	mkdir -p $(PARTITION_BUILD)/logs
	FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(PARTITION_BUILD) DESIGN_NAME=$(PARTITION) PROJECT=$(PROJECT) \
	  FLOW_THREADS=$(FLOW_THREADS) openroad -exit -no_splash -threads $(FLOW_THREADS) flow/common/extract.tcl \
	  > $(PARTITION_BUILD)/logs/5_3_fill_spef.log 2>&1 \
	  || (tail -40 $(PARTITION_BUILD)/logs/5_3_fill_spef.log; exit 1)

$(PARTITION_BUILD)/digests/6_1_eco: $(PARTITION_BUILD)/5_3_fill.odb $(PARTITION_BUILD)/5_3_fill.spef FORCE
	$(call stage_digest,$(filter-out FORCE,$^) $(PARTITION_FLOW)/eco.tcl flow/common/eco.tcl $(POST_TREE_TCL))

$(PARTITION_BUILD)/6_1_eco.odb: $(PARTITION_BUILD)/digests/6_1_eco
	$(call stage_run,eco)

partition-eco: $(PARTITION_BUILD)/6_1_eco.odb

# GDS, merged from the DEF and the cells' layouts as the stock flow does
# The technology file names its LEFs relative to the DEF's folder, so it is
# written there.
PARTITION_KIT := $(FLOW_HOME)/platforms/asap7
PARTITION_CELL_LEFS := $(foreach vt,L R SL,$(PARTITION_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
PARTITION_CELL_GDS := $(foreach vt,L R SL,$(PARTITION_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(PARTITION_BUILD)/6_final.gds: $(PARTITION_BUILD)/6_final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PARTITION_KIT)/KLayout/asap7.lyt \
	  --output $(PARTITION_BUILD)/klayout.lyt \
	  --lef-files $(PARTITION_KIT)/lef/asap7_tech_1x_201209.lef $(PARTITION_CELL_LEFS) \
	  --reference-dir $(PARTITION_BUILD) \
	  --map-files $(wildcard $(PARTITION_KIT)/*map)
	klayout -zz -rd design_name=$(PARTITION) \
	  -rd in_def=$(PARTITION_BUILD)/6_final.def \
	  -rd in_files="$(PARTITION_CELL_GDS)" \
	  -rd seal_file="" \
	  -rd out_file=$(PARTITION_BUILD)/6_final.part.gds \
	  -rd tech_file=$(PARTITION_BUILD)/klayout.lyt \
	  -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(PARTITION_BUILD)/logs/6_gds.log 2>&1 \
	  || (tail -20 $(PARTITION_BUILD)/logs/6_gds.log; exit 1)
	if grep -q 'WARNING\|ERROR' $(PARTITION_BUILD)/logs/6_gds.log; then grep 'WARNING\|ERROR' $(PARTITION_BUILD)/logs/6_gds.log | head; exit 1; fi
	mv $(PARTITION_BUILD)/6_final.part.gds $@

partition-gds: $(PARTITION_BUILD)/6_final.gds

# routed views for the top, one corner a session
PARTITION_FINAL_VIEWS := $(foreach corner,SS TT FF,$(PARTITION_BUILD)/views/final_$(corner).done)

$(PARTITION_BUILD)/digests/views_final: $(PARTITION_BUILD)/6_final.odb FORCE
	$(call stage_digest,$< $(PARTITION_BUILD)/6_final.spef $(PARTITION_FLOW)/views_final.tcl $(PARTITION_VIEWS_TCL))

$(PARTITION_BUILD)/views/final_%.done: $(PARTITION_BUILD)/digests/views_final
	$(call stage_run,views_final,VIEW_CORNER=$* VIEW_DIR=views)
	touch $@

partition-views-final: $(PARTITION_FINAL_VIEWS)

# picture of the routed layout for the run records
.PHONY: partition-picture
PARTITION_PICTURE := $(PARTITION_BUILD)/pictures/$(PARTITION)_routed.png

$(PARTITION_PICTURE): $(PARTITION_BUILD)/6_final.odb flow/common/picture.tcl
	mkdir -p $(PARTITION_BUILD)/logs
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(PARTITION_BUILD) DESIGN_NAME=$(PARTITION) \
	  PROJECT=$(PROJECT) FLOW_THREADS=$(FLOW_THREADS) \
	  openroad -exit -no_splash -gui -threads $(FLOW_THREADS) flow/common/picture.tcl \
	  > $(PARTITION_BUILD)/logs/picture.log 2>&1 \
	  || (tail -20 $(PARTITION_BUILD)/logs/picture.log; exit 1)

partition-picture: $(PARTITION_PICTURE)
