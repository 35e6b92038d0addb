# ECO REPORT
ECO_FINAL_DEF ?= build/eco/pnr/eco_final.def
ECO_FROZEN_DEF ?= build/pnr/11_final.def
ECO_BANNED_LIST ?= build/eco/kit/dont_use.txt
ECO_REPORT_DIR := build/eco/report
PYTHON3 ?= python3
ECO_REPORT = $(PYTHON3) eco/eco_report.py --banned $(ECO_BANNED_LIST)

.PHONY: eco-report eco-report-selftest

# The DEFs and the banned list are taken as they stand, whatever stage wrote them.
eco-report:
	@mkdir -p $(ECO_REPORT_DIR)
	@$(ECO_REPORT) --report $(ECO_REPORT_DIR)/eco_report.rpt $(ECO_FINAL_DEF) $(ECO_FROZEN_DEF)

# SELFTEST
ECO_SELFTEST_DIR := $(ECO_REPORT_DIR)/selftest
ECO_SELFTEST_BUFFERS := 4
ECO_SELFTEST_MOVES := 3

# Legal stand-ins for the banned masters, used only to build the passing case from the frozen DEF.
ECO_SELFTEST_LEGAL := a2111oi_1=a2111oi_2 o2111ai_1=o2111ai_2 a222oi_1=a22o_1 a32oi_1=a32oi_2 \
                      o32ai_1=o32ai_2 dlygate4sd1_1=dlygate4sd3_1 dlymetal6s2s_1=dlygate4sd3_1

# $(1) case, $(2) ECO DEF, $(3) text that the failure line must hold
eco_selftest_fail = \
	if $(ECO_REPORT) --report $(ECO_SELFTEST_DIR)/$(1).rpt $(2) $(ECO_FROZEN_DEF) > $(ECO_SELFTEST_DIR)/$(1).log 2>&1; then \
	  echo "eco report passed the $(1) case"; exit 1; fi; \
	grep '^ECO REPORT FAIL (' $(ECO_SELFTEST_DIR)/$(1).log | grep -F "$(3)" \
	  || { tail -5 $(ECO_SELFTEST_DIR)/$(1).log; echo "eco report did not fail the $(1) case for its reason"; exit 1; }

# Banned instances in a DEF, counted apart from the report
eco_banned_count = awk 'FNR == NR { if (NF) list[$$1]; next } /^ *COMPONENTS /{ inside = 1; next } \
  /^ *END COMPONENTS/{ inside = 0 } inside && $$1 == "-" && ($$3 in list) { count++ } END { print count + 0 }' $(ECO_BANNED_LIST)

