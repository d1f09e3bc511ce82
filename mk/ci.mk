SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_CORES ?= 14

# CI runs two lanes side by side: sign-off's function checks and the bench at six tiles on half of
# SIGNOFF_CORES, and the tile's flow with the checks that read it on half of THREADS. Steps that the
# flow lane runs side by side take one thread each, so neither lane goes over its share.
CI_FUNCTION_CORES := $(shell echo $$(( $(SIGNOFF_CORES) > 1 ? $(SIGNOFF_CORES) / 2 : 1 )))
CI_FLOW_THREADS := $(shell echo $$(( $(THREADS) > 1 ? $(THREADS) / 2 : 1 )))
CI_ONE_THREAD := THREADS=1 TOP_THREADS=1 SCAN_THREADS=1 SIGNOFF_CORES=1

.PHONY: test ci-function-lane ci-flow-lane test-checks strip-pair-check test-function test-tile-place test-tile-early \
  test-tile-scan test-top-early model-self-test

# the test command of every landing
test:
	$(MAKE) --no-print-directory -j2 --output-sync=recurse ci-function-lane ci-flow-lane \
	  CI_FUNCTION_CORES=$(CI_FUNCTION_CORES) CI_FLOW_THREADS=$(CI_FLOW_THREADS)
	@echo "test: every step passed"

ci-function-lane:
	$(MAKE) --no-print-directory test-function SIGNOFF_CORES=$(CI_FUNCTION_CORES)
	$(MAKE) --no-print-directory test-bench-tiles BENCH_TILES_JOBS=$(CI_FUNCTION_CORES)

# the short checks beside the tile's synthesis, then floorplan and global placement on the lane's
# threads, then the steps that read the placed tile
ci-flow-lane: cells
	$(MAKE) --no-print-directory -j$(CI_FLOW_THREADS) test-checks tile-synth $(CI_ONE_THREAD)
	$(MAKE) --no-print-directory ci-tile-place THREADS=$(CI_FLOW_THREADS)
	$(MAKE) --no-print-directory -j$(CI_FLOW_THREADS) test-tile-early test-tile-scan test-top-early $(CI_ONE_THREAD)

test-checks: cells check-cells-bad vt-margin-case abstract-cover-bad tile-check-floorplan-bad xcheck xcheck-bad views-check-bad model-self-test spef-drop-check flat-liberty-check scan-in-proof-bad strip-pair-check

# the top's row strips each hold a whole M6 strap pair; the check must also refuse strips that do not
strip-pair-check:
	tclsh tests/cases/strip_pair.tcl

model-self-test:
	python3 model/dmu_model.py --self-test

test-function:
	signoff run signoff/dmu_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out $(SIGNOFF_OUT)/ci_top_function
	signoff run signoff/dmu_tile.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out $(SIGNOFF_OUT)/ci_tile_function

# the main partition through global placement, its floorplan and scan targets, and its early sign-off
test-tile-place: cells
	$(MAKE) --no-print-directory ci-tile-place
	$(MAKE) --no-print-directory test-tile-early test-tile-scan

# on the database after global placement, which ci-tile-place copies to placed.odb
test-tile-early:
	signoff run signoff/dmu_tile.toml --early $(BUILD)/dmu_tile/placed.odb -j $(SIGNOFF_CORES) \
	  --out $(SIGNOFF_OUT)/ci_tile_early

test-tile-scan: $(BUILD)/dmu_tile/stamps/place.done
	$(MAKE) --no-print-directory scan-shift-tile
	$(MAKE) --no-print-directory scan-shift-bad

# the top is not placed in CI: its synthesized netlist, read with the placed tile's views, carries the early checks
test-top-early: cells $(BUILD)/dmu_tile/stamps/place.done
	$(MAKE) --no-print-directory top-synth TOP_TILE_ODB=$(BUILD)/dmu_tile/results/asap7/dmu_tile/base/3_place.odb
	signoff run signoff/dmu_top.toml --early $(BUILD)/dmu_top/results/asap7/dmu_top/base/1_2_yosys.v \
	  -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/ci_top_early
