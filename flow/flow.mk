# A step is redone when the content of its inputs changes, not their dates.
# It depends on a list of its inputs' checksums, which is rewritten only when
# one of them differs. $(call inputs,LIST,FILES) defines LIST.
ifndef inputs
define inputs
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@new=$$@.new.$$$$$$$$; sha256sum $(2) > $$$$new; cmp -s $$$$new $$@ && rm $$$$new || mv $$$$new $$@
endef
endif
FORCE:

PNR ?= openroad
PNR_HOOKS ?=
THREADS ?= 4
OPENROAD ?= openroad -exit -no_init -threads $(THREADS)

MEP_NETLIST ?= build/addax_mep/synth/synth.v
MEP_SDC ?= constraints/addax_mep.sdc
MEP_PNR ?= build/addax_mep/pnr
MEP_FLOW := flow/mep

# floorplan
MEP_CORE_UTILIZATION := 63
MEP_CORE_ASPECT_RATIO := 1.4
MEP_CORE_MARGIN := 20.16
MEP_KEEPOUT_SIZE := 200
MEP_MACRO_HALO := 40
MEP_SPINE_WIDTH := 290

# scan
MEP_SCAN_CHAINS := 8

# placement, clock tree and routing
MEP_PLACE_DENSITY := 0.70
MEP_HOLD_SLACK_MARGIN := 0.15
MEP_MIN_ROUTING_LAYER := Metal2
MEP_MAX_ROUTING_LAYER := Metal5

MEP_ENV = RESULTS_DIR=$(MEP_PNR) NETLIST=$(MEP_NETLIST) SDC_FILE=$(MEP_SDC) PNR_HOOKS=$(PNR_HOOKS) \
  CORE_UTILIZATION=$(MEP_CORE_UTILIZATION) CORE_ASPECT_RATIO=$(MEP_CORE_ASPECT_RATIO) \
  CORE_MARGIN=$(MEP_CORE_MARGIN) KEEPOUT_SIZE=$(MEP_KEEPOUT_SIZE) MACRO_HALO=$(MEP_MACRO_HALO) \
  SPINE_WIDTH=$(MEP_SPINE_WIDTH) SCAN_CHAINS=$(MEP_SCAN_CHAINS) PLACE_DENSITY=$(MEP_PLACE_DENSITY) \
  HOLD_SLACK_MARGIN=$(MEP_HOLD_SLACK_MARGIN) \
  MIN_ROUTING_LAYER=$(MEP_MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MEP_MAX_ROUTING_LAYER)

# the settings are kept in a file that changes only with them, so that an
# edit elsewhere in this fragment redoes no stage
$(MEP_PNR)/settings: flow-settings
	@mkdir -p $(@D)
	@new=$@.new.$$$$; echo '$(MEP_ENV)' > $$new; cmp -s $$new $@ && rm $$new || mv $$new $@

MEP_SETUP := $(MEP_FLOW)/setup.tcl $(MEP_SDC) $(MEP_PNR)/settings

define mep_stage
	@mkdir -p $(MEP_PNR)/logs $(MEP_PNR)/reports
	$(MEP_ENV) $(PNR) -exit -no_init -threads $(THREADS) -log $(MEP_PNR)/logs/$(1).log $(MEP_FLOW)/$(2).tcl
endef

$(eval $(call inputs,$(MEP_PNR)/inputs/1_floorplan,$(MEP_NETLIST) $(MEP_SETUP) $(addprefix $(MEP_FLOW)/,floorplan.tcl scan_swap.tcl macros.tcl pins.tcl)))
$(MEP_PNR)/1_floorplan.odb: $(MEP_PNR)/inputs/1_floorplan
	$(call mep_stage,1_floorplan,floorplan)

$(eval $(call inputs,$(MEP_PNR)/inputs/2_pdn,$(MEP_PNR)/1_floorplan.odb $(MEP_SETUP) $(MEP_FLOW)/pdn.tcl $(MEP_FLOW)/grid.tcl))
$(MEP_PNR)/2_pdn.odb: $(MEP_PNR)/inputs/2_pdn
	$(call mep_stage,2_pdn,pdn)

