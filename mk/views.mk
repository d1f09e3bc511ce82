VIEWS := $(BUILD)/views
VIEWS_WORK := $(BUILD)/views_work
VIEWS_THREADS ?= 2
VIEWS_PYTHON := $(or $(PYTHON_EXE),python3)
VIEWS_OPENROAD = openroad -exit -no_init -threads $(VIEWS_THREADS)
VIEWS_TILE_RESULTS := $(BUILD)/dmu_tile/results/asap7/dmu_tile/base
VIEWS_TOP_RESULTS := $(BUILD)/dmu_top/results/asap7/dmu_top/base

# The run names are given on the command line. The commits default to the checkout's, which is what
# a clean checkout builds from.
VIEWS_COMMIT := $(shell git describe --always --dirty --abbrev=7 2>/dev/null)
VIEWS_TILE_RUN ?=
VIEWS_TOP_RUN ?=
VIEWS_TILE_COMMIT ?= $(VIEWS_COMMIT)
VIEWS_TOP_COMMIT ?= $(VIEWS_COMMIT)

views_print = $$($(1) print-$(2) | sed 's/^[A-Z_]*: //')
VIEWS_TILE_LIBS = VIEWS_LIBS_SLOW="$(call views_print,$(TILE_ORFS),SLOW_LIB_FILES)" \
  VIEWS_LIBS_FAST="$(call views_print,$(TILE_ORFS),FAST_LIB_FILES)" \
  VIEWS_LIBS_TYPICAL="$(call views_print,$(TILE_ORFS),TC_NLDM_LIB_FILES) $(call views_print,$(TILE_ORFS),ADDITIONAL_LIBS)"
VIEWS_TOP_LIBS = VIEWS_LIBS_SLOW="$(call views_print,$(TOP_ORFS),WC_NLDM_LIB_FILES) $(VIEWS_TILE_RESULTS)/dmu_tile_slow.lib" \
  VIEWS_LIBS_FAST="$(call views_print,$(TOP_ORFS),BC_NLDM_LIB_FILES) $(VIEWS_TILE_RESULTS)/dmu_tile_fast.lib" \
  VIEWS_LIBS_TYPICAL="$(call views_print,$(TOP_ORFS),TC_NLDM_LIB_FILES) $(VIEWS_TILE_RESULTS)/dmu_tile_typical.lib"

