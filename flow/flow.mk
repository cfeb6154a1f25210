STREAMS ?= 3

# release 1.x builds in build/flow; the four-stream derivative sets its own
# folder and floorplan settings (Makefile, release 2.0)
flow_build ?= build/flow
flow_threads ?= 8
export FLOW_DIR = $(flow_build)
flow_floorplan_settings := $(strip $(FLOORPLAN_CELL_AREA) $(FLOORPLAN_ENGINE_GAP) $(FLOORPLAN_BUFFER_ORDER) $(FLOORPLAN_FFT_FACING))
flow_openroad := openroad -no_init -exit -threads $(flow_threads)

flow_sources := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
flow_views := views/rflink_phy.lef views/rflink_phy_ss.lib views/rflink_phy_ff.lib
flow_timing := flow/timing.tcl flow/libraries.tcl constraints/func.sdc $(flow_views)

# A stage's key changes only when the content of one of its inputs or
# settings does, so a stage whose inputs are unchanged is not run again.
define flow_key
$(flow_build)/$(1).key: $(2) flow-force
	@mkdir -p $(flow_build)
	@{ echo '$(3)'; sha256sum $(2); } | sha256sum > $$@.next
	@if cmp -s $$@.next $$@; then rm $$@.next; else mv $$@.next $$@; fi
endef

.PHONY: flow-force
flow-force:

# synthesis
# The platform sets DONT_USE_CELLS itself, so the list goes on make's command
# line. DFFHQx4 and DFFLQx4 have no scan twin and are kept out of synthesis.
flow_dont_use := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*
flow_orfs := $(flow_build)/orfs
flow_orfs_out := asap7/pasodoble_feq/base

$(eval $(call flow_key,synth,$(flow_sources) flow/config.mk constraints/func.sdc $(flow_views),STREAMS=$(STREAMS) $(flow_dont_use)))

$(flow_build)/synth.v: $(flow_build)/synth.key
	rm -rf $(flow_orfs)
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(flow_orfs) \
	  STREAMS=$(STREAMS) DONT_USE_CELLS='$(flow_dont_use)' NUM_CORES=$(flow_threads) synth
	cp $(flow_orfs)/reports/$(flow_orfs_out)/synth_stat.txt $(flow_build)/synth_stat.txt
	cp $(flow_orfs)/results/$(flow_orfs_out)/1_2_yosys.v $@

.PHONY: synth
synth: $(flow_build)/synth.v

# floorplan, grid and scan flops
$(eval $(call flow_key,floorplan,$(flow_build)/synth.v flow/floorplan.tcl views/rflink_phy.lef,$(flow_floorplan_settings)))
$(eval $(call flow_key,grid,$(flow_build)/floorplan.odb flow/grid.tcl))
$(eval $(call flow_key,scan,$(flow_build)/grid.odb flow/scan.tcl))

$(flow_build)/floorplan.odb: $(flow_build)/floorplan.key
	$(flow_openroad) -log $(flow_build)/floorplan.log flow/floorplan.tcl

$(flow_build)/grid.odb: $(flow_build)/grid.key
	$(flow_openroad) -log $(flow_build)/grid.log flow/grid.tcl

$(flow_build)/scan.odb: $(flow_build)/scan.key
	$(flow_openroad) -log $(flow_build)/scan.log flow/scan.tcl

.PHONY: floorplan grid scan
floorplan: $(flow_build)/floorplan.odb
grid: $(flow_build)/grid.odb
scan: $(flow_build)/scan.odb

# placement
$(eval $(call flow_key,place,$(flow_build)/scan.odb flow/place.tcl $(flow_timing)))
$(eval $(call flow_key,repair,$(flow_build)/place.odb flow/repair.tcl $(flow_timing)))
$(eval $(call flow_key,detail_place,$(flow_build)/repair.odb flow/detail_place.tcl $(flow_timing)))

$(flow_build)/place.odb: $(flow_build)/place.key
	$(flow_openroad) -log $(flow_build)/place.log flow/place.tcl

$(flow_build)/repair.odb: $(flow_build)/repair.key
	$(flow_openroad) -log $(flow_build)/repair.log flow/repair.tcl

$(flow_build)/detail_place.odb: $(flow_build)/detail_place.key
	$(flow_openroad) -log $(flow_build)/detail_place.log flow/detail_place.tcl

.PHONY: place repair detail-place
place: $(flow_build)/place.odb
repair: $(flow_build)/repair.odb
detail-place: $(flow_build)/detail_place.odb

# layout picture of the finished database
$(flow_build)/layout.png: $(flow_build)/final.odb flow/picture.py
	$(PYTHON_EXE) flow/picture.py $(flow_build)/final.def $@

