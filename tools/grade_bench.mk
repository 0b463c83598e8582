GRADE_BENCH_DIR := $(BUILD)/grade_bench
GRADE_BENCH := $(GRADE_BENCH_DIR)/toroa_dtl_tb.sv
GRADE_LIMITS := signoff/toroa_dtl_1200.limits.toml

.PHONY: grade-bench grade-bench-derive grade-bench-selftest

# 1,200 MHz copy of the locked testbench
$(GRADE_BENCH): tb/toroa_dtl_tb.sv scripts/derive_bench.py
	@mkdir -p $(@D)
	@rm -f $@
	python3 scripts/derive_bench.py tb/toroa_dtl_tb.sv $@

grade-bench-derive: $(GRADE_BENCH)

# workload, stall and mode switch of the grade on the RTL, with its rows for signoff/pending
grade-bench: $(GRADE_BENCH) tools/grade_bench.sh $(GRADE_LIMITS)
	@mkdir -p $(GRADE_BENCH_DIR)
	@tools/grade_bench.sh $(GRADE_BENCH) $(GRADE_LIMITS) $(GRADE_BENCH_DIR)/runs > $(GRADE_BENCH_DIR)/runs.log 2>&1; status=$$?; \
	  cat $(GRADE_BENCH_DIR)/runs.log; \
	  grep -h "^MISS" $(GRADE_BENCH_DIR)/runs.log | sed 's/^MISS //' > $(GRADE_BENCH_DIR)/pending.txt; \
	  exit $$status

# The derivation must refuse a bench with CORE_A_HIGH_NS renamed and one with
# a fifth 1.778, each naming the substitution and the count it found.
GRADE_SELFTEST_DIR := $(GRADE_BENCH_DIR)/selftest

grade-bench-selftest: scripts/derive_bench.py
	@rm -rf $(GRADE_SELFTEST_DIR)
	@mkdir -p $(GRADE_SELFTEST_DIR)
	@sed 's/CORE_A_HIGH_NS/CORE_A_HIGH_PHASE_NS/g' tb/toroa_dtl_tb.sv > $(GRADE_SELFTEST_DIR)/renamed.sv
	@sed 's/^\( *\)offset = 1\.778 \* (trial - 5\.5);/&\n\1offset = 1.778 * (trial - 5.5);/' tb/toroa_dtl_tb.sv > $(GRADE_SELFTEST_DIR)/repeated.sv
	@status=0; \
	for fault in renamed:"'localparam real CORE_A_HIGH_NS = 0.444;' matches 0 times, expected 1" \
	             repeated:"'offset = 1.778' matches 2 times, expected 1"; do \
	  case=$${fault%%:*}; expected=$${fault#*:}; \
	  python3 scripts/derive_bench.py $(GRADE_SELFTEST_DIR)/$$case.sv $(GRADE_SELFTEST_DIR)/$$case.derived.sv \
	    > $(GRADE_SELFTEST_DIR)/$$case.log 2>&1; \
	  code=$$?; \
	  if [ $$code -ne 0 ] && grep -qF "$$expected" $(GRADE_SELFTEST_DIR)/$$case.log && [ ! -e $(GRADE_SELFTEST_DIR)/$$case.derived.sv ]; then \
	    echo "selftest $$case: failed as expected ($$(grep -m1 -F "$$expected" $(GRADE_SELFTEST_DIR)/$$case.log))"; \
	  else \
	    echo "selftest $$case: exit $$code, expected a refusal with: $$expected"; cat $(GRADE_SELFTEST_DIR)/$$case.log; status=1; \
	  fi; \
	done; exit $$status
