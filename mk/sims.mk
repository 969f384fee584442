SIMS_DIR   ?= build/sims
SIMS_FLOW  ?= $(FLOW_DIR)
SCAN_STAGE ?= 6_final
CHAN_ODB   ?= $(SIMS_FLOW)/gf_chan/results/asap7/gf_chan/base/$(SCAN_STAGE).odb
RX_ODB     ?= $(SIMS_FLOW)/gf_rx/results/asap7/gf_rx/base/$(SCAN_STAGE).odb
CHAN_SYNTH ?= $(SIMS_FLOW)/gf_chan/results/asap7/gf_chan/base/1_2_yosys.v
RX_SYNTH   ?= $(SIMS_FLOW)/gf_rx/results/asap7/gf_rx/base/1_2_yosys.v
SIM_THREADS ?= 2

.PHONY: sims scan-sim scan-sim-fails reset-sim reset-sim-rtl reset-sim-netlist reset-sim-fails sims-force
.PHONY: assertion-fails high-water-fails

sims: scan-sim reset-sim

# functional models of the kit's cells at the typical corner; read_liberty
# drops the clock gates, whose model is written by hand
kit_lib   = $(FLOW_HOME)/platforms/asap7/lib/NLDM
cell_libs = $(foreach vt,LVT RVT SLVT,$(foreach family,AO INVBUF OA SEQ SIMPLE, \
  $(firstword $(wildcard $(kit_lib)/asap7sc7p5t_$(family)_$(vt)_TT_nldm_*.lib*))))
sim_models = $(SIMS_DIR)/models/cells.v $(SIMS_DIR)/models/icg.v tb/models/fakeram_256x64.v \
  tb/models/fakeram_256x128.v

$(SIMS_DIR)/models/cells.v:
	@test $(words $(cell_libs)) = 15 || { echo "kit Liberty missing under $(kit_lib)"; exit 1; }
	mkdir -p $(@D)
	yosys -q -l $(@D)/cells.log -p "$(foreach lib,$(cell_libs),read_liberty -ignore_miss_func $(lib);) \
	  write_verilog -noattr $@"

$(SIMS_DIR)/models/icg.v: tb/models/ICGx2_ASAP7_75t_R.v
	mkdir -p $(@D)
	for cell in $$(zcat -f $(foreach lib,$(cell_libs),$(if $(findstring _SEQ_,$(lib)),$(lib))) \
	    | sed -n 's/^ *cell *(\(ICG[^)]*\)).*/\1/p'); do \
	  sed "s/ICGx2_ASAP7_75t_R/$$cell/" $<; \
	done > $@
	grep -q "module ICGx2_ASAP7_75t_R " $@

# scan shift through every chain of both levels, on netlists written from
# the databases; a netlist is replaced only when it changes
write_netlist = NETLIST_ODB=$(1) NETLIST=$(2).new openroad -exit -no_init -threads $(SIM_THREADS) \
  scripts/write_netlist.tcl > $(2).log 2>&1 || { tail -5 $(2).log; exit 1; }; \
  cmp -s $(2).new $(2) && rm $(2).new || mv $(2).new $(2)

# the C++ is compiled without optimization: the shift runs in seconds, the
# compiler would take minutes
verilate_scan = rm -rf $(1)/obj; verilator --binary --hierarchical -j $(SIM_THREADS) --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD --top-module scan_sim_tb -Mdir $(1)/obj \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" tb/scan_sim.vlt $(sim_models) $(1)/gf_chan.v \
  $(1)/gf_rx.v tb/scan_sim_tb.sv > $(1)/build.log 2>&1 || { grep %Error $(1)/build.log | head; exit 1; }

scan_check = python3 scripts/scan_sim.py --partition $(1)/gf_chan.v --top $(1)/gf_rx.v --models $(sim_models) \
  --sim $(1)/obj/Vscan_sim_tb --report $(1)/chains.txt

sims-force:

$(SIMS_DIR)/scan/gf_chan.v: sims-force scripts/write_netlist.tcl
	mkdir -p $(@D)
	$(call write_netlist,$(CHAN_ODB),$@)

$(SIMS_DIR)/scan/gf_rx.v: sims-force scripts/write_netlist.tcl
	mkdir -p $(@D)
	$(call write_netlist,$(RX_ODB),$@)

