# KIT-UPDATE ECO
# The frozen routed layout under build/pnr stays as make builds it. The ECO reads its final DEF
# under the updated views and works in build/eco/pnr.
ECO_OUT := build/eco/pnr
ECO_IMPACT := build/eco/impact
ECO_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
ECO_MODES := func shift
ECO_COMMON := eco/settings.tcl $(FLOW_COMMON) $(KIT_VIEW_FILES)

.PHONY: eco-impact

# IMPACT
# The frozen layout timed under the updated views at each corner and mode, with the clock report
# at ss and ff and the banned instances that the ECO must replace.
eco-impact: $(KIT_VIEW_FILES) $(PNR_OUT)/11_final.odb eco/impact.tcl scripts/clock_report.tcl
	@mkdir -p $(ECO_IMPACT)/logs
	@ln -sfn $(abspath $(PNR_OUT)/macros) $(ECO_IMPACT)/macros
	@for mode in $(ECO_MODES); do for corner in $(ECO_CORNERS); do \
	  ECO_CORNER=$$corner ECO_MODE=$$mode PNR_OUT=$(ECO_IMPACT) PNR_SDC=sdc/mre_top_$$mode.sdc PNR_HOOKS=$(PNR_HOOKS) \
	    $(PNR) eco/impact.tcl > $(ECO_IMPACT)/logs/impact_$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(ECO_IMPACT)/logs/impact_$${mode}_$$corner.log; exit 1; }; \
	  head -1 $(ECO_IMPACT)/reports/impact_$${mode}_$$corner.rpt; \
	done; done
	@for corner in $(PNR_CORNERS); do \
	  PNR_CORNER=$$corner PNR_CLOCK_STAGE=11_final PNR_OUT=$(ECO_IMPACT) PNR_SDC=$(PNR_SDC) PNR_HOOKS=$(PNR_HOOKS) \
	    $(PNR) scripts/clock_report.tcl > $(ECO_IMPACT)/logs/clock_report_$$corner.log 2>&1 \
	    || { tail -20 $(ECO_IMPACT)/logs/clock_report_$$corner.log; exit 1; }; \
	  cat $(ECO_IMPACT)/reports/clock_report_11_final_$$corner.rpt; \
	done
	@cat $(ECO_IMPACT)/reports/impact_banned.rpt | head -8

# STAGES
eco_environment = PNR_OUT=$(ECO_OUT) PNR_NETLIST=$(PNR_NETLIST) PNR_SDC=$(PNR_SDC) PNR_HOOKS=$(PNR_HOOKS)

define eco_stage
	@mkdir -p $(ECO_OUT)/logs
	@ln -sfn $(abspath $(PNR_OUT)/macros) $(ECO_OUT)/macros
	@echo "ECO stage $(1)"
	@start=$$(date +%s); \
	$(eco_environment) $(PNR) eco/$(1).tcl > $(ECO_OUT)/logs/$(1).log 2>&1 \
	  || { tail -40 $(ECO_OUT)/logs/$(1).log; echo "ECO stage $(1) failed, see $(ECO_OUT)/logs/$(1).log"; exit 1; }; \
	echo "ECO stage $(1) took $$(( $$(date +%s) - start )) s"
endef

.PHONY: eco-swap eco-repair eco-finish eco-extract eco-gds eco-views eco-clock-report eco-picture eco-scan-sim eco-reset-sim

$(ECO_OUT)/hash/swap.sha: eco/swap.tcl eco/rebuild.tcl $(ECO_COMMON) $(PNR_OUT)/11_final.odb $(PNR_SDC) pnr-force
	$(input_sums)

$(ECO_OUT)/eco_1_swap.odb: $(ECO_OUT)/hash/swap.sha
	$(call eco_stage,swap)

eco-swap: $(ECO_OUT)/eco_1_swap.odb

$(ECO_OUT)/hash/repair.sha: eco/repair.tcl $(ECO_COMMON) $(ECO_OUT)/eco_1_swap.odb $(PNR_SDC) pnr-force | eco-impact
	$(input_sums)

$(ECO_OUT)/eco_2_repair.odb: $(ECO_OUT)/hash/repair.sha
	$(call eco_stage,repair)

eco-repair: $(ECO_OUT)/eco_2_repair.odb

