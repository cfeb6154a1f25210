SHELL := /bin/bash
export TMPDIR := /tmp
signoff_cores := 6
python := /usr/bin/python3

# The release that make signoff, the project's steps and the hand-off work
# on. 1.0 is the frozen flow's database (make gds); 1.1 is the hold ECO on
# it (make hold-eco, flow/hold_eco.mk), with its own sign-off configuration
# and its own folders for what the steps write. 2.0 is the four-stream
# derivative pasodoble_feq4: the same RTL and scripts at STREAMS = 4, built
# in build/feq4 with its own floorplan settings and configuration.
release ?= 1.0
ifeq ($(release),1.0)
config := signoff/pasodoble_feq.toml
signoff_name := pasodoble_feq
handoff_name := pasodoble_feq
final_build = $(flow_build)
final_target := gds doc/layout.png
own_build := build
else ifeq ($(release),1.1)
config := signoff/pasodoble_feq_1_1.toml
signoff_name := pasodoble_feq-1.1
handoff_name := pasodoble_feq
final_build = $(eco_build)
final_target := hold-eco
own_build := build/release_1.1
else ifeq ($(release),2.0)
config := signoff/pasodoble_feq4.toml
signoff_name := pasodoble_feq4
handoff_name := pasodoble_feq4
STREAMS := 4
flow_build := build/feq4/flow
final_build = $(flow_build)
final_target := gds
own_build := build/feq4
# The outline is fixed from the standard-cell area of the first full pass
# (r25) after scan, trees and repair. Its trial outline, from 10,700 um2,
# rounded to the same core.
export FLOORPLAN_CELL_AREA := 10731.4
export FLOORPLAN_ENGINE_GAP := 6.6
export FLOORPLAN_BUFFER_ORDER := stream
export FLOORPLAN_FFT_FACING := west
# Hold is repaired at FF in sessions of that corner alone, as sign-off times
# it, with a margin over the +6 ps goal: on r25's database the stages after
# the hold sessions (the shift ECO's route, the clock-slew buffers, fill and
# the final extraction) took up to 3.9 ps from endpoints repaired to +10 ps.
# The routed slew repair keeps 10% of the limit for the ECO's own route
# (flow/eco.tcl).
export FLOW_HOLD_CORNER := ff
export FLOW_HOLD_MARGIN := 15
export FLOW_SLEW_MARGIN := 10
# the clock ports drive a buffer at their pins (flow/cts.tcl)
export FLOW_CLOCK_PORT_BUFFERS := core_clk ring_clk
flow_threads := 6
else
$(error release is 1.0, 1.1 or 2.0, not $(release))
endif
signoff_dir := build/signoff/$(signoff_name)
# the scripts that read the finished database take its folder from here
export FINAL_DIR = $(final_build)
export SIGNOFF_DIR = $(signoff_dir)
export HANDOFF_DIR = $(handoff_build)
export HANDOFF_NAME = $(handoff_name)
export INTEGRATION_DIR = $(own_build)/integration

.PHONY: all ci signoff signoff-run final-floorplan-check scan-shift scan-shift-fails phy-drop phy-drop-fails function early \
  check-model check-model-fails sram-model four-state four-state-fails model phy-interface phy-interface-fails worst-paths clean \
  handoff abstract-check abstract-check-fails timing-model-check timing-model-check-fails

all: ci

# reference model and its vectors
model:
	$(python) model/gen_cases.py

check-model:
	$(python) model/check_model.py

# the same check on a broken twiddle table must fail
check-model-fails:
	if $(python) model/check_model.py --break; then echo "check_model passed a broken model"; exit 1; fi

# the project's own macro model against the kit's
sram-model:
	sh tests/sram_model/run.sh

# lock, design, bench, coverage and mutants on the RTL
function:
	signoff run $(config) --only lock,design,bench,coverage,mutants -j $(signoff_cores) --out build/signoff/function

