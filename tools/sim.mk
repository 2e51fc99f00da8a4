# Testbench in the four-state simulator (poppy)

SIM_BUILD ?= $(BUILD)/sim
SIM_SEED ?= 1

# Run every test, one after another, with verdict and time. The file list
# is written here because the bench's variables come from tb/bench.mk,
# which is read after this file.
.PHONY: bench-sim
bench-sim:
	@mkdir -p $(SIM_BUILD)
	@printf '%s\n' $(RTL_FILES) $(MACRO_MODELS) $(BENCH_CELLS) $(BENCH_FILES) > $(SIM_BUILD)/files.f
	@failed=0; total=0; \
	for test in $(BENCH_TESTS); do \
	  log=$(SIM_BUILD)/$$test.log; \
	  start=$$(date +%s%N); \
	  poppy sim -f $(SIM_BUILD)/files.f --top erinome_mxs_tb --seed $(SIM_SEED) --threads 2 \
	    --cache $(SIM_BUILD)/cache +test=$$test +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  status=$$?; \
	  elapsed=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  total=$$(( total + elapsed )); \
	  if [ $$status -ne 0 ] || grep -q "BENCH FAIL" $$log || ! grep -q "^BENCH PASS" $$log; then \
	    verdict=FAIL; failed=$$((failed + 1)); else verdict=PASS; fi; \
	  printf "bench-sim: %-9s %s %6d ms  exit %d, %d assertion failures\n" $$test $$verdict $$elapsed $$status \
	    $$(grep -c "AssertFail" $$log); \
	done; \
	echo "bench-sim: $$failed failed, $$total ms in all, logs in $(SIM_BUILD)"; \
	test $$failed -eq 0