# Arguments: level, results folder, library settings, macros of the cell count.
# Each mode's SDC is written in one session and read back in another; the slacks must agree.
define views_level
	@set -eo pipefail; out=$(VIEWS)/$(1); work=$(VIEWS_WORK)/$(1); mkdir -p $$out $$work; \
	export $(3); \
	for file in $(addprefix $(2)/,6_final.gds 6_final.odb 6_final.spef $(1).lef $(1)_slow.lib $(1)_fast.lib $(1)_typical.lib) \
	  $$VIEWS_LIBS_SLOW $$VIEWS_LIBS_FAST $$VIEWS_LIBS_TYPICAL; do \
	  test -f $$file || { echo "FAIL $$file is missing"; exit 1; }; done; \
	test -n "$$VIEWS_LIBS_SLOW" -a -n "$$VIEWS_LIBS_FAST" -a -n "$$VIEWS_LIBS_TYPICAL" || { echo "FAIL no Liberty for a corner"; exit 1; }; \
	cp $(2)/6_final.gds $$out/$(1).gds; \
	cp $(2)/6_final.spef $$out/$(1).spef; \
	cp $(2)/$(1).lef $(2)/$(1)_slow.lib $(2)/$(1)_fast.lib $(2)/$(1)_typical.lib $$out/; \
	echo "$(1): netlists"; \
	VIEWS_DESIGN=$(1) VIEWS_OUT=$$out VIEWS_STEP=netlist VIEWS_DB=$(2)/6_final.odb VIEWS_PHYSICAL=$(CELL_DIR)/physical.txt \
	  $(VIEWS_OPENROAD) scripts/views.tcl > $$work/netlist.log 2>&1 || { tail $$work/netlist.log; exit 1; }; \
	grep -q '^VIEWS netlists of $(1) written' $$work/netlist.log; \
	for mode in func shift; do \
	  echo "$(1): $$mode constraints"; \
	  VIEWS_DESIGN=$(1) VIEWS_OUT=$$out VIEWS_STEP=$$mode VIEWS_DB=$(2)/6_final.odb VIEWS_SPEF=$(2)/6_final.spef \
	    VIEWS_SDC=constraints/$(1)_$$mode.sdc $(VIEWS_OPENROAD) scripts/views.tcl > $$work/$$mode.log 2>&1 \
	    || { tail $$work/$$mode.log; exit 1; }; \
	  VIEWS_DESIGN=$(1) VIEWS_OUT=$$out VIEWS_STEP=$$mode VIEWS_DB=$(2)/6_final.odb VIEWS_SPEF=$(2)/6_final.spef \
	    VIEWS_SDC=$$out/$(1)_$$mode.sdc VIEWS_REREAD=1 $(VIEWS_OPENROAD) scripts/views.tcl > $$work/$${mode}_reread.log 2>&1 \
	    || { tail $$work/$${mode}_reread.log; exit 1; }; \
	  grep "^VIEWS $$mode " $$work/$$mode.log > $$work/$$mode.slack || true; \
	  grep "^VIEWS $$mode " $$work/$${mode}_reread.log > $$work/$${mode}_reread.slack || true; \
	  test $$(wc -l < $$work/$$mode.slack) -eq 3 || { echo "FAIL $(1) $$mode: no slack at every corner"; exit 1; }; \
	  cat $$work/$$mode.slack; \
	  diff $$work/$$mode.slack $$work/$${mode}_reread.slack \
	    || { echo "FAIL $(1) $$mode: the written SDC times differently from constraints/$(1)_$$mode.sdc"; exit 1; }; \
	done; \
	echo "$(1): cell count"; \
	$(CELL_COUNT) $$out/$(1).v --top $(1) $(addprefix --macro ,$(4)) > $$out/$(1)_cells.txt 2>&1 || test $$? -eq 1; \
	cat $$out/$(1)_cells.txt
endef

.PHONY: views views-write views-check views-check-bad

# from a clean checkout: both levels through their flow and abstracts, then the views
views: cells $(TILE_STAMPS)/abstract.done
	$(MAKE) --no-print-directory top-final top-abstract $(TOP_FINAL_VIEWS)
	$(MAKE) --no-print-directory views-write
	$(MAKE) --no-print-directory views-check

