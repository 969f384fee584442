SIGNOFF_OUT ?= build/signoff-ci
check_floorplan = openroad -python scripts/check_floorplan.py

.PHONY: ci ci-function ci-early ci-placed check-floorplan check-floorplan-chan check-floorplan-rx
.PHONY: check-floorplan-fails

# every part runs, and the target fails at the end if any part failed
ci:
	status=0; \
	$(MAKE) -k -j 3 ci-function place-chan synth-rx units-top high-water-fails || status=1; \
	$(MAKE) -k -j 2 ci-early ci-placed || status=1; \
	$(MAKE) -k check-floorplan-chan check-floorplan-fails || status=1; \
	exit $$status

.PHONY: ci-function-chan ci-function-rx ci-early-chan ci-early-rx
ci-function: ci-function-chan ci-function-rx
ci-early: ci-early-chan ci-early-rx

ci-function-chan:
	signoff run signoff/gf_chan.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/gf_chan-function

ci-function-rx:
	signoff run signoff/gf_rx.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/gf_rx-function

ci-early-chan: $(chan)/3_place.odb
	signoff run signoff/gf_chan.toml --early $(chan)/3_place.odb --out $(SIGNOFF_OUT)/gf_chan-early

ci-early-rx: $(rx)/1_2_yosys.v
	signoff run signoff/gf_rx.toml --early $(rx)/1_2_yosys.v --out $(SIGNOFF_OUT)/gf_rx-early

# the placed partition against its sign-off constraints in both modes
ci-placed: $(chan)/3_place.odb
	for mode in func shift; do \
	  $(call orfs,gf_chan) CHECK_ODB=$(CURDIR)/$(chan)/3_place.odb \
	    CHECK_SDC=$(CURDIR)/constraints/gf_chan_$$mode.sdc check-placed || exit 1; \
	done

check-floorplan: check-floorplan-chan check-floorplan-rx

check-floorplan-chan: $(chan)/3_place.odb
	$(check_floorplan) gf_chan flow/gf_chan/config.mk $(chan)/1_synth.odb $(chan)/3_place.odb

check-floorplan-rx: $(rx)/3_place.odb
	$(check_floorplan) gf_rx flow/gf_rx/config.mk $(rx)/1_synth.odb $(rx)/3_place.odb

# the check must fail on a placed partition with a lane pin on the wrong edge,
# a broken chain and a chain without its lockup latch
check-floorplan-fails: $(chan)/3_place.odb
	mkdir -p $(FLOW_DIR)/cases
	GOOD_ODB=$(chan)/3_place.odb BAD_ODB=$(FLOW_DIR)/cases/floorplan_bad.odb \
	  openroad -exit -no_init tests/cases/floorplan_bad.tcl > $(FLOW_DIR)/cases/floorplan_bad.log
	if $(check_floorplan) gf_chan flow/gf_chan/config.mk $(chan)/1_synth.odb \
	    $(FLOW_DIR)/cases/floorplan_bad.odb > $(FLOW_DIR)/cases/check_floorplan_bad.log; then \
	  echo "the floorplan check passed a bad floorplan"; exit 1; fi
	grep "FAIL pin sides: lane0_valid" $(FLOW_DIR)/cases/check_floorplan_bad.log
	grep "FAIL chain 0 runs from scan_in to scan_out" $(FLOW_DIR)/cases/check_floorplan_bad.log
	grep "FAIL chain 1 enters through a lockup latch on scan_clk: none" $(FLOW_DIR)/cases/check_floorplan_bad.log
