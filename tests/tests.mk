# ECO REBUILD
# The ECO's a222oi rebuild on a small case, proved equivalent to the case. The selftest rebuilds
# with an a21o, whose output is not inverted, in place of the a21oi, and the proof must find the
# difference.
REBUILD_OUT := build/tests/a222oi
REBUILD_CASE := tests/cases/a222oi/a222oi_case.v
REBUILD_TOP := a222oi_case
REBUILD_WRONG_SECOND := sky130_fd_sc_hd__a21o_1

.PHONY: eco-rebuild-test eco-rebuild-selftest

define rebuild_case
	@mkdir -p $(1)
	@REBUILD_OUT=$(1) $(2) $(PNR) tests/a222oi_rebuild.tcl > $(1)/rebuild.log 2>&1 \
	  || { tail -20 $(1)/rebuild.log; echo "rebuild failed, see $(1)/rebuild.log"; exit 1; }
	@grep '^REBUILD PASS' $(1)/rebuild.log
endef

eco-rebuild-test:
	$(call rebuild_case,$(REBUILD_OUT)/good)
	@$(EQCHECK_NETLISTS) $(REBUILD_CASE) $(REBUILD_OUT)/good/$(REBUILD_TOP).v $(REBUILD_TOP) $(REBUILD_OUT)/good/eq
	@echo "a222oi rebuild test: the rebuilt case is equivalent to the case"

eco-rebuild-selftest: eco-rebuild-test
	$(call rebuild_case,$(REBUILD_OUT)/bad,REBUILD_SECOND=$(REBUILD_WRONG_SECOND))
	@! cmp -s $(REBUILD_OUT)/good/$(REBUILD_TOP).v $(REBUILD_OUT)/bad/$(REBUILD_TOP).v \
	  || { echo "the bad case changed nothing"; exit 1; }
	@grep -q '$(REBUILD_WRONG_SECOND) ' $(REBUILD_OUT)/bad/$(REBUILD_TOP).v \
	  || { echo "the bad case holds no $(REBUILD_WRONG_SECOND)"; exit 1; }
	@status=0; $(EQCHECK_NETLISTS) $(REBUILD_CASE) $(REBUILD_OUT)/bad/$(REBUILD_TOP).v $(REBUILD_TOP) \
	  $(REBUILD_OUT)/bad/eq > $(REBUILD_OUT)/bad/eq.log 2>&1 || status=$$?; \
	cat $(REBUILD_OUT)/bad/eq.log; \
	if [ $$status -eq 0 ]; then echo "equivalence passed the rebuild with $(REBUILD_WRONG_SECOND)"; exit 1; fi; \
	if [ $$status -ne 1 ]; then echo "equivalence gave no answer on the bad case"; exit 1; fi
	@grep -q '^netlists differ at' $(REBUILD_OUT)/bad/eq.log || { echo "no difference named"; exit 1; }
	@echo "a222oi rebuild selftest: equivalence failed on the rebuild with $(REBUILD_WRONG_SECOND), as it must"
