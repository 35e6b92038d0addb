# LAYOUT STAGES
PNR_OUT ?= build/pnr
PNR_NETLIST ?= build/synth/mre_top.v
PNR_SDC ?= sdc/mre_top_func.sdc
OPENROAD ?= openroad

SRAM_VIEWS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_MASTERS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_COPIES := $(foreach master,$(SRAM_MASTERS),$(PNR_OUT)/macros/$(master).lef $(PNR_OUT)/macros/$(master).lib)
# A variant of the design names a settings file of its own, and the files that it reads.
PNR_SETTINGS ?=
PNR_SETTINGS_INPUTS ?=
FLOW_COMMON := flow/settings.tcl flow/common.tcl $(PNR_HOOKS) $(PNR_SETTINGS) $(PNR_SETTINGS_INPUTS)

# The read-order mend follows detailed routing, or the power recovery stage where a variant has one.
MEND_INPUT ?= 10_detail_route
FINISH_INPUT ?= 10_2_axi_mend

pnr_environment = PNR_OUT=$(PNR_OUT) PNR_NETLIST=$(PNR_NETLIST) PNR_SDC=$(PNR_SDC) PNR_HOOKS=$(PNR_HOOKS) PNR_SETTINGS=$(PNR_SETTINGS) \
	PNR_MEND_INPUT=$(MEND_INPUT) PNR_FINISH_INPUT=$(FINISH_INPUT)

define pnr_stage
	@mkdir -p $(PNR_OUT)/logs
	@echo "layout stage $(1)"
	@start=$$(date +%s); \
	$(pnr_environment) $(PNR) flow/$(1).tcl > $(PNR_OUT)/logs/$(1).log 2>&1 \
	  || { tail -40 $(PNR_OUT)/logs/$(1).log; echo "layout stage $(1) failed, see $(PNR_OUT)/logs/$(1).log"; exit 1; }; \
	echo "layout stage $(1) took $$(( $$(date +%s) - start )) s"
endef

# A stage is redone when the content of one of its inputs changes, never for a date alone. The
# sums of its inputs stand in $(PNR_OUT)/hash/STAGE.sha, which is rewritten only when they differ,
# and the stage's outputs depend on that file alone.
define input_sums
	@mkdir -p $(dir $@)
	@echo "$(PNR) $(PNR_NETLIST) $(PNR_SDC)" > $@.new
	@sha256sum $(filter-out pnr-force,$^) >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: pnr-force floorplan power-grid scan-swap global-place scan-stitch spare-cells detail-place placed-image \
	layout-place check-floorplan check-floorplan-selftest clock-tree repair-timing global-route detail-route \
	power-recovery axi-mend finish extract gds routed-image mend-picture views layout-final signoff-inputs clock-report \
	clock-report-selftest

# RUN-TIME MACRO VIEWS
# Each SRAM input pin gets a gate area, so that antenna repair sees the nets into the macros.
$(PNR_OUT)/macros/%.lef: $(SRAM_VIEWS)/lef/%.lef
	@mkdir -p $(dir $@)
	awk '/^ *PIN /{pin=1} /DIRECTION INPUT/&&pin{print; print "      ANTENNAGATEAREA 0.06 ;"; pin=0; next} {print}' $< > $@
	test $$(grep -c 'ANTENNAGATEAREA' $@) -gt 0
	test $$(grep -c 'ANTENNAGATEAREA' $@) -eq $$(grep -c 'DIRECTION INPUT' $@)

# The 0.04 ns slew limit on address and mask pins stops repair; the SDC holds those pins instead.
$(PNR_OUT)/macros/%.lib: $(SRAM_VIEWS)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(dir $@)
	sed '/max_transition *: *0\.04 *;/d' $< > $@
	grep -q 'bus(addr0)' $@
	! grep -q 'max_transition *: *0\.04' $@

# FLOORPLAN
$(PNR_OUT)/hash/floorplan.sha: flow/floorplan.tcl $(FLOW_COMMON) $(PNR_NETLIST) $(SRAM_COPIES) pnr-force
	$(input_sums)

$(PNR_OUT)/1_floorplan.odb: $(PNR_OUT)/hash/floorplan.sha
	$(call pnr_stage,floorplan)

floorplan: $(PNR_OUT)/1_floorplan.odb

