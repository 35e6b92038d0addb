# GATED SRAM CLOCKS OF THE SPEED GRADE
# Tests of the grade's power patch on a copy of its sources. Set POWER_TEST_SRC to another folder
# holding the patched rtl/ and tb/, and POWER_TEST_DEPS empty, to test a copy made elsewhere.
POWER_TEST_SRC ?= $(FAST_SRC)
POWER_TEST_DEPS ?= $(FAST_DESIGN)
POWER_MUTANTS_OUT := build/tests/power_mutants
POWER_TEST_PERIOD := $(FAST_CORE_PERIOD)

.PHONY: power-reset-access power-reset-access-selftest power-gate-scan power-gate-scan-selftest power-mutants \
	power-mutants-selftest power-late-read-admit

# RESET ACCESS
# A table access and a descriptor in the first cycle that each can be taken after a core reset
# and after an AXI-side reset, on the gated RTL and on revision 02 without the gates.
RESET_ACCESS_BENCH := tests/reset_access/mre_reset_access_tb.sv
RESET_ACCESS_REV02 := $(POWER_MUTANTS_OUT)/rev02
reset_access_sim = $(GATE_SIM) --top mre_reset_access_tb $(RTL_SIM_MODELS) $(addprefix $(1)/,$(RTL_FILES)) \
	$(RESET_ACCESS_BENCH) +period_ns=$(POWER_TEST_PERIOD)

define reset_access_run
	@mkdir -p $(dir $(2))
	@$(call reset_access_sim,$(1)) > $(2) 2>&1 || { grep -m 10 -E '^ERROR' $(2); echo "reset access run on $(1) failed, see $(2)"; exit 1; }
	@! grep -q '^ERROR' $(2) || { grep -m 10 '^ERROR' $(2); exit 1; }
	@grep -E '^(core|AXI-side) reset, group table read:' $(2)
	@grep '^RESET ACCESS PASS' $(2)
endef