doc/layout.png: $(flow_build)/layout.png
	cp $< $@

.PHONY: layout-picture
layout-picture: doc/layout.png

# floorplan and scan check, and the same check seen to fail on a spoiled copy
FLOORPLAN_CHECK_ODB ?= $(flow_build)/detail_place.odb

.PHONY: floorplan-check floorplan-check-fails
floorplan-check: $(flow_build)/floorplan.odb $(FLOORPLAN_CHECK_ODB)
	FLOORPLAN_ODB=$(flow_build)/floorplan.odb PLACED_ODB=$(FLOORPLAN_CHECK_ODB) \
	  $(flow_openroad) flow/check_floorplan.tcl

floorplan-check-fails: $(flow_build)/floorplan.odb $(FLOORPLAN_CHECK_ODB)
	PLACED_ODB=$(FLOORPLAN_CHECK_ODB) SPOILED_ODB=$(flow_build)/spoiled.odb $(flow_openroad) flow/spoil_floorplan.tcl
	if FLOORPLAN_ODB=$(flow_build)/spoiled.odb PLACED_ODB=$(flow_build)/spoiled.odb \
	  $(flow_openroad) flow/check_floorplan.tcl; then echo "the check passed a spoiled floorplan"; exit 1; fi

# scan chains, clock trees and their repair
$(eval $(call flow_key,stitch,$(flow_build)/detail_place.odb flow/stitch.tcl $(flow_timing)))
$(eval $(call flow_key,cts,$(flow_build)/stitch.odb flow/cts.tcl $(flow_timing),$(FLOW_CLOCK_PORT_BUFFERS)))
$(eval $(call flow_key,cts_repair,$(flow_build)/cts.odb flow/cts_repair.tcl flow/timing_report.tcl flow/clock_report.tcl $(flow_timing)))
$(eval $(call flow_key,shift_repair,$(flow_build)/cts_repair.odb flow/shift_repair.tcl flow/timing_report.tcl flow/clock_report.tcl flow/libraries.tcl constraints/shift.sdc))

$(flow_build)/stitch.odb: $(flow_build)/stitch.key
	$(flow_openroad) -log $(flow_build)/stitch.log flow/stitch.tcl

$(flow_build)/cts.odb: $(flow_build)/cts.key
	$(flow_openroad) -log $(flow_build)/cts.log flow/cts.tcl

$(flow_build)/cts_repair.odb: $(flow_build)/cts_repair.key
	$(flow_openroad) -log $(flow_build)/cts_repair.log flow/cts_repair.tcl

$(flow_build)/shift_repair.odb: $(flow_build)/shift_repair.key
	$(flow_openroad) -log $(flow_build)/shift_repair.log flow/shift_repair.tcl

.PHONY: stitch cts cts-repair shift-repair
stitch: $(flow_build)/stitch.odb
cts: $(flow_build)/cts.odb
cts-repair: $(flow_build)/cts_repair.odb
shift-repair: $(flow_build)/shift_repair.odb

# routing
$(eval $(call flow_key,global_route,$(flow_build)/shift_repair.odb flow/global_route.tcl flow/clock_report.tcl $(flow_timing)))
$(eval $(call flow_key,detail_route,$(flow_build)/global_route.odb flow/detail_route.tcl))

$(flow_build)/global_route.odb: $(flow_build)/global_route.key
	$(flow_openroad) -log $(flow_build)/global_route.log flow/global_route.tcl

$(flow_build)/detail_route.odb: $(flow_build)/detail_route.key
	$(flow_openroad) -log $(flow_build)/detail_route.log flow/detail_route.tcl

# repair on the routed design with extracted parasitics, one mode a session
flow_eco := flow/eco.tcl flow/eco_route.tcl flow/spef.tcl flow/extraction.tcl flow/libraries.tcl flow/corner_libraries.tcl \
  constraints/func.sdc constraints/func_scan.sdc constraints/func_reset_outputs.sdc constraints/shift.sdc $(flow_views)
# the derivative's settings of the ECO (flow/eco.tcl), empty in release 1.x
flow_eco_settings := $(strip $(FLOW_HOLD_CORNER) $(FLOW_HOLD_MARGIN) $(FLOW_SLEW_MARGIN))
# The ECO routes in the session that edits. Where the router stops on a pin
# with no access point (status 3), a session of its own routes again, three
# times at most.
flow_eco_run = ECO_MODE=$(1) $(flow_openroad) -log $(flow_build)/eco_$(1).log $(or $(2),flow/eco.tcl); status=$$?; \
  for retry in 1 2 3; do \
    [ $$status -eq 3 ] || break; \
    ECO_MODE=$(1) ECO_RETRY=$$retry $(flow_openroad) -log $(flow_build)/eco_$(1)_retry$$retry.log flow/eco_route.tcl; status=$$?; \
  done; \
  exit $$status