# POWER GRID
$(PNR_OUT)/hash/power_grid.sha: flow/power_grid.tcl $(FLOW_COMMON) $(PNR_OUT)/1_floorplan.odb pnr-force
	$(input_sums)

$(PNR_OUT)/2_power_grid.odb: $(PNR_OUT)/hash/power_grid.sha
	$(call pnr_stage,power_grid)

power-grid: $(PNR_OUT)/2_power_grid.odb

# SCAN SWAP
$(PNR_OUT)/hash/scan_swap.sha: flow/scan_swap.tcl $(FLOW_COMMON) $(PNR_OUT)/2_power_grid.odb pnr-force
	$(input_sums)

$(PNR_OUT)/3_scan_swap.odb: $(PNR_OUT)/hash/scan_swap.sha
	$(call pnr_stage,scan_swap)

scan-swap: $(PNR_OUT)/3_scan_swap.odb

# GLOBAL PLACEMENT
$(PNR_OUT)/hash/global_place.sha: flow/global_place.tcl $(FLOW_COMMON) $(PNR_OUT)/3_scan_swap.odb $(PNR_SDC) pnr-force
	$(input_sums)

$(PNR_OUT)/4_global_place.odb: $(PNR_OUT)/hash/global_place.sha
	$(call pnr_stage,global_place)

global-place: $(PNR_OUT)/4_global_place.odb

# SCAN STITCH
$(PNR_OUT)/hash/scan_stitch.sha: flow/scan_stitch.tcl $(FLOW_COMMON) $(PNR_OUT)/4_global_place.odb $(PNR_SDC) pnr-force
	$(input_sums)

$(PNR_OUT)/5_scan_stitch.odb: $(PNR_OUT)/hash/scan_stitch.sha
	$(call pnr_stage,scan_stitch)

scan-stitch: $(PNR_OUT)/5_scan_stitch.odb

# DETAILED PLACEMENT
$(PNR_OUT)/hash/detail_place.sha: flow/detail_place.tcl $(FLOW_COMMON) $(PNR_OUT)/5_scan_stitch.odb $(PNR_SDC) pnr-force
	$(input_sums)

$(PNR_OUT)/6_detail_place.odb: $(PNR_OUT)/hash/detail_place.sha
	$(call pnr_stage,detail_place)

detail-place: $(PNR_OUT)/6_detail_place.odb

# PICTURE
$(PNR_OUT)/hash/placed_image.sha: flow/placed_image.tcl $(FLOW_COMMON) $(PNR_OUT)/6_detail_place.odb pnr-force
	$(input_sums)

$(PNR_OUT)/placed.png: $(PNR_OUT)/hash/placed_image.sha
	@echo "layout picture"
	@$(pnr_environment) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/placed_image.tcl \
	  > $(PNR_OUT)/logs/placed_image.log 2>&1 || { tail -20 $(PNR_OUT)/logs/placed_image.log; exit 1; }
	@test -s $@

placed-image: $(PNR_OUT)/placed.png

layout-place: detail-place placed-image

# CLOCK TREE
$(PNR_OUT)/hash/clock_tree.sha: flow/clock_tree.tcl $(FLOW_COMMON) $(PNR_OUT)/6_detail_place.odb $(PNR_SDC) \
	$(if $(strip $(CLOCK_TREE_FANOUTS)),scripts/pick_clock_tree.py) pnr-force
	$(input_sums)

# A variant may build the tree under several fanout bounds side by side and keep the one whose
# latest clk register comes earliest, since the builder's trunk turns on the placement.
CLOCK_TREE_FANOUTS ?=
# A variant may keep the try whose registers spread least instead (spread). Neither variable is
# in the stage's sums, so a variant that sets them names its make file in PNR_SETTINGS_INPUTS.
CLOCK_TREE_PICK ?=
CLOCK_TRIES := $(PNR_OUT)/clock_tries

$(PNR_OUT)/7_clock_tree.odb: $(PNR_OUT)/hash/clock_tree.sha
ifeq ($(strip $(CLOCK_TREE_FANOUTS)),)
	$(call pnr_stage,clock_tree)
else
	@echo "layout stage clock_tree, fanout bounds $(CLOCK_TREE_FANOUTS)"
	@rm -rf $(CLOCK_TRIES)
	@for fanout in $(CLOCK_TREE_FANOUTS); do \
	  try=$(CLOCK_TRIES)/fanout_$$fanout; mkdir -p $$try/logs; \
	  ln -s $(abspath $(PNR_OUT))/macros $(abspath $(PNR_OUT))/6_detail_place.odb $$try/; \
	  { $(pnr_environment) PNR_OUT=$$try PNR_CLOCK_FANOUT=$$fanout $(PNR_TRY) flow/clock_tree.tcl \
	    > $$try/logs/clock_tree.log 2>&1 || touch $$try/failed; } & \
	done; wait
	@mkdir -p $(PNR_OUT)/logs
	$(PYTHON3) scripts/pick_clock_tree.py $(if $(CLOCK_TREE_PICK),--by $(CLOCK_TREE_PICK)) $(CLOCK_TRIES) $(PNR_OUT)
endif

clock-tree: $(PNR_OUT)/7_clock_tree.odb

# TIMING REPAIR
$(PNR_OUT)/hash/repair_timing.sha: flow/repair_timing.tcl $(FLOW_COMMON) $(PNR_OUT)/7_clock_tree.odb $(PNR_SDC) pnr-force
	$(input_sums)

$(PNR_OUT)/8_repair_timing.odb: $(PNR_OUT)/hash/repair_timing.sha
	$(call pnr_stage,repair_timing)

repair-timing: $(PNR_OUT)/8_repair_timing.odb

# SPARE CELLS
$(PNR_OUT)/hash/spare_cells.sha: flow/spare_cells.tcl $(FLOW_COMMON) $(PNR_OUT)/8_repair_timing.odb pnr-force
	$(input_sums)

$(PNR_OUT)/8_1_spare_cells.odb: $(PNR_OUT)/hash/spare_cells.sha
	$(call pnr_stage,spare_cells)

spare-cells: $(PNR_OUT)/8_1_spare_cells.odb

# GLOBAL ROUTE
$(PNR_OUT)/hash/global_route.sha: flow/global_route.tcl $(FLOW_COMMON) $(PNR_OUT)/8_1_spare_cells.odb $(PNR_SDC) pnr-force
	$(input_sums)

$(PNR_OUT)/9_global_route.odb: $(PNR_OUT)/hash/global_route.sha
	$(call pnr_stage,global_route)

global-route: $(PNR_OUT)/9_global_route.odb

# DETAILED ROUTE
$(PNR_OUT)/hash/detail_route.sha: flow/detail_route.tcl $(FLOW_COMMON) $(PNR_OUT)/9_global_route.odb $(PNR_SDC) pnr-force
	$(input_sums)

$(PNR_OUT)/10_detail_route.odb: $(PNR_OUT)/hash/detail_route.sha
	$(call pnr_stage,detail_route)

detail-route: $(PNR_OUT)/10_detail_route.odb

# POWER RECOVERY
$(PNR_OUT)/hash/power_recovery.sha: flow/power_recovery.tcl $(FLOW_COMMON) $(PNR_OUT)/10_detail_route.odb $(PNR_SDC) pnr-force
	$(input_sums)

$(PNR_OUT)/10_1_power_recovery.odb: $(PNR_OUT)/hash/power_recovery.sha
	$(call pnr_stage,power_recovery)

power-recovery: $(PNR_OUT)/10_1_power_recovery.odb

# AXI READ-ORDER MEND
$(PNR_OUT)/hash/axi_mend.sha: flow/axi_mend.tcl $(FLOW_COMMON) $(PNR_OUT)/$(MEND_INPUT).odb $(PNR_SDC) pnr-force
	$(input_sums)

$(PNR_OUT)/10_2_axi_mend.odb: $(PNR_OUT)/hash/axi_mend.sha
	$(call pnr_stage,axi_mend)

axi-mend: $(PNR_OUT)/10_2_axi_mend.odb

# FILL
$(PNR_OUT)/hash/finish.sha: flow/finish.tcl $(FLOW_COMMON) $(PNR_OUT)/$(FINISH_INPUT).odb pnr-force
	$(input_sums)

$(PNR_OUT)/11_final.odb: $(PNR_OUT)/hash/finish.sha
	$(call pnr_stage,finish)

finish: $(PNR_OUT)/11_final.odb

