# METAL-ONLY FIX
# Revision 02 of the block, made from the spare cells on the kit-update ECO's routed database.
# rtl/ and tb/ stay at revision 01; the fix's RTL and bench are eco/fix.patch applied to a copy.
FIX_OUT := build/fix
FIX_SRC := $(FIX_OUT)/src
FIX_DESIGN := $(FIX_OUT)/design.json
FIX_SYNTH_DIR := $(FIX_OUT)/synth
FIX_SYNTH_NETLIST := $(FIX_SYNTH_DIR)/mre_top.v
FIX_RTL_FILES := $(addprefix $(FIX_SRC)/,$(RTL_FILES))

.PHONY: fix-sources fix-synth

# SOURCES
# The copy follows a checksum of the sources and the patch, and the patch must apply exactly.
$(FIX_SRC)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(DESIGN) eco/fix.patch $(sort $(wildcard rtl/*.sv tb/*.sv tb/unit/*)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "fix sources changed"; fi

$(FIX_DESIGN): $(FIX_SRC)/inputs.sha256
	rm -rf $(FIX_SRC)/rtl $(FIX_SRC)/tb
	cp -r rtl tb $(FIX_SRC)/
	patch -d $(FIX_SRC) -p1 --fuzz=0 --no-backup-if-mismatch --quiet < eco/fix.patch
	python3 -c 'import json, sys; \
	  design = json.load(open(sys.argv[1])); prefix = sys.argv[2]; \
	  design["files"] = [prefix + name for name in design["files"]]; \
	  design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
	  design["model"] = prefix + design["model"]; \
	  json.dump(design, open(sys.argv[3], "w"), indent=2)' $(DESIGN) $(FIX_SRC)/ $@

fix-sources: $(FIX_DESIGN)

# SYNTHESIS
# The patched RTL through the frozen design's synthesis script, without scan: the reference for
# the fix's equivalence check.
$(FIX_SYNTH_DIR)/inputs.sha256: FORCE $(FIX_DESIGN) $(RAM_LIBS)
	@mkdir -p $(@D)
	@{ sha256sum $(FIX_DESIGN) $(FIX_RTL_FILES) sdc/mre_top_func.sdc $(SYNTH_SCRIPT) tools/tools.mk $(RAM_LIBS); $(SYNTH_VERSION); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "fix synthesis inputs changed"; fi

$(FIX_SYNTH_NETLIST): $(FIX_SYNTH_DIR)/inputs.sha256
	$(SYNTH) $(SYNTH_SCRIPT) $(FIX_SYNTH_DIR) sdc/mre_top_func.sdc $(RAM_LIB_DIR) $(FIX_RTL_FILES) \
	    > $(FIX_SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(FIX_SYNTH_DIR)/synth.log; exit 1; }
	$(SYNTH_SUMMARY) $(FIX_SYNTH_DIR)/synth.log

fix-synth: $(FIX_SYNTH_NETLIST)

# LAYOUT
# One stage on the ECO's final routed database: spares reconnected, changed nets routed again.
FIX_PNR := $(FIX_OUT)/pnr
fix_environment = PNR_OUT=$(FIX_PNR) PNR_NETLIST=$(PNR_NETLIST) PNR_SDC=$(PNR_SDC) PNR_HOOKS=$(PNR_HOOKS)

define fix_stage
	@mkdir -p $(FIX_PNR)/logs
	@ln -sfn $(abspath $(PNR_OUT)/macros) $(FIX_PNR)/macros
	@echo "fix stage $(1)"
	@start=$$(date +%s); \
	$(fix_environment) $(2) $(PNR) eco/$(1).tcl > $(FIX_PNR)/logs/$(1).log 2>&1 \
	  || { tail -40 $(FIX_PNR)/logs/$(1).log; echo "fix stage $(1) failed, see $(FIX_PNR)/logs/$(1).log"; exit 1; }; \
	echo "fix stage $(1) took $$(( $$(date +%s) - start )) s"
endef

.PHONY: fix-layout

$(FIX_PNR)/hash/fix.sha: eco/fix.tcl $(ECO_COMMON) $(ECO_OUT)/eco_final.odb $(PNR_OUT)/5_scan_stitch.odb pnr-force
	$(input_sums)

$(FIX_PNR)/fix_final.odb: $(FIX_PNR)/hash/fix.sha
	$(call fix_stage,fix)
	@cat $(FIX_PNR)/reports/fix.rpt

fix-layout: $(FIX_PNR)/fix_final.odb

# EXTRACTION
$(FIX_PNR)/hash/extract.sha: eco/extract.tcl $(ECO_COMMON) $(FIX_PNR)/fix_final.odb $(PNR_SDC) pnr-force
	$(input_sums)

$(FIX_PNR)/mre_top.sdc: $(FIX_PNR)/hash/extract.sha
	$(call fix_stage,extract,PNR_FINAL_STAGE=fix_final)
	@head -2 $(FIX_PNR)/reports/fix_final_extract.rpt

.PHONY: fix-extract fix-clock-report fix-gds fix-views fix-scan-sim fix-reset-sim fix-spare-report fix-eco-report

fix-extract: $(FIX_PNR)/mre_top.sdc

fix-clock-report: $(FIX_PNR)/mre_top.sdc
	@for corner in $(PNR_CORNERS); do \
	  PNR_CORNER=$$corner PNR_CLOCK_STAGE=fix_final $(fix_environment) $(PNR) scripts/clock_report.tcl \
	    > $(FIX_PNR)/logs/clock_report_$$corner.log 2>&1 || { tail -20 $(FIX_PNR)/logs/clock_report_$$corner.log; exit 1; }; \
	  cat $(FIX_PNR)/reports/clock_report_fix_final_$$corner.rpt; \
	done
	@for corner in $(PNR_CORNERS); do grep -q '^CLOCK REPORT PASS$$' $(FIX_PNR)/reports/clock_report_fix_final_$$corner.rpt || exit 1; done

# GDS
# The ECO's layer table serves, since the fix keeps the updated kit.
$(FIX_PNR)/mre_top.gds: flow/gds_merge.py $(ECO_OUT)/gds/mre_top.lyt $(FIX_PNR)/fix_final.odb $(GDS_CELLS)
	@echo "fix GDS"
	@mkdir -p $(FIX_PNR)/gds
	@$(PYTHON3) flow/gds_merge.py $(ECO_OUT)/gds/mre_top.lyt $(FIX_PNR)/fix_final.def mre_top $(FIX_PNR)/gds/merged.gds $(GDS_CELLS) \
	  > $(FIX_PNR)/logs/gds.log 2>&1 || { tail -20 $(FIX_PNR)/logs/gds.log; exit 1; }
	@grep -q 'pin shapes copied' $(FIX_PNR)/logs/gds.log
	@mv $(FIX_PNR)/gds/merged.gds $@

fix-gds: $(FIX_PNR)/mre_top.gds

# HAND-OFF VIEWS
$(FIX_PNR)/views/mre_top.lef: flow/abstract.tcl $(ECO_COMMON) $(FIX_PNR)/fix_final.odb
	@PNR_FINAL_STAGE=fix_final $(fix_environment) $(PNR) flow/abstract.tcl > $(FIX_PNR)/logs/abstract.log 2>&1 \
	  || { tail -30 $(FIX_PNR)/logs/abstract.log; exit 1; }
	@test -s $@

$(FIX_PNR)/views/mre_top_%.lib: flow/timing_model.tcl $(ECO_COMMON) $(FIX_PNR)/mre_top.sdc $(PNR_OUT)/views/mre_top_model.sdc
	@PNR_FINAL_STAGE=fix_final PNR_CORNER=$* PNR_OUT=$(FIX_PNR) PNR_SDC=$(PNR_OUT)/views/mre_top_model.sdc PNR_HOOKS=$(PNR_HOOKS) \
	  $(PNR) flow/timing_model.tcl > $(FIX_PNR)/logs/timing_model_$*.log 2>&1 || { tail -30 $(FIX_PNR)/logs/timing_model_$*.log; exit 1; }
	@test -s $@

fix-views: $(FIX_PNR)/mre_top.gds $(FIX_PNR)/views/mre_top.lef $(foreach corner,$(PNR_CORNERS),$(FIX_PNR)/views/mre_top_$(corner).lib) \
	$(FIX_PNR)/fix_final.odb $(FIX_PNR)/mre_top.sdc

# GATE-LEVEL SIMULATIONS
# The scan shift runs through the fix's chains, one of which now holds the drop flag.
FIX_SIM_OUT := $(FIX_PNR)/sim

fix-scan-sim: $(FIX_PNR)/fix_final.odb
	@mkdir -p $(FIX_SIM_OUT)
	$(PYTHON3) scripts/scan_shift_tb.py $(FIX_PNR)/fix_final.v $(FIX_PNR)/scan_chains.txt $(FIX_SIM_OUT)/scan_shift_tb.sv
	@$(GATE_SIM) --top scan_shift_tb $(GATE_MODELS) $(FIX_PNR)/fix_final.v $(FIX_SIM_OUT)/scan_shift_tb.sv > $(FIX_SIM_OUT)/scan_shift.log 2>&1 \
	  || { grep -E 'MISMATCH|FAIL|rror' $(FIX_SIM_OUT)/scan_shift.log | head -20; exit 1; }
	@grep '^SCAN SHIFT PASS' $(FIX_SIM_OUT)/scan_shift.log
	@awk '/^chain/ { print $$1, $$2, $$3, $$4, $$5, $$6 }' $(FIX_PNR)/scan_chains.txt

fix-reset-sim: scripts/reset_x_tb.sv scripts/reset_gate_list.py $(FIX_PNR)/fix_final.odb
	@mkdir -p $(FIX_SIM_OUT)
	$(PYTHON3) scripts/reset_gate_list.py $(FIX_PNR)/fix_final.v --include $(FIX_SIM_OUT)/reset_gates.svh
	@$(GATE_SIM) --top reset_x_tb +incdir+$(FIX_SIM_OUT) $(GATE_MODELS) $(FIX_PNR)/fix_final.v $< > $(FIX_SIM_OUT)/reset_x.log 2>&1 \
	  || { grep -E 'UNKNOWN|FAIL|rror' $(FIX_SIM_OUT)/reset_x.log | head -20; exit 1; }
	@grep '^RESET X PASS' $(FIX_SIM_OUT)/reset_x.log

# REPORTS
# The spare report counts the spares that the fix uses, and holds the rest to the reach.
fix-spare-report: scripts/spare_report.tcl $(FIX_PNR)/fix_final.odb $(PNR_OUT)/8_1_spare_cells.odb $(SPARE_BANNED_LIST)
	$(call spare_report,$(FIX_PNR),fix_final,SPARE_CELLS_REPORT=$(PNR_OUT)/reports/spare_cells.rpt SPARE_REACH=placed)

# The ECO report against the ECO's layout: no banned master, SRAMs, outline and pins as made.
FIX_ECO_REPORT_DIR := $(FIX_OUT)/report

fix-eco-report: $(FIX_PNR)/fix_final.odb $(ECO_BANNED_LIST)
	@mkdir -p $(FIX_ECO_REPORT_DIR)
	@$(ECO_REPORT) --report $(FIX_ECO_REPORT_DIR)/eco_report.rpt $(FIX_PNR)/fix_final.def $(ECO_OUT)/eco_final.def

# FIX REPORT
# Spares used with their taps, nets changed, wire by layer and the masks that change, against the
# ECO's layout; the selftest must see it fail on a floating spare input, an unloaded spare output,
# a moved cell and a layout that is not metal-only.
FIX_REPORT_DEF ?= $(FIX_PNR)/fix_final.def
FIX_REPORT_LEFS := $(KIT_VIEWS)/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(filter %.lef,$(SRAM_COPIES))
FIX_REPORT = $(PYTHON3) eco/fix_report.py $(addprefix --lef ,$(FIX_REPORT_LEFS))

.PHONY: fix-report fix-report-selftest

fix-report: eco/fix_report.py $(FIX_PNR)/fix_final.odb $(FIX_REPORT_LEFS)
	@mkdir -p $(FIX_PNR)/reports
	@$(FIX_REPORT) $(ECO_OUT)/eco_final.def $(FIX_REPORT_DEF) $(FIX_PNR)/reports/fix_report.rpt

fix-report-selftest: eco/fix_report.py $(FIX_PNR)/fix_final.odb $(FIX_REPORT_LEFS)
	@$(FIX_REPORT) --selftest $(FIX_PNR)/reports/selftest $(ECO_OUT)/eco_final.def $(FIX_REPORT_DEF) $(PNR_OUT)/11_final.def

# PICTURE
# The fix's area with the used spares and their nets highlighted; the GUI runs off screen.
$(FIX_PNR)/fix.png: eco/fix_image.tcl flow/settings.tcl eco/settings.tcl $(FIX_PNR)/fix_final.odb
	@PNR_OUT=$(FIX_PNR) QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_init -exit eco/fix_image.tcl \
	  > $(FIX_PNR)/logs/fix_image.log 2>&1 || { tail -20 $(FIX_PNR)/logs/fix_image.log; exit 1; }
	@test -s $@

.PHONY: fix-picture
fix-picture: $(FIX_PNR)/fix.png

FIX_SIGNOFF_TARGETS := fix-synth fix-gds fix-views fix-clock-report fix-scan-sim fix-reset-sim fix-spare-report fix-eco-report \
	fix-report fix-report-selftest fix-picture fix-mutants fix-mutants-selftest

# MUTANTS OF THE PATCH
# Mutants of the RTL lines that eco/fix.patch adds, each run on the fix's bench until a run fails.
# The selftest must see survivors with the bench's flag checks taken out.
FIX_MUTANTS_OUT := build/fix/mutants
FIX_MUTANTS = $(PYTHON3) eco/fix_mutants.py --sim "$(GATE_SIM) --top mre_tb $(RTL_SIM_MODELS)" \
	--runs 'drops,axi_reset,core_reset,latency,*' --jobs $(THREADS)

.PHONY: fix-mutants fix-mutants-selftest

fix-mutants:
	$(FIX_MUTANTS) $(FIX_MUTANTS_OUT)/run

fix-mutants-selftest:
	$(FIX_MUTANTS) $(FIX_MUTANTS_OUT)/selftest --selftest
