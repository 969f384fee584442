# the project's own checks of the targets that sign-off does not measure, by
# default on the routed levels; 'make checks-placed' runs them on the placed
# levels with estimated parasitics and ideal clocks
CHECKS_DIR     ?= build/checks
CHECK_THREADS  ?= 2
CHECK_TOP_ODB  ?= $(rx)/6_final.odb
CHECK_CHAN_ODB ?= $(chan)/6_final.odb

# spef: extracted files, one per level and corner (required); estimate: from
# the placement of each database; none: no parasitics at all
FLAT_PARASITICS ?= spef
FLAT_CLOCKS     ?= propagated
CHECK_TOP_SPEF_slow  ?= $(rx)/6_final.spef
CHECK_TOP_SPEF_fast  ?= $(CHECK_TOP_SPEF_slow)
CHECK_CHAN_SPEF_slow ?= $(chan)/6_final.spef
CHECK_CHAN_SPEF_fast ?= $(CHECK_CHAN_SPEF_slow)

ifeq ($(filter $(FLAT_PARASITICS),spef estimate none),)
$(error FLAT_PARASITICS is spef, estimate or none, not '$(FLAT_PARASITICS)')
endif
ifeq ($(filter $(FLAT_CLOCKS),propagated ideal),)
$(error FLAT_CLOCKS is propagated or ideal, not '$(FLAT_CLOCKS)')
endif

check_orfs = $(call orfs,$(1)) WORK_HOME=$(CURDIR)/$(CHECKS_DIR)/orfs/$(1) NUM_CORES=$(CHECK_THREADS)
netlists   = $(CHECKS_DIR)/netlist
flat       = $(CHECKS_DIR)/flat
instance_records = $(CHECKS_DIR)/instances
inputs     = $(CHECKS_DIR)/inputs.txt

# parasitics of a level (gf_rx or gf_chan, TOP or CHAN) at a corner
spef = $(if $(filter none,$(FLAT_PARASITICS)),,$(if $(filter estimate,$(FLAT_PARASITICS)),$(netlists)/$(1)_estimate.spef,$(CHECK_$(2)_SPEF_$(3))))

.PHONY: checks checks-placed checks-fail check-flat-timing check-gray-bus check-clock-tree
.PHONY: check-utilization check-slvt-share check-lane-latency check-scan-enable check-scan-enable-fails

# every check runs, one timing session at a time, and the target fails at the
# end if any check failed
checks:
	status=0; \
	for check in flat-timing gray-bus clock-tree utilization slvt-share lane-latency scan-enable; do \
	  $(MAKE) --no-print-directory -j1 check-$$check || status=1; \
	done; \
	exit $$status

checks-placed:
	$(MAKE) --no-print-directory checks CHECKS_DIR=$(CHECKS_DIR)/placed \
	  CHECK_TOP_ODB=$(rx)/3_place.odb CHECK_CHAN_ODB=$(chan)/3_place.odb \
	  FLAT_PARASITICS=estimate FLAT_CLOCKS=ideal

# the databases and settings under check; rewritten only when they change, so
# that every result below follows them
$(inputs): FORCE
	@mkdir -p $(@D)
	@{ echo "$(CHECK_TOP_ODB) $(CHECK_CHAN_ODB) $(FLAT_PARASITICS) $(FLAT_CLOCKS)"; \
	  stat -c "%n %Y" $(CHECK_TOP_ODB) $(CHECK_CHAN_ODB) $(if $(filter spef,$(FLAT_PARASITICS)), \
	    $(foreach corner,slow fast,$(CHECK_TOP_SPEF_$(corner)) $(CHECK_CHAN_SPEF_$(corner)))) 2>&1 || true; \
	} > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

.PHONY: FORCE
FORCE:

# netlists of both levels, and parasitics estimated from their placement
check_level = $(if $(findstring gf_rx,$(notdir $(1))),gf_rx,gf_chan)
check_odb   = $(if $(findstring gf_rx,$(notdir $(1))),$(CHECK_TOP_ODB),$(CHECK_CHAN_ODB))