# EXTRACTION
$(PNR_OUT)/hash/extract.sha: flow/extract.tcl $(FLOW_COMMON) $(PNR_OUT)/11_final.odb $(PNR_SDC) pnr-force
	$(input_sums)

$(PNR_OUT)/mre_top.sdc: $(PNR_OUT)/hash/extract.sha
	$(call pnr_stage,extract)

extract: $(PNR_OUT)/mre_top.sdc

# GDS
# A run-time copy of the platform's layer table, which finds the LEFs by these paths.
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
PYTHON3 ?= python3
PNR_TECH_LEF ?= $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
GDS_CELLS := $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(foreach master,$(SRAM_MASTERS),$(SRAM_VIEWS)/gds/$(master).gds)

$(PNR_OUT)/gds/mre_top.lyt: $(PLATFORM_DIR)/sky130hd.lyt $(SRAM_COPIES) $(PNR_TECH_LEF)
	@mkdir -p $(dir $@)
	sed 's#<lef-files>merged.lef</lef-files>#$(foreach lef,$(abspath $(PNR_TECH_LEF)) $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(abspath $(filter %.lef,$(SRAM_COPIES))),<lef-files>$(lef)</lef-files>)#' $< > $@
	test $$(grep -o '<lef-files>' $@ | wc -l) -eq 4

$(PNR_OUT)/mre_top.gds: flow/gds_merge.py $(PNR_OUT)/gds/mre_top.lyt $(PNR_OUT)/11_final.odb $(GDS_CELLS)
	@echo "layout GDS"
	@$(PYTHON3) flow/gds_merge.py $(PNR_OUT)/gds/mre_top.lyt $(PNR_OUT)/11_final.def mre_top $(PNR_OUT)/gds/merged.gds $(GDS_CELLS) \
	  > $(PNR_OUT)/logs/gds.log 2>&1 || { tail -20 $(PNR_OUT)/logs/gds.log; exit 1; }
	@grep -q 'pin shapes copied' $(PNR_OUT)/logs/gds.log
	@mv $(PNR_OUT)/gds/merged.gds $@

gds: $(PNR_OUT)/mre_top.gds

# ROUTED PICTURE
$(PNR_OUT)/routed.png: flow/routed_image.tcl flow/settings.tcl $(PNR_OUT)/11_final.odb
	@$(pnr_environment) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/routed_image.tcl \
	  > $(PNR_OUT)/logs/routed_image.log 2>&1 || { tail -20 $(PNR_OUT)/logs/routed_image.log; exit 1; }
	@test -s $@

routed-image: $(PNR_OUT)/routed.png

# The read-order mend's two cells and the nets it routed again
$(PNR_OUT)/axi_mend.png: flow/mend_image.tcl flow/settings.tcl $(PNR_OUT)/11_final.odb
	@PNR_OUT=$(PNR_OUT) QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_init -exit flow/mend_image.tcl \
	  > $(PNR_OUT)/logs/mend_image.log 2>&1 || { tail -20 $(PNR_OUT)/logs/mend_image.log; exit 1; }
	@test -s $@

mend-picture: $(PNR_OUT)/axi_mend.png

# HAND-OFF VIEWS
# Each corner's timing view comes from a session of its own, from the SDC without the driving
# cells of the slow library.
PNR_CORNERS := ss_100C_1v60 ff_n40C_1v95

$(PNR_OUT)/views/mre_top_model.sdc: $(PNR_SDC)
	@mkdir -p $(dir $@)
	sed '/set_driving_cell/d' $< > $@
	! grep -q set_driving_cell $@

$(PNR_OUT)/views/mre_top.lef: flow/abstract.tcl $(FLOW_COMMON) $(PNR_OUT)/11_final.odb
	$(call pnr_stage,abstract)

$(PNR_OUT)/views/mre_top_%.lib: flow/timing_model.tcl $(FLOW_COMMON) $(PNR_OUT)/mre_top.sdc $(PNR_OUT)/views/mre_top_model.sdc
	@mkdir -p $(PNR_OUT)/logs
	@PNR_CORNER=$* PNR_OUT=$(PNR_OUT) PNR_SDC=$(PNR_OUT)/views/mre_top_model.sdc $(PNR) flow/timing_model.tcl \
	  > $(PNR_OUT)/logs/timing_model_$*.log 2>&1 || { tail -30 $(PNR_OUT)/logs/timing_model_$*.log; exit 1; }
	@test -s $@