$(eval $(call inputs,$(MEP_PNR)/inputs/3_place,$(MEP_PNR)/2_pdn.odb $(MEP_SETUP) $(addprefix $(MEP_FLOW)/,place.tcl spares.tcl scan_stitch.tcl reset_tree.tcl pins.tcl)))
$(MEP_PNR)/3_place.odb: $(MEP_PNR)/inputs/3_place
	$(call mep_stage,3_place,place)

$(eval $(call inputs,$(MEP_PNR)/inputs/4_cts,$(MEP_PNR)/3_place.odb $(MEP_SETUP) $(MEP_FLOW)/cts.tcl $(MEP_FLOW)/grid.tcl))
$(MEP_PNR)/4_cts.odb: $(MEP_PNR)/inputs/4_cts
	$(call mep_stage,4_cts,cts)

$(eval $(call inputs,$(MEP_PNR)/inputs/5_route,$(MEP_PNR)/4_cts.odb $(MEP_SETUP) $(MEP_FLOW)/route.tcl $(MEP_FLOW)/lockup_clock.tcl))
$(MEP_PNR)/5_route.odb: $(MEP_PNR)/inputs/5_route
	$(call mep_stage,5_route,route)

# abstract and timing views of the routed macro, one session a corner
MEP_VIEWS ?= build/addax_mep/views

# an ECO's own constraints, read after the base's
ECO_VIEWS_SDC ?=

$(eval $(call inputs,$(MEP_PNR)/inputs/6_views,$(MEP_PNR)/5_route.odb $(MEP_SETUP) $(MEP_FLOW)/views.tcl $(ECO_VIEWS_SDC)))
$(MEP_VIEWS)/addax_mep_%.lib: $(MEP_PNR)/inputs/6_views
	@mkdir -p $(MEP_VIEWS)
	$(MEP_ENV) CORNERS=$* VIEWS_DIR=$(MEP_VIEWS) $(if $(ECO_VIEWS_SDC),ECO_SDC=$(ECO_VIEWS_SDC)) $(PNR) -exit -no_init -threads $(THREADS) \
	  -log $(MEP_PNR)/logs/6_views_$*.log $(MEP_FLOW)/views.tcl

$(MEP_VIEWS)/addax_mep.lef: $(MEP_VIEWS)/addax_mep_slow.lib
$(MEP_VIEWS)/addax_mep_%.clocks: $(MEP_VIEWS)/addax_mep_%.lib

.PHONY: flow-settings
flow-settings:

.PHONY: mep-floorplan mep-pdn mep-place mep-cts mep-route mep-views check-floorplan layout-picture
mep-floorplan: $(MEP_PNR)/1_floorplan.odb
mep-pdn: $(MEP_PNR)/2_pdn.odb
mep-place: $(MEP_PNR)/3_place.odb
mep-cts: $(MEP_PNR)/4_cts.odb
mep-route: $(MEP_PNR)/5_route.odb
mep-views: $(addprefix $(MEP_VIEWS)/,addax_mep.lef $(foreach corner,slow typ fast,addax_mep_$(corner).lib addax_mep_$(corner).clocks))

# the placed design, and the routed one once it is there
check-floorplan: $(MEP_PNR)/3_place.odb
	$(MEP_ENV) DEF_FILE=$(MEP_PNR)/3_place.def $(OPENROAD) tests/check_floorplan.tcl
	$(if $(wildcard $(MEP_PNR)/5_route.def),$(MEP_ENV) DEF_FILE=$(MEP_PNR)/5_route.def $(OPENROAD) tests/check_floorplan.tcl)

layout-picture: $(MEP_PNR)/3_place.odb
	DEF_FILE=$(MEP_PNR)/3_place.def IMAGE=doc/layout.png QT_QPA_PLATFORM=offscreen $(OPENROAD) $(MEP_FLOW)/picture.tcl

# hand-off views: the abstract and timing views above, parasitics by corner,
# netlist, constraints by mode and the GDS with fill
PYTHON_EXE ?= python3
MEP_CORNERS := slow typ fast
MEP_CHECK_DEF ?= $(MEP_PNR)/final.def
MEP_CHECKS ?= build/addax_mep/checks
MEP_SPEFS := $(foreach corner,$(MEP_CORNERS),$(MEP_VIEWS)/addax_mep_$(corner).spef)
MEP_NETLIST_VIEWS := $(addprefix $(MEP_VIEWS)/,addax_mep.v addax_mep_func.sdc addax_mep_shift.sdc)