$(eval $(call flow_key,eco_func,$(flow_build)/detail_route.odb $(flow_eco),$(flow_eco_settings)))

$(flow_build)/eco_func.odb: $(flow_build)/eco_func.key
	SPEF_STAGE=detail_route $(flow_openroad) -log $(flow_build)/detail_route_spef.log flow/spef.tcl
	$(call flow_eco_run,func)

# With FLOW_HOLD_CORNER, func's hold has a session of its own at that corner
# (eco_hold) between the func and the shift session.
flow_eco_shift_input := $(if $(FLOW_HOLD_CORNER),eco_hold,eco_func)
$(eval $(call flow_key,eco_hold,$(flow_build)/eco_func.odb $(flow_eco),$(flow_eco_settings)))
$(eval $(call flow_key,eco,$(flow_build)/$(flow_eco_shift_input).odb $(flow_eco),$(flow_eco_settings)))

$(flow_build)/eco_hold.odb: $(flow_build)/eco_hold.key
	SPEF_STAGE=eco_func $(flow_openroad) -log $(flow_build)/eco_func_spef.log flow/spef.tcl
	$(call flow_eco_run,hold)

$(flow_build)/eco.odb: $(flow_build)/eco.key
	SPEF_STAGE=$(flow_eco_shift_input) $(flow_openroad) -log $(flow_build)/$(flow_eco_shift_input)_spef.log flow/spef.tcl
	$(call flow_eco_run,shift)

# clock pins over the typical corner's slew bound get a buffer of their own
# (flow/clock_slew.tcl), routed as in the ECO
$(eval $(call flow_key,clock_slew,$(flow_build)/eco.odb flow/clock_slew.tcl flow/handoff_libraries.tcl views/rflink_phy_tt.lib $(flow_eco)))

$(flow_build)/clock_slew.odb: $(flow_build)/clock_slew.key
	SPEF_STAGE=eco $(flow_openroad) -log $(flow_build)/eco_spef.log flow/spef.tcl
	SLEW_STEP=edit $(call flow_eco_run,slew,flow/clock_slew.tcl)

# the last misses mended by cells of another Vt, one mode a session, once
# the clock pins are seen inside the slew bound
$(eval $(call flow_key,vt_swap,$(flow_build)/clock_slew.odb flow/vt_swap.tcl flow/clock_slew.tcl $(flow_eco),$(flow_eco_settings)))

$(flow_build)/vt_swap.odb: $(flow_build)/vt_swap.key
	SPEF_STAGE=clock_slew $(flow_openroad) -log $(flow_build)/clock_slew_spef.log flow/spef.tcl
	SLEW_STEP=check $(flow_openroad) -log $(flow_build)/clock_slew_check.log flow/clock_slew.tcl
	SWAP_MODE=func $(flow_openroad) -log $(flow_build)/vt_swap_func.log flow/vt_swap.tcl
	SWAP_MODE=shift $(flow_openroad) -log $(flow_build)/vt_swap_shift.log flow/vt_swap.tcl
	$(if $(FLOW_HOLD_CORNER),for mode in hold_func hold_shift; do \
	  SWAP_MODE=$$mode $(flow_openroad) -log $(flow_build)/vt_swap_$$mode.log flow/vt_swap.tcl || exit 1; done)

.PHONY: global-route detail-route eco clock-slew vt-swap
global-route: $(flow_build)/global_route.odb
detail-route: $(flow_build)/detail_route.odb
eco: $(flow_build)/eco.odb
clock-slew: $(flow_build)/clock_slew.odb
vt-swap: $(flow_build)/vt_swap.odb

# fill, final database and GDS
# The PHY and the SRAMs have no layout of their own and stay black boxes.
$(eval $(call flow_key,finish,$(flow_build)/vt_swap.odb flow/finish.tcl flow/extraction.tcl flow/timing_report.tcl flow/clock_report.tcl $(flow_timing)))

$(flow_build)/final.odb: $(flow_build)/finish.key
	$(flow_openroad) -log $(flow_build)/finish.log flow/finish.tcl

$(flow_build)/final.gds: $(flow_build)/final.odb flow/gds.py views/rflink_phy.lef
	$(PYTHON_EXE) flow/gds.py pasodoble_feq $(flow_build)/final.def $@

.PHONY: finish gds
finish: $(flow_build)/final.odb
gds: $(flow_build)/final.gds