$(netlists)/%.v: $(inputs) scripts/write_netlist.tcl
	@test -f $(call check_odb,$@) || { echo "FAIL $*: no database $(call check_odb,$@)"; exit 1; }
	@mkdir -p $(@D)
	$(call check_orfs,$(call check_level,$@)) NETLIST_ODB=$(abspath $(call check_odb,$@)) NETLIST=$(CURDIR)/$@ \
	  TCL=$(CURDIR)/scripts/write_netlist.tcl tcl > $(@:.v=.log) 2>&1 || { tail -5 $(@:.v=.log); exit 1; }

$(netlists)/%_estimate.spef: $(inputs) scripts/estimate_spef.tcl
	@test -f $(call check_odb,$@) || { echo "FAIL $*: no database $(call check_odb,$@)"; exit 1; }
	@mkdir -p $(@D)
	$(call check_orfs,$(call check_level,$@)) SPEF_ODB=$(abspath $(call check_odb,$@)) SPEF_OUT=$(CURDIR)/$@ \
	  TCL=$(CURDIR)/scripts/estimate_spef.tcl tcl > $(@:.spef=.log) 2>&1 || { tail -5 $(@:.spef=.log); exit 1; }

# one flat session for each mode and corner: with several corners loaded, a
# divided clock's latency mixes them
flat_records = $(foreach mode,func shift,$(foreach corner,slow fast,$(flat)/$(mode)_$(corner).txt))
mode_of      = $(word 1,$(subst _, ,$(basename $(notdir $(1)))))
corner_of    = $(word 2,$(subst _, ,$(basename $(notdir $(1)))))

$(flat)/%.txt: $(netlists)/gf_rx.v $(netlists)/gf_chan.v $(inputs) scripts/flat_timing.tcl \
    constraints/gf_rx_func.sdc constraints/gf_rx_shift.sdc \
    $(if $(filter estimate,$(FLAT_PARASITICS)),$(netlists)/gf_rx_estimate.spef $(netlists)/gf_chan_estimate.spef)
	@mkdir -p $(@D) $(instance_records)
	@for file in $(call spef,gf_rx,TOP,$(call corner_of,$@)) $(call spef,gf_chan,CHAN,$(call corner_of,$@)); do \
	  test -f $$file || { echo "FAIL flat timing: no parasitics $$file (FLAT_PARASITICS=none runs without)"; exit 1; }; \
	done
	rm -f $@ $(instance_records)/$(notdir $@)
	$(call check_orfs,gf_rx) OPENROAD_EXE=sta FLAT_MODE=$(call mode_of,$@) FLAT_CORNER=$(call corner_of,$@) \
	  FLAT_TOP_NETLIST=$(CURDIR)/$(netlists)/gf_rx.v FLAT_CHAN_NETLIST=$(CURDIR)/$(netlists)/gf_chan.v \
	  FLAT_TOP_SPEF=$(abspath $(call spef,gf_rx,TOP,$(call corner_of,$@))) \
	  FLAT_CHAN_SPEF=$(abspath $(call spef,gf_chan,CHAN,$(call corner_of,$@))) \
	  FLAT_PARASITICS=$(FLAT_PARASITICS) FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_RECORD=$(CURDIR)/$@ \
	  FLAT_INSTANCE_RECORD=$(CURDIR)/$(instance_records)/$(notdir $@) \
	  TCL=$(CURDIR)/scripts/flat_timing.tcl tcl > $(@:.txt=.log) 2>&1 || { tail -5 $(@:.txt=.log); exit 1; }

check-flat-timing: $(flat_records)
	python3 scripts/check_flat.py timing $^

check-gray-bus: $(flat)/func_slow.txt
	python3 scripts/check_flat.py gray $^

check-clock-tree: $(flat)/func_slow.txt
	python3 scripts/check_flat.py clocks $^

# starting utilization of both levels, from the floorplan check
check-utilization:
	status=0; \
	for level in gf_chan gf_rx; do \
	  if [ $$level = gf_rx ]; then odb=$(CHECK_TOP_ODB); else odb=$(CHECK_CHAN_ODB); fi; \
	  if [ ! -f $$odb ]; then echo "FAIL $$level: no database $$odb"; status=1; continue; fi; \
	  $(check_floorplan) $$level flow/$$level/config.mk $$(dirname $$odb)/1_synth.odb $$odb \
	    utilization || status=1; \
	done; \
	exit $$status