# the views of the databases as they stand, with no flow stage run
views-write: cells
	@test -n "$(VIEWS_TILE_RUN)" -a -n "$(VIEWS_TOP_RUN)" \
	  || { echo "FAIL name the runs: VIEWS_TILE_RUN=... VIEWS_TOP_RUN=..."; exit 1; }
	rm -rf $(VIEWS) $(VIEWS_WORK)
	$(call views_level,dmu_tile,$(VIEWS_TILE_RESULTS),$(VIEWS_TILE_LIBS),fakeram_256x64)
	$(call views_level,dmu_top,$(VIEWS_TOP_RESULTS),$(VIEWS_TOP_LIBS),dmu_tile)
	@echo "dmu_top: cell count with the tiles"
	@cat $(VIEWS)/dmu_top/dmu_top.v $(VIEWS)/dmu_tile/dmu_tile.v > $(VIEWS_WORK)/dmu_top_block.v
	@$(CELL_COUNT) $(VIEWS_WORK)/dmu_top_block.v --top dmu_top --macro fakeram_256x64 > $(VIEWS)/dmu_top/dmu_top_block_cells.txt 2>&1 \
	  || test $$? -eq 1
	@cat $(VIEWS)/dmu_top/dmu_top_block_cells.txt
	@mkdir -p $(VIEWS)/cells
	cp $(CELL_DIR)/approved.txt $(CELL_DIR)/physical.txt $(CELL_DIR)/removed.txt $(VIEWS)/cells/
	$(VIEWS_PYTHON) scripts/views.py manifest --views $(VIEWS) \
	  --header "Urukan-DMU views: dmu_tile of $(VIEWS_TILE_RUN) ($(VIEWS_TILE_COMMIT)), dmu_top of $(VIEWS_TOP_RUN) ($(VIEWS_TOP_COMMIT))" \
	  --header "written by make views at $(VIEWS_COMMIT) from the final databases and committed files" \
	  --header "corners: slow SS 0.63 V 100 C, fast FF 0.77 V 0 C, typical TT 0.70 V 25 C; parasitics from the kit's one extraction set" \
	  $(foreach level,dmu_tile dmu_top,$(call views_entries,$(level),$(VIEWS_$(if $(filter dmu_tile,$(level)),TILE,TOP)_RUN),$(VIEWS_$(if $(filter dmu_tile,$(level)),TILE,TOP)_COMMIT))) \
	  --entry "dmu_top/dmu_top_block_cells.txt|$(VIEWS_TOP_RUN), $(VIEWS_TILE_RUN)|$(VIEWS_COMMIT)|scripts/cell_count.py on dmu_top.v and dmu_tile.v together, eight tiles counted" \
	  $(foreach file,approved physical removed,--entry "cells/$(file).txt|make cells|$(VIEWS_COMMIT)|scripts/cell_list.py on the installed ASAP7 Liberty and LEF")

