# An ECO on the routed database of the base. The RTL, model, bench and
# manual changes are one patch, applied to a copy, so that the stages above
# still build the base unchanged. Release 2.1 is a metal-only ECO on the
# base's spare cells:
#   make eco-route
# A functional ECO with new cells names its patch and registers instead:
#   make eco-route ECO_STAGE=cells ECO_PATCH=eco/NAME.patch ECO_REGISTERS="u_unit.register ..."
ECO := build/addax_mep_eco
ECO_PATCH ?= eco/pps_seen.patch
ECO_STAGE ?= spares
ECO_SRC := $(ECO)/src
ECO_COPIED := $(wildcard rtl/*.sv tb/*.sv tb/README.rst model/*.py model/README.rst tests/*.py tests/cases/*/*) \
  doc/interface.rst tests/xprop/xprop_tb.sv
ECO_SYNTH_DIR := $(ECO)/synth
ECO_PNR := $(ECO)/pnr
ECO_VIEWS := $(ECO)/views
ECO_RTL = $(addprefix $(ECO_SRC)/,$(MACRO_RTL))

# registers whose next state the patch changes; the equivalence check of
# the result against the patched RTL proves that the list is whole
ECO_REGISTERS ?=

# constraints of the ECO, read after the base's
ECO_SDC := constraints/addax_mep_pps.sdc

ECO_ENV = $(MEP_ENV) RESULTS_DIR=$(ECO_PNR) START=$(MEP_PNR)/5_route.odb EDITS=$(ECO_PNR)/edits.tcl

.PHONY: eco-source eco-model-test eco-synth eco-route eco-models eco-views eco-gds eco-equiv

ifeq ($(ECO_PATCH),)
eco-source eco-model-test eco-synth eco-route eco-models eco-views eco-gds eco-equiv eco-check-floorplan eco-own-checks eco-bench-first eco-handoff eco-masks:
	@echo '$@: no ECO_PATCH given; an ECO names its patch and its registers on the command line' >&2
	@exit 1
else

# the patched copy of the sources
$(eval $(call inputs,$(ECO)/inputs/source,$(ECO_PATCH) $(ECO_COPIED)))
$(ECO_SRC)/applied: $(ECO)/inputs/source
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(ECO_COPIED) $(ECO_SRC)
	patch --batch --forward --quiet --no-backup-if-mismatch -p1 -d $(ECO_SRC) < $(ECO_PATCH)
	cp $(ECO)/inputs/source $@

eco-source: $(ECO_SRC)/applied

# the patched model's tests, on the patched copy
eco-model-test: $(ECO_SRC)/applied
	cd $(ECO_SRC) && python3 -m pytest -q -p no:cacheprovider tests/test_model.py

# synthesis of the patched RTL with the settings of release 1.0
$(ECO_SYNTH_DIR)/rtl.f: $(ECO_SRC)/applied
	@mkdir -p $(@D)
	@new=$@.new.$$$$; printf '%s\n' $(ECO_RTL) > $$new; cmp -s $$new $@ && rm $$new || mv $$new $@

$(ECO_RTL): $(ECO_SRC)/applied ;

$(eval $(call inputs,$(ECO_SYNTH_DIR)/inputs,$(ECO_SYNTH_DIR)/rtl.f $(SYNTH_DIR)/lanes $(ECO_RTL) $(MACRO_SDC) \
    tools/synth.tcl tools/tools.mk))
$(ECO_SYNTH_DIR)/synth.v: $(ECO_SYNTH_DIR)/inputs
	rm -rf $(ECO_SYNTH_DIR)/stages
	$(SYNTH_RUN) top=addax_mep files=$(ECO_SYNTH_DIR)/rtl.f sdc=$(MACRO_SDC) out=$(ECO_SYNTH_DIR) \
	  libs="$(SLOW_LIBS)" lefs="$(LEFS)" threads=$(THREADS) $(if $(LANES),parameters=LANES=$(LANES)) \
	  > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	cat $(ECO_SYNTH_DIR)/cells.txt

eco-synth: $(ECO_SYNTH_DIR)/synth.v

# the ECO on the base's routed database; a make that works on the ECO's
# folder as its own (below) leaves it out
ifneq ($(MEP_PNR),$(ECO_PNR))
ifeq ($(ECO_STAGE),cells)
# the patch's cells into the routed database, then placement, routing,
# repair and fill of what changed
$(eval $(call inputs,$(ECO_PNR)/inputs/eco,$(MEP_PNR)/5_route.odb $(MEP_PNR)/5_route.v $(ECO_SYNTH_DIR)/synth.v \
    $(MEP_SETUP) $(MEP_FLOW)/eco.tcl $(MEP_FLOW)/eco_cone.py))
