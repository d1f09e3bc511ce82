SCAN_WORK := $(BUILD)/scan
SCAN_TILE_RESULTS := $(BUILD)/dmu_tile/results/asap7/dmu_tile/base
SCAN_TOP_RESULTS := $(BUILD)/dmu_top/results/asap7/dmu_top/base
SCAN_TILE_RECORD := $(SCAN_TILE_RESULTS)/scan_chains.json
SCAN_STAGES := 3_3_place_gp 3_place 4_cts 5_route 6_final

# A rerun rewrites the early stages first, so the newest database is the
# current one, whatever its stage.
scan_newest = $$(ls -t $(foreach stage,$(SCAN_STAGES),$(1)/$(stage).odb) 2>/dev/null | head -1)
scan_database = db=$(call scan_newest,$(1)); \
  if [ -z "$$db" ]; then echo "FAIL no placed or routed database under $(1)"; exit 1; fi

SCAN_THREADS ?= 2
SCAN_SHIFT = python3 scripts/scan_shift.py --threads $(SCAN_THREADS) --model tests/scan/fakeram_256x64.v --hold scan_en=1 --hold test_mode=1
SCAN_TILE_ARGS := --top dmu_tile --chains $(SCAN_TILE_RECORD) --clock core_clk --hold core_rst_n=1
SCAN_TOP_ARGS := --top dmu_top --chains $(SCAN_TOP_RESULTS)/scan_chains_core.json \
  --chains $(SCAN_TOP_RESULTS)/scan_chains_ahb.json --pass-through scan_in:scan_out \
  --clock core_clk --clock ahb_hclk --hold core_rst_n=1 --hold ahb_hresetn=1

.PHONY: spef-drop-check flat-liberty-check scan-shift-tile scan-shift-top scan-shift-top-full scan-shift-bad xcheck xcheck-bad \
  xcheck-netlists xcheck-tile-netlist xcheck-top-netlist xcheck-netlist-bad xcheck-tile-proof xcheck-tile-proof-bad

scan-shift-tile:
	@$(call scan_database,$(SCAN_TILE_RESULTS)); \
	$(SCAN_SHIFT) $(SCAN_TILE_ARGS) --db $$db --netlist $(SCAN_WORK)/tile/dmu_tile.v --work $(SCAN_WORK)/tile

# the tiles as shift registers of their recorded chains
scan-shift-top:
	@$(call scan_database,$(SCAN_TOP_RESULTS)); \
	$(SCAN_SHIFT) $(SCAN_TOP_ARGS) --block dmu_tile=$(SCAN_TILE_RECORD) \
	  --db $$db --netlist $(SCAN_WORK)/top/dmu_top.v --work $(SCAN_WORK)/top

# the tiles as their own netlist, about four minutes
scan-shift-top-full:
	@$(call scan_database,$(SCAN_TOP_RESULTS)); top_db=$$db; \
	$(call scan_database,$(SCAN_TILE_RESULTS)); \
	$(SCAN_SHIFT) $(SCAN_TOP_ARGS) --block dmu_tile=$(SCAN_TILE_RECORD)=$$db \
	  --db $$top_db --netlist $(SCAN_WORK)/top_full/dmu_top.v --work $(SCAN_WORK)/top_full

# Chain 1 of the tile is cut in a copy of its netlist. Only that chain may
# fail, and the simulation must see it.
scan-shift-bad:
	@$(call scan_database,$(SCAN_TILE_RESULTS)); mkdir -p $(SCAN_WORK)/tile_cut; \
	$(SCAN_SHIFT) $(SCAN_TILE_ARGS) --cut 1 --db $$db --netlist $(SCAN_WORK)/tile_cut/dmu_tile.v \
	  --work $(SCAN_WORK)/tile_cut > $(SCAN_WORK)/tile_cut/check.log 2>&1; status=$$?; \
	cat $(SCAN_WORK)/tile_cut/check.log; \
	if [ $$status -eq 1 ] && grep -q '^FAIL scan_in\[1\] -> scan_out\[1\]: simulation:' $(SCAN_WORK)/tile_cut/check.log \
	  && ! grep -q '^FAIL scan_in\[[023]\]' $(SCAN_WORK)/tile_cut/check.log; then \
	  echo "scan-shift-bad: the cut chain failed as expected"; \
	else \
	  echo "scan-shift-bad: expected a failure of chain 1 alone, the check returned $$status"; exit 1; \
	fi

