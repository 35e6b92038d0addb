# SRAM CLOCK GATES
# The speed grade's gated SRAM port clocks, checked on its patched RTL by checkers bound to both
# SRAM wrappers, over the bench's twelve runs at the grade's clock period.
POWER_TEST_SRC ?= $(FAST_SRC)
POWER_TEST_DEPS ?= $(FAST_DESIGN)
POWER_TEST_OUT := build/tests/power_gates
POWER_TEST_BENCH = $(addprefix $(POWER_TEST_SRC)/,$(BENCH_FILES))
POWER_TEST_PORTS := 16    # eight SRAMs, two ports each
POWER_TEST_SUMMARY = $(PYTHON3) tests/power/summary.py
POWER_GATE_CHECK := tests/power/gate_edges.sv
POWER_LATE_CHECK := tests/power/late_read.sv
power_test_runs := $(shell python3 -c 'import json, sys; \
	print(" ".join(run.replace(" ", ":") for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(DESIGN) 2>/dev/null)

.PHONY: power-gate-edges power-gate-edges-selftest power-late-read power-late-read-selftest

# BENCH RUNS
# $(1) is the folder that holds rtl/, $(2) the checker or nothing, $(3) the log folder. Every run
# goes to the end, and results.txt holds PASS or FAIL for each. The logs leave out the macro
# models' line for every read and write (some 6 MB a run) and all errors after the first 200,
# because a broken gate can fail an assertion in every cycle.
power_log_filter = awk '/^ *[0-9]+ (Reading|Writing) mre_tb\./ { next } /^ERROR/ { errors++ } \
	errors > 200 && /^(ERROR|  +Time:)/ { next } { print } END { if (errors > 200) print errors - 200 " more errors left out" }'

define power_bench
	@test -n "$(power_test_runs)" || { echo "$(DESIGN) lists no bench runs"; exit 1; }
	@test -f $(POWER_TEST_SRC)/$(firstword $(BENCH_FILES)) || { echo "no patched bench in $(POWER_TEST_SRC)"; exit 1; }
	@rm -rf $(3) && mkdir -p $(3)
	@number=0; for run in $(power_test_runs); do \
	  number=$$((number + 1)); arguments=$$(echo $$run | tr ':' ' '); \
	  log=run$$(printf %02d $$number)_$$(echo $$run | sed 's/^+test=\([a-z_]*\).*/\1/').log; \
	  status=0; $(GATE_SIM) --top mre_tb $(RTL_SIM_MODELS) $(addprefix $(1)/,$(RTL_FILES)) $(POWER_TEST_BENCH) $(2) \
	    $$arguments +period_ns=$(FAST_CORE_PERIOD) 2>&1 | $(power_log_filter) > $(3)/$$log || status=$$?; \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(3)/$$log; then result=PASS; else result=FAIL; fi; \
	  echo "$$result $$log $$arguments" >> $(3)/results.txt; \
	done
endef

# $(1) is the case folder, $(2) the sed script, $(3) the RTL file it changes.
define power_case
	@rm -rf $(1)/rtl && mkdir -p $(1)
	@cp -r $(POWER_TEST_SRC)/rtl $(1)/rtl
	@sed -f $(2) $(POWER_TEST_SRC)/$(3) > $(1)/$(3)
	@! cmp -s $(POWER_TEST_SRC)/$(3) $(1)/$(3) || { echo "$(2) changed nothing in $(3)"; exit 1; }
endef

# GATE EDGES
# Every gated macro clock pin must rise in each cycle with an access of its port and in no cycle
# behind a closed gate.
power-gate-edges: $(POWER_TEST_DEPS)
	$(call power_bench,$(POWER_TEST_SRC),$(POWER_GATE_CHECK),$(POWER_TEST_OUT)/gate_edges)
	@$(POWER_TEST_SUMMARY) gate-edges $(POWER_TEST_OUT)/gate_edges --ports $(POWER_TEST_PORTS) --title "power gate edges"

# A gate held open passes the bench and the wrapper assertions, so only this check can see it.
# A gate on the other port's enable closes on accesses and opens on none.
POWER_GATE_CASES := tied_high:rtl/mre_sram_256x32.sv swapped:rtl/mre_sram_512x32.sv

power-gate-edges-selftest: $(POWER_TEST_DEPS)
	$(foreach case,$(POWER_GATE_CASES),$(call power_gate_case,$(word 1,$(subst :, ,$(case))),$(word 2,$(subst :, ,$(case))))$(newline))
	@echo "power gate edges selftest: PASS, the check failed on a gate held open (mre_sram_256x32 port 1) and on a gate on the other port's enable (mre_sram_512x32 port 0)"

define power_gate_case
	$(call power_case,$(POWER_TEST_OUT)/selftest_$(1),tests/power/gate_$(1).sed,$(2))
	$(call power_bench,$(POWER_TEST_OUT)/selftest_$(1),$(POWER_GATE_CHECK),$(POWER_TEST_OUT)/selftest_$(1)/logs)
	@if $(POWER_TEST_SUMMARY) gate-edges $(POWER_TEST_OUT)/selftest_$(1)/logs --ports $(POWER_TEST_PORTS) \
	  --title "power gate edges, gate $(1)" > $(POWER_TEST_OUT)/selftest_$(1)/summary.txt; then \
	  cat $(POWER_TEST_OUT)/selftest_$(1)/summary.txt; echo "the gate check passed a gate $(1)"; exit 1; fi
	@mismatches=$$(tail -1 $(POWER_TEST_OUT)/selftest_$(1)/summary.txt | sed -n 's/.* \([0-9]*\) mismatches$$/\1/p'); \
	test "$${mismatches:-0}" -gt 0 || { tail -3 $(POWER_TEST_OUT)/selftest_$(1)/summary.txt; echo "the gate $(1) failed, but not in the gate check"; exit 1; }
	@tail -1 $(POWER_TEST_OUT)/selftest_$(1)/summary.txt
endef

define newline


endef

# LATE READ DATA
# Behind a closed gate the macro keeps its last word, where the ungated model gives x from T_HOLD
# after every edge. The checker gives that x back, so a unit that takes a read word later than the
# cycle after its read fails the bench.
power-late-read: $(POWER_TEST_DEPS)
	$(call power_bench,$(POWER_TEST_SRC),$(POWER_LATE_CHECK),$(POWER_TEST_OUT)/late_read)
	@$(POWER_TEST_SUMMARY) late-read $(POWER_TEST_OUT)/late_read --ports $(POWER_TEST_PORTS) --title "power late read"

# The group table word is taken a cycle late, which the held macro output hides without the checker.
POWER_LATE_CASE := $(POWER_TEST_OUT)/selftest_late

power-late-read-selftest: $(POWER_TEST_DEPS)
	$(call power_case,$(POWER_LATE_CASE),tests/power/late_group_read.sed,rtl/mre_ingress.sv)
	@test $$(grep -c table_read_late $(POWER_LATE_CASE)/rtl/mre_ingress.sv) -eq 5 || { echo "the late read stage is not all in"; exit 1; }
	$(call power_bench,$(POWER_LATE_CASE),$(POWER_LATE_CHECK),$(POWER_LATE_CASE)/checked)
	$(call power_bench,$(POWER_LATE_CASE),,$(POWER_LATE_CASE)/unchecked)
	@checked=$$(grep -c '^FAIL' $(POWER_LATE_CASE)/checked/results.txt || true); \
	unchecked=$$(grep -c '^FAIL' $(POWER_LATE_CASE)/unchecked/results.txt || true); \
	runs=$$(wc -l < $(POWER_LATE_CASE)/checked/results.txt); \
	sed -n 's/^FAIL /  with the checker, failed: /p' $(POWER_LATE_CASE)/checked/results.txt; \
	sed -n 's/^FAIL /  without the checker, failed: /p' $(POWER_LATE_CASE)/unchecked/results.txt; \
	if [ $$checked -eq 0 ]; then \
	  echo "power late read selftest: FAIL, the late group table read passed all $$runs runs with the checker"; exit 1; fi; \
	echo "power late read selftest: PASS, the late group table read failed $$checked of $$runs runs with the checker and $$unchecked of $$runs without it"

# A sign-off mutant that survived the gating: the walker loads the admitted queue number in every
# cycle. Its source register takes the list memory's port 1 word in every cycle, which the ungated
# model left unknown after each idle edge. The late read checker must catch it again.
POWER_ADMIT_CASE := $(POWER_TEST_OUT)/admit_queue

.PHONY: power-late-read-admit

power-late-read-admit: $(POWER_TEST_DEPS)
	$(call power_case,$(POWER_ADMIT_CASE),tests/power/admit_queue_always.sed,rtl/mre_walker.sv)
	$(call power_bench,$(POWER_ADMIT_CASE),$(POWER_LATE_CHECK),$(POWER_ADMIT_CASE)/checked)
	$(call power_bench,$(POWER_ADMIT_CASE),,$(POWER_ADMIT_CASE)/unchecked)
	@checked=$$(grep -c '^FAIL' $(POWER_ADMIT_CASE)/checked/results.txt || true); \
	unchecked=$$(grep -c '^FAIL' $(POWER_ADMIT_CASE)/unchecked/results.txt || true); \
	runs=$$(wc -l < $(POWER_ADMIT_CASE)/checked/results.txt); \
	if [ $$checked -eq 0 ]; then \
	  echo "power late read, admit queue: FAIL, the mutant passed all $$runs runs with the checker"; exit 1; fi; \
	echo "power late read, admit queue: PASS, the mutant failed $$checked of $$runs runs with the checker and $$unchecked of $$runs without it"