$(ECO_OUT)/hash/finish.sha: eco/finish.tcl $(ECO_COMMON) $(ECO_OUT)/eco_2_repair.odb pnr-force
	$(input_sums)

$(ECO_OUT)/eco_final.odb: $(ECO_OUT)/hash/finish.sha
	$(call eco_stage,finish)

eco-finish: $(ECO_OUT)/eco_final.odb

$(ECO_OUT)/hash/extract.sha: eco/extract.tcl $(ECO_COMMON) $(ECO_OUT)/eco_final.odb $(PNR_SDC) pnr-force
	$(input_sums)

$(ECO_OUT)/mre_top.sdc: $(ECO_OUT)/hash/extract.sha
	$(call eco_stage,extract)

eco-extract: $(ECO_OUT)/mre_top.sdc

eco-clock-report: $(ECO_OUT)/mre_top.sdc
	@for corner in $(PNR_CORNERS); do \
	  PNR_CORNER=$$corner PNR_CLOCK_STAGE=eco_final $(eco_environment) $(PNR) scripts/clock_report.tcl \
	    > $(ECO_OUT)/logs/clock_report_$$corner.log 2>&1 || { tail -20 $(ECO_OUT)/logs/clock_report_$$corner.log; exit 1; }; \
	  cat $(ECO_OUT)/reports/clock_report_eco_final_$$corner.rpt; \
	done
	@for corner in $(PNR_CORNERS); do grep -q '^CLOCK REPORT PASS$$' $(ECO_OUT)/reports/clock_report_eco_final_$$corner.rpt || exit 1; done

# GDS
# The layer table's copy for the ECO finds the updated technology LEF.
$(ECO_OUT)/gds/mre_top.lyt: $(PLATFORM_DIR)/sky130hd.lyt $(SRAM_COPIES) $(KIT_VIEW_FILES)
	@mkdir -p $(dir $@)
	sed 's#<lef-files>merged.lef</lef-files>#$(foreach lef,$(abspath $(KIT_VIEWS))/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(abspath $(filter %.lef,$(SRAM_COPIES))),<lef-files>$(lef)</lef-files>)#' $< > $@
	test $$(grep -o '<lef-files>' $@ | wc -l) -eq 4
	grep -q 'eco/kit/sky130_fd_sc_hd.tlef' $@

$(ECO_OUT)/mre_top.gds: flow/gds_merge.py $(ECO_OUT)/gds/mre_top.lyt $(ECO_OUT)/eco_final.odb $(GDS_CELLS)
	@echo "ECO GDS"
	@$(PYTHON3) flow/gds_merge.py $(ECO_OUT)/gds/mre_top.lyt $(ECO_OUT)/eco_final.def mre_top $(ECO_OUT)/gds/merged.gds $(GDS_CELLS) \
	  > $(ECO_OUT)/logs/gds.log 2>&1 || { tail -20 $(ECO_OUT)/logs/gds.log; exit 1; }
	@grep -q 'pin shapes copied' $(ECO_OUT)/logs/gds.log
	@mv $(ECO_OUT)/gds/merged.gds $@

# Each earlier stage's layout as GDS too, for review of the steps
$(ECO_OUT)/gds/eco_%.gds: flow/gds_merge.py $(ECO_OUT)/gds/mre_top.lyt $(ECO_OUT)/eco_%.odb $(GDS_CELLS)
	@echo "ECO GDS of stage eco_$*"
	@$(PYTHON3) flow/gds_merge.py $(ECO_OUT)/gds/mre_top.lyt $(ECO_OUT)/eco_$*.def mre_top $(basename $@).part.gds $(GDS_CELLS) \
	  > $(ECO_OUT)/logs/gds_eco_$*.log 2>&1 || { tail -20 $(ECO_OUT)/logs/gds_eco_$*.log; exit 1; }
	@grep -q 'pin shapes copied' $(ECO_OUT)/logs/gds_eco_$*.log
	@mv $(basename $@).part.gds $@

eco-gds: $(ECO_OUT)/mre_top.gds $(ECO_OUT)/gds/eco_1_swap.gds $(ECO_OUT)/gds/eco_2_repair.gds

