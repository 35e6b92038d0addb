SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

export PDK_ROOT ?= /opt/pdk
KIT := $(PDK_ROOT)/sky130A/libs.ref

include tools/tools.mk

DESIGN := design.json
SIGNOFF_CONFIG := signoff/mre_top.toml
SIGNOFF_FLAGS ?=
SIGNOFF := signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS)
SIGNOFF_ECO_FLAGS ?= $(SIGNOFF_FLAGS)
SIGNOFF_ECO := signoff run signoff/mre_top_eco.toml -j $(THREADS) $(SIGNOFF_ECO_FLAGS)
SIGNOFF_FIX_FLAGS ?= $(SIGNOFF_FLAGS)
SIGNOFF_FIX := signoff run signoff/mre_top_fix.toml -j $(THREADS) $(SIGNOFF_FIX_FLAGS)
SIGNOFF_FAST_FLAGS ?= $(SIGNOFF_FLAGS)
SIGNOFF_FAST := signoff run signoff/mre_top_fast.toml -j $(THREADS) $(SIGNOFF_FAST_FLAGS)

design_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' $(DESIGN) $(1) 2>/dev/null)
RTL_FILES := $(call design_list,files)
RTL_INCLUDE := $(call design_list,inc)
design_list_bench = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(DESIGN) 2>/dev/null)

SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/mre_top.v
RAM_LIB_DIR := $(SYNTH_DIR)/kit
RAM_LIBS := $(RAM_LIB_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
            $(RAM_LIB_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

-include flow/stages.mk
-include model/model.mk
-include eco/kit.mk
-include eco/report.mk
-include eco/eco.mk
-include tests/tests.mk
-include tests/power.mk
-include flow/spare.mk
-include eco/fix.mk
-include fast/fast.mk
-include fast/power.mk
-include tests/power_mutants.mk
-include wide/wide.mk

# FLOW HAND-OVER
# flow/stages.mk may set these first.
FLOW_LAST_STAGE ?= detail-place
PLACED_DEF ?= $(PNR_OUT)/6_detail_place.def
FLOW_NETLIST ?= $(PNR_OUT)/6_detail_place.v
FLOW_CI_TARGETS ?= layout-place check-floorplan check-floorplan-selftest
FLOW_SIGNOFF_TARGETS ?= signoff-inputs layout-final clock-report

.PHONY: all synth equivalence early bench mutants fix-bench ci signoff signoff-frozen signoff-eco signoff-fix signoff-fast signoff-wide rtl-reset-sim \
	rtl-reset-sim-selftest FORCE

all: signoff

# SRAM VIEWS
# Run-time copies of the SRAM Liberty without the 0.04 ns address and mask slew limit, which no
# cell meets. The SDC holds those pins to its own limit instead.
$(RAM_LIB_DIR)/%.lib: $(KIT)/sky130_sram_macros/lib/%.lib
	mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@
	grep -q 'bus(addr0)' $@
	! grep -q 'max_transition *: *0\.04' $@

# LAID-OUT RTL
# Every layout is of the AXI slave before its read-order mend, which the layout's mend stage makes
# on the routed database. The mend's patch, reversed on a copy of the sources, gives that RTL.
AXI_MEND_PATCH := eco/axi_mend.patch
BASE_SRC := build/base
BASE_DESIGN := $(BASE_SRC)/design.json
BASE_RTL_FILES := $(addprefix $(BASE_SRC)/,$(RTL_FILES))

$(BASE_SRC)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(DESIGN) $(AXI_MEND_PATCH) $(sort $(wildcard rtl/*.sv)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "laid-out sources changed"; fi

$(BASE_DESIGN): $(BASE_SRC)/inputs.sha256
	rm -rf $(BASE_SRC)/rtl
	cp -r rtl $(BASE_SRC)/
	patch -d $(BASE_SRC) -p1 -R --fuzz=0 --no-backup-if-mismatch --quiet < $(AXI_MEND_PATCH)
	python3 -c 'import json, sys; \
	  design = json.load(open(sys.argv[1])); \
	  design["files"] = [sys.argv[2] + name for name in design["files"]]; \
	  json.dump(design, open(sys.argv[3], "w"), indent=2)' $(DESIGN) $(BASE_SRC)/ $@

# SYNTHESIS
# The netlist follows a checksum of its inputs, so a new date alone never starts a run. The
# layout's netlist is of the laid-out RTL, and the mended RTL's is the reference for sign-off.
MEND_SYNTH_DIR := build/mend/synth
MEND_NETLIST := $(MEND_SYNTH_DIR)/mre_top.v
SYNTH_COMMON = $(foreach folder,$(RTL_INCLUDE),$(wildcard $(folder)/*)) \
               sdc/mre_top_func.sdc $(SYNTH_SCRIPT) tools/cell_report.tcl tools/tools.mk $(RAM_LIBS) \
               $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

$(SYNTH_DIR)/inputs.sha256: FORCE $(RAM_LIBS) $(BASE_DESIGN)
	@test -n "$(RTL_FILES)" || { echo "$(DESIGN) lists no RTL files"; exit 1; }
	@mkdir -p $(@D)
	@{ sha256sum $(BASE_DESIGN) $(BASE_RTL_FILES) $(SYNTH_COMMON); $(SYNTH_VERSION); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "synthesis inputs changed"; fi

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	RTL_INCLUDE="$(RTL_INCLUDE)" $(SYNTH) $(SYNTH_SCRIPT) $(SYNTH_DIR) sdc/mre_top_func.sdc $(RAM_LIB_DIR) $(BASE_RTL_FILES) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	$(SYNTH_SUMMARY) $(SYNTH_DIR)/synth.log

$(MEND_SYNTH_DIR)/inputs.sha256: FORCE $(RAM_LIBS)
	@mkdir -p $(@D)
	@{ sha256sum $(DESIGN) $(RTL_FILES) $(SYNTH_COMMON); $(SYNTH_VERSION); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "reference synthesis inputs changed"; fi

$(MEND_NETLIST): $(MEND_SYNTH_DIR)/inputs.sha256
	RTL_INCLUDE="$(RTL_INCLUDE)" $(SYNTH) $(SYNTH_SCRIPT) $(MEND_SYNTH_DIR) sdc/mre_top_func.sdc $(RAM_LIB_DIR) $(RTL_FILES) \
	    > $(MEND_SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(MEND_SYNTH_DIR)/synth.log; exit 1; }
	$(SYNTH_SUMMARY) $(MEND_SYNTH_DIR)/synth.log

$(SYNTH_DIR)/cells.txt: $(SYNTH_NETLIST)
	$(CELL_REPORT) $< $@ $(RAM_LIB_DIR) > $(SYNTH_DIR)/cells.log 2>&1 || { tail -30 $(SYNTH_DIR)/cells.log; exit 1; }

synth: $(SYNTH_DIR)/cells.txt $(MEND_NETLIST)
	cat $<

# EQUIVALENCE
# The flow's last netlist, with its scan chains stitched, against the laid-out RTL.
equivalence: $(FLOW_LAST_STAGE) $(SYNTH_NETLIST)
	$(EQUIVALENCE_RUN) $(FLOW_NETLIST) build/eq $(BASE_DESIGN) $(SYNTH_DIR)/stages $(RAM_LIB_DIR)

# SIGN-OFF
bench:
	$(SIGNOFF) --only lock,design,bench,coverage --out build/signoff-bench

mutants: bench
	$(SIGNOFF) --only mutants --out build/signoff-mutants

# The revision 02 bench on the patched RTL
fix-bench: fix-sources $(KIT_VIEW_FILES)
	$(SIGNOFF_FIX) --only lock,design,bench --out build/signoff-fix-bench

early: $(FLOW_LAST_STAGE)
	$(SIGNOFF) --early $(PLACED_DEF) --out build/signoff-early

# FOUR-STATE RTL RUNS
# The bench on the RTL from unknown registers and from a random start, where the assertions must hold
# off until the synchronized resets are known. The run after the RTL freeze must fail on a copy of
# the RTL whose assertions are disabled by the reset alone, as before.
RTL_SIM_OUT := build/rtl_sim
RTL_SIM_MODELS := $(KIT)/sky130_fd_sc_hd/verilog/primitives.v $(KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
	$(foreach master,sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8,$(KIT)/sky130_sram_macros/verilog/$(master).v)
BENCH_FILES := $(call design_list_bench)
RTL_SIM = $(GATE_SIM) --top mre_tb $(RTL_SIM_MODELS) $(1) $(BENCH_FILES)
RTL_RESET_RUNS := core_reset:+test=core_reset:+axi_delay_ns=0.8 axi_reset:+test=axi_reset:+axi_delay_ns=0 \
	workload:+test=workload

rtl-reset-sim:
	@mkdir -p $(RTL_SIM_OUT)
	@for run in $(RTL_RESET_RUNS); do \
	  name=$${run%%:*}; args=$$(echo $${run#*:} | tr ':' ' '); \
	  for start in four_state random; do \
	    case $$start in four_state) options= ;; random) options="--two-state=random:1 --two-state-module mre_top" ;; esac; \
	    log=$(RTL_SIM_OUT)/$${name}_$$start.log; \
	    $(call RTL_SIM,$(RTL_FILES)) $$options $$args > $$log 2>&1 \
	      || { grep -m 10 '^ERROR' $$log; echo "RTL run $$name from $$start failed, see $$log"; exit 1; }; \
	    ! grep -q '^ERROR' $$log || { grep -m 10 '^ERROR' $$log; exit 1; }; \
	    grep -q '^BENCH PASS' $$log || { tail -5 $$log; exit 1; }; \
	    echo "RTL run $$name from $$start: BENCH PASS, no assertion failed"; \
	  done; \
	done

rtl-reset-sim-selftest:
	@mkdir -p $(RTL_SIM_OUT)/selftest
	@for file in $(RTL_FILES); do sed "s/disable iff (rst !== 1'b0)/disable iff (rst)/" $$file > $(RTL_SIM_OUT)/selftest/$$(basename $$file); done
	@! cmp -s <(cat $(RTL_FILES)) <(cat $(addprefix $(RTL_SIM_OUT)/selftest/,$(notdir $(RTL_FILES)))) || { echo "the bad case changed nothing"; exit 1; }
	@if $(call RTL_SIM,$(addprefix $(RTL_SIM_OUT)/selftest/,$(notdir $(RTL_FILES)))) +test=core_reset \
	  > $(RTL_SIM_OUT)/selftest/run.log 2>&1; then echo "the four-state run passed assertions disabled by the reset alone"; exit 1; fi
	@echo "four-state RTL selftest: $$(grep -c '^ERROR' $(RTL_SIM_OUT)/selftest/run.log) assertions failed on the old disable condition, as they must"

ci: bench mutants fix-bench fix-mutants fix-mutants-selftest fast-bench wide-bench $(POWER_CI_TARGETS) eco-kit-check eco-kit-selftest eco-rebuild-test eco-rebuild-selftest synth $(FLOW_CI_TARGETS) equivalence early

# The frozen design first, then the kit-update ECO on its routed database, then the metal-only
# fix on the ECO's, the speed grade in the ECO's slot, and the derivative in its 2:1 slot
signoff: signoff-frozen signoff-eco signoff-fix signoff-fast signoff-wide

signoff-frozen: synth equivalence rtl-reset-sim rtl-reset-sim-selftest $(FLOW_SIGNOFF_TARGETS)
	$(SIGNOFF) --out build/signoff-full

signoff-eco: signoff-frozen $(ECO_SIGNOFF_TARGETS)
	$(SIGNOFF_ECO) --out build/signoff-eco

signoff-fix: signoff-eco $(FIX_SIGNOFF_TARGETS)
	$(SIGNOFF_FIX) --out build/signoff-fix

signoff-fast: signoff-fix $(FAST_SIGNOFF_TARGETS)
	$(SIGNOFF_FAST) --out build/signoff-fast
	$(MAKE) --no-print-directory power-activity
	$(MAKE) --no-print-directory power-breakdown power-breakdown-selftest RUN=build/signoff-fast

# The derivative takes the ECO's kit views and pin order, and runs after the grade.
signoff-wide: signoff-fast $(WIDE_SIGNOFF_TARGETS)
	$(SIGNOFF_WIDE) --out build/signoff-wide
	$(MAKE) --no-print-directory power-activity $(WIDE_POWER)
	$(MAKE) --no-print-directory power-breakdown power-breakdown-selftest RUN=build/signoff-wide $(WIDE_POWER)

FORCE:
