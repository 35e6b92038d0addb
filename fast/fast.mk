# SPEED GRADE 102.4 MHZ
# Revision 02 at 102.4 MHz on the updated kit, laid out anew in the kit-update ECO's outline.
# rtl/ and tb/ stay at release 1.1: the revision 02 patch and then the grade's power patch, which
# gates the SRAM port clocks, are applied to a copy, which the grade synthesises at its own clock.
# It needs no RTL change for speed.
FAST_OUT := build/fast
FAST_SRC := $(FAST_OUT)/src
FAST_DESIGN := $(FAST_OUT)/design.json
FAST_SDC := sdc/mre_top_fast_func.sdc
FAST_CORE_PERIOD := 9.765625
FAST_AXI_PERIOD := 19.53125
FAST_SYNTH_DIR := $(FAST_OUT)/synth
FAST_NETLIST := $(FAST_SYNTH_DIR)/mre_top.v
FAST_RTL_FILES := $(addprefix $(FAST_SRC)/,$(RTL_FILES))
FAST_BASE := $(FAST_OUT)/base
FAST_BASE_RTL_FILES := $(addprefix $(FAST_BASE)/,$(RTL_FILES))
FAST_MEND_SYNTH_DIR := $(FAST_OUT)/mend/synth
FAST_MEND_NETLIST := $(FAST_MEND_SYNTH_DIR)/mre_top.v
FAST_POWER_PATCH := fast/power.patch
FAST_PNR := $(FAST_OUT)/pnr
FAST_OUTLINE := $(FAST_OUT)/outline.def

# The layout stages run in a second make on the grade's folder, which reads these names only.
ifndef FAST_LAYOUT_RUN

.PHONY: fast-sources fast-synth fast-bench fast-flow fast-eco-report fast-eco-report-selftest

