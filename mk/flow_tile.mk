TILE_CONFIG := flow/dmu_tile/config.mk
TILE_WORK := $(BUILD)/dmu_tile
TILE_STAMPS := $(TILE_WORK)/stamps
TILE_RESULTS := $(TILE_WORK)/results/asap7/dmu_tile/base
TILE_LOGS := $(TILE_WORK)/logs/asap7/dmu_tile/base
TILE_DONT_USE := $(BUILD)/cells/dont_use.txt
TILE_CTS_BUFFERS := $(BUILD)/cells/cts_buffers.txt

# The platform sets its own list, so the approved one goes on the command line.
# DFFHQx4 has no scan twin, which leaves DFFHQN for the flops.
# ORFS's stage targets depend on their order, so its make runs one job even under make -j.
TILE_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(TILE_CONFIG)) WORK_HOME=$(abspath $(TILE_WORK)) NUM_CORES=$(THREADS) \
  DONT_USE_CELLS='$(shell cat $(TILE_DONT_USE)) DFFHQx4_ASAP7_75t_*' \
  CTS_BUF_LIST='$(shell cat $(TILE_CTS_BUFFERS))'

TILE_OPENROAD = openroad -exit -no_init -threads $(THREADS)

# Stages run again when the content of their inputs changes, never for a
# newer date, so a fresh checkout reuses the results under build/. Each
# stamp holds a hash of the previous stamp and of the stage's own inputs,
# the scripts read without their comment lines.
TILE_INPUTS_synth = $(TILE_CONFIG) $(TILE_DONT_USE) $(TILE_CTS_BUFFERS) $(wildcard constraints/dmu_tile_*.tcl) \
  $$($(TILE_ORFS) print-VERILOG_FILES print-SDC_FILE | sed 's/^[A-Z_]*: //')
TILE_INPUTS_floorplan = $(addprefix flow/common/,dont_use.tcl pins.tcl scan.tcl) \
  $(addprefix flow/dmu_tile/,macros.tcl pdn.tcl pins.tcl scan_swap.tcl)
TILE_INPUTS_gplace = flow/dmu_tile/global_place.tcl
TILE_INPUTS_cts = flow/dmu_tile/cts.tcl flow/dmu_tile/post_cts.tcl
TILE_INPUTS_route = flow/dmu_tile/global_route.tcl
TILE_INPUTS_eco = flow/common/eco_extract.tcl flow/common/eco.tcl flow/common/hold_cells.tcl flow/common/approved.tcl
TILE_INPUTS_vt = flow/common/vt_swap.tcl
TILE_INPUTS_abstract = flow/common/abstract.tcl flow/common/tile_lef.tcl

$(TILE_STAMPS)/synth.sha: $(TILE_DONT_USE)
$(TILE_STAMPS)/floorplan.sha: $(TILE_STAMPS)/synth.done
$(TILE_STAMPS)/gplace.sha: $(TILE_STAMPS)/floorplan.done
$(TILE_STAMPS)/place.sha: $(TILE_STAMPS)/gplace.done
$(TILE_STAMPS)/cts.sha: $(TILE_STAMPS)/place.done
$(TILE_STAMPS)/route.sha: $(TILE_STAMPS)/cts.done
$(TILE_STAMPS)/eco.sha: $(TILE_STAMPS)/route.done
$(TILE_STAMPS)/vt.sha: $(TILE_STAMPS)/$(if $(filter 1,$(TILE_ECO)),eco,route).done
$(TILE_STAMPS)/final.sha: $(TILE_STAMPS)/vt.done
$(TILE_STAMPS)/abstract.sha: $(TILE_STAMPS)/final.done