$(ECO_PNR)/5_route.odb: $(ECO_PNR)/inputs/eco
	@mkdir -p $(ECO_PNR)/logs $(ECO_PNR)/reports
	$(PYTHON_EXE) $(MEP_FLOW)/eco_cone.py new=$(ECO_SYNTH_DIR)/synth.v old=$(MEP_PNR)/5_route.v \
	  libs="$(SLOW_LIBS)" registers="$(ECO_REGISTERS)" out=$(ECO_PNR)/edits.tcl | tee $(ECO_PNR)/logs/5_eco_cone.log
	$(ECO_ENV) $(PNR) -exit -no_init -threads $(THREADS) -log $(ECO_PNR)/logs/5_eco.log $(MEP_FLOW)/eco.tcl
else
# Metal-only: the nets of the function are found in the base's routed
# netlist by their logic function, the spare group and the clock and reset
# nets by query on its database, the edit list is routed with every other
# net held, and the routed nets are spliced into the base's DEF.
ECO_SPARES_INPUTS := $(MEP_PNR)/5_route.odb $(MEP_PNR)/5_route.v $(MEP_PNR)/final.def \
  $(foreach corner,$(MEP_CORNERS),$(MEP_VIEWS)/addax_mep_$(corner).spef) $(MEP_SETUP) $(ECO_SDC) \
  $(addprefix $(MEP_FLOW)/,eco_nets.py eco_pps.tcl eco_route.tcl eco_splice.py eco_finish.tcl)
$(eval $(call inputs,$(ECO_PNR)/inputs/eco,$(ECO_SPARES_INPUTS)))
$(ECO_PNR)/5_route.odb: $(ECO_PNR)/inputs/eco
	@mkdir -p $(ECO_PNR)/logs $(ECO_PNR)/reports
	$(PYTHON_EXE) $(MEP_FLOW)/eco_nets.py lib=$(firstword $(SLOW_LIBS)) netlist=$(MEP_PNR)/5_route.v \
	  out=$(ECO_PNR)/nets.tcl | tee $(ECO_PNR)/logs/5_eco_nets.log
	$(MEP_ENV) CORNERS="$(MEP_CORNERS)" VIEWS_DIR=$(MEP_VIEWS) ECO_NETS=$(ECO_PNR)/nets.tcl EDITS=$(ECO_PNR)/edits.tcl \
	  USED_SPARES=$(ECO_PNR)/used_spares.csv $(PNR) -exit -no_init -threads $(THREADS) \
	  -log $(ECO_PNR)/logs/5_eco_pps.log $(MEP_FLOW)/eco_pps.tcl > /dev/null || { tail -5 $(ECO_PNR)/logs/5_eco_pps.log; exit 1; }
	grep '^eco pps: [a-z]' $(ECO_PNR)/logs/5_eco_pps.log
	$(ECO_ENV) CORNERS=slow START_DEF=$(MEP_PNR)/final.def ECO_TOP_LAYER=Metal3 ROUTED_DEF=$(ECO_PNR)/eco_routed.def \
	  ROUTED_NETS=$(ECO_PNR)/routed_nets.txt $(PNR) -exit -no_init -threads $(THREADS) \
	  -log $(ECO_PNR)/logs/5_eco_route.log $(MEP_FLOW)/eco_route.tcl > /dev/null || { tail -5 $(ECO_PNR)/logs/5_eco_route.log; exit 1; }
	grep '^eco route:' $(ECO_PNR)/logs/5_eco_route.log
	$(PYTHON_EXE) $(MEP_FLOW)/eco_splice.py base=$(MEP_PNR)/final.def routed=$(ECO_PNR)/eco_routed.def \
	  nets=$(ECO_PNR)/routed_nets.txt removed="$$(sed -n 's/^set eco_removed_nets {\(.*\)}/\1/p' $(ECO_PNR)/edits.tcl)" \
	  out=$(ECO_PNR)/final.def
	$(ECO_ENV) CORNERS="slow fast" SDC_MODE=func ECO_SDC=$(ECO_SDC) $(PNR) -exit -no_init -threads $(THREADS) \
	  -log $(ECO_PNR)/logs/5_eco_finish.log $(MEP_FLOW)/eco_finish.tcl > /dev/null || { tail -5 $(ECO_PNR)/logs/5_eco_finish.log; exit 1; }
	grep -A40 '^eco finish:' $(ECO_PNR)/logs/5_eco_finish.log | grep -E 'MET|VIOLATED'