views: $(PNR_OUT)/mre_top.gds $(PNR_OUT)/views/mre_top.lef $(foreach corner,$(PNR_CORNERS),$(PNR_OUT)/views/mre_top_$(corner).lib) \
	$(PNR_OUT)/11_final.odb $(PNR_OUT)/mre_top.sdc

layout-final: extract gds routed-image views

# CLOCK REPORT
# Insertion, skew, port registers, SRAM clock pins and the axi_clk match, on the extracted
# database at each corner.
clock-report: $(PNR_OUT)/mre_top.sdc
	@for corner in $(PNR_CORNERS); do \
	  PNR_CORNER=$$corner PNR_CLOCK_STAGE=11_final $(pnr_environment) $(PNR) scripts/clock_report.tcl \
	    > $(PNR_OUT)/logs/clock_report_$$corner.log 2>&1 || { tail -20 $(PNR_OUT)/logs/clock_report_$$corner.log; exit 1; }; \
	  cat $(PNR_OUT)/reports/clock_report_11_final_$$corner.rpt; \
	done
	@for corner in $(PNR_CORNERS); do grep -q '^CLOCK REPORT PASS$$' $(PNR_OUT)/reports/clock_report_11_final_$$corner.rpt || exit 1; done

# The placed design has no tree, so its one clock net must fail the report.
clock-report-selftest: $(PNR_OUT)/6_detail_place.odb
	@PNR_CORNER=ss_100C_1v60 PNR_CLOCK_STAGE=6_detail_place $(pnr_environment) $(PNR) scripts/clock_report.tcl \
	  > $(PNR_OUT)/logs/clock_report_selftest.log 2>&1 || { tail -20 $(PNR_OUT)/logs/clock_report_selftest.log; exit 1; }
	@if grep -q '^CLOCK REPORT PASS$$' $(PNR_OUT)/reports/clock_report_6_detail_place_ss_100C_1v60.rpt; then \
	  echo "clock report passed a design without a clock tree"; exit 1; fi
	@grep 'FAIL' $(PNR_OUT)/reports/clock_report_6_detail_place_ss_100C_1v60.rpt | head -5
	@echo "clock report selftest: the report failed the placed design, as it must"

# What sign-off reads: the routed DEF, written before extraction, and the merged GDS.
signoff-inputs: $(PNR_OUT)/11_final.odb $(PNR_OUT)/mre_top.gds

# FLOORPLAN CHECK
check-floorplan: $(PNR_OUT)/6_detail_place.odb
	@$(pnr_environment) $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl 2>&1 | tee $(PNR_OUT)/logs/check_floorplan.log
	@grep -q '^FLOORPLAN CHECK PASS$$' $(PNR_OUT)/logs/check_floorplan.log

# The check must fail on a copy of the placed DEF in which one list macro is moved 20 um
# into the channel to its west neighbour.
check-floorplan-selftest: $(PNR_OUT)/6_detail_place.odb
	@mkdir -p $(PNR_OUT)/selftest
	@awk '$$2 ~ /u_list_ram_hi/ && /FIXED/ { for (i = 1; i < NF; i++) if ($$i == "(") { $$(i + 1) -= 20000; break } } { print }' \
	  $(PNR_OUT)/6_detail_place.def > $(PNR_OUT)/selftest/6_detail_place.def
	@! cmp -s $(PNR_OUT)/6_detail_place.def $(PNR_OUT)/selftest/6_detail_place.def || { echo "the bad case moved nothing"; exit 1; }
	@PNR_CHECK_DEF=$(PNR_OUT)/selftest/6_detail_place.def $(pnr_environment) $(OPENROAD) -no_init -exit \
	  scripts/check_floorplan.tcl > $(PNR_OUT)/selftest/check.log 2>&1 || true
	@if grep -q '^FLOORPLAN CHECK PASS$$' $(PNR_OUT)/selftest/check.log; then \
	  echo "floorplan check passed a moved macro"; exit 1; fi
	@grep '^FAIL channel' $(PNR_OUT)/selftest/check.log || { tail -20 $(PNR_OUT)/selftest/check.log; \
	  echo "floorplan check did not name the narrowed channel"; exit 1; }
	@echo "floorplan check selftest: the check failed on the moved macro, as it must"
	@awk '/^DIEAREA/ { $$0 = "DIEAREA ( 0 0 ) ( 2750800 2069920 ) ;" } { print }' \
	  $(PNR_OUT)/6_detail_place.def > $(PNR_OUT)/selftest/old_die.def
	@! cmp -s $(PNR_OUT)/6_detail_place.def $(PNR_OUT)/selftest/old_die.def || { echo "the bad case changed nothing"; exit 1; }
	@PNR_CHECK_DEF=$(PNR_OUT)/selftest/old_die.def $(pnr_environment) $(OPENROAD) -no_init -exit \
	  scripts/check_floorplan.tcl > $(PNR_OUT)/selftest/old_die.log 2>&1 || true
	@if grep -q '^FLOORPLAN CHECK PASS$$' $(PNR_OUT)/selftest/old_die.log; then \
	  echo "floorplan check passed the die of 2750.80 x 2069.92 um"; exit 1; fi
	@grep '^FAIL outline *die' $(PNR_OUT)/selftest/old_die.log || { tail -20 $(PNR_OUT)/selftest/old_die.log; \
	  echo "floorplan check did not name the die's ratio"; exit 1; }
	@echo "floorplan check selftest: the check failed on the die of the first layout, as it must"