# SOURCES
# Both patches must apply exactly.
$(FAST_SRC)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(DESIGN) eco/fix.patch $(FAST_POWER_PATCH) $(AXI_MEND_PATCH) $(sort $(wildcard rtl/*.sv tb/*.sv tb/unit/*)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "grade sources changed"; fi

$(FAST_DESIGN): $(FAST_SRC)/inputs.sha256
	rm -rf $(FAST_SRC)/rtl $(FAST_SRC)/tb
	cp -r rtl tb $(FAST_SRC)/
	patch -d $(FAST_SRC) -p1 --fuzz=0 --no-backup-if-mismatch --quiet < eco/fix.patch
	patch -d $(FAST_SRC) -p1 --fuzz=0 --no-backup-if-mismatch --quiet < $(FAST_POWER_PATCH)
	rm -rf $(FAST_BASE)/rtl
	mkdir -p $(FAST_BASE)
	cp -r $(FAST_SRC)/rtl $(FAST_BASE)/
	patch -d $(FAST_BASE) -p1 -R --fuzz=0 --no-backup-if-mismatch --quiet < $(AXI_MEND_PATCH)
	python3 -c 'import json, sys; \
	  design = json.load(open(sys.argv[1])); prefix = sys.argv[2]; \
	  design["files"] = [prefix + name for name in design["files"]]; \
	  design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
	  design["model"] = prefix + design["model"]; \
	  periods = {"clk": float(sys.argv[4]), "axi_clk": float(sys.argv[5])}; \
	  design["clocks"] = [dict(clock, period_ns=periods[clock["port"]], target_ns=periods[clock["port"]]) for clock in design["clocks"]]; \
	  design["flow"]["sdc"] = [sys.argv[6]]; \
	  json.dump(design, open(sys.argv[3], "w"), indent=2)' \
	  $(DESIGN) $(FAST_SRC)/ $@ $(FAST_CORE_PERIOD) $(FAST_AXI_PERIOD) $(FAST_SDC)

fast-sources: $(FAST_DESIGN)

# SYNTHESIS
# The project's script at the grade's clock, on the updated technology LEF and without the
# banned masters. The layout's netlist is of the laid-out RTL, and the mended RTL's, which has no
# scan either, is the reference for equivalence.
$(FAST_SYNTH_DIR)/inputs.sha256: FORCE $(FAST_DESIGN) $(RAM_LIBS) $(KIT_VIEW_FILES)
	@mkdir -p $(@D)
	@{ sha256sum $(FAST_DESIGN) $(FAST_BASE_RTL_FILES) $(FAST_SDC) $(SYNTH_SCRIPT) tools/tools.mk $(RAM_LIBS) \
	  $(KIT_VIEWS)/dont_use.txt $(KIT_VIEWS)/sky130_fd_sc_hd.tlef; $(SYNTH_VERSION); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "grade synthesis inputs changed"; fi

$(FAST_NETLIST): $(FAST_SYNTH_DIR)/inputs.sha256
	SYNTH_BANNED_LIST=$(KIT_VIEWS)/dont_use.txt SYNTH_TECH_LEF=$(KIT_VIEWS)/sky130_fd_sc_hd.tlef \
	  $(SYNTH) $(SYNTH_SCRIPT) $(FAST_SYNTH_DIR) $(FAST_SDC) $(RAM_LIB_DIR) $(FAST_BASE_RTL_FILES) \
	    > $(FAST_SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(FAST_SYNTH_DIR)/synth.log; exit 1; }
	$(SYNTH_SUMMARY) $(FAST_SYNTH_DIR)/synth.log

$(FAST_MEND_SYNTH_DIR)/inputs.sha256: FORCE $(FAST_DESIGN) $(RAM_LIBS) $(KIT_VIEW_FILES)
	@mkdir -p $(@D)
	@{ sha256sum $(FAST_DESIGN) $(FAST_RTL_FILES) $(FAST_SDC) $(SYNTH_SCRIPT) tools/tools.mk $(RAM_LIBS) \
	  $(KIT_VIEWS)/dont_use.txt $(KIT_VIEWS)/sky130_fd_sc_hd.tlef; $(SYNTH_VERSION); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "grade reference synthesis inputs changed"; fi

$(FAST_MEND_NETLIST): $(FAST_MEND_SYNTH_DIR)/inputs.sha256
	SYNTH_BANNED_LIST=$(KIT_VIEWS)/dont_use.txt SYNTH_TECH_LEF=$(KIT_VIEWS)/sky130_fd_sc_hd.tlef \
	  $(SYNTH) $(SYNTH_SCRIPT) $(FAST_MEND_SYNTH_DIR) $(FAST_SDC) $(RAM_LIB_DIR) $(FAST_RTL_FILES) \
	    > $(FAST_MEND_SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(FAST_MEND_SYNTH_DIR)/synth.log; exit 1; }
	$(SYNTH_SUMMARY) $(FAST_MEND_SYNTH_DIR)/synth.log

$(FAST_SYNTH_DIR)/cells.txt: $(FAST_NETLIST)
	$(CELL_REPORT) $< $@ $(RAM_LIB_DIR) > $(FAST_SYNTH_DIR)/cells.log 2>&1 || { tail -30 $(FAST_SYNTH_DIR)/cells.log; exit 1; }

fast-synth: $(FAST_SYNTH_DIR)/cells.txt
	cat $<

# OUTLINE
# A copy of the ECO's final DEF, whose die, rows and pins the grade's floorplan takes.
$(FAST_OUTLINE): $(ECO_OUT)/eco_final.odb
	@mkdir -p $(@D)
	cp $(ECO_OUT)/eco_final.def $@.part
	mv $@.part $@

# LAYOUT
# The frozen flow's stages, run by make on the grade's folder, netlist, constraints and settings.
# The spare report adds its figures for the register block and the AXI port.
FAST_SETTINGS := fast/settings.tcl
FAST_LAYOUT = PNR_SETTINGS=$(FAST_SETTINGS) PNR_CHECK_SIGNOFF=signoff/mre_top_fast.toml SPARE_UNITS="u_table_port u_axi" $(MAKE) --no-print-directory PNR_OUT=$(FAST_PNR) PNR_NETLIST=$(FAST_NETLIST) \
	PNR_SDC=$(FAST_SDC) PNR_SETTINGS=$(FAST_SETTINGS) PNR_TECH_LEF=$(KIT_VIEWS)/sky130_fd_sc_hd.tlef \
	PNR_SETTINGS_INPUTS="$(FAST_OUTLINE) $(KIT_VIEW_FILES) fast/fast.mk" MEND_INPUT=10_1_power_recovery CLOCK_TREE_FANOUTS="10 8 6" FAST_LAYOUT_RUN=1

fast-%: $(FAST_NETLIST) $(FAST_OUTLINE) $(KIT_VIEW_FILES)
	$(FAST_LAYOUT) $*

# The project's own checks on the grade's layout, as on the frozen one
FAST_FLOW_TARGETS := layout-final placed-image clock-report check-floorplan scan-sim scan-sim-selftest reset-sim \
	reset-sim-selftest sram-margin spare-report spare-report-selftest

fast-flow: $(FAST_NETLIST) $(FAST_OUTLINE) $(KIT_VIEW_FILES)
	$(FAST_LAYOUT) $(FAST_FLOW_TARGETS)

# BANNED CELLS
# The ECO report on the grade against the ECO's layout: banned cells, spares' masters, die and
# pins are judged, while cells, spares and macros are new by intent. On the frozen layout, which
# holds banned cells, the report must fail.
FAST_REPORT_DIR := $(FAST_OUT)/report
FAST_ECO_REPORT = $(PYTHON3) eco/eco_report.py --banned $(ECO_BANNED_LIST) --new-layout

fast-eco-report: fast-flow
	@mkdir -p $(FAST_REPORT_DIR)
	@$(FAST_ECO_REPORT) --report $(FAST_REPORT_DIR)/eco_report.rpt $(FAST_PNR)/11_final.def $(ECO_OUT)/eco_final.def \
	  > $(FAST_REPORT_DIR)/eco_report.log || { tail -20 $(FAST_REPORT_DIR)/eco_report.log; exit 1; }
	@grep -E '^banned instances|^die area|^pins|^ECO REPORT' $(FAST_REPORT_DIR)/eco_report.rpt

fast-eco-report-selftest: $(PNR_OUT)/11_final.odb
	@mkdir -p $(FAST_REPORT_DIR)/selftest
	@if $(FAST_ECO_REPORT) --report $(FAST_REPORT_DIR)/selftest/frozen.rpt $(PNR_OUT)/11_final.def $(ECO_OUT)/eco_final.def \
	  > $(FAST_REPORT_DIR)/selftest/frozen.log; then echo "the report passed the frozen layout's banned cells"; exit 1; fi
	@grep -E '^ECO REPORT FAIL \([0-9]+ banned instances' $(FAST_REPORT_DIR)/selftest/frozen.rpt \
	  || { tail -5 $(FAST_REPORT_DIR)/selftest/frozen.rpt; exit 1; }

# BENCH
# The locked bench on the grade's RTL at its clock, as in CI
fast-bench: fast-sources $(KIT_VIEW_FILES)
	$(SIGNOFF_FAST) --only lock,design,bench --out build/signoff-fast-bench

FAST_SIGNOFF_TARGETS := fast-synth $(FAST_MEND_NETLIST) fast-flow fast-eco-report fast-eco-report-selftest

endif
