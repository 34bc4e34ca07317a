# Sort bench: the lane's merge sort on its own memories, with the sort rate check bound into it

SORT_BENCH := build/sort
SORT_BENCH_CASES := tests/cases/sort_bench

.PHONY: sort-bench sort-bench-test
sort-bench:
	@BUILD_DIR=$(CURDIR)/$(SORT_BENCH)/rtl bash tests/sort/run.sh

# The bench must fail on three copies of the RTL, each with one deliberate bug: a first run's read in flight
# counted when the last read was not one (the rate check), a third pass for every sort (the pass count) and the
# later arrival first on equal key x (the order check). Each copy holds the whole RTL folder.
sort_bench_expect_fill_first_or := ^SORT RATE FAIL: .* not written within
sort_bench_expect_three_passes := ^SORT RATE FAIL: .* passes, not
sort_bench_expect_arrival_reversed := ^SORT BENCH FAIL: bucket of .* place
sort-bench-test:
	@for bug in fill_first_or three_passes arrival_reversed; do \
	  copy=$(SORT_BENCH)/$$bug; rm -rf $$copy; mkdir -p $$copy; cp -r rtl $$copy/rtl; \
	  patch -s -p1 -d $$copy < $(SORT_BENCH_CASES)/$$bug.patch || exit 1; \
	  if RTL_DIR=$(CURDIR)/$$copy/rtl BUILD_DIR=$(CURDIR)/$$copy/bench SEEDS=1 bash tests/sort/run.sh > $$copy/bench.log 2>&1; then \
	    echo "the sort bench passed the RTL with $$bug.patch"; exit 1; \
	  fi; \
	  case $$bug in \
	    fill_first_or) expect='$(sort_bench_expect_fill_first_or)';; \
	    three_passes) expect='$(sort_bench_expect_three_passes)';; \
	    arrival_reversed) expect='$(sort_bench_expect_arrival_reversed)';; \
	  esac; \
	  grep -m 1 -E "$$expect" $$copy/bench.log || { echo "$$bug.patch: no line matches '$$expect'"; tail -5 $$copy/bench.log; exit 1; }; \
	done
	@echo "the sort bench refuses each of its three bad copies: as expected"