$(SIMS_DIR)/scan/obj/Vscan_sim_tb: $(SIMS_DIR)/scan/gf_chan.v $(SIMS_DIR)/scan/gf_rx.v $(sim_models) tb/scan_sim_tb.sv \
    tb/scan_sim.vlt
	$(call verilate_scan,$(SIMS_DIR)/scan)

scan-sim: $(SIMS_DIR)/scan/obj/Vscan_sim_tb
	$(call scan_check,$(SIMS_DIR)/scan)

# the check must fail on a partition with one flop that does not shift,
# one chain across two clocks and one chain ending on a synchronizer
$(SIMS_DIR)/scan_bad/gf_chan.v: sims-force tests/cases/scan_sim_bad.tcl scripts/write_netlist.tcl
	mkdir -p $(@D)
	GOOD_ODB=$(CHAN_ODB) BAD_ODB=$(@D)/gf_chan.odb openroad -exit -no_init tests/cases/scan_sim_bad.tcl \
	  > $(@D)/scan_sim_bad.log 2>&1 || { tail -5 $(@D)/scan_sim_bad.log; exit 1; }
	$(call write_netlist,$(@D)/gf_chan.odb,$@)

$(SIMS_DIR)/scan_bad/gf_rx.v: $(SIMS_DIR)/scan/gf_rx.v
	mkdir -p $(@D)
	cmp -s $< $@ || cp $< $@

$(SIMS_DIR)/scan_bad/obj/Vscan_sim_tb: $(SIMS_DIR)/scan_bad/gf_chan.v $(SIMS_DIR)/scan_bad/gf_rx.v $(sim_models) \
    tb/scan_sim_tb.sv tb/scan_sim.vlt
	$(call verilate_scan,$(SIMS_DIR)/scan_bad)

scan-sim-fails: $(SIMS_DIR)/scan_bad/obj/Vscan_sim_tb
	if $(call scan_check,$(SIMS_DIR)/scan_bad) > /dev/null; then \
	  echo "the scan check passed a broken partition"; exit 1; fi
	grep "FAIL gf_chan chain 1 shifted no pattern to scan_out" $(SIMS_DIR)/scan_bad/chains.txt
	grep "FAIL gf_chan chain 2 changes clock without a lockup latch" $(SIMS_DIR)/scan_bad/chains.txt
	grep "FAIL gf_chan chain 3 ends on a synchronizer's first stage" $(SIMS_DIR)/scan_bad/chains.txt
	grep "FAIL gf_rx chain 13 shifted no pattern to scan_out" $(SIMS_DIR)/scan_bad/chains.txt
	! grep "FAIL gf_chan chain 0" $(SIMS_DIR)/scan_bad/chains.txt

# four-state reset in Icarus, with every register unknown at power-up
rtl_files := $(shell python3 scripts/design_files.py design.json)
reset_bad_file = $(CURDIR)/rtl/output_stage.sv

reset_run = iverilog -g2012 -o $(1).vvp -s reset_sim_tb $(2) tb/reset_sim_tb.sv > $(1).build.log 2>&1 \
  || { grep -i error $(1).build.log | head; exit 1; }; \
  vvp -n $(1).vvp > $(1).log 2>&1; tail -4 $(1).log

reset-sim: reset-sim-rtl reset-sim-netlist

