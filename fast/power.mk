# POWER BREAKDOWN
# Sign-off's power figures of the grade split by unit, by flow-added group and by SRAM clock pin,
# and the idle share of each SRAM port in the bench's workload run.
POWER_OUT ?= build/tests/power_breakdown
POWER_TEST_SRC ?= $(FAST_SRC)
POWER_TEST_DEPS ?= $(FAST_DESIGN)
POWER_ACTIVITY_LOG := $(POWER_OUT)/port_activity.log
POWER_BREAKDOWN := $(PYTHON3) scripts/power_breakdown.py
POWER_LIMITS ?= signoff/mre_top_fast.limits.toml
POWER_PERIOD ?= $(FAST_CORE_PERIOD)
RUN ?= build/signoff-fast
OUT ?= $(POWER_OUT)/power_breakdown.txt

.PHONY: power-activity power-breakdown power-breakdown-selftest

# The workload at the grade's clock (or a variant's, POWER_PERIOD), on the RTL with the port counters bound into both SRAM wrappers
power-activity: $(POWER_TEST_DEPS)
	@mkdir -p $(POWER_OUT)
	@$(GATE_SIM) --top mre_tb $(RTL_SIM_MODELS) $(addprefix $(POWER_TEST_SRC)/,$(RTL_FILES) $(BENCH_FILES)) \
	  scripts/port_activity.sv +test=workload +period_ns=$(POWER_PERIOD) > $(POWER_ACTIVITY_LOG) 2>&1 \
	  || { grep -m 10 -E '^ERROR|rror' $(POWER_ACTIVITY_LOG); echo "workload run failed, see $(POWER_ACTIVITY_LOG)"; exit 1; }
	@grep -q '^BENCH PASS' $(POWER_ACTIVITY_LOG) || { tail -5 $(POWER_ACTIVITY_LOG); exit 1; }
	@test $$(grep -c '^PORT ACTIVITY' $(POWER_ACTIVITY_LOG)) -eq 8 || { echo "expected 8 SRAM wrappers in $(POWER_ACTIVITY_LOG)"; exit 1; }
	@grep '^PORT ACTIVITY' $(POWER_ACTIVITY_LOG)

power-breakdown:
	@mkdir -p $(dir $(OUT))
	@$(POWER_BREAKDOWN) --limits $(POWER_LIMITS) $(if $(wildcard $(POWER_ACTIVITY_LOG)),--activity-log $(POWER_ACTIVITY_LOG)) $(RUN) > $(OUT) \
	  || { cat $(OUT); exit 1; }
	@cat $(OUT)

# A run copy without the first macro's line, and one whose total is 0.5 mW higher, must both fail
# the sum. The large files of the copies are links to the run's own.
POWER_SELFTEST_RUN ?= $(RUN)
POWER_SELFTEST := $(POWER_OUT)/selftest

define power_run_copy
	@rm -rf $(1) && mkdir -p $(1)/power $(1)/activity
	@ln -s $(abspath $(POWER_SELFTEST_RUN))/activity/activity.tcl $(1)/activity/
	@for library in $(abspath $(wildcard $(POWER_SELFTEST_RUN)/power/macro*.lib)); do ln -s $$library $(1)/power/; done
endef

power-breakdown-selftest:
	$(call power_run_copy,$(POWER_SELFTEST)/good)
	@ln -s $(abspath $(POWER_SELFTEST_RUN))/report.json $(abspath $(POWER_SELFTEST_RUN))/power/instances.tsv -t $(POWER_SELFTEST)/good/power
	@mv $(POWER_SELFTEST)/good/power/report.json $(POWER_SELFTEST)/good/
	@$(POWER_BREAKDOWN) --limits $(POWER_LIMITS) $(POWER_SELFTEST)/good > $(POWER_SELFTEST)/good.txt \
	  || { tail -5 $(POWER_SELFTEST)/good.txt; echo "the breakdown failed on the unchanged run"; exit 1; }
	$(call power_run_copy,$(POWER_SELFTEST)/missing_line)
	@ln -s $(abspath $(POWER_SELFTEST_RUN))/report.json $(POWER_SELFTEST)/missing_line/
	@awk -F'\t' '!done && $$2 ~ /^sky130_sram_/ { done = 1; next } { print }' $(POWER_SELFTEST_RUN)/power/instances.tsv \
	  > $(POWER_SELFTEST)/missing_line/power/instances.tsv
	@test $$(( $$(wc -l < $(POWER_SELFTEST_RUN)/power/instances.tsv) - 1 )) -eq $$(wc -l < $(POWER_SELFTEST)/missing_line/power/instances.tsv) \
	  || { echo "the bad case removed no line"; exit 1; }
	$(call power_run_copy,$(POWER_SELFTEST)/changed_total)
	@ln -s $(abspath $(POWER_SELFTEST_RUN))/power/instances.tsv $(POWER_SELFTEST)/changed_total/power/
	@$(PYTHON3) -c 'import json, sys; report = json.load(open(sys.argv[1])); report["figures"]["power_mw"] += 0.5; \
	  json.dump(report, open(sys.argv[2], "w"), indent=1)' $(POWER_SELFTEST_RUN)/report.json $(POWER_SELFTEST)/changed_total/report.json
	@for case in missing_line changed_total; do \
	  if $(POWER_BREAKDOWN) --limits $(POWER_LIMITS) $(POWER_SELFTEST)/$$case > $(POWER_SELFTEST)/$$case.txt 2>&1; then \
	    echo "the breakdown added up on the $$case copy"; exit 1; fi; \
	  grep '^POWER BREAKDOWN FAIL: instances sum to' $(POWER_SELFTEST)/$$case.txt || { tail -5 $(POWER_SELFTEST)/$$case.txt; exit 1; }; \
	done
	@echo "power breakdown selftest: both bad copies failed the sum, as they must"
