SHELL := /bin/bash
export TMPDIR := /tmp
config := signoff/pasodoble_feq.toml
signoff_cores := 6
python := /usr/bin/python3

.PHONY: all ci signoff function early check-model check-model-fails sram-model four-state four-state-fails model clean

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

# no control output or gated control bit unknown after reset, and the same
# check failing on a clock gate without the reset in its enable
four-state:
	sh tests/four_state/run.sh

four-state-fails:
	sh tests/four_state/run.sh --bad

-include flow/flow.mk

# constraints and taps on the placed database
early: $(flow_build)/detail_place.odb
	signoff run $(config) --early $(flow_build)/detail_place.odb -j $(signoff_cores) --out build/signoff/early

# the checks that every landing runs; the flow runs beside the function checks
# and stops after placement, where the floorplan check and the early run read it
ci_steps := function check-model check-model-fails sram-model four-state four-state-fails detail-place early floorplan-check floorplan-check-fails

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

# every result from a clean checkout to GDS, the whole sign-off and the own scripts
signoff: gds
	signoff run $(config) -j $(signoff_cores)
	$(MAKE) --no-print-directory check-model sram-model four-state
	FLOORPLAN_CHECK_ODB=$(flow_build)/final.odb $(MAKE) --no-print-directory floorplan-check

clean:
	rm -rf build/*