$(MEP_SPEFS): $(MEP_VIEWS)/addax_mep_%.spef: $(MEP_VIEWS)/addax_mep_%.lib
$(MEP_NETLIST_VIEWS): $(MEP_VIEWS)/addax_mep_slow.lib

# a metal-only ECO takes the device fill of its base's stream
MEP_DEVICE_FILL ?=

$(eval $(call inputs,$(MEP_PNR)/inputs/6_gds,$(MEP_PNR)/5_route.odb $(MEP_FLOW)/gds.py $(MEP_DEVICE_FILL)))
$(MEP_PNR)/final.gds: $(MEP_PNR)/inputs/6_gds
	@mkdir -p $(MEP_PNR)/logs
	$(PYTHON_EXE) $(MEP_FLOW)/gds.py def=$(MEP_PNR)/final.def top=addax_mep keepout=$(MEP_KEEPOUT_SIZE) out=$@ \
	  $(if $(MEP_DEVICE_FILL),device_fill=$(MEP_DEVICE_FILL)) \
	  > $(MEP_PNR)/logs/6_gds.log 2>&1 || { tail -20 $(MEP_PNR)/logs/6_gds.log; exit 1; }
	@grep '^gds:' $(MEP_PNR)/logs/6_gds.log

.PHONY: views gds check-clock-tree check-liberty
views: mep-views $(MEP_SPEFS) $(MEP_NETLIST_VIEWS) $(MEP_PNR)/final.gds
gds: $(MEP_PNR)/final.gds

# insertion delay and skew over every register and macro clock pin
# the shift constraints read on the routed layout, and refused with one
# scan enable held at 0
SCAN_ENABLE_TEST ?= build/addax_mep/checks/scan_enable
.PHONY: check-scan-enable
check-scan-enable: $(MEP_PNR)/5_route.odb
	@mkdir -p $(SCAN_ENABLE_TEST)
	$(MEP_ENV) ENABLE=held $(PNR) -exit -no_init -threads $(THREADS) -log $(SCAN_ENABLE_TEST)/held.log \
	  tests/scan_enable_selftest.tcl > /dev/null || { tail -5 $(SCAN_ENABLE_TEST)/held.log; exit 1; }
	grep '^PASS' $(SCAN_ENABLE_TEST)/held.log
	$(MEP_ENV) ENABLE=broken $(PNR) -exit -no_init -threads $(THREADS) -log $(SCAN_ENABLE_TEST)/broken.log \
	  tests/scan_enable_selftest.tcl > /dev/null || { tail -5 $(SCAN_ENABLE_TEST)/broken.log; exit 1; }
	grep '^PASS' $(SCAN_ENABLE_TEST)/broken.log

check-clock-tree: $(MEP_SPEFS)
	@mkdir -p $(MEP_CHECKS)
	$(MEP_ENV) CORNERS="$(MEP_CORNERS)" DEF_FILE=$(MEP_CHECK_DEF) VIEWS_DIR=$(MEP_VIEWS) $(PNR) -exit -no_init \
	  -threads $(THREADS) -log $(MEP_CHECKS)/clock_tree.log tests/check_clock_tree.tcl

# each corner's model against the routed macro, one session a corner
check-liberty: mep-views $(MEP_SPEFS)
	@mkdir -p $(MEP_CHECKS)
	@status=0; for corner in $(MEP_CORNERS); do \
	  echo "check_liberty.tcl at $$corner"; \
	  $(MEP_ENV) CORNERS=$$corner DEF_FILE=$(MEP_CHECK_DEF) VIEWS_DIR=$(MEP_VIEWS) CHECK_DIR=$(MEP_CHECKS) $(PNR) -exit -no_init \
	    -threads $(THREADS) -log $(MEP_CHECKS)/liberty_$$corner.log tests/check_liberty.tcl || status=1; \
	done; exit $$status

# the pair: two hardened copies abutted west to east
COPY_VIEWS ?= $(MEP_VIEWS)
COPY_PNR ?= $(MEP_PNR)

PAIR_NETLIST ?= build/addax_pair/synth/synth.v
PAIR_SDC ?= constraints/addax_pair.sdc
PAIR_PNR ?= build/addax_pair/pnr
PAIR_FLOW := flow/pair

