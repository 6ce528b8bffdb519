include tools/tools.mk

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
	@printf '%s\n' $(MACRO_RTL) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(SYNTH_DIR)/lanes: FORCE
	@mkdir -p $(@D)
	@echo '$(LANES)' > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(SYNTH_DIR)/synth.v: $(SYNTH_DIR)/rtl.f $(SYNTH_DIR)/lanes $(MACRO_RTL) $(MACRO_SDC) tools/synth.tcl tools/tools.mk
	rm -rf $(SYNTH_DIR)/stages
	$(SYNTH_RUN) top=addax_mep files=$(SYNTH_DIR)/rtl.f sdc=$(MACRO_SDC) out=$(SYNTH_DIR) \
	  libs="$(SLOW_LIBS)" lefs="$(LEFS)" threads=$(THREADS) $(if $(LANES),parameters=LANES=$(LANES)) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	cat $(SYNTH_DIR)/cells.txt

FORCE:

-include flow/flow.mk