endif

eco-route: $(ECO_PNR)/5_route.odb
endif

# views and GDS by the stages of release 1.0, on the ECO's folders
ECO_MAKE = $(MAKE) --no-print-directory -o $(ECO_PNR)/5_route.odb MEP_PNR=$(ECO_PNR) MEP_VIEWS=$(ECO_VIEWS) \
  MEP_NETLIST=$(ECO_SYNTH_DIR)/synth.v MEP_CHECKS=$(ECO)/checks \
  $(if $(filter spares,$(ECO_STAGE)),ECO_VIEWS_SDC=$(ECO_SDC) MEP_DEVICE_FILL=$(MEP_PNR)/final.gds)

eco-views: $(ECO_PNR)/5_route.odb
	$(ECO_MAKE) views

eco-gds: $(ECO_PNR)/5_route.odb
	$(ECO_MAKE) gds

# the abstract and timing views alone, which the pair's layout reads
eco-models: $(ECO_PNR)/5_route.odb
	$(ECO_MAKE) mep-views

# what the pair and the hand-off read of the ECO's copy
ifneq ($(MEP_PNR),$(ECO_PNR))
ECO_MODELS := $(addprefix $(ECO_VIEWS)/,addax_mep.lef \
  $(foreach corner,$(MEP_CORNERS),addax_mep_$(corner).lib addax_mep_$(corner).clocks))
ECO_BUILT := $(addprefix $(ECO_VIEWS)/,addax_mep.v addax_mep_func.sdc addax_mep_shift.sdc \
  $(foreach corner,$(MEP_CORNERS),addax_mep_$(corner).spef)) $(ECO_PNR)/final.gds
$(ECO_MODELS): eco-models ;
$(ECO_BUILT): eco-views ;
endif

# the hand-off set of the ECO's release, with its list of used spares
ECO_HANDOFF ?= build/handoff_eco

.PHONY: eco-handoff
eco-handoff: eco-views eco-gds
	$(ECO_MAKE) handoff HANDOFF=$(ECO_HANDOFF) MEP_SIGNOFF_REPORT=build/signoff/addax_mep_eco/report.json \
	  $(if $(filter spares,$(ECO_STAGE)),HANDOFF_EXTRA=$(ECO_PNR)/used_spares.csv:addax_mep_used_spares.csv \
	  SPARES_USED=$(ECO_PNR)/used_spares.csv)

# the masks that the ECO's stream changes against the base's, by layer
.PHONY: eco-masks
eco-masks: eco-gds
	$(PYTHON_EXE) $(MEP_FLOW)/eco_masks.py base=$(MEP_PNR)/final.gds eco=$(ECO_PNR)/final.gds | tee $(ECO)/masks.txt

# equivalence of the ECO's routed netlist with the patched RTL
eco-equiv: $(ECO_PNR)/5_route.odb
	$(EQUIV_RUN) top=addax_mep files=$(ECO_SYNTH_DIR)/rtl.f netlists="$(ECO_PNR)/5_route.v" \
	  stages=$(ECO_SYNTH_DIR)/stages libs="$(SLOW_LIBS)" clocks="clk axi_clk" \
	  constants="scan_en=0 test_mode=0" removed=scan_out out=$(ECO)/equiv threads=$(THREADS) \
	  $(if $(LANES),parameters=LANES=$(LANES))

# the project's own checks on the ECO's layout and views; the scan chains are
# those of the base, whose placement stage stitched them
ECO_OWN_MAKE = $(ECO_MAKE) NETSIM_DIR=$(ECO)/netsim SCAN_RECORD=$(MEP_PNR)/logs/3_place.log \
  XPROP_TB=$(ECO_SRC)/tests/xprop/xprop_tb.sv

.PHONY: eco-check-floorplan eco-own-checks

eco-check-floorplan: $(ECO_PNR)/5_route.odb
	$(MEP_ENV) DEF_FILE=$(ECO_PNR)/5_route.def $(if $(filter spares,$(ECO_STAGE)),USED_SPARES=$(ECO_PNR)/used_spares.csv) \
	  $(OPENROAD) tests/check_floorplan.tcl

