# DERIVATIVE IN A 2:1 OUTLINE
# Revision 02 with the SRAM port clock gating of release 1.4, at the mission's clocks on the updated
# kit, laid out anew in a 3380 um by 1690 um die: the classifier to the west, the scheduler to the
# east, the host bus, clocks, resets and test ports to the south. rtl/ and tb/ stay at release 1.1:
# the revision 02 patch and then the grade's power patch are applied to a copy, the same patch
# files as the grade's.
WIDE_OUT := build/wide
WIDE_SRC := $(WIDE_OUT)/src
WIDE_DESIGN := $(WIDE_OUT)/design.json
WIDE_SDC := sdc/mre_top_func.sdc
WIDE_SYNTH_DIR := $(WIDE_OUT)/synth
WIDE_NETLIST := $(WIDE_SYNTH_DIR)/mre_top.v
WIDE_RTL_FILES := $(addprefix $(WIDE_SRC)/,$(RTL_FILES))
WIDE_BASE := $(WIDE_OUT)/base
WIDE_BASE_RTL_FILES := $(addprefix $(WIDE_BASE)/,$(RTL_FILES))
WIDE_MEND_SYNTH_DIR := $(WIDE_OUT)/mend/synth
WIDE_MEND_NETLIST := $(WIDE_MEND_SYNTH_DIR)/mre_top.v
WIDE_PNR := $(WIDE_OUT)/pnr
WIDE_PIN_ORDER := $(WIDE_OUT)/pin_order.def
SIGNOFF_WIDE_FLAGS ?= $(SIGNOFF_FLAGS)
SIGNOFF_WIDE := signoff run signoff/mre_top_wide.toml -j $(THREADS) $(SIGNOFF_WIDE_FLAGS)

# The layout stages run in a second make on the derivative's folder, which reads these names only.
ifndef WIDE_LAYOUT_RUN

.PHONY: wide-sources wide-synth wide-bench wide-flow wide-eco-report wide-eco-report-selftest \
	wide-check-floorplan-selftest wide-pin-map