# Arguments: level, run, commit.
views_sram = $(if $(filter dmu_tile,$(1)),; SRAM fakeram_256x64 by its typical-only view at every corner with a 10% derate each way,; the SRAMs inside the tiles' views)
views_entries = \
  --entry "$(1)/$(1).gds|$(2)|$(3)|6_final.gds of the run$(if $(filter dmu_top,$(1)),; the eight dmu_tile instances merged in full$(comma) fakeram_256x64 without layout)" \
  --entry "$(1)/$(1).lef|$(2)|$(3)|abstract written from 6_final.odb (flow/common/abstract.tcl)" \
  --entry "$(1)/$(1)_slow.lib|$(2)|$(3)|write_timing_model at SS from 6_final.odb and .spef$(call views_sram,$(1))" \
  --entry "$(1)/$(1)_fast.lib|$(2)|$(3)|write_timing_model at FF from 6_final.odb and .spef$(call views_sram,$(1))" \
  --entry "$(1)/$(1)_typical.lib|$(2)|$(3)|write_timing_model at TT from 6_final.odb and .spef$(call views_sram,$(1))" \
  --entry "$(1)/$(1).v|$(2)|$(3)|write_verilog of 6_final.odb without $$(sed -n 's/^dropped //p' $(VIEWS_WORK)/$(1)/netlist.log | awk '{sum[$$1 ~ /^TAP/ ? "taps" : $$1 ~ /^FILL/ ? "fill" : "decap"] += $$2} END {printf "%d taps$(comma) %d fill$(comma) %d decap", sum["taps"], sum["fill"], sum["decap"]}'); tie cells kept" \
  --entry "$(1)/$(1)_physical.v|$(2)|$(3)|write_verilog -include_pwr_gnd of 6_final.odb$(comma) every instance" \
  --entry "$(1)/$(1).spef|$(2)|$(3)|6_final.spef of the run$(comma) the kit's one RC corner$(comma) used at slow$(comma) fast and typical" \
  --entry "$(1)/$(1)_func.sdc|$(2)|$(VIEWS_COMMIT)|constraints/$(1)_func.sdc read on 6_final.odb$(comma) written back by write_sdc" \
  --entry "$(1)/$(1)_shift.sdc|$(2)|$(VIEWS_COMMIT)|constraints/$(1)_shift.sdc read on 6_final.odb$(comma) written back by write_sdc" \
  --entry "$(1)/$(1)_cells.txt|$(2)|$(VIEWS_COMMIT)|scripts/cell_count.py on $(1).v against cells/approved.txt"
comma := ,

# The manifest, the layouts and abstracts, and the cell counts. Every item is checked.
views-check:
	@failed=0; \
	$(VIEWS_PYTHON) scripts/views.py check --views $(VIEWS) || failed=1; \
	$(VIEWS_PYTHON) scripts/views.py gds --gds $(VIEWS)/dmu_tile/dmu_tile.gds --level dmu_tile --empty fakeram_256x64 || failed=1; \
	$(VIEWS_PYTHON) scripts/views.py gds --gds $(VIEWS)/dmu_top/dmu_top.gds --level dmu_top --empty fakeram_256x64 \
	  --tile-gds $(VIEWS)/dmu_tile/dmu_tile.gds || failed=1; \
	$(VIEWS_PYTHON) scripts/views.py lef --lef $(VIEWS)/dmu_tile/dmu_tile.lef --level dmu_tile --netlist $(VIEWS)/dmu_tile/dmu_tile.v \
	  --supply-layer M5 --route-top 5 --gds $(VIEWS)/dmu_tile/dmu_tile.gds || failed=1; \
	$(VIEWS_PYTHON) scripts/views.py lef --lef $(VIEWS)/dmu_top/dmu_top.lef --level dmu_top --netlist $(VIEWS)/dmu_top/dmu_top.v \
	  --supply-layer M9 --route-top 7 --gds $(VIEWS)/dmu_top/dmu_top.gds || failed=1; \
	for count in dmu_tile/dmu_tile_cells.txt dmu_top/dmu_top_cells.txt dmu_top/dmu_top_block_cells.txt; do \
	  verdict=$$(tail -1 $(VIEWS)/$$count 2>/dev/null); \
	  if [ "$$verdict" = PASS ]; then echo "PASS cell count $$count"; else echo "FAIL cell count $$count: $${verdict:-missing}"; failed=1; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "views-check: FAIL"; exit 1; fi; echo "views-check: PASS"

# A manifest with a wrong checksum, a missing file and an unlisted one, and a LEF with a supply pin
# off its layer, a port without a pin and an open layer, must all fail.
VIEWS_BAD_CASE := tests/cases/views_bad
views-check-bad:
	@mkdir -p $(VIEWS_WORK); \
	$(VIEWS_PYTHON) scripts/views.py check --views $(VIEWS_BAD_CASE)/views > $(VIEWS_WORK)/check_bad.log 2>&1; status=$$?; \
	$(VIEWS_PYTHON) scripts/views.py lef --lef $(VIEWS_BAD_CASE)/dmu_tile.lef --level dmu_tile --netlist $(VIEWS_BAD_CASE)/dmu_tile.v \
	  --supply-layer M5 --route-top 5 >> $(VIEWS_WORK)/check_bad.log 2>&1; lef_status=$$?; \
	cat $(VIEWS_WORK)/check_bad.log; \
	if [ $$status -eq 1 ] && [ $$lef_status -eq 1 ] && grep -qxF -f $(VIEWS_BAD_CASE)/expected_failures $(VIEWS_WORK)/check_bad.log \
	  && [ $$(grep -cxF -f $(VIEWS_BAD_CASE)/expected_failures $(VIEWS_WORK)/check_bad.log) -eq $$(wc -l < $(VIEWS_BAD_CASE)/expected_failures) ]; then \
	  echo "views-check-bad: every bad input failed as expected"; \
	else echo "views-check-bad: expected the failures of $(VIEWS_BAD_CASE)/expected_failures, the checks returned $$status and $$lef_status"; exit 1; fi

# the bump table of the integration notes, from the committed feed points
.PHONY: doc-bumps
doc-bumps:
	python3 scripts/bump_table.py --power signoff/dmu_top.power.toml --out doc/bumps.inc
