FLAT_TIMING_BUILD := build/flat_timing
FLAT_TIMING_ARGS ?=

.PHONY: flat-timing flat-timing-case

# Four sta sessions, three at once, one thread each.
flat-timing:
	python3 scripts/flat_timing.py --out $(FLAT_TIMING_BUILD) $(FLAT_TIMING_ARGS)

# The bad input must end in exit 1 with budget misses. Exit 0 or 2 fails the target.
flat-timing-case:
	mkdir -p $(FLAT_TIMING_BUILD)/case
	python3 scripts/flat_timing.py --mode func --corner slow --budget tests/cases/flat_timing/tight_window.toml \
	  --out $(FLAT_TIMING_BUILD)/case $(FLAT_TIMING_ARGS) > $(FLAT_TIMING_BUILD)/case/run.log; \
	  status=$$?; tail -5 $(FLAT_TIMING_BUILD)/case/run.log; \
	  test $$status -eq 1 && grep -q "budget" $(FLAT_TIMING_BUILD)/case/run.log
