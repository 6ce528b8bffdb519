# buffers in series, recovery and removal behind each distribution register
# of the routed macro, one session a corner in the func mode
RESET_CORNERS := slow fast
RESET_CHECK = $(MEP_ENV) SDC_MODE=func $(PNR) -exit -no_init -threads $(THREADS)

.PHONY: check-reset-tree check-reset-tree-selftest check-reset-tree-lengthened
check-reset-tree: $(foreach corner,$(RESET_CORNERS),$(MEP_VIEWS)/addax_mep_$(corner).spef)
	@mkdir -p $(MEP_CHECKS)
	@status=0; for corner in $(RESET_CORNERS); do \
	  echo "check_reset_tree.tcl at $$corner"; \
	  CORNERS=$$corner DEF_FILE=$(MEP_CHECK_DEF) SPEF_FILE=$(MEP_VIEWS)/addax_mep_$$corner.spef $(RESET_CHECK) \
	    -log $(MEP_CHECKS)/reset_tree_$$corner.log tests/check_reset_tree.tcl > /dev/null || status=1; \
	  grep -E '^(PASS|FAIL) |sinks|tree delay|checks' $(MEP_CHECKS)/reset_tree_$$corner.log; \
	done; exit $$status

# Release 1.1 left its synchronized core reset to the repairs, which strung
# 18 buffers in series on its deepest path. The check measures that layout (routed from
# the release's own commit) from the synchronizer's output and must refuse
# it. Its parasitics are scaled to the corners as the views scale them.
RESET_OLD_PNR ?= build/release_1_1/addax_mep/pnr
RESET_TEST := $(MEP_CHECKS)/reset_tree_selftest
RESET_C_UNIT_slow := 1.12
RESET_C_UNIT_fast := 0.88

check-reset-tree-selftest: $(RESET_OLD_PNR)/final.def $(RESET_OLD_PNR)/5_route.spef
	@mkdir -p $(RESET_TEST)
	$(foreach corner,$(RESET_CORNERS),sed '/^\*C_UNIT /s/.*/*C_UNIT $(RESET_C_UNIT_$(corner)) PF/' \
	  $(RESET_OLD_PNR)/5_route.spef > $(RESET_TEST)/old_$(corner).spef;)
	@for corner in $(RESET_CORNERS); do \
	  echo "check_reset_tree.tcl on release 1.1 at $$corner"; \
	  CORNERS=$$corner DEF_FILE=$(RESET_OLD_PNR)/final.def SPEF_FILE=$(RESET_TEST)/old_$$corner.spef \
	    RESET_ROOTS=u_core_reset.synced $(RESET_CHECK) -log $(RESET_TEST)/old_$$corner.log \
	    tests/check_reset_tree.tcl > /dev/null && { echo "the check passed release 1.1 at $$corner"; exit 1; }; \
	  grep -E '^(PASS|FAIL) |sinks|tree delay|checks' $(RESET_TEST)/old_$$corner.log; \
	  grep -q '^FAIL series/u_core_reset.synced' $(RESET_TEST)/old_$$corner.log || exit 1; \
	done
	@echo "check-reset-tree-selftest: PASS, the check refused release 1.1's core reset at $(RESET_CORNERS)"

# The same check on a scratch copy of the routed layout with seven buffers
# put in series behind the ring's distribution register must refuse it.
RESET_LONG := $(MEP_CHECKS)/reset_tree_lengthened

check-reset-tree-lengthened: $(foreach corner,$(RESET_CORNERS),$(MEP_VIEWS)/addax_mep_$(corner).spef)
	@mkdir -p $(RESET_LONG)
	DEF_FILE=$(MEP_CHECK_DEF) OUT_DEF=$(RESET_LONG)/lengthened.def RESET_ROOT=u_rst_ring.released \
	  $(OPENROAD) tests/lengthen_reset_path.tcl > $(RESET_LONG)/lengthen.log 2>&1 || { tail -5 $(RESET_LONG)/lengthen.log; exit 1; }
	CORNERS=slow DEF_FILE=$(RESET_LONG)/lengthened.def SPEF_FILE=$(MEP_VIEWS)/addax_mep_slow.spef \
	  RESET_ROOTS=u_rst_ring.released $(RESET_CHECK) -log $(RESET_LONG)/slow.log \
	  tests/check_reset_tree.tcl > /dev/null && { echo "the check passed seven extra buffers"; exit 1; }; \
	grep -E '^(PASS|FAIL) series' $(RESET_LONG)/slow.log; \
	grep -q '^FAIL series/u_rst_ring.released: [0-9]* buffers in series' $(RESET_LONG)/slow.log
	@echo "check-reset-tree-lengthened: PASS, the check refused seven more buffers behind u_rst_ring.released"
