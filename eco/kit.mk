# KIT UPDATE VIEWS
# Run-time copies of the kit with met1 to met3 capacitance raised by 12%, and the banned masters.
KIT_VIEWS := build/eco/kit
KIT_RULE_FILES := $(foreach corner,min nom max,rules.openrcx.sky130A.$(corner).calibre)
KIT_UPDATE_INPUTS := eco/kit_update.py flow/settings.tcl \
    $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
    $(addprefix $(PDK_ROOT)/sky130A/libs.tech/openlane/,$(KIT_RULE_FILES)) \
    $(foreach corner,ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95,$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(corner).lib)
KIT_VIEW_FILES := $(addprefix $(KIT_VIEWS)/,sky130_fd_sc_hd.tlef layer_rc.tcl $(KIT_RULE_FILES) dont_use.txt)
KIT_SOURCES := --pdk $(PDK_ROOT) --flow $(FLOW_HOME) --settings flow/settings.tcl

.PHONY: eco-kit eco-kit-check eco-kit-selftest

# The views follow a checksum of their inputs, so a touched file alone starts no run.
$(KIT_VIEWS)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(KIT_UPDATE_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "kit update inputs changed"; fi

$(KIT_VIEW_FILES) &: $(KIT_VIEWS)/inputs.sha256
	python3 eco/kit_update.py $(KIT_SOURCES) --out $(KIT_VIEWS)

eco-kit: $(KIT_VIEW_FILES)

eco-kit-check: eco-kit
	python3 eco/check_kit.py $(KIT_SOURCES) --views $(KIT_VIEWS)

eco-kit-selftest: eco-kit
	python3 eco/check_kit.py $(KIT_SOURCES) --views $(KIT_VIEWS) --selftest $(KIT_VIEWS)/selftest