$(TILE_STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@set -o pipefail; { echo $*; cat $(filter %.sha,$(^:.done=.sha)) /dev/null; \
	  for file in $(TILE_INPUTS_$*); do echo $$file; case $$file in \
	    *.sv|*.v) cat $$file ;; \
	    *) grep -v '^[[:space:]]*#' $$file || test $$? -eq 1 ;; \
	  esac; done; } \
	  | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TILE_STAMPS)/synth.done: $(TILE_STAMPS)/synth.sha
	@$(TILE_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	@touch $@

$(TILE_STAMPS)/floorplan.done: $(TILE_STAMPS)/floorplan.sha
	@$(TILE_ORFS) do-floorplan
	@touch $@

$(TILE_STAMPS)/gplace.done: $(TILE_STAMPS)/gplace.sha
	@$(TILE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	@touch $@

$(TILE_STAMPS)/place.done: $(TILE_STAMPS)/place.sha
	@$(TILE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	@touch $@

$(TILE_STAMPS)/cts.done: $(TILE_STAMPS)/cts.sha
	@$(TILE_ORFS) do-cts
	@touch $@

$(TILE_STAMPS)/route.done: $(TILE_STAMPS)/route.sha
	@$(TILE_ORFS) do-route
	cp $(TILE_RESULTS)/5_route.odb $(TILE_RESULTS)/5_4_routed.odb
	@touch $@

# Timing repair on the routed database, with the new cells routed alone. Its detailed route went
# over the whole tile again at the pace of the first (tile-eco-1), so the stage runs only on request.
TILE_ECO ?= 0

$(TILE_STAMPS)/eco.done: $(TILE_STAMPS)/eco.sha
	$(TILE_ORFS) run RUN_SCRIPT=$(abspath flow/common/eco_extract.tcl) RUN_LOG_NAME_STEM=5_4_eco_extract
	ECO_SDC=$(abspath $(shell $(TILE_ORFS) print-SDC_FILE | sed 's/^[A-Z_]*: //')) ECO_SETUP_MARGIN=0 ECO_HOLD_MARGIN=10 \
	  $(TILE_ORFS) run RUN_SCRIPT=$(abspath flow/common/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco
	cp $(TILE_RESULTS)/5_route.odb $(TILE_RESULTS)/5_4_eco.odb
	@touch $@

# Threshold-voltage swaps for the last hold and slew misses, on extracted parasitics. A swap keeps
# the layout of the cell, so no wire changes.
$(TILE_STAMPS)/vt.done: $(TILE_STAMPS)/vt.sha
	ECO_SDC=$(abspath $(shell $(TILE_ORFS) print-SDC_FILE | sed 's/^[A-Z_]*: //')) \
	  VT_SOURCE=$(if $(filter 1,$(TILE_ECO)),5_4_eco.odb,5_4_routed.odb) VT_HOLD_MARGIN=5 VT_SETUP_MARGIN=10 VT_PORT_SKEW=30 \
	  $(TILE_ORFS) run RUN_SCRIPT=$(abspath flow/common/vt_swap.tcl) RUN_LOG_NAME_STEM=5_5_vt
	@touch $@

$(TILE_STAMPS)/final.done: $(TILE_STAMPS)/final.sha
	@$(TILE_ORFS) do-finish do-gds
	@touch $@

# One session a corner: with both loaded, the fast view takes the slow
# clock-to-output. The typical view is written too, so that the top's typical corner
# does not stand in with the slow one. The constraints leave out set_driving_cell here, which
# would count the clock port's driver into every arc.
$(TILE_STAMPS)/abstract.done: $(TILE_STAMPS)/abstract.sha
	for corner in slow fast typical; do \
	  case $$corner in \
	    typical) names="TC_NLDM_LIB_FILES ADDITIONAL_LIBS" ;; \
	    *) names=$${corner^^}_LIB_FILES ;; \
	  esac; \
	  libs=$$(for name in $$names; do $(TILE_ORFS) print-$$name | sed 's/^[A-Z_]*: //'; done); \
	  SDC_WITHOUT_DRIVERS=1 ABSTRACT_CORNER=$$corner ABSTRACT_LIBS="$$libs" \
	    ABSTRACT_SDC=$$($(TILE_ORFS) print-SDC_FILE | sed 's/^[A-Z_]*: //') ABSTRACT_DIR=$(TILE_RESULTS) \
	    $(TILE_OPENROAD) flow/common/abstract.tcl 2>&1 | tee $(TILE_LOGS)/7_abstract_$$corner.log; \
	  test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done
	@touch $@

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-route tile-eco tile-vt tile-final tile-abstract
tile-synth: $(TILE_STAMPS)/synth.done
tile-floorplan: $(TILE_STAMPS)/floorplan.done
tile-place: $(TILE_STAMPS)/place.done
tile-cts: $(TILE_STAMPS)/cts.done
tile-route: $(TILE_STAMPS)/route.done
tile-eco: $(TILE_STAMPS)/eco.done
tile-vt: $(TILE_STAMPS)/vt.done
tile-final: $(TILE_STAMPS)/final.done
tile-abstract: $(TILE_STAMPS)/abstract.done

# floorplan and scan targets
TILE_CHECK = $(TILE_OPENROAD) -python scripts/check_floorplan.py \
  --config $(TILE_CONFIG) --targets flow/dmu_tile/floorplan.toml --limits signoff/dmu_tile.limits.toml

.PHONY: tile-check-floorplan tile-check-routed tile-check-floorplan-bad
tile-check-floorplan: $(TILE_STAMPS)/gplace.done
	$(TILE_CHECK) --stage global --db $(TILE_RESULTS)/3_3_place_gp.odb \
	  --chains $(TILE_RESULTS)/scan_chains.json

tile-check-routed: $(TILE_STAMPS)/route.done
	$(TILE_CHECK) --stage routed --db $(TILE_RESULTS)/5_route.odb \
	  --chains $(TILE_RESULTS)/scan_chains.json

# The check must reject a floorplan that breaks every rule it holds.
TILE_BAD_CASE := tests/cases/floorplan_bad
tile-check-floorplan-bad:
	@mkdir -p $(TILE_WORK)
	@set +e; $(TILE_CHECK) --stage routed --db $(TILE_BAD_CASE)/dmu_tile.def \
	  --config $(TILE_BAD_CASE)/config.mk --chains $(TILE_BAD_CASE)/scan_chains.json \
	  > $(TILE_WORK)/check_floorplan_bad.log 2>&1; status=$$?; set -e; \
	cat $(TILE_WORK)/check_floorplan_bad.log; \
	if [ $$status -ne 1 ]; then echo "expected the check to fail (1), it returned $$status"; exit 1; fi; \
	while read -r item; do \
	  grep -q "^FAIL $$item:" $(TILE_WORK)/check_floorplan_bad.log || { echo "missing failure $$item"; exit 1; }; \
	done < $(TILE_BAD_CASE)/expected_failures; \
	echo "the check rejected the bad floorplan as expected"

# through global placement, for every landing
.PHONY: ci-tile-place
ci-tile-place: $(TILE_STAMPS)/gplace.done
	@$(TILE_ORFS) run RUN_SCRIPT=$(abspath flow/common/place_checks.tcl) RUN_LOG_NAME_STEM=3_9_place_checks
	@if sed -n '/reading constraints/,/constraints read/p' $(TILE_LOGS)/3_9_place_checks.log \
	  | grep -E 'WARNING STA-[0-9]+'; then echo "the constraints warn (a constraint that matches nothing?)"; exit 1; fi
	$(MAKE) --no-print-directory tile-check-floorplan
	cp $(TILE_RESULTS)/3_3_place_gp.odb $(TILE_WORK)/placed.odb

.PHONY: FORCE
FORCE:

# slack and worst paths at placement, slow corner for setup and fast for hold
.PHONY: tile-place-report
tile-place-report: $(TILE_STAMPS)/place.done
	@$(TILE_ORFS) run RUN_SCRIPT=$(abspath flow/common/place_report.tcl) RUN_LOG_NAME_STEM=3_9_place_report
	cat $(TILE_WORK)/reports/asap7/dmu_tile/base/3_place_timing.rpt

# placement picture, drawn by the GUI without a display
.PHONY: tile-place-picture
tile-place-picture: $(TILE_STAMPS)/place.done
	QT_QPA_PLATFORM=offscreen PICTURE_DB=$(TILE_RESULTS)/3_place.odb PICTURE_FILE=$(TILE_WORK)/place.png \
	  PICTURE_WIDTH=1200 openroad -gui -no_init flow/common/picture.tcl > $(TILE_LOGS)/3_9_place_picture.log 2>&1
	@test -s $(TILE_WORK)/place.png || { echo "no picture written"; exit 1; }

# picture of the routed tile
.PHONY: tile-final-picture
tile-final-picture: $(TILE_STAMPS)/final.done
	QT_QPA_PLATFORM=offscreen PICTURE_DB=$(TILE_RESULTS)/6_final.odb PICTURE_FILE=$(TILE_WORK)/final.png \
	  PICTURE_WIDTH=800 openroad -gui -no_init flow/common/picture.tcl > $(TILE_LOGS)/6_9_final_picture.log 2>&1
	@test -s $(TILE_WORK)/final.png || { echo "no picture written"; exit 1; }
