FLAT_TIMING_BUILD := build/flat_timing
FLAT_TIMING_ARGS ?=

.PHONY: flat-timing flat-timing-case

# Four sta sessions, two at once, one thread each.
flat-timing:
	python3 scripts/flat_timing.py --out $(FLAT_TIMING_BUILD) $(FLAT_TIMING_ARGS)

# Both bad inputs must end in exit 1 with budget misses. Exit 0 or 2 fails the target. The second judges the
# first one's session again, and only the response data pins, which no named entry covers, may miss.
flat-timing-case:
	mkdir -p $(FLAT_TIMING_BUILD)/case $(FLAT_TIMING_BUILD)/case_window
	python3 scripts/flat_timing.py --mode func --corner slow --budget tests/cases/flat_timing/tight_window.toml \
	  --out $(FLAT_TIMING_BUILD)/case $(FLAT_TIMING_ARGS) > $(FLAT_TIMING_BUILD)/case/run.log; \
	  status=$$?; tail -5 $(FLAT_TIMING_BUILD)/case/run.log; \
	  test $$status -eq 1 && grep -q "budget FAIL" $(FLAT_TIMING_BUILD)/case/run.log
	python3 scripts/flat_timing.py --mode func --corner slow --budget tests/cases/flat_timing/named_window.toml \
	  --reuse --reports $(FLAT_TIMING_BUILD)/case --out $(FLAT_TIMING_BUILD)/case_window $(FLAT_TIMING_ARGS) \
	  > $(FLAT_TIMING_BUILD)/case_window/run.log; \
	  status=$$?; tail -5 $(FLAT_TIMING_BUILD)/case_window/run.log; \
	  test $$status -eq 1 && awk '$$NF == "MISS" { all++; if ($$4 !~ /^r_rsp_data\[/) other++ } \
	    END { print all + 0, "pins outside,", other + 0, "of them not r_rsp_data"; exit !(all > 0 && other == 0) }' \
	    $(FLAT_TIMING_BUILD)/case_window/banks.txt