eco-report-selftest:
	@mkdir -p $(ECO_SELFTEST_DIR)
	@test -s $(ECO_BANNED_LIST) || { echo "no banned list $(ECO_BANNED_LIST)"; exit 1; }

	@# The frozen design still holds banned cells, and the failure must give their number.
	@banned=$$($(eco_banned_count) $(ECO_FROZEN_DEF)); \
	test "$$banned" -gt 0 || { echo "the frozen DEF holds no banned cell, so the case tests nothing"; exit 1; }; \
	$(call eco_selftest_fail,frozen,$(ECO_FROZEN_DEF),$$banned banned instances); \
	grep -qE "^ECO REPORT FAIL \($$banned banned instances" $(ECO_SELFTEST_DIR)/frozen.log \
	  || { echo "the failure should begin with the count of $$banned banned instances"; exit 1; }

	@# Passing case: every banned master swapped, a few buffers added and a few cells moved one site.
	@awk -v legal="$(ECO_SELFTEST_LEGAL)" -v buffers=$(ECO_SELFTEST_BUFFERS) -v moves=$(ECO_SELFTEST_MOVES) ' \
	  BEGIN { count = split(legal, pairs, " "); for (i = 1; i <= count; i++) { split(pairs[i], pair, "="); \
	    swap["sky130_fd_sc_hd__" pair[1]] = "sky130_fd_sc_hd__" pair[2] } } \
	  FNR == NR { if (NF) list[$$1]; next } \
	  /^ *COMPONENTS / { $$2 += buffers; print; inside = 1; \
	    for (i = 0; i < buffers; i++) printf "    - eco_selftest_buffer_%d sky130_fd_sc_hd__buf_2 + PLACED ( %d 10880 ) N ;\n", i, 14720 + 460 * i; next } \
	  /^ *END COMPONENTS/ { inside = 0 } \
	  inside && $$1 == "-" && moved < moves && $$2 !~ /^spare_g/ && !($$3 in list) && $$3 !~ /__(fill|tap|decap)|^sky130_sram_/ && !/SOURCE DIST/ { \
	    for (i = 1; i < NF; i++) if ($$i == "(") { $$(i + 1) += 460; moved++; break } } \
	  inside && $$1 == "-" && ($$3 in list) { if (!($$3 in swap)) { print "no legal stand-in for " $$3 > "/dev/stderr"; failed = 1; exit 1 } \
	    $$3 = swap[$$3] } \
	  { print } END { if (failed) exit 1 }' $(ECO_BANNED_LIST) $(ECO_FROZEN_DEF) > $(ECO_SELFTEST_DIR)/legal.def
	@banned=$$($(eco_banned_count) $(ECO_FROZEN_DEF)); \
	$(ECO_REPORT) --report $(ECO_SELFTEST_DIR)/legal.rpt $(ECO_SELFTEST_DIR)/legal.def $(ECO_FROZEN_DEF) \
	  > $(ECO_SELFTEST_DIR)/legal.log 2>&1 || { tail -5 $(ECO_SELFTEST_DIR)/legal.log; echo "eco report failed the passing case"; exit 1; }; \
	grep -q '^ECO REPORT PASS$$' $(ECO_SELFTEST_DIR)/legal.log; \
	grep -E "^changed +$$(( banned + $(ECO_SELFTEST_BUFFERS) ))$$" $(ECO_SELFTEST_DIR)/legal.log \
	  || { echo "the passing case should change $$banned swapped and $(ECO_SELFTEST_BUFFERS) added cells"; exit 1; }; \
	grep -E "^moved, otherwise unchanged +$(ECO_SELFTEST_MOVES) " $(ECO_SELFTEST_DIR)/legal.log \
	  || { echo "the passing case should move $(ECO_SELFTEST_MOVES) cells"; exit 1; }
	@echo "eco report selftest: the swapped copy passed"

	@# One SRAM moved 10 um east, then one SRAM turned, in copies of the passing case.
	@sram=$$(awk '$$1 == "-" && $$3 ~ /^sky130_sram_/ { print $$2; exit }' $(ECO_SELFTEST_DIR)/legal.def); \
	test -n "$$sram" || { echo "no SRAM in the passing case"; exit 1; }; \
	awk -v sram="$$sram" '/^UNITS DISTANCE MICRONS/ { units = $$4 } \
	  $$1 == "-" && $$2 == sram { for (i = 1; i < NF; i++) if ($$i == "(") { $$(i + 1) += 10 * units; break } } { print }' \
	  $(ECO_SELFTEST_DIR)/legal.def > $(ECO_SELFTEST_DIR)/sram_moved.def; \
	$(call eco_selftest_fail,sram_moved,$(ECO_SELFTEST_DIR)/sram_moved.def,SRAM $$sram moved)
	@sram=$$(awk '$$1 == "-" && $$3 ~ /^sky130_sram_/ { name = $$2 } END { print name }' $(ECO_SELFTEST_DIR)/legal.def); \
	awk -v sram="$$sram" '$$1 == "-" && $$2 == sram { for (i = 1; i < NF; i++) if ($$i == ")") { $$(i + 1) = ($$(i + 1) == "FN" ? "N" : "FN"); break } } { print }' \
	  $(ECO_SELFTEST_DIR)/legal.def > $(ECO_SELFTEST_DIR)/sram_turned.def; \
	$(call eco_selftest_fail,sram_turned,$(ECO_SELFTEST_DIR)/sram_turned.def,SRAM $$sram turned)

	@# One spare cell moved a site east, which a metal-only fix could no longer use as placed.
	@spare=$$(awk '$$1 == "-" && $$2 ~ /^spare_g/ && $$3 !~ /conb/ { print $$2; exit }' $(ECO_SELFTEST_DIR)/legal.def); \
	test -n "$$spare" || { echo "no spare cell in the passing case"; exit 1; }; \
	awk -v spare="$$spare" '$$1 == "-" && $$2 == spare { for (i = 1; i < NF; i++) if ($$i == "(") { $$(i + 1) += 460; break } } { print }' \
	  $(ECO_SELFTEST_DIR)/legal.def > $(ECO_SELFTEST_DIR)/spare_moved.def; \
	$(call eco_selftest_fail,spare_moved,$(ECO_SELFTEST_DIR)/spare_moved.def,1 spare cells changed)

	@# Every tenth standard cell retyped, over the 8% share.
	@awk '/^ *COMPONENTS /{ inside = 1 } /^ *END COMPONENTS/{ inside = 0 } \
	  inside && $$1 == "-" && $$3 !~ /__(fill|tap|decap)|^sky130_sram_/ && !/SOURCE DIST/ && ++count % 10 == 0 { $$3 = $$3 "_retyped" } { print }' \
	  $(ECO_SELFTEST_DIR)/legal.def > $(ECO_SELFTEST_DIR)/share.def; \
	$(call eco_selftest_fail,share,$(ECO_SELFTEST_DIR)/share.def,changed share)

	@# Inputs that cannot be read must fail too.
	@awk '/^ *COMPONENTS /{ skip = 1 } !skip { print } /^ *END COMPONENTS/{ skip = 0 }' \
	  $(ECO_SELFTEST_DIR)/legal.def > $(ECO_SELFTEST_DIR)/no_components.def; \
	$(call eco_selftest_fail,no_components,$(ECO_SELFTEST_DIR)/no_components.def,no COMPONENTS section)
	@awk '!done && $$1 == "-" && $$2 !~ /^eco_selftest/ && / \+ PLACED \( / { sub(/ \+ PLACED \( /, " + PLACED "); done = 1 } { print }' \
	  $(ECO_SELFTEST_DIR)/legal.def > $(ECO_SELFTEST_DIR)/unparsed.def; \
	$(call eco_selftest_fail,unparsed,$(ECO_SELFTEST_DIR)/unparsed.def,unparsed component)
	@rm -f $(ECO_SELFTEST_DIR)/absent.def; \
	$(call eco_selftest_fail,absent,$(ECO_SELFTEST_DIR)/absent.def,cannot read)

	@rm -f $(ECO_SELFTEST_DIR)/sram_moved.def $(ECO_SELFTEST_DIR)/sram_turned.def $(ECO_SELFTEST_DIR)/share.def $(ECO_SELFTEST_DIR)/spare_moved.def \
	  $(ECO_SELFTEST_DIR)/no_components.def $(ECO_SELFTEST_DIR)/unparsed.def
	@echo "eco report selftest: every bad case failed for its reason, as it must"