xcheck:
	python3 scripts/xcheck.py --work $(BUILD)/xcheck/rtl

# CTRL.enable loses its reset in a copy of the RTL
xcheck-bad:
	@mkdir -p $(BUILD)/xcheck/unreset; \
	python3 scripts/xcheck.py --work $(BUILD)/xcheck/unreset --patch tests/xcheck/unreset_enable.patch \
	  > $(BUILD)/xcheck/unreset/check.log 2>&1; status=$$?; \
	cat $(BUILD)/xcheck/unreset/check.log; \
	if [ $$status -eq 1 ] && grep -q '^XCHECK FAIL .* after reset: ' $(BUILD)/xcheck/unreset/check.log; then \
	  echo "xcheck-bad: the unreset register failed the check as expected"; \
	else \
	  echo "xcheck-bad: expected unknown outputs after reset, the check returned $$status"; exit 1; \
	fi

# final netlists with the kit's cell models and the SRAM model of sign-off
XCHECK_TILE_NETLIST ?= $(SCAN_TILE_RESULTS)/6_final.v
XCHECK_TOP_NETLIST ?= $(SCAN_TOP_RESULTS)/6_final.v
XCHECK_TILE_ARGS := --bench tests/xcheck/dmu_tile_xcheck_tb.sv --top dmu_tile_xcheck_tb --design dmu_tile

xcheck-netlists: xcheck-tile-netlist xcheck-top-netlist

XCHECK_PROOF = python3 scripts/xcheck_proof.py --netlist $(XCHECK_TILE_NETLIST)

# the simulation, then the proof, which settles the simulation's unknown outputs
xcheck-tile-netlist:
	@mkdir -p $(BUILD)/xcheck/tile_netlist; \
	python3 scripts/xcheck.py --work $(BUILD)/xcheck/tile_netlist --netlist $(XCHECK_TILE_NETLIST) $(XCHECK_TILE_ARGS) \
	  > $(BUILD)/xcheck/tile_netlist/check.log 2>&1; \
	cat $(BUILD)/xcheck/tile_netlist/check.log; \
	$(XCHECK_PROOF) --work $(BUILD)/xcheck/tile_proof --simulation $(BUILD)/xcheck/tile_netlist/check.log

# two copies of the tile from different unknown states, with the bench's reset and idle inputs
xcheck-tile-proof:
	$(XCHECK_PROOF) --work $(BUILD)/xcheck/tile_proof

# the tiles as their own netlist
xcheck-top-netlist:
	python3 scripts/xcheck.py --work $(BUILD)/xcheck/top_netlist --netlist $(XCHECK_TOP_NETLIST) --netlist $(XCHECK_TILE_NETLIST)

# core_rst_n reaches nothing inside a copy of the tile's netlist
xcheck-netlist-bad:
	@mkdir -p $(BUILD)/xcheck/tile_cut; \
	python3 scripts/xcheck.py --work $(BUILD)/xcheck/tile_cut --netlist $(XCHECK_TILE_NETLIST) $(XCHECK_TILE_ARGS) \
	  --cut dmu_tile:core_rst_n > $(BUILD)/xcheck/tile_cut/check.log 2>&1; status=$$?; \
	cat $(BUILD)/xcheck/tile_cut/check.log; \
	if [ $$status -eq 1 ] && grep -q '^XCHECK FAIL .* after reset: tile_up = x' $(BUILD)/xcheck/tile_cut/check.log; then \
	  echo "xcheck-netlist-bad: the tile without its reset failed the check as expected"; \
	else \
	  echo "xcheck-netlist-bad: expected unknown outputs after reset, the check returned $$status"; exit 1; \
	fi