$(RESET_ACCESS_REV02)/rtl/mre_top.sv: eco/fix.patch $(wildcard rtl/*.sv tb/*.sv)
	rm -rf $(RESET_ACCESS_REV02)
	mkdir -p $(RESET_ACCESS_REV02)
	cp -r rtl tb $(RESET_ACCESS_REV02)/
	patch -d $(RESET_ACCESS_REV02) -p1 --fuzz=0 --no-backup-if-mismatch --quiet < eco/fix.patch

power-reset-access: $(POWER_TEST_DEPS) $(RESET_ACCESS_REV02)/rtl/mre_top.sv
	@test -f $(POWER_TEST_SRC)/rtl/mre_top.sv || { echo "no RTL in $(POWER_TEST_SRC)"; exit 1; }
	@grep -q 'port0_gate_open' $(POWER_TEST_SRC)/rtl/mre_sram_256x32.sv || { echo "$(POWER_TEST_SRC) has no gated SRAM clocks"; exit 1; }
	$(call reset_access_run,$(POWER_TEST_SRC),$(POWER_MUTANTS_OUT)/reset_access/gated.log)
	$(call reset_access_run,$(RESET_ACCESS_REV02),$(POWER_MUTANTS_OUT)/reset_access/rev02.log)
	@echo "reset access test: passed on the gated RTL and on revision 02"

# The selftest holds one gate of the group table closed until its port's first access after a
# core reset, once for the lookup port and once for the table access port. The bench's own checks
# must fail after a core reset, not only the wrappers' assertions.
RESET_HAZARD_OUT := $(POWER_MUTANTS_OUT)/reset_hazard

power-reset-access-selftest: $(POWER_TEST_DEPS)
	@for port in 1 0; do \
	  $(PYTHON3) tests/reset_access/reset_hazard.py $(POWER_TEST_SRC) $(RESET_HAZARD_OUT)/port$$port --port $$port || exit 1; \
	  ! diff -rq $(POWER_TEST_SRC)/rtl $(RESET_HAZARD_OUT)/port$$port/rtl > /dev/null || { echo "the bad case changed nothing"; exit 1; }; \
	  log=$(RESET_HAZARD_OUT)/port$$port.log; \
	  if $(call reset_access_sim,$(RESET_HAZARD_OUT)/port$$port) > $$log 2>&1; then \
	    echo "the reset access test passed a group table gate held closed on port $$port"; exit 1; fi; \
	  grep -q '^RESET ACCESS FAIL' $$log || { tail -5 $$log; echo "the run on port $$port ended without a verdict"; exit 1; }; \
	  grep -E '^ERROR cycle [0-9]+: core reset, ' $$log | grep -v 'before the reset' | head -3 | grep . \
	    || { echo "no check after a core reset failed on port $$port"; exit 1; }; \
	  echo "reset access selftest, group table port $$port held: $$(grep -c '^ERROR cycle' $$log) checks failed, as they must"; \
	done

# GATES IN SCAN AND IDLE
# With no access every gated macro clock pin stays low, and in scan shift each pulses in every
# cycle. The functional bench never sees either, because scan_en is low there and
# a gate left open changes no result. In test mode the reset pins must reach the logic at once.
# The selftest ties a test enable low, an enable high and the reset bypass off.
GATE_SCAN_BENCH := tests/gate_scan/mre_gate_scan_tb.sv
GATE_SCAN_OUT := $(POWER_MUTANTS_OUT)/gate_scan
gate_scan_sim = $(GATE_SIM) --top mre_gate_scan_tb $(RTL_SIM_MODELS) $(addprefix $(1)/,$(RTL_FILES)) \
	$(GATE_SCAN_BENCH) +period_ns=$(POWER_TEST_PERIOD)
power-gate-scan: $(POWER_TEST_DEPS)
	@mkdir -p $(GATE_SCAN_OUT)
	@$(call gate_scan_sim,$(POWER_TEST_SRC)) > $(GATE_SCAN_OUT)/run.log 2>&1 \
	  || { grep -m 10 '^ERROR' $(GATE_SCAN_OUT)/run.log; echo "gate scan run failed, see $(GATE_SCAN_OUT)/run.log"; exit 1; }
	@! grep -q '^ERROR' $(GATE_SCAN_OUT)/run.log || { grep -m 10 '^ERROR' $(GATE_SCAN_OUT)/run.log; exit 1; }
	@grep -E '^(idle|scan shift|test mode|GATE SCAN PASS)' $(GATE_SCAN_OUT)/run.log

power-gate-scan-selftest: $(POWER_TEST_DEPS)
	@for name in test_enable_low enable_high bypass_off; do \
	  case $$name in \
	    test_enable_low) file=rtl/mre_sram_512x32.sv; edit="s/\.test_enable (scan_en)/.test_enable (1'b0)/" ;; \
	    enable_high) file=rtl/mre_sram_512x32.sv; edit="s/\.enable      (p1_en)/.enable      (1'b1)/" ;; \
	    bypass_off) file=rtl/mre_reset_sync.sv; edit="s/\.S  (test_mode)/.S  (1'b0)/" ;; \
	  esac; \
	  folder=$(GATE_SCAN_OUT)/$$name; \
	  rm -rf $$folder && mkdir -p $$folder && cp -r $(POWER_TEST_SRC)/rtl $$folder/; \
	  sed -i "$$edit" $$folder/$$file; \
	  ! cmp -s $(POWER_TEST_SRC)/$$file $$folder/$$file || { echo "$$name changed nothing in $$file"; exit 1; }; \
	  if $(call gate_scan_sim,$$folder) > $$folder/run.log 2>&1; then echo "the gate scan test passed $$name"; exit 1; fi; \
	  grep -q '^GATE SCAN FAIL' $$folder/run.log || { tail -5 $$folder/run.log; echo "$$name ended without a verdict"; exit 1; }; \
	  echo "gate scan selftest, $$name: $$(grep -c '^ERROR: ' $$folder/run.log) checks failed, as they must"; \
	done

# MUTANTS OF THE PATCH
# Mutants of the RTL lines that the power patch adds, each run on the locked bench at the grade's
# clock and then on the tests given with --extra, until a run fails. Two mutants run at once,
# because no more than two simulations may share the machine.
POWER_MUTANTS_KNOWN := tests/power_mutants.known
POWER_MUTANTS_JOBS := 2
POWER_MUTANTS_EXTRA ?= gate_scan=mre_gate_scan_tb:$(GATE_SCAN_BENCH) reset_access=mre_reset_access_tb:$(RESET_ACCESS_BENCH)
POWER_MUTANTS = $(PYTHON3) tests/power_mutants.py --src $(POWER_TEST_SRC) --patch $(FAST_POWER_PATCH) \
	--sim "$(GATE_SIM) $(RTL_SIM_MODELS)" --period $(POWER_TEST_PERIOD) --known $(POWER_MUTANTS_KNOWN) \
	--runs 'tables,workload,sequence,core_reset,axi_reset,*' --extra-first --jobs $(POWER_MUTANTS_JOBS)

power-mutants: $(POWER_TEST_DEPS)
	$(POWER_MUTANTS) $(addprefix --extra ,$(POWER_MUTANTS_EXTRA)) $(POWER_MUTANTS_OUT)/run

# The selftest takes the tables run alone, because the blind runs of its mutants are slow (24
# minutes over all twelve runs).
power-mutants-selftest: $(POWER_TEST_DEPS)
	$(POWER_MUTANTS) --runs tables $(POWER_MUTANTS_OUT)/selftest --selftest

# The grade's power tests that CI runs
POWER_CI_TARGETS := power-gate-edges power-gate-edges-selftest power-late-read power-late-read-selftest \
	power-reset-access power-reset-access-selftest power-gate-scan power-gate-scan-selftest power-mutants \
	power-mutants-selftest power-late-read-admit