pnr-force:

# GATE-LEVEL SIMULATIONS
# Shift through every scan chain of the final netlist, and the control outputs after reset.
GATE_MODELS := $(KIT)/sky130_fd_sc_hd/verilog/primitives.v $(KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
	$(foreach master,$(SRAM_MASTERS),$(SRAM_VIEWS)/verilog/$(master).v)
FINAL_NETLIST := $(PNR_OUT)/11_final.v
SIM_OUT := $(PNR_OUT)/sim

.PHONY: scan-sim scan-sim-selftest reset-sim reset-sim-selftest

$(SIM_OUT)/scan_shift_tb.sv: scripts/scan_shift_tb.py $(PNR_OUT)/11_final.odb $(PNR_OUT)/5_scan_stitch.odb
	@mkdir -p $(@D)
	$(PYTHON3) scripts/scan_shift_tb.py $(FINAL_NETLIST) $(PNR_OUT)/scan_chains.txt $@

scan-sim: $(SIM_OUT)/scan_shift_tb.sv
	@$(GATE_SIM) --top scan_shift_tb $(GATE_MODELS) $(FINAL_NETLIST) $< > $(SIM_OUT)/scan_shift.log 2>&1 \
	  || { grep -E 'MISMATCH|FAIL|rror' $(SIM_OUT)/scan_shift.log | head -20; exit 1; }
	@grep '^SCAN SHIFT PASS' $(SIM_OUT)/scan_shift.log

# A chain list with the first two flops of chain 0 swapped must fail.
scan-sim-selftest: $(SIM_OUT)/scan_shift_tb.sv
	@awk '/^chain 0 /{ state = 1; print; next } state == 1 { first = $$0; state = 2; next } \
	  state == 2 { print; print first; state = 0; next } { print }' $(PNR_OUT)/scan_chains.txt > $(SIM_OUT)/swapped_chains.txt
	@! cmp -s $(PNR_OUT)/scan_chains.txt $(SIM_OUT)/swapped_chains.txt || { echo "the bad case swapped nothing"; exit 1; }
	@$(PYTHON3) scripts/scan_shift_tb.py $(FINAL_NETLIST) $(SIM_OUT)/swapped_chains.txt $(SIM_OUT)/swapped_tb.sv
	@if $(GATE_SIM) --top scan_shift_tb $(GATE_MODELS) $(FINAL_NETLIST) $(SIM_OUT)/swapped_tb.sv \
	  > $(SIM_OUT)/swapped.log 2>&1; then echo "scan shift passed a swapped chain list"; exit 1; fi
	@grep -q '^MISMATCH chain 0 place 0' $(SIM_OUT)/swapped.log || { tail -20 $(SIM_OUT)/swapped.log; exit 1; }
	@echo "scan shift selftest: the swapped chain list failed, as it must"

# The clock gates and the macro clock pins that they drive, as the netlist holds them
RESET_GATES := $(SIM_OUT)/reset_gates.svh

$(RESET_GATES): scripts/reset_gate_list.py $(PNR_OUT)/11_final.odb
	@mkdir -p $(@D)
	$(PYTHON3) scripts/reset_gate_list.py $(FINAL_NETLIST) --include $@

RESET_SIM = $(GATE_SIM) --top reset_x_tb +incdir+$(SIM_OUT) $(GATE_MODELS) $(1) scripts/reset_x_tb.sv

reset-sim: scripts/reset_x_tb.sv $(RESET_GATES) $(PNR_OUT)/11_final.odb
	@mkdir -p $(SIM_OUT)
	@$(call RESET_SIM,$(FINAL_NETLIST)) > $(SIM_OUT)/reset_x.log 2>&1 \
	  || { grep -E 'UNKNOWN|FAIL|rror' $(SIM_OUT)/reset_x.log | head -20; exit 1; }
	@grep '^RESET X PASS' $(SIM_OUT)/reset_x.log

# A netlist copy whose cls_ready register takes an unknown D must fail. So must a copy in which a
# register in front of a clock gate's enable takes an unknown D, and the run must name that gate.
# An unknown in a gate's logic cone can be masked in reset, so up to 8 registers are tried in the
# generator's order.
reset-sim-selftest: scripts/reset_x_tb.sv $(RESET_GATES) $(PNR_OUT)/11_final.odb
	@mkdir -p $(SIM_OUT)
	@awk '/\\u_ingress\.cls_ready\$$_S?DFF_P/ { found = 1 } found && /\.D\(/ { sub(/\.D\([^)]*\)/, ".D(1'"'"'bx)"); found = 0 } { print }' \
	  $(FINAL_NETLIST) > $(SIM_OUT)/unknown_d.v
	@! cmp -s $(FINAL_NETLIST) $(SIM_OUT)/unknown_d.v || { echo "the bad case changed nothing"; exit 1; }
	@if $(call RESET_SIM,$(SIM_OUT)/unknown_d.v) > $(SIM_OUT)/unknown_d.log 2>&1; then \
	  echo "reset check passed an unknown register"; exit 1; fi
	@grep -q '^UNKNOWN cls_ready' $(SIM_OUT)/unknown_d.log || { tail -20 $(SIM_OUT)/unknown_d.log; exit 1; }
	@echo "reset selftest: the unknown register failed the check, as it must"
	@for candidate in 0 1 2 3 4 5 6 7; do \
	  found=$$($(PYTHON3) scripts/reset_gate_list.py $(FINAL_NETLIST) --unknown-enable $(SIM_OUT)/unknown_enable.v --candidate $$candidate); \
	  gate=$${found##* drives the enable of }; \
	  ! cmp -s $(FINAL_NETLIST) $(SIM_OUT)/unknown_enable.v || { echo "the bad case changed nothing"; exit 1; }; \
	  if $(call RESET_SIM,$(SIM_OUT)/unknown_enable.v) > $(SIM_OUT)/unknown_enable.log 2>&1; then \
	    echo "$$found: masked in reset, passed"; continue; fi; \
	  if grep -qF "UNKNOWN gate $$gate GATE" $(SIM_OUT)/unknown_enable.log; then \
	    echo "$$found: failed, naming the gate"; \
	    echo "reset selftest: the unknown gate enable failed the check, as it must"; exit 0; fi; \
	  echo "$$found: failed without naming the gate"; \
	done; \
	echo "no register in front of a gate enable failed the reset check"; exit 1

FLOW_SIGNOFF_TARGETS := signoff-inputs layout-final clock-report scan-sim scan-sim-selftest reset-sim reset-sim-selftest sram-margin \
	spare-report spare-report-selftest spare-image

# SRAM READ MARGIN
# Slack of each SRAM read port's worst path at ss, and the clock-to-output the macro could have
# before that path fails. The macros have typical views only, so these are estimates.
sram-margin: $(PNR_OUT)/mre_top.sdc
	@$(pnr_environment) $(PNR) scripts/sram_margin.tcl > $(PNR_OUT)/logs/sram_margin.log 2>&1 \
	  || { tail -20 $(PNR_OUT)/logs/sram_margin.log; exit 1; }
	@cat $(PNR_OUT)/reports/sram_margin.rpt