# The copy without core_rst_n of xcheck-netlist-bad must also fail the proof, and with it the
# whole check, although every failure of its simulation is an unknown output.
xcheck-tile-proof-bad: xcheck-netlist-bad
	@mkdir -p $(BUILD)/xcheck/tile_proof_cut; \
	$(XCHECK_PROOF) --work $(BUILD)/xcheck/tile_proof_cut --cut dmu_tile:core_rst_n \
	  --simulation $(BUILD)/xcheck/tile_cut/check.log > $(BUILD)/xcheck/tile_proof_cut/check.log 2>&1; status=$$?; \
	cat $(BUILD)/xcheck/tile_proof_cut/check.log; \
	if [ $$status -eq 1 ] && grep -q '^FAIL \w*_known at step [0-9]*, sample 1 after reset' $(BUILD)/xcheck/tile_proof_cut/check.log \
	  && grep -q '^FAIL X check of dmu_tile: the proof failed' $(BUILD)/xcheck/tile_proof_cut/check.log; then \
	  echo "xcheck-tile-proof-bad: the tile without its reset failed the proof and the check as expected"; \
	else \
	  echo "xcheck-tile-proof-bad: expected the copies to differ at the first sample, the proof returned $$status"; exit 1; \
	fi

# the timing ECO's SPEF filter (scripts/spef_drop_nets.py): drops a listed net written with the
# database's escapes, keeps the other, and fails on a file without a name map
spef-drop-check:
	@mkdir -p $(BUILD)/spef_drop; set -e; \
	python3 scripts/spef_drop_nets.py tests/cases/spef_drop/two_nets.spef tests/cases/spef_drop/nets.txt $(BUILD)/spef_drop/kept.spef; \
	test "$$(grep -c '^\*D_NET' $(BUILD)/spef_drop/kept.spef)" = 1; grep -q '^\*D_NET \*2 ' $(BUILD)/spef_drop/kept.spef; \
	if python3 scripts/spef_drop_nets.py tests/cases/spef_drop/no_name_map.spef tests/cases/spef_drop/nets.txt $(BUILD)/spef_drop/bad.spef; then \
	  echo "spef-drop-check: a SPEF without a name map passed"; exit 1; fi; \
	python3 scripts/spef_drop_nets.py tests/cases/spef_drop/two_nets.spef tests/cases/spef_drop/nets.txt $(BUILD)/spef_drop/merged.spef \
	  --insert tests/cases/spef_drop/estimate.spef; \
	test "$$(grep -c '^\*D_NET' $(BUILD)/spef_drop/merged.spef)" = 3; \
	grep -qx '\*D_NET a\\\.b\\\[0\\\] 3' $(BUILD)/spef_drop/merged.spef; \
	grep -qx '2 a\\\.b\\\[0\\\]:0 u2:A 500' $(BUILD)/spef_drop/merged.spef; \
	grep -qx '\*D_NET new_net 2' $(BUILD)/spef_drop/merged.spef; \
	if python3 scripts/spef_drop_nets.py tests/cases/spef_drop/two_nets.spef tests/cases/spef_drop/nets.txt $(BUILD)/spef_drop/bad.spef \
	  --insert tests/cases/spef_drop/estimate_short.spef; then \
	  echo "spef-drop-check: an estimate without a listed net passed"; exit 1; fi; \
	echo "spef-drop-check: one net dropped, one kept, the estimates of the listed nets put in their units; the file without a name map and the estimate without a listed net failed as expected"

# The flat check's copy of a clock gate keeps one CLK to GCLK arc and leaves every other arc as it
# was; a gate without conditional arcs must be refused.
flat-liberty-check:
	@mkdir -p $(BUILD)/flat_liberty; set -e; \
	python3 scripts/flat_liberty.py tests/cases/flat_liberty/gate.lib $(BUILD)/flat_liberty/gate.lib; \
	test "$$(grep -c 'timing ()' $(BUILD)/flat_liberty/gate.lib)" = 3; \
	test "$$(grep -c 'when :' $(BUILD)/flat_liberty/gate.lib)" = 2; \
	grep -q 'values ("22")' $(BUILD)/flat_liberty/gate.lib; ! grep -q 'values ("21")' $(BUILD)/flat_liberty/gate.lib; \
	if python3 scripts/flat_liberty.py tests/cases/flat_liberty/gate_without_conditions.lib $(BUILD)/flat_liberty/bad.lib; then \
	  echo "flat-liberty-check: a gate without conditional arcs passed"; exit 1; fi; \
	echo "flat-liberty-check: PASS"