# the bench at four streams, on the derivative's design description
.PHONY: function-feq4
function-feq4:
	signoff run signoff/pasodoble_feq4.toml --only lock,design,bench -j $(signoff_cores) --out build/signoff/function_feq4

# no control output or gated control bit unknown after reset, and the same
# check failing on a clock gate without the reset in its enable
four-state:
	sh tests/four_state/run.sh

four-state-fails:
	sh tests/four_state/run.sh --bad

.PHONY: random-start random-start-fails

# power-on from random starts with the resets applied as specified, and the same
# test failing on reset inputs that start low and never fall and on a ring clock
# that starts after core reset has ended
random-start:
	sh tests/random_start/run.sh

random-start-fails:
	sh tests/random_start/run.sh --bad
	sh tests/random_start/run.sh --bad-order

.PHONY: power-rules power-rules-fails

# macro chip enables and gated clocks checked inside the RTL by a bound
# checker, and the same test failing on a stuck buffer chip enable and on an
# engine clock gate held open
power-rules:
	sh tests/power_rules/run.sh

power-rules-fails:
	sh tests/power_rules/run.sh --bad

-include flow/flow.mk
-include flow/hold_eco.mk
-include flow/handoff.mk

# constraints and taps on the placed database
early: $(flow_build)/detail_place.odb
	signoff run $(config) --early $(flow_build)/detail_place.odb -j $(signoff_cores) --out build/signoff/early

# the checks that every landing runs; the flow runs beside the function checks
# and stops after placement, where the floorplan check and the early run read it
ci_steps := function function-feq4 check-model check-model-fails sram-model four-state four-state-fails random-start random-start-fails power-rules power-rules-fails reset-path-proof reset-path-proof-fails detail-place early floorplan-check floorplan-check-fails

ci:
	@mkdir -p build; passed=0; failed=0; \
	$(MAKE) --no-print-directory function > build/ci-function.log 2>&1 & function_job=$$!; \
	for step in $(filter-out function,$(ci_steps)); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else echo "FAILED: $$step"; failed=$$((failed + 1)); fi; \
	done; \
	echo "== function"; \
	if wait $$function_job; then passed=$$((passed + 1)); else echo "FAILED: function"; failed=$$((failed + 1)); fi; \
	cat build/ci-function.log; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# every result from a clean checkout to GDS, the whole sign-off and the own
# scripts, each counted as in ci
signoff_steps := signoff-run check-model check-model-fails sram-model four-state four-state-fails random-start random-start-fails \
  power-rules power-rules-fails reset-path-proof reset-path-proof-fails \
  final-floorplan-check floorplan-check-fails scan-shift scan-shift-fails phy-drop phy-drop-fails phy-interface phy-interface-fails \
  handoff abstract-check abstract-check-fails timing-model-check timing-model-check-fails
ifeq ($(release),1.1)
signoff_steps += hold-eco-check hold-eco-check-fails
endif
# The derivative runs the steps that read its layout, its sign-off run, and
# its hand-off with the checks of its views.
ifeq ($(release),2.0)
signoff_steps := signoff-run final-floorplan-check floorplan-check-fails scan-shift scan-shift-fails \
  phy-drop phy-drop-fails phy-interface phy-interface-fails worst-paths hold-table \
  handoff abstract-check abstract-check-fails timing-model-check timing-model-check-fails
endif

signoff: $(final_target)
	@passed=0; failed=0; \
	for step in $(signoff_steps); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else echo "FAILED: $$step"; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

signoff-run: phy-views
	signoff run $(config) -j $(signoff_cores) $(SIGNOFF_FLAGS)

final-floorplan-check:
	FLOORPLAN_CHECK_ODB=$(final_build)/final.odb $(MAKE) --no-print-directory floorplan-check

# every chain shifted on the routed netlist with the PHY enable watched, and
# the same simulation failing on a cut chain and on an ungated enable
scan-shift:
	sh tests/scan_shift/run.sh $(final_build)/final.v

