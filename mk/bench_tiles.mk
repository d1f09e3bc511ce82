# the bench at six tiles, and the bench on two known bad inputs
BENCH_TILES_JOBS ?= $(SIGNOFF_CORES)
BENCH_TILES = python3 scripts/bench_tiles.py --jobs $(BENCH_TILES_JOBS)

.PHONY: test-bench-tiles bench-tiles6 bench-tiles6-bad bench-reserved-bad

test-bench-tiles: bench-tiles6 bench-tiles6-bad bench-reserved-bad

bench-tiles6:
	$(BENCH_TILES) --tiles 6 --work $(BUILD)/bench_tiles/tiles6

# bank bit 0 lost at six tiles, which the capacity run must catch
bench-tiles6-bad:
	$(BENCH_TILES) --tiles 6 --work $(BUILD)/bench_tiles/tiles6_bank --patch tests/cases/bank_bit_lost.patch \
	  --runs capacity --expect-fail capacity

# reply queue reservations kept through a core reset, which case J of the core_reset run must catch
bench-reserved-bad:
	$(BENCH_TILES) --tiles 8 --work $(BUILD)/bench_tiles/tiles8_reserved \
	  --patch tests/cases/reply_queue_reserved_unreset.patch --runs core_reset --expect-fail core_reset