# floorplan, on the site and track grids
PAIR_MARGIN := 40.32

# clock tree and routing
PAIR_HOLD_SLACK_MARGIN := 0.1
PAIR_MIN_ROUTING_LAYER := Metal2
PAIR_MAX_ROUTING_LAYER := Metal5

PAIR_ENV = RESULTS_DIR=$(PAIR_PNR) NETLIST=$(PAIR_NETLIST) SDC_FILE=$(PAIR_SDC) PNR_HOOKS=$(PNR_HOOKS) \
  VIEWS_DIR=$(COPY_VIEWS) PAIR_MARGIN=$(PAIR_MARGIN) HOLD_SLACK_MARGIN=$(PAIR_HOLD_SLACK_MARGIN) \
  MIN_ROUTING_LAYER=$(PAIR_MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(PAIR_MAX_ROUTING_LAYER)

$(PAIR_PNR)/settings: flow-settings
	@mkdir -p $(@D)
	@new=$@.new.$$$$; echo '$(PAIR_ENV)' > $$new; cmp -s $$new $@ && rm $$new || mv $$new $@

PAIR_SETUP := $(PAIR_FLOW)/setup.tcl $(PAIR_SDC) $(PAIR_PNR)/settings

define pair_stage
	@mkdir -p $(PAIR_PNR)/logs $(PAIR_PNR)/reports
	$(PAIR_ENV) $(PNR) -exit -no_init -threads $(THREADS) -log $(PAIR_PNR)/logs/$(1).log $(PAIR_FLOW)/$(2).tcl
endef

PAIR_VIEWS := $(addprefix $(COPY_VIEWS)/,addax_mep.lef $(foreach corner,slow typ fast,addax_mep_$(corner).lib addax_mep_$(corner).clocks))

$(eval $(call inputs,$(PAIR_PNR)/inputs/1_floorplan,$(PAIR_NETLIST) $(PAIR_VIEWS) $(PAIR_SETUP) $(PAIR_FLOW)/floorplan.tcl))
$(PAIR_PNR)/1_floorplan.odb: $(PAIR_PNR)/inputs/1_floorplan
	$(call pair_stage,1_floorplan,floorplan)

$(eval $(call inputs,$(PAIR_PNR)/inputs/2_pdn,$(PAIR_PNR)/1_floorplan.odb $(PAIR_SETUP) $(PAIR_FLOW)/pdn.tcl))
$(PAIR_PNR)/2_pdn.odb: $(PAIR_PNR)/inputs/2_pdn
	$(call pair_stage,2_pdn,pdn)

$(eval $(call inputs,$(PAIR_PNR)/inputs/3_place,$(PAIR_PNR)/2_pdn.odb $(PAIR_SETUP) $(PAIR_FLOW)/place.tcl))
$(PAIR_PNR)/3_place.odb: $(PAIR_PNR)/inputs/3_place
	$(call pair_stage,3_place,place)

$(eval $(call inputs,$(PAIR_PNR)/inputs/4_cts,$(PAIR_PNR)/3_place.odb $(PAIR_SETUP) $(PAIR_FLOW)/cts.tcl))
$(PAIR_PNR)/4_cts.odb: $(PAIR_PNR)/inputs/4_cts
	$(call pair_stage,4_cts,cts)

$(eval $(call inputs,$(PAIR_PNR)/inputs/5_route,$(PAIR_PNR)/4_cts.odb $(PAIR_SETUP) $(PAIR_FLOW)/route.tcl))
$(PAIR_PNR)/5_route.odb: $(PAIR_PNR)/inputs/5_route
	$(call pair_stage,5_route,route)

# the routed pair at the fast corner, since each session times one corner
$(eval $(call inputs,$(PAIR_PNR)/inputs/5_route_fast,$(PAIR_PNR)/5_route.odb $(COPY_VIEWS)/addax_mep_fast.lib $(PAIR_FLOW)/report.tcl))
$(PAIR_PNR)/reports/5_route_fast.rpt: $(PAIR_PNR)/inputs/5_route_fast
	$(PAIR_ENV) CORNERS=fast $(PNR) -exit -no_init -threads $(THREADS) -log $(PAIR_PNR)/logs/5_route_fast.log $(PAIR_FLOW)/report.tcl

# layout stream, with the copies' own stream merged in
$(eval $(call inputs,$(PAIR_PNR)/inputs/6_gds,$(PAIR_PNR)/5_route.odb $(COPY_PNR)/final.gds $(COPY_VIEWS)/addax_mep.lef $(PAIR_FLOW)/gds.py))
$(PAIR_PNR)/final.gds: $(PAIR_PNR)/inputs/6_gds
	python3 $(PAIR_FLOW)/gds.py def=$(PAIR_PNR)/final.def copy_lef=$(COPY_VIEWS)/addax_mep.lef \
	  copy_gds=$(COPY_PNR)/final.gds out=$(@:.gds=.new.gds)
	mv $(@:.gds=.new.gds) $@

# flat timing of the routed pair against its timing from the copies' models
PAIR_TIMING := build/addax_pair/timing
PAIR_TIMING_ENV = PAIR_PNR=$(PAIR_PNR) MEP_PNR=$(COPY_PNR) VIEWS_DIR=$(COPY_VIEWS) SDC_FILE=$(PAIR_SDC) OUT_DIR=$(PAIR_TIMING)
# the copies' parasitics at each corner, as their models were written from them
PAIR_COPY_SPEF ?= $(COPY_VIEWS)/addax_mep_%.spef

.PHONY: pair-flat-timing
pair-flat-timing: $(PAIR_PNR)/5_route.odb $(COPY_PNR)/5_route.odb $(COPY_VIEWS)/addax_mep_slow.lib $(COPY_VIEWS)/addax_mep_fast.lib
	@mkdir -p $(PAIR_TIMING)
	for corner in slow fast; do \
	  for view in flat models; do \
	    $(PAIR_TIMING_ENV) CORNER=$$corner VIEW=$$view COPY_SPEF=$(subst %,$$corner,$(PAIR_COPY_SPEF)) \
	      $(PNR) -exit -no_init -threads $(THREADS) \
	      -log $(PAIR_TIMING)/$${view}_$$corner.log tests/flat_timing.tcl > /dev/null \
	      || { tail -5 $(PAIR_TIMING)/$${view}_$$corner.log; exit 1; }; \
	  done; \
	done
	$(PAIR_TIMING_ENV) VIEW=compare tclsh tests/flat_timing.tcl

.PHONY: pair-floorplan pair-pdn pair-place pair-cts pair-route pair-report pair-gds
pair-floorplan: $(PAIR_PNR)/1_floorplan.odb
pair-pdn: $(PAIR_PNR)/2_pdn.odb
pair-place: $(PAIR_PNR)/3_place.odb
pair-cts: $(PAIR_PNR)/4_cts.odb
pair-route: $(PAIR_PNR)/5_route.odb
pair-report: $(PAIR_PNR)/reports/5_route_fast.rpt
pair-gds: $(PAIR_PNR)/final.gds

# antenna rules across the copies' edges, by the kit's deck without its
# allowance for drivers that only a higher metal joins; the self-test runs it
# on a copy of the stream without the pair's diodes and must see it fail
PAIR_ANTENNA := build/addax_pair/antenna
ANTENNA_THREADS ?= $(THREADS)

.PHONY: pair-antenna pair-antenna-selftest
pair-antenna: $(PAIR_PNR)/final.gds
	tests/antenna/strict.sh gds=$(PAIR_PNR)/final.gds top=addax_pair out=$(PAIR_ANTENNA) threads=$(ANTENNA_THREADS)

pair-antenna-selftest: $(PAIR_PNR)/final.gds
	@mkdir -p $(PAIR_ANTENNA)/selftest
	$(PYTHON_EXE) tests/antenna/drop_cells.py $(PAIR_PNR)/final.gds $(PAIR_ANTENNA)/selftest/no_diodes.gds \
	  addax_pair sg13g2_antennanp
	tests/antenna/strict.sh gds=$(PAIR_ANTENNA)/selftest/no_diodes.gds top=addax_pair \
	  out=$(PAIR_ANTENNA)/selftest threads=$(ANTENNA_THREADS) > $(PAIR_ANTENNA)/selftest/verdict.txt; \
	  status=$$?; cat $(PAIR_ANTENNA)/selftest/verdict.txt; \
	  test $$status -ne 0 && grep -q '^antenna: [0-9]* rules read, [1-9][0-9]* markers' $(PAIR_ANTENNA)/selftest/verdict.txt
	@echo "pair-antenna-selftest: the deck ran and found markers on the stream without diodes, as it must"

# layer coverage of the macro's stream by window, for diagnosis only: the
# kit's density rules are judged by the density sign-off configuration
.PHONY: density-map
density-map: $(MEP_PNR)/final.gds
	$(PYTHON_EXE) $(MEP_FLOW)/density_map.py gds=$(MEP_PNR)/final.gds top=addax_mep

# pin list of the routed macro, with its budgets in the func mode
HANDOFF := build/handoff
MEP_PINLIST := $(HANDOFF)/addax_mep_pins.csv

.PHONY: pinlist pinlist-selftest handoff
PINLIST_RUN = $(MEP_ENV) CORNERS=slow PINLIST=$(MEP_PINLIST) $(PNR) -exit -no_init -threads $(THREADS) $(MEP_FLOW)/pinlist.tcl

pinlist: $(MEP_PNR)/5_route.odb
	@mkdir -p $(HANDOFF)
	$(PINLIST_RUN)

# the pin list must refuse a scratch copy of the layout with one chain pin moved
PINLIST_TEST := build/pinlist_test
PINLIST_TEST_PIN ?= chain_out_data[5]
PINLIST_TEST_SHIFT ?= 0.42

pinlist-selftest: $(MEP_PNR)/5_route.odb
	rm -rf $(PINLIST_TEST)
	$(MEP_ENV) MOVE_PIN='$(PINLIST_TEST_PIN) $(PINLIST_TEST_SHIFT)' MOVED_RESULTS=$(PINLIST_TEST) \
	  $(PNR) -exit -no_init -threads $(THREADS) $(MEP_FLOW)/pinlist.tcl > /dev/null
	! $(MEP_ENV) RESULTS_DIR=$(PINLIST_TEST) CORNERS=slow PINLIST=$(PINLIST_TEST)/addax_mep_pins.csv \
	  $(PNR) -exit -no_init -threads $(THREADS) $(MEP_FLOW)/pinlist.tcl > $(PINLIST_TEST)/pinlist.log 2>&1
	grep '^pinlist: FAIL' $(PINLIST_TEST)/pinlist.log
	grep '^pinlist: FAIL' $(PINLIST_TEST)/pinlist.log | grep -qF '$(PINLIST_TEST_PIN)'
	test ! -e $(PINLIST_TEST)/addax_mep_pins.csv
	@echo 'pinlist-selftest: PASS, the list was refused with $(PINLIST_TEST_PIN) moved by $(PINLIST_TEST_SHIFT) um'

# one folder of the views, the GDS with fill and the pin list, with a manifest
# that gives the sign-off verdict only where the run read the same layout
MEP_SIGNOFF_REPORT ?= build/signoff/addax_mep/report.json
HANDOFF_FILES := $(MEP_PNR)/final.gds:addax_mep.gds $(MEP_VIEWS)/addax_mep.lef $(MEP_VIEWS)/addax_mep.v \
  $(foreach corner,$(MEP_CORNERS),$(addprefix $(MEP_VIEWS)/addax_mep_$(corner),.lib .clocks .spef)) \
  $(MEP_VIEWS)/addax_mep_func.sdc $(MEP_VIEWS)/addax_mep_shift.sdc $(HANDOFF_EXTRA)
HANDOFF_EXTRA ?=

handoff: views gds
	rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)
	$(PINLIST_RUN)
	$(SPARELIST_RUN)
	$(PYTHON_EXE) flow/handoff.py design=addax_mep out=$(HANDOFF) report=$(MEP_SIGNOFF_REPORT) \
	  files="$(HANDOFF_FILES)" spares=$(notdir $(MEP_SPARELIST)) \
	  made="$(notdir $(MEP_PINLIST)):$(MEP_PNR)/5_route.odb $(notdir $(MEP_SPARELIST)):$(MEP_PNR)/5_route.odb" \
	  sources="$(MEP_PNR)/final.gds $(MEP_PNR)/final.def $(MEP_NETLIST)"