scan-shift-fails:
	if sh tests/scan_shift/run.sh --bad $(final_build)/final.v; then echo "scan shift passed a cut chain"; exit 1; fi
	if sh tests/scan_shift/run.sh --bad-enable $(final_build)/final.v; then echo "scan shift passed an ungated PHY enable"; exit 1; fi

# static drop at the PHY supply pins from the sign-off run's voltage files,
# and the same check failing with the pins 15 mV lower
phy-drop:
	$(python) flow/check_phy_drop.py $(signoff_dir)/ir

phy-drop-fails:
	if $(python) flow/check_phy_drop.py $(signoff_dir)/ir --spoil-mv 15; then echo "the drop check passed 15 mV more"; exit 1; fi

# the PHY's data, tag and valid paths and the word FIFO crossing, timed a
# corner a session on sign-off's parasitics, and the same check failing with
# every slack 5 ns less
phy-interface:
	@mkdir -p $(own_build)/phy_interface
	for corner in SS FF; do \
	  PHY_CORNER=$$corner PHY_SPEF=$(signoff_dir)/parasitics/$$corner.spef \
	    openroad -no_init -exit -threads 4 flow/phy_interface.tcl > $(own_build)/phy_interface/$$corner.log 2>&1 || exit 1; \
	done
	$(python) flow/phy_interface.py $(own_build)/phy_interface

phy-interface-fails:
	if $(python) flow/phy_interface.py $(own_build)/phy_interface --spoil-ps 5000; then echo "the PHY interface check passed 5 ns less slack"; exit 1; fi

# hold by endpoint group, mode and corner, from the sign-off runs' timing
# facts, for the run record: release 1.0 against release 1.1, and with
# release=2.0 the derivative's own run alone. hold-table-compare puts release
# 1.1 beside the derivative; it reads both sign-off folders and is no step of
# make signoff.
hold_table_runs := $(if $(filter 2.0,$(release)),pasodoble_feq4,pasodoble_feq pasodoble_feq-1.1)
hold_table_labels := $(if $(filter 2.0,$(release)),pasodoble_feq4,"release 1.0" "release 1.1")

.PHONY: hold-table hold-table-compare
hold-table:
	@mkdir -p $(own_build)
	$(python) flow/hold_by_group.py $(foreach run,$(hold_table_runs),build/signoff/$(run)/timing) \
	  --labels $(hold_table_labels) > $(own_build)/hold_table.rst
	cat $(own_build)/hold_table.rst

hold-table-compare:
	@mkdir -p $(own_build)
	$(python) flow/hold_by_group.py build/signoff/pasodoble_feq-1.1/timing build/signoff/pasodoble_feq4/timing \
	  --labels "release 1.1" pasodoble_feq4 > $(own_build)/hold_table_compare.rst
	cat $(own_build)/hold_table_compare.rst

# the buffer read of every macro, the stream select, the bank loop and the ten
# worst endpoints at SS at one stage of the flow, for the run record
PATHS_STAGE ?= detail_place

.PHONY: read-paths
read-paths:
	@mkdir -p $(own_build)
	PATHS_STAGE=$(PATHS_STAGE) $(flow_openroad) -log $(own_build)/paths_$(PATHS_STAGE).log flow/read_paths.tcl > /dev/null
	grep -e '^buffer read' -e '^stream select' -e '^bank loop' -e '^worst slack' $(own_build)/paths_$(PATHS_STAGE).log

# the worst paths and port paths of the last sign-off run, for the run record
worst-paths:
	$(python) flow/worst_paths.py $(signoff_dir)/timing > $(own_build)/worst_paths.rst