# HAND-OFF VIEWS
$(ECO_OUT)/views/mre_top.lef: flow/abstract.tcl $(ECO_COMMON) $(ECO_OUT)/eco_final.odb
	@mkdir -p $(ECO_OUT)/logs
	@PNR_FINAL_STAGE=eco_final $(eco_environment) $(PNR) flow/abstract.tcl > $(ECO_OUT)/logs/abstract.log 2>&1 \
	  || { tail -30 $(ECO_OUT)/logs/abstract.log; exit 1; }
	@test -s $@

$(ECO_OUT)/views/mre_top_%.lib: flow/timing_model.tcl $(ECO_COMMON) $(ECO_OUT)/mre_top.sdc $(PNR_OUT)/views/mre_top_model.sdc
	@mkdir -p $(ECO_OUT)/logs
	@PNR_FINAL_STAGE=eco_final PNR_CORNER=$* PNR_OUT=$(ECO_OUT) PNR_SDC=$(PNR_OUT)/views/mre_top_model.sdc PNR_HOOKS=$(PNR_HOOKS) \
	  $(PNR) flow/timing_model.tcl > $(ECO_OUT)/logs/timing_model_$*.log 2>&1 || { tail -30 $(ECO_OUT)/logs/timing_model_$*.log; exit 1; }
	@test -s $@

eco-views: $(ECO_OUT)/mre_top.gds $(ECO_OUT)/views/mre_top.lef $(foreach corner,$(PNR_CORNERS),$(ECO_OUT)/views/mre_top_$(corner).lib) \
	$(ECO_OUT)/eco_final.odb $(ECO_OUT)/mre_top.sdc

# PICTURE
# The ECO layout with each changed instance marked
$(ECO_OUT)/eco_changed.png: eco/changed_picture.py eco/eco_report.py $(ECO_OUT)/eco_final.odb | eco-report
	$(PYTHON3) eco/changed_picture.py --changed $(ECO_REPORT_DIR)/changed_instances.txt \
	  $(foreach lef,$(filter %.lef,$(SRAM_COPIES)),--lef $(lef)) $(ECO_OUT)/eco_final.def $@

eco-picture: $(ECO_OUT)/eco_changed.png

# GATE-LEVEL SIMULATIONS
# The ECO netlist keeps the frozen design's scan chains.
ECO_SIM_OUT := $(ECO_OUT)/sim

eco-scan-sim: $(ECO_OUT)/eco_final.odb $(PNR_OUT)/5_scan_stitch.odb
	@mkdir -p $(ECO_SIM_OUT)
	$(PYTHON3) scripts/scan_shift_tb.py $(ECO_OUT)/eco_final.v $(PNR_OUT)/scan_chains.txt $(ECO_SIM_OUT)/scan_shift_tb.sv
	@$(GATE_SIM) --top scan_shift_tb $(GATE_MODELS) $(ECO_OUT)/eco_final.v $(ECO_SIM_OUT)/scan_shift_tb.sv > $(ECO_SIM_OUT)/scan_shift.log 2>&1 \
	  || { grep -E 'MISMATCH|FAIL|rror' $(ECO_SIM_OUT)/scan_shift.log | head -20; exit 1; }
	@grep '^SCAN SHIFT PASS' $(ECO_SIM_OUT)/scan_shift.log

eco-reset-sim: scripts/reset_x_tb.sv scripts/reset_gate_list.py $(ECO_OUT)/eco_final.odb
	@mkdir -p $(ECO_SIM_OUT)
	$(PYTHON3) scripts/reset_gate_list.py $(ECO_OUT)/eco_final.v --include $(ECO_SIM_OUT)/reset_gates.svh
	@$(GATE_SIM) --top reset_x_tb +incdir+$(ECO_SIM_OUT) $(GATE_MODELS) $(ECO_OUT)/eco_final.v $< > $(ECO_SIM_OUT)/reset_x.log 2>&1 \
	  || { grep -E 'UNKNOWN|FAIL|rror' $(ECO_SIM_OUT)/reset_x.log | head -20; exit 1; }
	@grep '^RESET X PASS' $(ECO_SIM_OUT)/reset_x.log

ECO_SIGNOFF_TARGETS := eco-kit-check eco-impact eco-gds eco-views eco-clock-report eco-report eco-report-selftest eco-picture \
	eco-scan-sim eco-reset-sim eco-spare-report