# Proof behind the functional mode's multicycle paths from the scan inputs: each scan_in port reaches
# only SI pins of scan flops whose SE is scan_en, in the tile and then in the top with the tile's pins
# (scripts/scan_in_proof.tcl).
PROOF_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
PROOF_KIT_LEFS := $(PROOF_LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PROOF_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
PROOF_RUN = openroad -no_init -exit scripts/scan_in_proof.tcl 2>&1 | grep -v '^\[\(WARNING\|INFO\)'

.PHONY: scan-in-proof scan-in-proof-bad
scan-in-proof:
	@set -o pipefail; \
	PROOF_LEFS="$(PROOF_KIT_LEFS) $(PROOF_LEF_DIR)/fakeram_256x64.lef" PROOF_TOP=dmu_tile \
	  PROOF_NETLIST=$(SCAN_TILE_RESULTS)/6_final.v $(PROOF_RUN) | grep 'PROOF\|FAIL'; \
	PROOF_LEFS="$(PROOF_KIT_LEFS) $(TILE_VIEWS)/dmu_tile.lef" PROOF_TOP=dmu_top PROOF_BLOCKS="dmu_tile:scan_in*" \
	  PROOF_NETLIST=$(SCAN_TOP_RESULTS)/6_final.v $(PROOF_RUN) | grep 'PROOF\|FAIL'

# the good case passes, and each bad case fails on its own fault
scan-in-proof-bad:
	@set -o pipefail; mkdir -p $(BUILD); cases=tests/cases/scan_in_proof; \
	PROOF_LEFS="$(PROOF_KIT_LEFS)" PROOF_TOP=proof_case PROOF_NETLIST=$$cases/good.v $(PROOF_RUN) | grep -q 'SCAN-IN PROOF PASS' \
	  || { echo "scan-in-proof-bad: the good case did not pass"; exit 1; }; \
	for bad in logic:'reaches in_nand/A' inverted_se:'scan_en arrives inverted'; do \
	  name=$${bad%%:*}; expect=$${bad#*:}; \
	  PROOF_LEFS="$(PROOF_KIT_LEFS)" PROOF_TOP=proof_case PROOF_NETLIST=$$cases/$$name.v $(PROOF_RUN) > $(BUILD)/scan_in_proof_$$name.log; \
	  status=$$?; cat $(BUILD)/scan_in_proof_$$name.log | grep 'FAIL'; \
	  if [ $$status -ne 0 ] && grep -q "$$expect" $(BUILD)/scan_in_proof_$$name.log \
	    && grep -q 'SCAN-IN PROOF FAIL' $(BUILD)/scan_in_proof_$$name.log; then \
	    echo "scan-in-proof-bad: $$name failed as expected"; \
	  else echo "scan-in-proof-bad: $$name did not fail on '$$expect'"; exit 1; fi; \
	done

# The tile's abstract must hide every wire of the routed tile from the top: metal outside the
# abstract's obstructions and pins is where a wire of the top can short to the tile.
.PHONY: abstract-cover abstract-cover-bad
ABSTRACT_PYTHON := $(or $(PYTHON_EXE),python3)
abstract-cover:
	$(ABSTRACT_PYTHON) scripts/abstract_cover.py --lef $(SCAN_TILE_RESULTS)/dmu_tile.lef --gds $(SCAN_TILE_RESULTS)/6_final.gds --cell dmu_tile

# An abstract that leaves a strap's column open below the strap's end, over a wire of another net,
# must fail; the same cell with that part blocked must pass.
ABSTRACT_CASE := tests/cases/abstract_cover
abstract-cover-bad:
	@mkdir -p $(BUILD)/abstract_cover
	$(ABSTRACT_PYTHON) $(ABSTRACT_CASE)/make_gds.py $(BUILD)/abstract_cover/case.gds
	$(ABSTRACT_PYTHON) scripts/abstract_cover.py --lef $(ABSTRACT_CASE)/good.lef --gds $(BUILD)/abstract_cover/case.gds --cell case
	@if $(ABSTRACT_PYTHON) scripts/abstract_cover.py --lef $(ABSTRACT_CASE)/bad.lef --gds $(BUILD)/abstract_cover/case.gds --cell case; then \
	  echo "abstract-cover-bad: the open strap column passed"; exit 1; \
	else echo "abstract-cover-bad: the open strap column failed as expected"; fi
