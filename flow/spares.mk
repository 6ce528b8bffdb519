# hand-off list of the spare cells of the routed macro
MEP_SPARELIST ?= $(HANDOFF)/addax_mep_spares.csv
# the list of spares that an ECO used, if any
SPARES_USED ?=
SPARELIST_RUN = RESULTS_DIR=$(MEP_PNR) SPARELIST=$(MEP_SPARELIST) $(if $(SPARES_USED),USED_SPARES=$(SPARES_USED)) \
  $(PNR) -exit -no_init -threads $(THREADS) $(MEP_FLOW)/sparelist.tcl

.PHONY: spare-list check-floorplan-selftest

spare-list: $(MEP_PNR)/5_route.odb
	$(SPARELIST_RUN)

# The floorplan and scan check must pass scan coverage on the placed design
# and fail it on a scratch copy with one function flip-flop taken out of its
# chain, while the spare flip-flops stay apart in both.
FLOORPLAN_TEST ?= build/floorplan_test

check-floorplan-selftest: $(MEP_PNR)/3_place.odb
	rm -rf $(FLOORPLAN_TEST)
	@mkdir -p $(FLOORPLAN_TEST)
	-$(MEP_ENV) DEF_FILE=$(MEP_PNR)/3_place.def $(OPENROAD) tests/check_floorplan.tcl > $(FLOORPLAN_TEST)/placed.log 2>&1
	grep -E '^(PASS|FAIL) (spare_groups|scan_coverage)' $(FLOORPLAN_TEST)/placed.log
	grep -q '^PASS scan_coverage' $(FLOORPLAN_TEST)/placed.log
	grep -q '^PASS spare_groups' $(FLOORPLAN_TEST)/placed.log
	DEF_FILE=$(MEP_PNR)/3_place.def OUT_DEF=$(FLOORPLAN_TEST)/3_place.def $(OPENROAD) tests/drop_from_chain.tcl \
	  > $(FLOORPLAN_TEST)/drop.log 2>&1 || { tail -5 $(FLOORPLAN_TEST)/drop.log; exit 1; }
	sed -n 's/^drop: \([^ ]*\) taken out.*/\1/p' $(FLOORPLAN_TEST)/drop.log > $(FLOORPLAN_TEST)/dropped
	test -s $(FLOORPLAN_TEST)/dropped
	! $(MEP_ENV) DEF_FILE=$(FLOORPLAN_TEST)/3_place.def $(OPENROAD) tests/check_floorplan.tcl > $(FLOORPLAN_TEST)/dropped.log 2>&1
	grep -E '^(PASS|FAIL) (spare_groups|scan_coverage)' $(FLOORPLAN_TEST)/dropped.log
	grep '^FAIL scan_coverage' $(FLOORPLAN_TEST)/dropped.log | grep -qF "$$(cat $(FLOORPLAN_TEST)/dropped)"
	grep -q '^PASS spare_groups' $(FLOORPLAN_TEST)/dropped.log
	@echo "check-floorplan-selftest: PASS, scan coverage failed with $$(cat $(FLOORPLAN_TEST)/dropped) out of its chain"
