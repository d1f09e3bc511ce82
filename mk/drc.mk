DRC_WORK := $(BUILD)/drc
DRC_DECK := $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc
DRC_CPUS ?= 2
# two windows of 20 um stay under 2.5 GB, and larger ones cost more time per area
DRC_WINDOW ?= 20
FULL_DRC = $(PYTHON_EXE) scripts/full_drc.py --deck $(DRC_DECK) --cpus $(DRC_CPUS) --window $(DRC_WINDOW)

DRC_TILE_GDS ?= $(BUILD)/dmu_tile/results/asap7/dmu_tile/base/6_final.gds
DRC_TOP_GDS ?= $(BUILD)/dmu_top/results/asap7/dmu_top/base/6_final.gds

# The rules that the flow's own gcd breaks with the kit's deck. On the gcd of drc-baseline-1 these
# were GATE.S.1 (22 markers), LIG.S.4-5 (35), M1.S.2 (9), V1.S.4 (36), V2.M3.AUX.2 (56),
# V4.M5.AUX.2 (112) and V5.M6.AUX.2 (16).
DRC_BASELINE_WORK := $(BUILD)/drc_baseline
DRC_BASELINE_GDS := $(DRC_BASELINE_WORK)/results/asap7/gcd/base/6_final.gds
DRC_BASELINE := $(DRC_BASELINE_WORK)/baseline.tsv

.PHONY: drc-baseline tile-drc-full top-drc-full drc-full-bad

drc-baseline: $(DRC_BASELINE)

$(DRC_BASELINE_GDS):
	@mkdir -p $(DRC_BASELINE_WORK)
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_HOME)/designs/asap7/gcd/config.mk \
	  WORK_HOME=$(abspath $(DRC_BASELINE_WORK)) NUM_CORES=2 > $(DRC_BASELINE_WORK)/flow.log 2>&1 \
	  || { tail -20 $(DRC_BASELINE_WORK)/flow.log; exit 1; }

$(DRC_BASELINE): $(DRC_BASELINE_GDS) $(DRC_DECK) scripts/full_drc.py scripts/drc_deck.py
	$(FULL_DRC) --gds $(DRC_BASELINE_GDS) --top gcd --work $(DRC_WORK)/gcd --write-baseline $@

tile-drc-full: $(DRC_BASELINE)
	$(FULL_DRC) --gds $(DRC_TILE_GDS) --top dmu_tile --baseline $(DRC_BASELINE) --work $(DRC_WORK)/tile

# 450 windows of the top at 20 um, 7 to 13 hours on two CPUs by the tile's window times
top-drc-full: $(DRC_BASELINE)
	$(FULL_DRC) --gds $(DRC_TOP_GDS) --top dmu_top --baseline $(DRC_BASELINE) --work $(DRC_WORK)/top

# An M2 wire 12 nm wide among wires of 18 nm (tests/cases/drc_bad_m2.py) must fail on M2.W.1.
drc-full-bad: $(DRC_BASELINE)
	@mkdir -p $(DRC_WORK)/bad
	$(PYTHON_EXE) tests/cases/drc_bad_m2.py $(DRC_WORK)/bad/drc_bad_m2.gds
	@$(FULL_DRC) --gds $(DRC_WORK)/bad/drc_bad_m2.gds --top drc_bad_m2 --baseline $(DRC_BASELINE) \
	  --work $(DRC_WORK)/bad > $(DRC_WORK)/bad/check.log 2>&1; status=$$?; \
	cat $(DRC_WORK)/bad/check.log; \
	if [ $$status -eq 1 ] && awk -F'\t' '$$1 == "M2.W.1" && $$6 == "FAIL" { found = 1 } END { exit !found }' \
	  $(DRC_WORK)/bad/counts.tsv; then \
	  echo "drc-full-bad: the narrow M2 wire failed on M2.W.1 as expected"; \
	else \
	  echo "drc-full-bad: expected a failure on M2.W.1, the check returned $$status"; exit 1; \
	fi
