# A functional ECO on the routed database of the base. The RTL, model and
# bench changes are one patch, applied to a copy, so that the stages above
# still build the base unchanged:
#   make eco-route ECO_PATCH=eco/NAME.patch ECO_REGISTERS="u_unit.register ..."
ECO := build/addax_mep_eco
ECO_PATCH ?=
ECO_SRC := $(ECO)/src
ECO_COPIED := $(wildcard rtl/*.sv tb/*.sv model/*.py tests/*.py tests/cases/*/*)
ECO_SYNTH_DIR := $(ECO)/synth
ECO_PNR := $(ECO)/pnr
ECO_VIEWS := $(ECO)/views
ECO_RTL = $(addprefix $(ECO_SRC)/,$(MACRO_RTL))

# registers whose next state the patch changes; the equivalence check of
# the result against the patched RTL proves that the list is whole
ECO_REGISTERS ?=

ECO_ENV = $(MEP_ENV) RESULTS_DIR=$(ECO_PNR) START=$(MEP_PNR)/5_route.odb EDITS=$(ECO_PNR)/edits.tcl

.PHONY: eco-source eco-model-test eco-synth eco-route eco-models eco-views eco-gds eco-equiv

ifeq ($(ECO_PATCH),)
eco-source eco-model-test eco-synth eco-route eco-models eco-views eco-gds eco-equiv eco-check-floorplan eco-own-checks eco-bench-first:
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

# the patch's cells into the routed database of release 1.0, then placement,
# routing, repair and fill of what changed; a make that works on the ECO's
# folder as its own (below) leaves these out
ifneq ($(MEP_PNR),$(ECO_PNR))
$(eval $(call inputs,$(ECO_PNR)/inputs/eco,$(MEP_PNR)/5_route.odb $(MEP_PNR)/5_route.v $(ECO_SYNTH_DIR)/synth.v \
    $(MEP_SETUP) $(MEP_FLOW)/eco.tcl $(MEP_FLOW)/eco_cone.py))
$(ECO_PNR)/5_route.odb: $(ECO_PNR)/inputs/eco
	@mkdir -p $(ECO_PNR)/logs $(ECO_PNR)/reports
	$(PYTHON_EXE) $(MEP_FLOW)/eco_cone.py new=$(ECO_SYNTH_DIR)/synth.v old=$(MEP_PNR)/5_route.v \
	  libs="$(SLOW_LIBS)" registers="$(ECO_REGISTERS)" out=$(ECO_PNR)/edits.tcl | tee $(ECO_PNR)/logs/5_eco_cone.log
	$(ECO_ENV) $(PNR) -exit -no_init -threads $(THREADS) -log $(ECO_PNR)/logs/5_eco.log $(MEP_FLOW)/eco.tcl

eco-route: $(ECO_PNR)/5_route.odb
endif

# views and GDS by the stages of release 1.0, on the ECO's folders
ECO_MAKE = $(MAKE) --no-print-directory -o $(ECO_PNR)/5_route.odb MEP_PNR=$(ECO_PNR) MEP_VIEWS=$(ECO_VIEWS) \
  MEP_NETLIST=$(ECO_SYNTH_DIR)/synth.v MEP_CHECKS=$(ECO)/checks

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

# equivalence of the ECO's routed netlist with the patched RTL
eco-equiv: $(ECO_PNR)/5_route.odb
	$(EQUIV_RUN) top=addax_mep files=$(ECO_SYNTH_DIR)/rtl.f netlists="$(ECO_PNR)/5_route.v" \
	  stages=$(ECO_SYNTH_DIR)/stages libs="$(SLOW_LIBS)" clocks="clk axi_clk" \
	  constants="scan_en=0 test_mode=0" removed=scan_out out=$(ECO)/equiv threads=$(THREADS) \
	  $(if $(LANES),parameters=LANES=$(LANES))

# the project's own checks on the ECO's layout and views; the scan chains are
# those of the base, whose placement stage stitched them
ECO_OWN_MAKE = $(ECO_MAKE) NETSIM_DIR=$(ECO)/netsim SCAN_RECORD=$(MEP_PNR)/logs/3_place.log

.PHONY: eco-check-floorplan eco-own-checks

eco-check-floorplan: $(ECO_PNR)/5_route.odb
	$(MEP_ENV) DEF_FILE=$(ECO_PNR)/5_route.def $(OPENROAD) tests/check_floorplan.tcl

eco-own-checks: eco-views eco-check-floorplan
	$(ECO_OWN_MAKE) check-clock-tree check-liberty scan-shift xprop

# the patch's bench against the base's RTL: the named run must fail with
# the named message, which shows that the bench sees the change
ECO_FIRST := $(ECO)/bench_first
ECO_FIRST_TEST ?=
ECO_FIRST_FAIL ?=

.PHONY: eco-bench-first
eco-bench-first: $(ECO_SRC)/applied
	test -n '$(ECO_FIRST_TEST)' -a -n '$(ECO_FIRST_FAIL)'
	rm -rf $(ECO_FIRST)
	verilator --binary --timing -j $(THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --top-module addax_mep_tb -I$(ECO_SRC)/tb --Mdir $(ECO_FIRST) $(KIT_MODELS) $(MACRO_RTL) \
	  $(ECO_SRC)/tb/addax_mep_tb.sv > $(ECO_FIRST).log 2>&1 || { tail -20 $(ECO_FIRST).log; exit 1; }
	$(ECO_FIRST)/Vaddax_mep_tb +test=$(ECO_FIRST_TEST) +period_ns=8 > $(ECO_FIRST)/run.log 2>&1; \
	  grep 'BENCH' $(ECO_FIRST)/run.log; \
	  ! tail -1 $(ECO_FIRST)/run.log | grep -qx 'BENCH PASS' && \
	  grep -qF 'BENCH FAIL tb: $(ECO_FIRST_FAIL)' $(ECO_FIRST)/run.log
	@echo 'eco-bench-first: the $(ECO_FIRST_TEST) run fails on the base RTL as it must'
endif