clean:
	rm -rf build/*

.PHONY: reset-path-proof reset-path-proof-fails

# The synchronized core reset never launches a transition of wt_ready,
# rs_valid or eq_valid at a clock edge, which is the reason for the false
# path of the timing models. The same proof must fail on copies with valid_q
# or ready_q left out of the reset.
proof_build := build/handoff/reset_path_proof

reset-path-proof:
	@mkdir -p $(proof_build)
	PROOF_RTL=rtl sby -f -d $(proof_build)/design tests/proofs/reset_outputs.sby > $(proof_build)/design.log 2>&1 || \
	  { tail -5 $(proof_build)/design.log; exit 1; }
	grep 'DONE' $(proof_build)/design.log

reset-path-proof-fails:
	@mkdir -p $(proof_build)
	for mutant in valid_without_reset ready_without_reset; do \
	  rm -rf $(proof_build)/$$mutant; mkdir -p $(proof_build)/$$mutant; \
	  cp -r rtl $(proof_build)/$$mutant/rtl || exit 1; \
	  patch -p1 -s -d $(proof_build)/$$mutant < tests/proofs/$$mutant.patch || exit 1; \
	  PROOF_RTL=$(proof_build)/$$mutant/rtl sby -f -d $(proof_build)/$$mutant/proof tests/proofs/reset_outputs.sby \
	    > $(proof_build)/$$mutant.log 2>&1; \
	  grep -q 'DONE (FAIL' $(proof_build)/$$mutant.log || { echo "the reset path proof did not fail on $$mutant"; exit 1; }; \
	  grep 'failed assertion' $(proof_build)/$$mutant.log | sort -u; \
	done

.PHONY: pin-table insertion-report

# pin table of the finished database, for release 1.x in doc/pin_table.rst
pin_table := doc/pin_table$(if $(filter 2.0,$(release)),_feq4).rst
pin_table_command := make pin-table$(if $(filter-out 1.0,$(release)), release=$(release))

pin-table:
	@mkdir -p $(own_build)/integration
	PIN_TABLE_RST=$(pin_table) PIN_TABLE_COMMAND='$(pin_table_command)' \
	  openroad -no_init -exit -threads 2 -log $(own_build)/integration/pin_table.log flow/pin_table.tcl

# clock insertion delay to the port registers and the port paths, one corner
# a session
insertion-report:
	@mkdir -p $(own_build)/integration
	for corner in SS TT FF; do \
	  INSERTION_CORNER=$$corner openroad -no_init -exit -threads 2 -log $(own_build)/integration/insertion_$$corner.log flow/insertion_report.tcl || exit 1; \
	done

# cells and area by unit from a synthesis that keeps every module, beside a
# flat one of the same sources, both with the flow's settings, at three
# streams or with release=2.0 at four
size_streams := $(if $(filter 2.0,$(release)),4,3)
size_build := build/size_by_unit$(if $(filter 4,$(size_streams)),_feq4)
size_table := doc/size_by_unit$(if $(filter 4,$(size_streams)),_feq4).rst
size_report = $(size_build)/$(1)/reports/$(flow_orfs_out)/synth_stat.txt
size_synth = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(size_build)/$(1) \
  STREAMS=$(size_streams) DONT_USE_CELLS='$(flow_dont_use)' NUM_CORES=1 $(2) \
  $(CURDIR)/$(size_build)/$(1)/results/$(flow_orfs_out)/1_2_yosys.v > $(size_build)/$(1).log 2>&1

.PHONY: size-table
size-table:
	rm -rf $(size_build)
	mkdir -p $(size_build)
	$(call size_synth,hierarchical,SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0) & hierarchical=$$!; \
	$(call size_synth,flat,) & flat=$$!; \
	wait $$hierarchical; hierarchical_status=$$?; wait $$flat; flat_status=$$?; \
	if [ $$hierarchical_status -ne 0 ]; then echo "hierarchical synthesis failed, see $(size_build)/hierarchical.log"; exit 1; fi; \
	if [ $$flat_status -ne 0 ]; then echo "flat synthesis failed, see $(size_build)/flat.log"; exit 1; fi
	$(python) flow/size_by_unit.py --streams $(size_streams) $(call size_report,hierarchical) $(call size_report,flat) $(size_table)
