TILE_VIEWS := $(BUILD)/dmu_tile/results/asap7/dmu_tile/base

.PHONY: signoff signoff-tile signoff-top signoff-own

# every level from a clean checkout to GDS, then the sign-off command and the project's own checks
signoff: signoff-tile signoff-top signoff-own

signoff-tile: cells
	$(MAKE) --no-print-directory tile-final tile-abstract
	signoff run signoff/dmu_tile.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/dmu_tile

# The top reads the routed tile's timing views, one per corner, and balances its tree against the
# routed tile's clock insertion. Its LEF is written by the same script at every tile stage, so the
# top's synthesis and placement keep their results.
TOP_FINAL_VIEWS = TOP_TILE_LIB=$(TILE_VIEWS)/dmu_tile_slow.lib TOP_TILE_FAST_LIB=$(TILE_VIEWS)/dmu_tile_fast.lib \
  TOP_TILE_ODB=$(TILE_VIEWS)/6_final.odb

signoff-top: signoff-tile
	$(MAKE) --no-print-directory top-final top-abstract $(TOP_FINAL_VIEWS)
	signoff run signoff/dmu_top.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/dmu_top

signoff-own: signoff-top
	$(MAKE) --no-print-directory scan-shift-tile scan-shift-top-full xcheck xcheck-netlists scan-in-proof abstract-cover
	$(MAKE) --no-print-directory flat-timing routed-checks
	$(MAKE) --no-print-directory count-cells NETLIST=$(BUILD)/dmu_tile/results/asap7/dmu_tile/base/6_final.v TOP=dmu_tile MACROS=fakeram_256x64
	$(MAKE) --no-print-directory count-cells NETLIST=$(BUILD)/dmu_top/results/asap7/dmu_top/base/6_final.v TOP=dmu_top MACROS=dmu_tile