reset-sim-rtl:
	mkdir -p $(SIMS_DIR)/reset
	$(call reset_run,$(SIMS_DIR)/reset/rtl,$(rtl_files) tb/models/*.v)
	grep -qx "RESET PASS" $(SIMS_DIR)/reset/rtl.log

# the synthesized top with the synthesized partition in its four places
reset-sim-netlist: $(SIMS_DIR)/models/cells.v $(SIMS_DIR)/models/icg.v
	mkdir -p $(SIMS_DIR)/reset
	$(call reset_run,$(SIMS_DIR)/reset/netlist,$(sim_models) $(CHAN_SYNTH) $(RX_SYNTH))
	grep -qx "RESET PASS" $(SIMS_DIR)/reset/netlist.log

# the check must fail on RTL that leaves dec_valid unreset
reset-sim-fails:
	mkdir -p $(SIMS_DIR)/reset_bad
	sed -f tests/cases/reset_sim_unreset.sed $(reset_bad_file) > $(SIMS_DIR)/reset_bad/$(notdir $(reset_bad_file))
	! cmp -s $(reset_bad_file) $(SIMS_DIR)/reset_bad/$(notdir $(reset_bad_file))
	$(call reset_run,$(SIMS_DIR)/reset_bad/rtl,$(filter-out $(reset_bad_file),$(rtl_files)) \
	  $(SIMS_DIR)/reset_bad/$(notdir $(reset_bad_file)) tb/models/*.v)
	if grep -qx "RESET PASS" $(SIMS_DIR)/reset_bad/rtl.log; then \
	  echo "the reset check passed an unreset dec_valid"; exit 1; fi
	grep "dec_valid is unknown" $(SIMS_DIR)/reset_bad/rtl.log

# corr_bank's send-order assertion must still fire after reset, from a random
# start as in sign-off's gatesim, on RTL whose order is stuck by
# tests/cases/corr_bank_order.sed; the bench holds rst_n for its first 20 core
# cycles, so a report stamped before 20,000 ps came before reset
assertion_bad      = $(SIMS_DIR)/assertion_bad
assertion_bad_file = $(CURDIR)/rtl/corr_bank.sv

assertion-fails:
	mkdir -p $(assertion_bad)
	sed -f tests/cases/corr_bank_order.sed $(assertion_bad_file) > $(assertion_bad)/corr_bank.sv
	! cmp -s $(assertion_bad_file) $(assertion_bad)/corr_bank.sv
	rm -rf $(assertion_bad)/obj
	verilator --binary --timing --timescale 1ns/1ps -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --top-module gf_rx_tb -Mdir $(assertion_bad)/obj \
	  $(filter-out $(assertion_bad_file),$(rtl_files)) $(assertion_bad)/corr_bank.sv tb/models/fakeram_256x64.v \
	  tb/models/fakeram_256x128.v tests/units/chan/ICGx2_ASAP7_75t_R.sv tb/gf_rx_tb.sv \
	  > $(assertion_bad)/build.log 2>&1 || { grep %Error $(assertion_bad)/build.log | head; exit 1; }
	$(assertion_bad)/obj/Vgf_rx_tb +test=review +period_ns=0.9042 +verilator+rand+reset+2 +verilator+seed+2 \
	  > $(assertion_bad)/review.log 2>&1 || true
	if grep -qx "BENCH PASS" $(assertion_bad)/review.log; then \
	  echo "the bench passed a stuck send order"; exit 1; fi
	grep -m1 "Assertion failed" $(assertion_bad)/review.log | grep "corr_bank: hypothesis"
	grep -m1 "Assertion failed" $(assertion_bad)/review.log | awk -F'[][]' '$$2 < 20000 { exit 1 }'

# the bench's high-water check must fail on registers that read panel p's
# second lane's mark into its first lane's field (tests/cases/high_water_lane.sed)
high_water_bad      = $(SIMS_DIR)/high_water_bad
high_water_bad_file = $(CURDIR)/rtl/registers.sv

high-water-fails:
	mkdir -p $(high_water_bad)
	sed -f tests/cases/high_water_lane.sed $(high_water_bad_file) > $(high_water_bad)/registers.sv
	! cmp -s $(high_water_bad_file) $(high_water_bad)/registers.sv
	rm -rf $(high_water_bad)/obj
	verilator --binary --timing --timescale 1ns/1ps -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module gf_rx_tb -Mdir $(high_water_bad)/obj \
	  $(filter-out $(high_water_bad_file),$(rtl_files)) $(high_water_bad)/registers.sv tb/models/fakeram_256x64.v \
	  tb/models/fakeram_256x128.v tests/units/chan/ICGx2_ASAP7_75t_R.sv tb/gf_rx_tb.sv \
	  > $(high_water_bad)/build.log 2>&1 || { grep %Error $(high_water_bad)/build.log | head; exit 1; }
	$(high_water_bad)/obj/Vgf_rx_tb +test=workload +period_ns=0.9042 > $(high_water_bad)/workload.log 2>&1 || true
	if grep -qx "BENCH PASS" $(high_water_bad)/workload.log; then \
	  echo "the bench passed a lane's high-water mark read from another lane"; exit 1; fi
	grep "high-water mark plus skew from .* more than 2 apart" $(high_water_bad)/workload.log
