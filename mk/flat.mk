FLAT_WORK ?= $(BUILD)/flat
FLAT_TILE_RESULTS := $(BUILD)/dmu_tile/results/asap7/dmu_tile/base
FLAT_TOP_RESULTS := $(BUILD)/dmu_top/results/asap7/dmu_top/base
FLAT_TILE_DB ?= $(FLAT_TILE_RESULTS)/6_final.odb
FLAT_TOP_DB ?= $(FLAT_TOP_RESULTS)/6_final.odb
FLAT_TILE_SPEF ?= $(FLAT_TILE_RESULTS)/6_final.spef
FLAT_TOP_SPEF ?= $(FLAT_TOP_RESULTS)/6_final.spef
FLAT_ESTIMATE ?=
FLAT_CORE_PERIOD ?=
FLAT_THREADS ?= 2
FLAT_LIBS = $$($(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/dmu_tile/config.mk \
  WORK_HOME=$(CURDIR)/$(FLAT_WORK)/orfs print-$$(echo $(1) | tr a-z A-Z)_LIB_FILES | sed 's/^[A-Z_]*: //')

# Physical-only cells have no Liberty view and are left out of the netlists.
flat_netlist = test -f $(1) || { echo "FAIL missing file: $(1)"; exit 1; }; \
  openroad -exit -no_init -threads $(FLAT_THREADS) \
    <(echo 'read_db $(1); write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $(2)') > $(2).log 2>&1 \
  || { cat $(2).log; echo "FAIL netlist of $(1)"; exit 1; }

FLAT_TILE_NETLIST ?= $(FLAT_WORK)/dmu_tile.v
FLAT_TOP_NETLIST ?= $(FLAT_WORK)/dmu_top.v

# The sequential libraries are read through scripts/flat_liberty.py, whose copy (in $(FLAT_WORK)/lib) keeps
# only the unconditional CLK to GCLK arc of the clock gates: with the kit's when conditions, scan_en
# held high let only a falling edge through the gates, and 59,413 registers went unclocked in shift
# mode (flat-timing-4). A copy that can't be written is named all the same and fails as a missing file.
FLAT_SESSION_LIBS = $$(mkdir -p $(FLAT_WORK)/lib; for lib in $(call FLAT_LIBS,$(1)); do case $$lib in \
  *_SEQ_*) out=$(FLAT_WORK)/lib/$$(basename $$lib .gz); python3 scripts/flat_liberty.py $$lib $$out >&2 || rm -f $$out; echo $$out ;; \
  *) echo $$lib ;; esac; done)

# Arguments: corner, mode, log, settings that override the defaults.
flat_session = FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_LIBS="$(call FLAT_SESSION_LIBS,$(1))" \
  FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
  FLAT_TILE_SPEF=$(FLAT_TILE_SPEF) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_ESTIMATE=$(FLAT_ESTIMATE) \
  FLAT_CORE_PERIOD=$(FLAT_CORE_PERIOD) $(4) sta -no_splash -exit -threads $(FLAT_THREADS) scripts/flat_timing.tcl > $(3) 2>&1

.PHONY: flat-netlists flat-timing flat-timing-bad routed-checks routed-checks-bad

flat-netlists:
	@mkdir -p $(FLAT_WORK)
	@$(call flat_netlist,$(FLAT_TILE_DB),$(FLAT_WORK)/dmu_tile.v)
	@$(call flat_netlist,$(FLAT_TOP_DB),$(FLAT_WORK)/dmu_top.v)

# Every session runs. One passes only with exit status 0 and its verdict line, and
# FLAT_ESTIMATE=1 (no parasitics) never passes.
flat-timing: flat-netlists
	@failed=0; for corner in slow fast; do for mode in func shift; do \
	  log=$(FLAT_WORK)/$${corner}_$${mode}.log; \
	  $(call flat_session,$$corner,$$mode,$$log); status=$$?; \
	  grep -E '^(FAIL|FLAT TIMING|setup WNS|hold WNS|parasitics|port budgets|top registers|tile |[^ ]+\.tile )' $$log; \
	  if [ $$status -ne 0 ] || ! grep -qE '^FLAT TIMING (PASS|ESTIMATE) ' $$log; then failed=1; fi; \
	done; done; \
	if [ $$failed -ne 0 ]; then echo "flat-timing: FAIL, logs in $(FLAT_WORK)"; exit 1; fi; \
	if [ "$(FLAT_ESTIMATE)" = 1 ]; then echo "flat-timing: estimate without parasitics, no verdict"; \
	else echo "flat-timing: PASS"; fi

# A missing tile netlist, and core_clk at 200 ps in shift mode, must both fail.
flat-timing-bad: flat-netlists
	@mkdir -p $(FLAT_WORK)/bad; \
	$(call flat_session,slow,shift,$(FLAT_WORK)/bad/missing.log,FLAT_TILE_NETLIST=$(FLAT_WORK)/bad/dmu_tile.v); \
	status=$$?; cat $(FLAT_WORK)/bad/missing.log; \
	if [ $$status -eq 0 ] || ! grep -q '^FAIL missing file: .*bad/dmu_tile.v' $(FLAT_WORK)/bad/missing.log; then \
	  echo "flat-timing-bad: a missing tile netlist was not rejected"; exit 1; fi; \
	$(call flat_session,slow,shift,$(FLAT_WORK)/bad/period.log,FLAT_CORE_PERIOD=200); \
	status=$$?; grep -E '^(FAIL|FLAT TIMING|setup WNS|core_clk)' $(FLAT_WORK)/bad/period.log; \
	if [ $$status -eq 0 ] || ! grep -q '^FAIL setup: WNS -' $(FLAT_WORK)/bad/period.log; then \
	  echo "flat-timing-bad: a 200 ps core_clk did not fail setup"; exit 1; fi; \
	echo "flat-timing-bad: both bad inputs failed as expected"

ROUTED_TILE_DB ?= $(FLAT_TILE_RESULTS)/6_final.odb
ROUTED_TOP_DB ?= $(FLAT_TOP_RESULTS)/6_final.odb
ROUTED_CHECK = openroad -exit -no_init -threads $(FLAT_THREADS) -python scripts/routed_checks.py \
  --tile-db $(ROUTED_TILE_DB) --top-db $(ROUTED_TOP_DB)

routed-checks:
	@mkdir -p $(FLAT_WORK); set -o pipefail; $(ROUTED_CHECK) 2>&1 | tee $(FLAT_WORK)/routed_checks.log

# A band of 0.1 points around the target and 10 um channels must both fail.
routed-checks-bad:
	@mkdir -p $(FLAT_WORK); $(ROUTED_CHECK) --utilization-tolerance 0.1 --channel-limit 10 \
	  > $(FLAT_WORK)/routed_checks_bad.log 2>&1; status=$$?; cat $(FLAT_WORK)/routed_checks_bad.log; \
	if [ $$status -eq 1 ] && grep -q '^FAIL tile utilization:' $(FLAT_WORK)/routed_checks_bad.log \
	  && grep -q '^FAIL channels:' $(FLAT_WORK)/routed_checks_bad.log; then \
	  echo "routed-checks-bad: both tight limits failed as expected"; \
	else echo "routed-checks-bad: expected utilization and channel failures, the check returned $$status"; exit 1; fi
