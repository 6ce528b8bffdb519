include tools/tools.mk

# A step is redone when the content of its inputs changes, not their dates.
# It depends on a list of its inputs' checksums, which is rewritten only when
# one of them differs. $(call inputs,LIST,FILES) defines LIST.
define inputs
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@new=$$@.new.$$$$$$$$; sha256sum $(2) > $$$$new; cmp -s $$$$new $$@ && rm $$$$new || mv $$$$new $$@
endef

.PHONY: lint synth
.DELETE_ON_ERROR:

# lint
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_MODELS := \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
RTL := $(wildcard rtl/*.sv)

lint:
	verilator --lint-only -Wall -Wno-fatal -DFUNCTIONAL --top-module addax_mep $(RTL) $(KIT_MODELS)
	verilator --lint-only -Wall -Wno-fatal -DFUNCTIONAL --top-module addax_pair $(RTL) $(KIT_MODELS)

# synthesis of the macro, at the slow corner
MACRO_RTL := $(filter-out rtl/addax_pair.sv,$(RTL))
MACRO_SDC := constraints/addax_mep.sdc
SYNTH_DIR := build/addax_mep/synth
SLOW_LIBS := \
  $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
LEFS := \
  $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef \
  $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
  $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

THREADS ?= 4

synth: $(SYNTH_DIR)/synth.v

# rewritten only when a source comes or goes, or LANES changes
$(SYNTH_DIR)/rtl.f: FORCE
	@mkdir -p $(@D)
	@new=$@.new.$$$$; printf '%s\n' $(MACRO_RTL) > $$new; cmp -s $$new $@ && rm $$new || mv $$new $@

$(SYNTH_DIR)/lanes: FORCE
	@mkdir -p $(@D)
	@new=$@.new.$$$$; echo '$(LANES)' > $$new; cmp -s $$new $@ && rm $$new || mv $$new $@

$(eval $(call inputs,$(SYNTH_DIR)/inputs,$(SYNTH_DIR)/rtl.f $(SYNTH_DIR)/lanes $(MACRO_RTL) $(MACRO_SDC) tools/synth.tcl tools/tools.mk))
$(SYNTH_DIR)/synth.v: $(SYNTH_DIR)/inputs
	rm -rf $(SYNTH_DIR)/stages
	$(SYNTH_RUN) top=addax_mep files=$(SYNTH_DIR)/rtl.f sdc=$(MACRO_SDC) out=$(SYNTH_DIR) \
	  libs="$(SLOW_LIBS)" lefs="$(LEFS)" threads=$(THREADS) $(if $(LANES),parameters=LANES=$(LANES)) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	cat $(SYNTH_DIR)/cells.txt

# synthesis of the pair, with the hardened macro as a cell of its slow view
MEP_VIEWS ?= build/addax_mep/views

# the pair is built on the macro's views and stream
COPY_VIEWS ?= $(MEP_VIEWS)
COPY_PNR ?= $(MEP_PNR)
PAIR_SYNTH_DIR := build/addax_pair/synth
PAIR_SYNTH_SDC := constraints/addax_pair.sdc
PAIR_SYNTH_LIBS := $(firstword $(SLOW_LIBS)) $(COPY_VIEWS)/addax_mep_slow.lib
PAIR_SYNTH_LEFS := $(wordlist 1,2,$(LEFS)) $(COPY_VIEWS)/addax_mep.lef

.PHONY: pair-synth
pair-synth: $(PAIR_SYNTH_DIR)/synth.v

$(PAIR_SYNTH_DIR)/rtl.f:
	@mkdir -p $(@D)
	@echo rtl/addax_pair.sv > $@

$(eval $(call inputs,$(PAIR_SYNTH_DIR)/inputs,$(PAIR_SYNTH_DIR)/rtl.f rtl/addax_pair.sv $(PAIR_SYNTH_SDC) $(PAIR_SYNTH_LIBS) \
    $(COPY_VIEWS)/addax_mep.lef tools/synth.tcl tools/tools.mk))
$(PAIR_SYNTH_DIR)/synth.v: $(PAIR_SYNTH_DIR)/inputs
	rm -rf $(PAIR_SYNTH_DIR)/stages
	$(SYNTH_RUN) top=addax_pair files=$(PAIR_SYNTH_DIR)/rtl.f sdc=$(PAIR_SYNTH_SDC) out=$(PAIR_SYNTH_DIR) \
	  libs="$(PAIR_SYNTH_LIBS)" lefs="$(PAIR_SYNTH_LEFS)" threads=$(THREADS) \
	  > $(PAIR_SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(PAIR_SYNTH_DIR)/synth.log; exit 1; }
	cat $(PAIR_SYNTH_DIR)/cells.txt

# equivalence of the last netlist of the layout with the RTL
EQUIV_DIR ?= build/addax_mep/equiv
EQUIV_NETLISTS ?= $(addprefix $(MEP_PNR)/,5_route.v 4_cts.v 3_place.v)

.PHONY: equiv
equiv: $(SYNTH_DIR)/rtl.f
	$(EQUIV_RUN) top=addax_mep files=$(SYNTH_DIR)/rtl.f netlists="$(EQUIV_NETLISTS)" \
	  stages=$(SYNTH_DIR)/stages libs="$(SLOW_LIBS)" clocks="clk axi_clk" \
	  constants="scan_en=0 test_mode=0" removed=scan_out out=$(EQUIV_DIR) threads=$(THREADS) \
	  $(if $(LANES),parameters=LANES=$(LANES))

FORCE:

-include flow/flow.mk
-include flow/reset.mk
-include flow/spares.mk

# model, testbench and sign-off function checks
SIGNOFF_OUT := build/signoff
FUNCTION_CHECKS ?= lock,design,bench

.PHONY: model-test bench lanes faults ci-function ci-flow ci-equiv ci-early ci-floorplan

model-test:
	python3 -m pytest -q -p no:cacheprovider tests/test_model.py

SIGNOFF_CORES ?= 8

bench:
	signoff run signoff/addax_mep.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/function_mep
	signoff run signoff/addax_pair.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/function_pair

lanes:
	tb/lanes/run.sh

# the fault cases at 57 and 16 lanes: field sync reference, pairing, interpolation
faults:
	tb/faults/run.sh

# the reset runs with a checker bound inside the macro, which the sign-off
# bench may not reach: release edges E2, E3 and E5 and the first stream word
PROBE := build/addax_mep/reset_probe
PROBE_RUNS := reset_core reset_axi reset_min

.PHONY: reset-probe
reset-probe:
	rm -rf $(PROBE)
	@mkdir -p $(dir $(PROBE))
	verilator --binary --timing -j $(THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --top-module addax_mep_tb -Itb --Mdir $(PROBE) $(KIT_MODELS) $(MACRO_RTL) tb/addax_mep_tb.sv \
	  tb/mep_release_probe.sv > $(PROBE).log 2>&1 || { tail -20 $(PROBE).log; exit 1; }
	@for run in $(PROBE_RUNS); do \
	  plusargs="+test=$$run"; test $$run = reset_min && plusargs="$$plusargs +verilator+rand+reset+2 +verilator+seed+11"; \
	  $(PROBE)/Vaddax_mep_tb $$plusargs +period_ns=8 > $(PROBE)/$$run.log 2>&1; \
	  grep '^release probe:' $(PROBE)/$$run.log; \
	  grep -qx 'BENCH PASS' $(PROBE)/$$run.log && ! grep -q 'BENCH FAIL' $(PROBE)/$$run.log && \
	  grep -q '^release probe: [1-9][0-9]* releases checked, [0-9]* with a word at E4, 0 errors' $(PROBE)/$$run.log \
	  || { echo "reset-probe: $$run failed"; grep 'BENCH FAIL' $(PROBE)/$$run.log | head -5; exit 1; }; \
	done
	@echo 'reset-probe: PASS'

# the PPS seen runs, which the sign-off bench's twelve runs leave out
PPS_DIR := build/addax_mep/pps_runs
PPS_RUNS := pps_seen_set pps_seen_sticky pps_seen_clear pps_seen_clear_pulse pps_seen_reset

.PHONY: pps-runs
pps-runs:
	rm -rf $(PPS_DIR)
	@mkdir -p $(PPS_DIR)
	verilator --binary --timing -j $(THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --top-module addax_mep_tb -Itb --Mdir $(PPS_DIR) $(KIT_MODELS) $(MACRO_RTL) tb/addax_mep_tb.sv \
	  > $(PPS_DIR)/build.log 2>&1 || { tail -20 $(PPS_DIR)/build.log; exit 1; }
	@failed=0; \
	for run in $(PPS_RUNS); do \
	  $(PPS_DIR)/Vaddax_mep_tb +test=$$run +period_ns=8 > $(PPS_DIR)/$$run.log 2>&1; \
	  last=$$(grep '^BENCH' $(PPS_DIR)/$$run.log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $(PPS_DIR)/$$run.log; then \
	    echo "pps-runs: $$run passes"; \
	  else \
	    echo "pps-runs: $$run FAILS: $$(grep -m1 '^BENCH FAIL' $(PPS_DIR)/$$run.log)"; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0

# both levels side by side, each on its share of the cores
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
CI_FUNCTION_JOBS ?= 7

ci-function:
	signoff run signoff/addax_mep.toml --only $(CI_FUNCTION_CHECKS) -j $(CI_FUNCTION_JOBS) --out $(SIGNOFF_OUT)/function_mep & mep=$$!; \
	signoff run signoff/addax_pair.toml --only $(CI_FUNCTION_CHECKS) -j $(CI_FUNCTION_JOBS) --out $(SIGNOFF_OUT)/function_pair; pair=$$?; \
	wait $$mep; mep=$$?; \
	test $$mep -eq 0 -a $$pair -eq 0

# both levels through detailed routing, judged by the sign-off command's layout and timing checks
LAYOUT_CHECKS ?= placement,macros,grid,routing,antenna,sdc,constrained,exceptions,slack,electrical

# the pair is laid out while the macro's checks run
ci-flow: $(MEP_PNR)/5_route.odb
	@mkdir -p $(SIGNOFF_OUT)
	$(MAKE) --no-print-directory mep-views pair-route > $(SIGNOFF_OUT)/ci_pair_route.log 2>&1 & route=$$!; \
	signoff run signoff/addax_mep.toml --only $(LAYOUT_CHECKS) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/layout_mep; mep=$$?; \
	wait $$route; pair=$$?; tail -3 $(SIGNOFF_OUT)/ci_pair_route.log; \
	test $$pair -eq 0 && signoff run signoff/addax_pair.toml --only $(LAYOUT_CHECKS) -j $(SIGNOFF_CORES) \
	  --out $(SIGNOFF_OUT)/layout_pair; pair=$$?; \
	test $$mep -eq 0 -a $$pair -eq 0

ci-equiv: equiv

ci-early: $(MEP_PNR)/3_place.odb
	signoff run signoff/addax_mep.toml --early $(MEP_PNR)/3_place.def --out $(SIGNOFF_OUT)/early_mep; mep=$$?; \
	$(MAKE) mep-views pair-place && \
	signoff run signoff/addax_pair.toml --early $(PAIR_PNR)/3_place.def --out $(SIGNOFF_OUT)/early_pair; pair=$$?; \
	test $$mep -eq 0 -a $$pair -eq 0

ci-floorplan: check-floorplan check-floorplan-selftest check-scan-enable check-reset-tree-lengthened

# scan shift and four-state simulations of the routed netlist
NETSIM_DIR ?= build/addax_mep/netsim
NETSIM_NETLIST ?= $(MEP_PNR)/5_route.v
SCAN_RECORD ?= $(MEP_PNR)/logs/3_place.log
XPROP_PLUSARGS ?=

.PHONY: scan-shift xprop

scan-shift: $(NETSIM_NETLIST)
	@mkdir -p $(NETSIM_DIR)/scan
	tests/scan/chain_lengths.sh $(SCAN_RECORD) $(NETSIM_NETLIST) $(MEP_SCAN_CHAINS) > $(NETSIM_DIR)/scan/lengths
	$(NETSIM_RUN) top=scan_shift_tb files="$(KIT_MODELS) tests/scan/scan_shift_tb.sv" netlist=$(NETSIM_NETLIST) \
	  defines=FUNCTIONAL plusargs="$$(cat $(NETSIM_DIR)/scan/lengths)" out=$(NETSIM_DIR)/scan \
	  expect="scan: PASS" threads=$(THREADS)

XPROP_TB ?= tests/xprop/xprop_tb.sv

xprop: $(NETSIM_NETLIST)
	$(NETSIM_RUN) top=xprop_tb files="$(KIT_MODELS) $(XPROP_TB)" netlist=$(NETSIM_NETLIST) \
	  defines=FUNCTIONAL plusargs="$(XPROP_PLUSARGS)" out=$(NETSIM_DIR)/xprop \
	  expect="xprop: PASS" threads=$(THREADS)

# whole sign-off of both levels from a clean checkout, and the project's own checks
.PHONY: signoff signoff-mep signoff-density signoff-pair own-checks

signoff: signoff-mep signoff-density signoff-pair own-checks

# SIGNOFF_FLAGS=--record renews runs/signoff.csv
SIGNOFF_FLAGS ?=

signoff-mep: $(SYNTH_DIR)/synth.v views
	signoff run signoff/addax_mep.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# the kit's density rules on the same stream, open only on the chip's TopMetal2
signoff-density: $(SYNTH_DIR)/synth.v views
	signoff run signoff/addax_mep_density.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# after signoff-mep, whose report the pair's levels and LVS checks read
signoff-pair: pair-gds
	signoff run signoff/addax_pair.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

own-checks: check-floorplan check-clock-tree check-reset-tree check-reset-tree-lengthened check-scan-enable check-liberty scan-shift xprop reset-probe lanes \
  faults pps-runs pair-flat-timing

# surviving mutants of the sign-off runs, each against the original RTL from a reset
MUTANT_DIR := build/mutants_proof
MUTANT_LANES := $(or $(LANES),$(shell sed -n 's/^ *parameter int LANES = \([0-9]*\).*/\1/p' rtl/addax_mep.sv))
MUTANT_EQUIV = tools/mutant_equiv.sh files=$(MUTANT_DIR)/rtl.f libs="$(SLOW_LIBS)" parameters=LANES=$(MUTANT_LANES) \
  clocks="clk axi_clk" resets="rst_n=0 axi_rst_n=0" constants="scan_en=0 test_mode=0" threads=$(THREADS)
MUTANT_FORMAL = tests/mutants/formal/run.sh files=$(MUTANT_DIR)/rtl.f lanes=$(MUTANT_LANES)

.PHONY: mutant-proofs

mutant-proofs:
	@mkdir -p $(MUTANT_DIR)
	@printf '%s\n' $(MACRO_RTL) > $(MUTANT_DIR)/rtl.f
	$(MUTANT_EQUIV) mutant=tests/mutants/scheduler_drop_index.toml top=mep_scheduler \
	  out=$(MUTANT_DIR)/scheduler_drop_index
	$(MUTANT_EQUIV) mutant=tests/mutants/scheduler_step_index.toml top=mep_scheduler expect=different \
	  out=$(MUTANT_DIR)/scheduler_step_index
	$(MUTANT_EQUIV) mutant=tests/mutants/sequencer_reference_end.toml top=mep_corr_sequencer removed=reference_en \
	  out=$(MUTANT_DIR)/sequencer_reference_end
	$(MUTANT_FORMAL) proof=sequencer mutant=tests/mutants/sequencer_reference_end.toml \
	  out=$(MUTANT_DIR)/sequencer_reference_end_formal
	$(MUTANT_FORMAL) proof=reference mutant=tests/mutants/sequencer_reference_end.toml \
	  out=$(MUTANT_DIR)/reference_formal
	$(MUTANT_FORMAL) proof=history mutant=tests/mutants/history_bank0_read.toml \
	  out=$(MUTANT_DIR)/history_bank0_read_formal
	$(MUTANT_FORMAL) proof=history mutant=tests/mutants/history_bank_select.toml expect=different \
	  out=$(MUTANT_DIR)/history_bank_select_formal
