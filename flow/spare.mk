# SPARE CELLS REPORT
SPARE_BANNED_LIST := $(KIT_VIEWS)/dont_use.txt
SPARE_FAULTS := floating banned missing

.PHONY: spare-report spare-report-selftest eco-spare-report spare-image

# Output folder, stage and extra environment. A report that fails still exits non-zero, so only a
# run that wrote no report is a crash.
define spare_report
	@mkdir -p $(1)/logs
	@rm -f $(1)/reports/spare_report_$(2).rpt
	@PNR_OUT=$(1) PNR_HOOKS=$(PNR_HOOKS) SPARE_STAGE=$(2) SPARE_BANNED_LIST=$(SPARE_BANNED_LIST) $(3) \
	  $(PNR) scripts/spare_report.tcl > $(1)/logs/spare_report_$(2).log 2>&1 \
	  || test -s $(1)/reports/spare_report_$(2).rpt || { tail -20 $(1)/logs/spare_report_$(2).log; exit 1; }
	@cat $(1)/reports/spare_report_$(2).rpt
	@grep -q '^SPARE REPORT PASS$$' $(1)/reports/spare_report_$(2).rpt
endef

spare-report: scripts/spare_report.tcl $(PNR_OUT)/11_final.odb $(SPARE_BANNED_LIST)
	$(call spare_report,$(PNR_OUT),11_final)

# The ECO database is held to the group count of the frozen spare stage.
eco-spare-report: scripts/spare_report.tcl $(ECO_OUT)/eco_final.odb $(PNR_OUT)/8_1_spare_cells.odb $(SPARE_BANNED_LIST)
	$(call spare_report,$(ECO_OUT),eco_final,SPARE_CELLS_REPORT=$(PNR_OUT)/reports/spare_cells.rpt)

# Each fault, made in memory on the final database, must fail the report with its own line, which
# the unfaulted report must not have. The unfaulted report must pass.
SPARE_FAULT_LINE_floating := ^FAIL floating input
SPARE_FAULT_LINE_banned := ^FAIL banned master
SPARE_FAULT_LINE_missing := ^FAIL missing group

spare-report-selftest: scripts/spare_report.tcl $(PNR_OUT)/11_final.odb $(SPARE_BANNED_LIST)
	@mkdir -p $(PNR_OUT)/logs
	@rm -f $(PNR_OUT)/reports/spare_report_11_final.rpt
	@PNR_OUT=$(PNR_OUT) PNR_HOOKS=$(PNR_HOOKS) SPARE_STAGE=11_final SPARE_BANNED_LIST=$(SPARE_BANNED_LIST) \
	  $(PNR) scripts/spare_report.tcl > $(PNR_OUT)/logs/spare_report_11_final.log 2>&1 || true
	@test -s $(PNR_OUT)/reports/spare_report_11_final.rpt || { tail -20 $(PNR_OUT)/logs/spare_report_11_final.log; exit 1; }
	@for fault in $(SPARE_FAULTS); do \
	  report=$(PNR_OUT)/reports/spare_report_11_final_$$fault.rpt; \
	  log=$(PNR_OUT)/logs/spare_report_11_final_$$fault.log; \
	  rm -f $$report; \
	  if PNR_OUT=$(PNR_OUT) PNR_HOOKS=$(PNR_HOOKS) SPARE_STAGE=11_final SPARE_BANNED_LIST=$(SPARE_BANNED_LIST) \
	    SPARE_FAULT=$$fault $(PNR) scripts/spare_report.tcl > $$log 2>&1; then \
	    echo "spare report passed with the $$fault fault"; exit 1; fi; \
	  test -s $$report || { tail -20 $$log; echo "no report with the $$fault fault"; exit 1; }; \
	  grep "^fault $$fault: " $$report || { echo "the $$fault fault changed nothing"; exit 1; }; \
	  grep -q '^SPARE REPORT FAIL$$' $$report || { tail -5 $$report; exit 1; }; \
	  case $$fault in \
	    floating) line='$(SPARE_FAULT_LINE_floating)';; \
	    banned) line='$(SPARE_FAULT_LINE_banned)';; \
	    missing) line='$(SPARE_FAULT_LINE_missing)';; \
	  esac; \
	  grep "$$line" $$report || { echo "the report did not name the $$fault fault"; exit 1; }; \
	  if grep -q "$$line" $(PNR_OUT)/reports/spare_report_11_final.rpt; then \
	    echo "the unfaulted report has the $$fault line too"; exit 1; fi; \
	done
	@echo "spare report selftest: each fault failed the report, as it must"
	@grep -q '^SPARE REPORT PASS$$' $(PNR_OUT)/reports/spare_report_11_final.rpt || { \
	  grep '^FAIL' $(PNR_OUT)/reports/spare_report_11_final.rpt | head -10; echo "the unfaulted report failed"; exit 1; }

# PICTURE OF THE SPARES
# The highlight needs the GUI, which runs off screen.
$(PNR_OUT)/spares.png: flow/spare_image.tcl flow/settings.tcl $(PNR_OUT)/11_final.odb
	@mkdir -p $(PNR_OUT)/logs
	@PNR_OUT=$(PNR_OUT) QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_init -exit flow/spare_image.tcl \
	  > $(PNR_OUT)/logs/spare_image.log 2>&1 || { tail -20 $(PNR_OUT)/logs/spare_image.log; exit 1; }
	@test -s $@

spare-image: $(PNR_OUT)/spares.png