# SOURCES
# Both patches must apply exactly. The clocks and the SDC are design.json's own.
$(WIDE_SRC)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(DESIGN) eco/fix.patch $(FAST_POWER_PATCH) $(AXI_MEND_PATCH) $(sort $(wildcard rtl/*.sv tb/*.sv tb/unit/*)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "derivative sources changed"; fi

$(WIDE_DESIGN): $(WIDE_SRC)/inputs.sha256
	rm -rf $(WIDE_SRC)/rtl $(WIDE_SRC)/tb
	cp -r rtl tb $(WIDE_SRC)/
	patch -d $(WIDE_SRC) -p1 --fuzz=0 --no-backup-if-mismatch --quiet < eco/fix.patch
	patch -d $(WIDE_SRC) -p1 --fuzz=0 --no-backup-if-mismatch --quiet < $(FAST_POWER_PATCH)
	rm -rf $(WIDE_BASE)/rtl
	mkdir -p $(WIDE_BASE)
	cp -r $(WIDE_SRC)/rtl $(WIDE_BASE)/
	patch -d $(WIDE_BASE) -p1 -R --fuzz=0 --no-backup-if-mismatch --quiet < $(AXI_MEND_PATCH)
	python3 -c 'import json, sys; \
	  design = json.load(open(sys.argv[1])); prefix = sys.argv[2]; \
	  design["files"] = [prefix + name for name in design["files"]]; \
	  design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
	  design["model"] = prefix + design["model"]; \
	  design["flow"]["sdc"] = [sys.argv[4]]; \
	  json.dump(design, open(sys.argv[3], "w"), indent=2)' \
	  $(DESIGN) $(WIDE_SRC)/ $@ $(WIDE_SDC)

wide-sources: $(WIDE_DESIGN)

# SYNTHESIS
# The project's script at the mission's clock, on the updated technology LEF and without the
# banned masters. The layout's netlist is of the laid-out RTL, and the mended RTL's, which has no
# scan either, is the reference for equivalence.
$(WIDE_SYNTH_DIR)/inputs.sha256: FORCE $(WIDE_DESIGN) $(RAM_LIBS) $(KIT_VIEW_FILES)
	@mkdir -p $(@D)
	@{ sha256sum $(WIDE_DESIGN) $(WIDE_BASE_RTL_FILES) $(WIDE_SDC) $(SYNTH_SCRIPT) tools/tools.mk $(RAM_LIBS) \
	  $(KIT_VIEWS)/dont_use.txt $(KIT_VIEWS)/sky130_fd_sc_hd.tlef; $(SYNTH_VERSION); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "derivative synthesis inputs changed"; fi

$(WIDE_NETLIST): $(WIDE_SYNTH_DIR)/inputs.sha256
	SYNTH_BANNED_LIST=$(KIT_VIEWS)/dont_use.txt SYNTH_TECH_LEF=$(KIT_VIEWS)/sky130_fd_sc_hd.tlef \
	  $(SYNTH) $(SYNTH_SCRIPT) $(WIDE_SYNTH_DIR) $(WIDE_SDC) $(RAM_LIB_DIR) $(WIDE_BASE_RTL_FILES) \
	    > $(WIDE_SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(WIDE_SYNTH_DIR)/synth.log; exit 1; }
	$(SYNTH_SUMMARY) $(WIDE_SYNTH_DIR)/synth.log

$(WIDE_MEND_SYNTH_DIR)/inputs.sha256: FORCE $(WIDE_DESIGN) $(RAM_LIBS) $(KIT_VIEW_FILES)
	@mkdir -p $(@D)
	@{ sha256sum $(WIDE_DESIGN) $(WIDE_RTL_FILES) $(WIDE_SDC) $(SYNTH_SCRIPT) tools/tools.mk $(RAM_LIBS) \
	  $(KIT_VIEWS)/dont_use.txt $(KIT_VIEWS)/sky130_fd_sc_hd.tlef; $(SYNTH_VERSION); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "derivative reference synthesis inputs changed"; fi

$(WIDE_MEND_NETLIST): $(WIDE_MEND_SYNTH_DIR)/inputs.sha256
	SYNTH_BANNED_LIST=$(KIT_VIEWS)/dont_use.txt SYNTH_TECH_LEF=$(KIT_VIEWS)/sky130_fd_sc_hd.tlef \
	  $(SYNTH) $(SYNTH_SCRIPT) $(WIDE_MEND_SYNTH_DIR) $(WIDE_SDC) $(RAM_LIB_DIR) $(WIDE_RTL_FILES) \
	    > $(WIDE_MEND_SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(WIDE_MEND_SYNTH_DIR)/synth.log; exit 1; }
	$(SYNTH_SUMMARY) $(WIDE_MEND_SYNTH_DIR)/synth.log

$(WIDE_SYNTH_DIR)/cells.txt: $(WIDE_NETLIST)
	$(CELL_REPORT) $< $@ $(RAM_LIB_DIR) > $(WIDE_SYNTH_DIR)/cells.log 2>&1 || { tail -30 $(WIDE_SYNTH_DIR)/cells.log; exit 1; }

wide-synth: $(WIDE_SYNTH_DIR)/cells.txt
	cat $<

# PIN ORDER
# A copy of the ECO's final DEF: each interface keeps the order of its pins around the 4:3 die.
$(WIDE_PIN_ORDER): $(ECO_OUT)/eco_final.odb
	@mkdir -p $(@D)
	cp $(ECO_OUT)/eco_final.def $@.part
	mv $@.part $@

# LAYOUT
# The grade's stages without its power recovery, run by make on the derivative's folder, netlist,
# constraints and settings. The spare report adds its figures for the register block and the AXI port.
WIDE_SETTINGS := wide/settings.tcl
WIDE_LAYOUT = PNR_CHECK_SIGNOFF=signoff/mre_top_wide.toml SPARE_UNITS="u_table_port u_axi" $(MAKE) --no-print-directory \
	PNR_OUT=$(WIDE_PNR) PNR_NETLIST=$(WIDE_NETLIST) PNR_SDC=$(WIDE_SDC) PNR_SETTINGS=$(WIDE_SETTINGS) \
	PNR_TECH_LEF=$(KIT_VIEWS)/sky130_fd_sc_hd.tlef PNR_SETTINGS_INPUTS="$(WIDE_PIN_ORDER) $(KIT_VIEW_FILES) wide/wide.mk" \
	CLOCK_TREE_FANOUTS="10 8 6" CLOCK_TREE_PICK=spread WIDE_LAYOUT_RUN=1 FAST_LAYOUT_RUN=1

wide-%: $(WIDE_NETLIST) $(WIDE_PIN_ORDER) $(KIT_VIEW_FILES)
	$(WIDE_LAYOUT) $*

# The project's own checks on the derivative's layout
WIDE_FLOW_TARGETS := layout-final placed-image clock-report check-floorplan scan-sim scan-sim-selftest reset-sim \
	reset-sim-selftest sram-margin spare-report spare-report-selftest

wide-flow: $(WIDE_NETLIST) $(WIDE_PIN_ORDER) $(KIT_VIEW_FILES)
	$(WIDE_LAYOUT) $(WIDE_FLOW_TARGETS)

# FLOORPLAN CHECK AGAINST THE 4:3 TARGETS
# The check reads the derivative's aspect and pin rules from its settings. With those lines taken
# out of a copy of the settings, the check falls back to the 4:3 slot's targets and must fail the
# derivative's layout on its die ratio and its pin sides.
WIDE_CHECK_SELFTEST := $(WIDE_PNR)/selftest/check_4_3

wide-check-floorplan-selftest: $(WIDE_PNR)/6_detail_place.odb
	@mkdir -p $(WIDE_CHECK_SELFTEST)
	@sed '/^set check_aspect /d; /^set check_pin_rules /,/^}/d' $(WIDE_SETTINGS) > $(WIDE_CHECK_SELFTEST)/settings.tcl
	@! grep -q 'check_aspect\|check_pin_rules' $(WIDE_CHECK_SELFTEST)/settings.tcl || { echo "the bad case kept the check's targets"; exit 1; }
	@PNR_OUT=$(WIDE_PNR) PNR_SETTINGS=$(WIDE_CHECK_SELFTEST)/settings.tcl PNR_CHECK_SIGNOFF=signoff/mre_top_wide.toml \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(WIDE_CHECK_SELFTEST)/check.log 2>&1 || true
	@if grep -q '^FLOORPLAN CHECK PASS$$' $(WIDE_CHECK_SELFTEST)/check.log; then \
	  echo "floorplan check passed the 2:1 layout against the 4:3 targets"; exit 1; fi
	@grep '^FAIL outline *die' $(WIDE_CHECK_SELFTEST)/check.log || { tail -20 $(WIDE_CHECK_SELFTEST)/check.log; \
	  echo "floorplan check did not name the die's ratio"; exit 1; }
	@grep '^FAIL pin sides' $(WIDE_CHECK_SELFTEST)/check.log || { tail -20 $(WIDE_CHECK_SELFTEST)/check.log; \
	  echo "floorplan check did not name the pin sides"; exit 1; }
	@echo "floorplan check selftest: the 4:3 targets failed the derivative's layout, as they must"

# BANNED CELLS
# The ECO report on the derivative against the ECO's layout, comparing banned cells and spares'
# masters only: die, pins, cells, spares and macros are new by intent. Compared as a layout in the
# ECO's slot, it must fail on the die; on the frozen layout, which holds banned cells, it must fail.
WIDE_REPORT_DIR := $(WIDE_OUT)/report
WIDE_ECO_REPORT = $(PYTHON3) eco/eco_report.py --banned $(ECO_BANNED_LIST) --new-layout

wide-eco-report: wide-flow
	@mkdir -p $(WIDE_REPORT_DIR)
	@$(WIDE_ECO_REPORT) --compare banned --report $(WIDE_REPORT_DIR)/eco_report.rpt $(WIDE_PNR)/11_final.def \
	  $(ECO_OUT)/eco_final.def > $(WIDE_REPORT_DIR)/eco_report.log || { tail -20 $(WIDE_REPORT_DIR)/eco_report.log; exit 1; }
	@grep -E '^banned instances|^die area|^pins|^ECO REPORT' $(WIDE_REPORT_DIR)/eco_report.rpt

wide-eco-report-selftest: $(WIDE_PNR)/11_final.odb $(PNR_OUT)/11_final.odb
	@mkdir -p $(WIDE_REPORT_DIR)/selftest
	@if $(WIDE_ECO_REPORT) --report $(WIDE_REPORT_DIR)/selftest/slot.rpt $(WIDE_PNR)/11_final.def $(ECO_OUT)/eco_final.def \
	  > $(WIDE_REPORT_DIR)/selftest/slot.log; then echo "the report passed the 2:1 die in the 4:3 slot"; exit 1; fi
	@grep -E '^ECO REPORT FAIL \(.*die area differs' $(WIDE_REPORT_DIR)/selftest/slot.rpt \
	  || { tail -5 $(WIDE_REPORT_DIR)/selftest/slot.rpt; exit 1; }
	@if $(WIDE_ECO_REPORT) --compare banned --report $(WIDE_REPORT_DIR)/selftest/frozen.rpt $(PNR_OUT)/11_final.def \
	  $(ECO_OUT)/eco_final.def > $(WIDE_REPORT_DIR)/selftest/frozen.log; then \
	  echo "the report passed the frozen layout's banned cells"; exit 1; fi
	@grep -E '^ECO REPORT FAIL \([0-9]+ banned instances' $(WIDE_REPORT_DIR)/selftest/frozen.rpt \
	  || { tail -5 $(WIDE_REPORT_DIR)/selftest/frozen.rpt; exit 1; }
	@echo "ECO report selftest: the slot comparison and the frozen layout's banned cells failed, as they must"

# PIN MAP
# Every pin's edge, place and layer, from the final DEF, for the integration notes
wide-pin-map: $(WIDE_PNR)/11_final.odb
	$(PYTHON3) scripts/pin_map.py $(WIDE_PNR)/11_final.def "mre_top_wide pin map" "mre_top_wide (make wide-pin-map)" doc/wide_pins.rst

# BENCH
# The locked bench on the derivative's RTL at the mission's clock, as in CI
wide-bench: wide-sources $(KIT_VIEW_FILES)
	$(SIGNOFF_WIDE) --only lock,design,bench --out build/signoff-wide-bench

# POWER
# The grade's breakdown and port activity, on the derivative's sign-off run, RTL and clock
WIDE_POWER = POWER_OUT=$(WIDE_OUT)/power POWER_TEST_SRC=$(WIDE_SRC) POWER_TEST_DEPS=$(WIDE_DESIGN) \
	POWER_PERIOD=12.20703125 POWER_LIMITS=signoff/mre_top_wide.limits.toml

WIDE_SIGNOFF_TARGETS := wide-synth $(WIDE_MEND_NETLIST) wide-flow wide-check-floorplan-selftest wide-eco-report wide-eco-report-selftest

endif