eco-own-checks: $(ECO_SRC)/applied eco-views eco-check-floorplan
	$(ECO_OWN_MAKE) check-clock-tree check-reset-tree check-liberty scan-shift xprop

# the patch's new bench runs against the base RTL, where each must fail with its own
# message, and against the patched copy, where each must pass; the list beside the
# patch holds one run a line, its name and then that message
ECO_FIRST := $(ECO)/bench_first
ECO_FIRST_LIST ?= $(ECO_PATCH:.patch=.first)
ECO_FIRST_BUILD = verilator --binary --timing -j $(THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL --top-module addax_mep_tb -I$(ECO_SRC)/tb $(KIT_MODELS)

.PHONY: eco-bench-first
eco-bench-first: $(ECO_SRC)/applied $(ECO_FIRST_LIST)
	test -s $(ECO_FIRST_LIST)
	test -z "$$(cut -d' ' -f2- $(ECO_FIRST_LIST) | sort | uniq -d)"
	rm -rf $(ECO_FIRST)
	mkdir -p $(ECO_FIRST)
	$(ECO_FIRST_BUILD) --Mdir $(ECO_FIRST)/base $(MACRO_RTL) $(ECO_SRC)/tb/addax_mep_tb.sv \
	  > $(ECO_FIRST)/base.log 2>&1 || { tail -20 $(ECO_FIRST)/base.log; exit 1; }
	$(ECO_FIRST_BUILD) --Mdir $(ECO_FIRST)/patched $(ECO_RTL) $(ECO_SRC)/tb/addax_mep_tb.sv \
	  > $(ECO_FIRST)/patched.log 2>&1 || { tail -20 $(ECO_FIRST)/patched.log; exit 1; }
	@failed=0; \
	while read -r run message; do \
	  for rtl in base patched; do \
	    (cd $(ECO_SRC) && $(abspath $(ECO_FIRST))/$$rtl/Vaddax_mep_tb +test=$$run +period_ns=8) \
	      > $(ECO_FIRST)/$$run.$$rtl.log 2>&1; \
	  done; \
	  first=$$(grep -m1 '^BENCH FAIL' $(ECO_FIRST)/$$run.base.log); \
	  if [ "$$first" = "BENCH FAIL tb: $$message" ]; then \
	    echo "eco-bench-first: $$run fails on the base RTL with its message"; \
	  else \
	    echo "eco-bench-first: $$run on the base RTL gives '$${first:-no failure}', expected 'BENCH FAIL tb: $$message'"; \
	    failed=1; \
	  fi; \
	  last=$$(grep '^BENCH' $(ECO_FIRST)/$$run.patched.log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $(ECO_FIRST)/$$run.patched.log; then \
	    echo "eco-bench-first: $$run passes on the patched copy"; \
	  else \
	    fail=$$(grep -m1 '^BENCH FAIL' $(ECO_FIRST)/$$run.patched.log); \
	    echo "eco-bench-first: $$run on the patched copy gives '$${fail:-$${last:-no result}}', expected 'BENCH PASS'"; \
	    failed=1; \
	  fi; \
	done < $(ECO_FIRST_LIST); \
	test $$failed -eq 0
endif

# The floorplan and scan check must pass the ECO's layout with its list of
# used spares, and fail on a copy with an input of one unlisted spare moved
# onto a signal net, on the list less its flip-flop and on the list with one
# untouched spare added.
ECO_CHECK_DEF ?= $(ECO_PNR)/5_route.def
ECO_USED_SPARES ?= $(ECO_PNR)/used_spares.csv
ECO_FLOORPLAN_TEST ?= $(ECO)/floorplan_test
ECO_CHECK_RUN = $(MEP_ENV) $(OPENROAD) tests/check_floorplan.tcl
ECO_CHECK_ITEMS = grep -E '^(PASS|FAIL) (spare_groups|used_spares|scan_coverage)|^NOTE used'

.PHONY: eco-check-floorplan-selftest
eco-check-floorplan-selftest: $(ECO_PNR)/5_route.odb
	rm -rf $(ECO_FLOORPLAN_TEST)
	@mkdir -p $(ECO_FLOORPLAN_TEST)
	DEF_FILE=$(ECO_CHECK_DEF) USED_SPARES=$(ECO_USED_SPARES) $(ECO_CHECK_RUN) > $(ECO_FLOORPLAN_TEST)/listed.log 2>&1 \
	  || { grep -E '^FAIL|rror' $(ECO_FLOORPLAN_TEST)/listed.log; exit 1; }
	$(ECO_CHECK_ITEMS) $(ECO_FLOORPLAN_TEST)/listed.log
	grep -q '^PASS spare_groups' $(ECO_FLOORPLAN_TEST)/listed.log
	grep -q '^PASS used_spares' $(ECO_FLOORPLAN_TEST)/listed.log
	grep -q '^PASS scan_coverage' $(ECO_FLOORPLAN_TEST)/listed.log

	DEF_FILE=$(ECO_CHECK_DEF) USED_SPARES=$(ECO_USED_SPARES) OUT_DEF=$(ECO_FLOORPLAN_TEST)/moved.def $(OPENROAD) \
	  tests/move_spare_input.tcl > $(ECO_FLOORPLAN_TEST)/move.log 2>&1 || { tail -5 $(ECO_FLOORPLAN_TEST)/move.log; exit 1; }
	grep '^move:' $(ECO_FLOORPLAN_TEST)/move.log
	sed -n 's|^move: \([^/]*\)/.*|\1|p' $(ECO_FLOORPLAN_TEST)/move.log > $(ECO_FLOORPLAN_TEST)/moved
	test -s $(ECO_FLOORPLAN_TEST)/moved
	! DEF_FILE=$(ECO_FLOORPLAN_TEST)/moved.def USED_SPARES=$(ECO_USED_SPARES) $(ECO_CHECK_RUN) \
	  > $(ECO_FLOORPLAN_TEST)/moved.log 2>&1
	$(ECO_CHECK_ITEMS) $(ECO_FLOORPLAN_TEST)/moved.log
	grep '^FAIL spare_groups' $(ECO_FLOORPLAN_TEST)/moved.log | grep -qF "$$(cat $(ECO_FLOORPLAN_TEST)/moved)"

	awk -F, '$$2 == "sg13g2_dfrbpq_1" {print $$1; exit}' $(ECO_USED_SPARES) > $(ECO_FLOORPLAN_TEST)/dropped
	test -s $(ECO_FLOORPLAN_TEST)/dropped
	grep -vF "$$(cat $(ECO_FLOORPLAN_TEST)/dropped)," $(ECO_USED_SPARES) > $(ECO_FLOORPLAN_TEST)/dropped.csv
	! DEF_FILE=$(ECO_CHECK_DEF) USED_SPARES=$(ECO_FLOORPLAN_TEST)/dropped.csv $(ECO_CHECK_RUN) \
	  > $(ECO_FLOORPLAN_TEST)/dropped.log 2>&1
	$(ECO_CHECK_ITEMS) $(ECO_FLOORPLAN_TEST)/dropped.log
	grep '^FAIL spare_groups' $(ECO_FLOORPLAN_TEST)/dropped.log | grep -qF "$$(cat $(ECO_FLOORPLAN_TEST)/dropped)"
	grep '^FAIL scan_coverage' $(ECO_FLOORPLAN_TEST)/dropped.log | grep -qF "$$(cat $(ECO_FLOORPLAN_TEST)/dropped)"

	sed -n 's/^unused: \(.*\)/\1,untouched spare/p' $(ECO_FLOORPLAN_TEST)/move.log > $(ECO_FLOORPLAN_TEST)/unused
	test -s $(ECO_FLOORPLAN_TEST)/unused
	{ cat $(ECO_USED_SPARES); echo; cat $(ECO_FLOORPLAN_TEST)/unused; } > $(ECO_FLOORPLAN_TEST)/unused.csv
	! DEF_FILE=$(ECO_CHECK_DEF) USED_SPARES=$(ECO_FLOORPLAN_TEST)/unused.csv $(ECO_CHECK_RUN) \
	  > $(ECO_FLOORPLAN_TEST)/unused.log 2>&1
	$(ECO_CHECK_ITEMS) $(ECO_FLOORPLAN_TEST)/unused.log
	grep '^FAIL used_spares' $(ECO_FLOORPLAN_TEST)/unused.log | grep -qF "$$(cut -d, -f1 $(ECO_FLOORPLAN_TEST)/unused)"
	@echo "eco-check-floorplan-selftest: PASS, the check failed on $$(cat $(ECO_FLOORPLAN_TEST)/moved) moved," \
	  "$$(cat $(ECO_FLOORPLAN_TEST)/dropped) left off the list and $$(cut -d, -f1 $(ECO_FLOORPLAN_TEST)/unused) listed unused"