check-slvt-share:
	openroad -python scripts/check_slvt.py $(CHECK_TOP_ODB) $(CHECK_CHAN_ODB)

# the registers whose functional D pins the shift-mode constraints take out
# of hold: scan flops with SE on the scan_en port (scripts/check_scan_enable.tcl)
shift_excepted_chan = $(foreach sync,write read overflow ack alive toggle,u_lanes/u_lane*/u_$(sync)_sync/stage1_q*) \
  u_lanes/u_deskew/*
shift_excepted_rx = u_registers/*

check-scan-enable:
	status=0; \
	SCAN_DB=$(CHECK_CHAN_ODB) SCAN_PATTERNS="$(shift_excepted_chan)" SCAN_LOCKUPS="scan_lockup_*" \
	  openroad -no_init -exit scripts/check_scan_enable.tcl || status=1; \
	SCAN_DB=$(CHECK_TOP_ODB) SCAN_PATTERNS="$(shift_excepted_rx)" \
	  openroad -no_init -exit scripts/check_scan_enable.tcl || status=1; \
	exit $$status

# its bad cases: the reset synchronizer's flops, which are no scan flops, and
# a chain head whose SE is tied low
check-scan-enable-fails:
	@if SCAN_DB=$(CHECK_TOP_ODB) SCAN_PATTERNS="u_clocks/u_core_reset_sync/*" \
	  openroad -no_init -exit scripts/check_scan_enable.tcl; then \
	  echo "the check passed a bad case: u_clocks/u_core_reset_sync"; exit 1; fi
	mkdir -p $(CHECKS_DIR)/cases
	GOOD_ODB=$(CHECK_CHAN_ODB) BAD_ODB=$(CHECKS_DIR)/cases/scan_enable_bad.odb \
	  openroad -exit -no_init tests/cases/scan_enable_bad.tcl > $(CHECKS_DIR)/cases/scan_enable_bad.log 2>&1
	@if SCAN_DB=$(CHECKS_DIR)/cases/scan_enable_bad.odb SCAN_PATTERNS="" SCAN_LOCKUPS="scan_lockup_*" \
	  openroad -no_init -exit scripts/check_scan_enable.tcl > $(CHECKS_DIR)/cases/scan_enable_lockup.log; then \
	  echo "the check passed a bad case: scan_enable_bad.tcl"; exit 1; fi
	grep "FAIL scan_lockup_0: .* has SE from scan_bad_tie" $(CHECKS_DIR)/cases/scan_enable_lockup.log

# lane latency over the testbench's workload, by a probe bound into every
# partition; it rests on the RTL alone, so it is kept apart from the layouts
latency ?= build/checks/lane_latency

$(latency)/obj/Vgf_rx_tb: $(rtl_sources) tb/gf_rx_tb.sv tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v \
    tests/units/chan/ICGx2_ASAP7_75t_R.sv scripts/lane_latency_probe.sv design.json
	mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1ps -j $(CHECK_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module gf_rx_tb -Mdir $(@D) $(shell python3 scripts/design_files.py design.json) \
	  tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v tests/units/chan/ICGx2_ASAP7_75t_R.sv \
	  tb/gf_rx_tb.sv scripts/lane_latency_probe.sv > $(latency)/build.log 2>&1 || { tail -20 $(latency)/build.log; exit 1; }

$(latency)/workload.log: $(latency)/obj/Vgf_rx_tb tests/cases/workload.stim
	$< +test=workload +period_ns=0.9042 > $@ 2>&1 || true

check-lane-latency: $(latency)/workload.log
	python3 scripts/check_lane_latency.py $<

# every check must fail on its bad case
cases = $(CHECKS_DIR)/cases
refused = echo "the check passed a bad case: $(1)"; exit 1

checks-fail:
	mkdir -p $(cases)
	@if python3 scripts/check_flat.py timing tests/cases/flat_bad.txt > $(cases)/flat_timing.log; then \
	  $(call refused,flat_bad.txt); fi
	grep "func   slow   setup  core_clk .*FAIL" $(cases)/flat_timing.log
	@if python3 scripts/check_flat.py gray tests/cases/flat_bad.txt > $(cases)/gray_bus.log; then \
	  $(call refused,flat_bad.txt); fi
	grep "u_chan2   1    write .*FAIL" $(cases)/gray_bus.log
	@if python3 scripts/check_flat.py clocks tests/cases/flat_bad.txt > $(cases)/clock_tree.log; then \
	  $(call refused,flat_bad.txt); fi
	grep "core_clk .*FAIL" $(cases)/clock_tree.log
	head -n 20 tests/cases/flat_bad.txt > $(cases)/flat_truncated.txt
	@if python3 scripts/check_flat.py timing $(cases)/flat_truncated.txt > $(cases)/flat_truncated.log; then \
	  $(call refused,a truncated record); fi
	grep "is incomplete" $(cases)/flat_truncated.log
	sed "s/^slack setup cfg_clk .*/slack setup cfg_clk met/" tests/cases/flat_bad.txt > $(cases)/flat_unparsed.txt
	@if python3 scripts/check_flat.py timing $(cases)/flat_unparsed.txt > $(cases)/flat_unparsed.log; then \
	  $(call refused,an unparsed line); fi
	grep "unparsed line" $(cases)/flat_unparsed.log
	sed "s/^annotation .*/annotation 1 0 2911 u_chan0\/u_lanes\/place1\/Y/" tests/cases/flat_bad.txt > $(cases)/flat_unannotated.txt
	@if python3 scripts/check_flat.py timing $(cases)/flat_unannotated.txt > $(cases)/flat_unannotated.log; then \
	  $(call refused,a loaded driver without parasitics); fi
	grep "FAIL func slow: 1 loaded drivers without extracted parasitics" $(cases)/flat_unannotated.log
	@if $(MAKE) --no-print-directory check-flat-timing CHECKS_DIR=$(cases)/no_spef FLAT_PARASITICS=spef \
	    CHECK_TOP_SPEF_slow=$(cases)/absent.spef CHECK_CHAN_SPEF_slow=$(cases)/absent.spef \
	    > $(cases)/no_spef.log 2>&1; then \
	  $(call refused,no parasitics); fi
	grep "FAIL flat timing: no parasitics" $(cases)/no_spef.log
	@if $(check_floorplan) gf_chan tests/cases/utilization_bad.mk $(dir $(CHECK_CHAN_ODB))1_synth.odb \
	    $(CHECK_CHAN_ODB) utilization > $(cases)/utilization.log 2>&1; then \
	  $(call refused,utilization_bad.mk); fi
	grep "FAIL flow utilization: GF_START_UTILIZATION 65" $(cases)/utilization.log
	GOOD_ODB=$(CHECK_TOP_ODB) BAD_ODB=$(cases)/slvt_bad.odb \
	  openroad -exit -no_init tests/cases/slvt_bad.tcl > $(cases)/slvt_bad_odb.log 2>&1
	@if openroad -python scripts/check_slvt.py $(cases)/slvt_bad.odb $(CHECK_CHAN_ODB) > $(cases)/slvt.log 2>&1; then \
	  $(call refused,slvt_bad.tcl); fi
	grep "^gf_rx .*FAIL" $(cases)/slvt.log
	@if python3 scripts/check_lane_latency.py tests/cases/lane_latency_over.txt > $(cases)/lane_latency.log; then \
	  $(call refused,lane_latency_over.txt); fi
	grep "25.31 core cycles at most, limit 24  FAIL" $(cases)/lane_latency.log
	grep -v "^FIGURE lane_latency" tests/cases/lane_latency_over.txt > $(cases)/lane_latency_absent.txt
	@if python3 scripts/check_lane_latency.py $(cases)/lane_latency_absent.txt > $(cases)/lane_latency_absent.log; then \
	  $(call refused,a run without the figure); fi
	grep "0 partitions give a figure" $(cases)/lane_latency_absent.log
