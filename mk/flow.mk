FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
FLOW_DIR  ?= build/flow

# SET_RC_TCL serves the project's own scripts; the flow's steps source the
# platform's file, so the hooks source flow/set_rc.tcl themselves

# the platform's list and DFFHQx4, which has no scan twin; only make's command
# line overrides the platform's own setting
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

orfs = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/$(FLOW_DIR)/$(1) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" views=$(CURDIR)/$(FLOW_DIR)/gf_chan/views \
  SET_RC_TCL=$(CURDIR)/flow/set_rc.tcl chan_gds=$(CURDIR)/$(FLOW_DIR)/gf_chan/results/asap7/gf_chan/base/6_final.gds

results = $(FLOW_DIR)/$(1)/results/asap7/$(1)/base
chan    = $(call results,gf_chan)
rx      = $(call results,gf_rx)
views   = $(FLOW_DIR)/gf_chan/views

rtl_sources := $(wildcard rtl/*.sv)

# Stages follow their inputs' content, not their dates, so that a fresh
# checkout over a kept build folder redoes only what changed. Each input has a
# stamp with its checksum, rewritten only when the checksum changes; a first
# stamp is dated 1970, so that it alone makes nothing out of date.
stamps  = $(FLOW_DIR)/stamps
content = $(foreach file,$(1),$(stamps)/$(subst /,+,$(file)).md5)

$(stamps)/%.md5: FORCE
	@mkdir -p $(@D)
	@if [ ! -f $@ ]; then md5sum $(subst +,/,$*) > $@ && touch -d @0 $@; \
	 else md5sum $(subst +,/,$*) | cmp -s - $@ || md5sum $(subst +,/,$*) > $@; fi

.PHONY: FORCE
FORCE:

# ECO round on a routed level: sign-off's timing check reads the finished
# level; clock-pin slew over the limit at TT gets a clock session first
# (scripts/eco_clock.tcl), and each mode and corner that the check fails gets
# one repair session on the routed database, timed with that run's
# constraints and parasitics, slow corner first (TT only for setup or hold,
# since slew at TT follows SS), and at TT and FF in two parts, the master
# clocks' paths with SS loaded too and then the generated clocks' paths alone
# (scripts/eco_repair.tcl says why); one route session and the final report
# follow the repairs. A failed round leaves the level as it was before it and fails
# make signoff at its end
eco_steps = grep -q "fail slew/[a-z]*/TT: [0-9.]* ps" $(1) && echo clock:TT; \
  for mode in func shift; do \
  grep -Eq "fail .*\<[a-z_]+/$$mode/SS\>" $(1) && echo $$mode:SS; \
  grep -Eq "fail .*\<(setup|hold)/$$mode/TT\>" $(1) && echo $$mode:TT; \
  grep -Eq "fail .*\<[a-z_]+/$$mode/FF\>" $(1) && echo $$mode:FF; done; true

define eco_round
	rm -rf $(FLOW_DIR)/$(1)/eco && mkdir -p $(FLOW_DIR)/$(1)/eco
	cp $(call results,$(1))/6_1_fill.odb $(FLOW_DIR)/$(1)/eco/6_1_fill.before.odb
	signoff run signoff/$(1).toml --only timing --out $(FLOW_DIR)/$(1)/eco/probe -D flow=$(FLOW_DIR) \
	  $(if $(filter gf_rx,$(1)),-D chan_flow=$(FLOW_DIR)) > $(FLOW_DIR)/$(1)/eco/probe.log 2>&1 || true
	grep -q '^[A-Z]* *slack ' $(FLOW_DIR)/$(1)/eco/probe.log || { tail -n 20 $(FLOW_DIR)/$(1)/eco/probe.log; false; }
	steps="$$($(call eco_steps,$(FLOW_DIR)/$(1)/eco/probe.log))"; echo "eco $(1): $${steps:-nothing to repair}"; \
	failed=; \
	parts=; for step in $$steps; do case $$step in clock:*|*:SS) parts="$$parts $$step:all";; \
	  *) parts="$$parts $$step:master $$step:generated";; esac; done; \
	for step in $$parts; do \
	  mode=$${step%%:*}; part=$${step##*:}; corner=$${step#*:}; corner=$${corner%:*}; \
	  log=$(FLOW_DIR)/$(1)/eco/$${mode}_$${corner}_$$part.log; \
	  script=eco_repair; [ $$mode = clock ] && script=eco_clock; \
	  $(call orfs,$(1)) TCL=$(CURDIR)/scripts/$$script.tcl ECO_MODE=$$mode ECO_CORNER=$$corner ECO_PART=$$part \
	    ECO_PROBE=$(CURDIR)/$(FLOW_DIR)/$(1)/eco/probe ECO_PROBE_LOG=$(CURDIR)/$(FLOW_DIR)/$(1)/eco/probe.log \
	    ECO_TOUCHED=$(CURDIR)/$(FLOW_DIR)/$(1)/eco/touched.txt \
	    ECO_SDC=$(CURDIR)/$(FLOW_DIR)/$(1)/eco/probe/timing/$$mode/$$corner/effective.sdc \
	    ECO_SPEF=$(CURDIR)/$(FLOW_DIR)/$(1)/eco/probe/parasitics/$$corner.spef tcl > $$log 2>&1 \
	    || { tail -n 40 $$log; failed=$$log; break; }; \
	  grep "^eco" $$log; \
	done; \
	if [ -n "$$steps" ] && [ -z "$$failed" ]; then \
	  log=$(FLOW_DIR)/$(1)/eco/route.log; \
	  $(call orfs,$(1)) TCL=$(CURDIR)/scripts/eco_route.tcl \
	    ECO_TOUCHED=$(CURDIR)/$(FLOW_DIR)/$(1)/eco/touched.txt tcl > $$log 2>&1 || { tail -n 40 $$log; failed=$$log; }; \
	fi; \
	if [ -n "$$failed" ]; then \
	  echo "eco $(1) failed in $$failed: the level keeps its database from before the round" \
	    | tee $(FLOW_DIR)/$(1)/eco/FAILED; \
	  cp $(FLOW_DIR)/$(1)/eco/6_1_fill.before.odb $(call results,$(1))/6_1_fill.odb; \
	elif [ -n "$$steps" ]; then \
	  $(call orfs,$(1)) do-6_final.sdc do-6_report; \
	fi
endef

# Finishing step, in the folder $(2) of the level's flow folder: sign-off's
# timing check reads the level again, and each mode with a setup, hold or slew
# miss at SS or FF gets one session that swaps cells between threshold flavors
# (scripts/eco_vt_finish.tcl), which moves no cell and no wire; the final
# report follows a swap. A failed step leaves the level as it was before it
# and fails make signoff at its end
define eco_finish
	rm -rf $(FLOW_DIR)/$(1)/$(2) $(FLOW_DIR)/$(1)/$(2).done && mkdir -p $(FLOW_DIR)/$(1)/$(2)
	signoff run signoff/$(1).toml --only timing --out $(FLOW_DIR)/$(1)/$(2)/probe -D flow=$(FLOW_DIR) \
	  $(if $(filter gf_rx,$(1)),-D chan_flow=$(FLOW_DIR)) > $(FLOW_DIR)/$(1)/$(2)/probe.log 2>&1 || true
	grep -q '^[A-Z]* *slack ' $(FLOW_DIR)/$(1)/$(2)/probe.log || { tail -n 20 $(FLOW_DIR)/$(1)/$(2)/probe.log; false; }
	cp $(call results,$(1))/6_1_fill.odb $(FLOW_DIR)/$(1)/$(2)/6_1_fill.before.odb
	modes=; for mode in func shift; do \
	  grep -Eq "fail .*\<(setup|hold|slew)/$$mode/(SS|FF)\>" $(FLOW_DIR)/$(1)/$(2)/probe.log && modes="$$modes $$mode"; \
	done; \
	grep -E "fail .*/TT\>" $(FLOW_DIR)/$(1)/$(2)/probe.log | sed 's/^/finish $(1): not mended here: /'; \
	echo "finish $(1): $${modes:-nothing to mend}"; \
	failed=; \
	for mode in $$modes; do \
	  log=$(FLOW_DIR)/$(1)/$(2)/$$mode.log; \
	  $(call orfs,$(1)) TCL=$(CURDIR)/scripts/eco_vt_finish.tcl ECO_MODE=$$mode \
	    ECO_PROBE=$(CURDIR)/$(FLOW_DIR)/$(1)/$(2)/probe tcl > $$log 2>&1 || { tail -n 40 $$log; failed=$$log; break; }; \
	  grep "^finish" $$log; \
	done; \
	if [ -n "$$failed" ]; then \
	  echo "finish $(1) failed in $$failed: the level keeps its database from before the step" \
	    | tee $(FLOW_DIR)/$(1)/$(2)/FAILED; \
	  cp $(FLOW_DIR)/$(1)/$(2)/6_1_fill.before.odb $(call results,$(1))/6_1_fill.odb; \
	elif cat $(FLOW_DIR)/$(1)/$(2)/*.log | grep -q "^finish [a-z]*: [1-9][0-9]* cells changed flavor"; then \
	  $(call orfs,$(1)) do-6_final.sdc do-6_report; \
	fi
	date > $(FLOW_DIR)/$(1)/$(2).done
endef

.PHONY: eco-chan eco-rx finish-chan finish-rx
eco-chan:
	$(call eco_round,gf_chan)

eco-rx:
	$(call eco_round,gf_rx)

.PHONY: synth-chan floorplan-chan place-chan cts-chan views-chan grt-chan route-chan final-chan gds-chan
.PHONY: synth-rx floorplan-rx place-rx place check-floorplan cts-rx grt-rx route-rx final-rx gds-rx

# gf_chan
synth-chan: $(chan)/1_synth.odb
floorplan-chan: $(chan)/2_floorplan.odb
place-chan: $(chan)/3_place.odb
cts-chan: $(chan)/4_cts.odb
views-chan: $(views)/gf_chan.lef $(views)/gf_chan_slow.lib $(views)/gf_chan_typical.lib $(views)/gf_chan_fast.lib

$(chan)/1_2_yosys.v: $(call content,$(rtl_sources) designs/gf_chan.json flow/gf_chan/synth.mk)
	$(call orfs,gf_chan) do-yosys-canonicalize do-yosys

$(chan)/1_synth.odb: $(chan)/1_2_yosys.v
	$(call orfs,gf_chan) do-1_synth

# the constraints are copied in again, since the flow reads them from its
# synthesis results, so that a change restarts at the floorplan
$(chan)/2_floorplan.odb: $(chan)/1_synth.odb $(call content,constraints/gf_chan_func.sdc \
    flow/gf_chan/floorplan.tcl flow/gf_chan/pdn.tcl scripts/pin_row.tcl scripts/scan_swap.tcl)
	cp constraints/gf_chan_func.sdc $(chan)/1_2_yosys.sdc
	$(call orfs,gf_chan) do-1_synth do-floorplan

$(chan)/3_place.odb: $(chan)/2_floorplan.odb $(call content,scripts/scan_stitch.tcl scripts/driver_chain.tcl)
	$(call orfs,gf_chan) do-place

# the flow repairs mode func; hold in mode shift is repaired after it
$(chan)/4_cts.odb: $(chan)/3_place.odb $(call content,flow/gf_chan/pre_clock.tcl flow/gf_chan/clock.tcl \
    flow/set_rc.tcl scripts/tie_fanout.tcl scripts/shift_hold.tcl constraints/gf_chan_shift.sdc)
	$(call orfs,gf_chan) do-cts
	$(call orfs,gf_chan) TCL=$(CURDIR)/scripts/shift_hold.tcl tcl > $(FLOW_DIR)/gf_chan/shift_hold.log 2>&1 \
	  || { tail -n 40 $(FLOW_DIR)/gf_chan/shift_hold.log; false; }

$(chan)/5_1_grt.odb: $(chan)/4_cts.odb $(call content,scripts/eco_vt.tcl)
	$(call orfs,gf_chan) do-5_1_grt

$(chan)/5_route.odb: $(chan)/5_1_grt.odb
	$(call orfs,gf_chan) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(chan)/6_final.odb: $(chan)/5_route.odb $(call content,scripts/eco_repair.tcl scripts/eco_clock.tcl scripts/eco_route.tcl \
    scripts/eco_names.tcl scripts/eco_legalize.tcl)
	$(call orfs,gf_chan) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(call eco_round,gf_chan)

$(FLOW_DIR)/gf_chan/finish.done: $(chan)/6_final.odb $(call content,scripts/eco_vt_finish.tcl)
	$(call eco_finish,gf_chan,finish)

finish-chan: $(FLOW_DIR)/gf_chan/finish.done

# the finishing step comes first, and redoes the GDS only where it swapped cells
$(chan)/6_final.gds: $(chan)/6_final.odb | $(FLOW_DIR)/gf_chan/finish.done
	$(call orfs,gf_chan) do-gds

grt-chan: $(chan)/5_1_grt.odb
route-chan: $(chan)/5_route.odb
final-chan: $(chan)/6_final.odb
gds-chan: $(chan)/6_final.gds

# partition views from the routed block with its extracted parasitics, one
# corner a session
$(views)/gf_chan_%.lib: $(chan)/6_final.odb $(call content,scripts/write_views.tcl constraints/gf_chan_func.sdc) \
  | $(FLOW_DIR)/gf_chan/finish.done
	mkdir -p $(views)
	$(call orfs,gf_chan) VIEW_ODB=$(CURDIR)/$(chan)/6_final.odb VIEW_SPEF=$(CURDIR)/$(chan)/6_final.spef \
	  VIEW_DIR=$(CURDIR)/$(views) VIEW_CORNER=$* views

$(views)/gf_chan.lef: $(views)/gf_chan_slow.lib

# the views' stamps need the views themselves
$(call content,$(views)/gf_chan.lef $(views)/gf_chan_slow.lib $(views)/gf_chan_fast.lib): \
  $(views)/gf_chan.lef $(views)/gf_chan_slow.lib $(views)/gf_chan_fast.lib

# gf_rx, with the four partitions as abstracts
synth-rx: $(rx)/1_2_yosys.v
floorplan-rx: $(rx)/2_floorplan.odb
place-rx: $(rx)/3_place.odb

$(rx)/1_2_yosys.v: $(call content,$(rtl_sources) design.json flow/gf_rx/synth.mk)
	$(call orfs,gf_rx) do-yosys-canonicalize do-yosys

$(rx)/1_synth.odb: $(rx)/1_2_yosys.v $(call content,$(views)/gf_chan.lef)
	$(call orfs,gf_rx) do-1_synth

$(rx)/2_floorplan.odb: $(rx)/1_synth.odb $(call content,constraints/gf_rx_func.sdc \
    flow/gf_rx/floorplan.tcl flow/gf_rx/pdn.tcl scripts/pin_row.tcl scripts/scan_swap.tcl \
    $(views)/gf_chan_slow.lib $(views)/gf_chan_fast.lib)
	cp constraints/gf_rx_func.sdc $(rx)/1_2_yosys.sdc
	$(call orfs,gf_rx) do-1_synth do-floorplan

$(rx)/3_place.odb: $(rx)/2_floorplan.odb $(call content,scripts/scan_stitch.tcl scripts/driver_chain.tcl flow/gf_rx/global_place.tcl)
	$(call orfs,gf_rx) do-place

# the cfg_clk/core_clk crossings' hold and shift-mode hold after the tree,
# one corner a session: with both loaded, cfg_clk takes the slow latency up
# to its divider at the fast corner too; the slow shift session first
# balances the cfg tree in shift (flow/gf_rx/shift_balance.tcl)
$(rx)/4_cts.odb: $(rx)/3_place.odb $(call content,flow/gf_rx/pre_clock.tcl flow/gf_rx/clock.tcl flow/set_rc.tcl \
    scripts/tie_fanout.tcl scripts/gate_clones.tcl flow/gf_rx/crossing_hold.tcl flow/gf_rx/shift_hold.tcl flow/gf_rx/shift_balance.tcl \
    constraints/gf_rx_shift.sdc)
	$(call orfs,gf_rx) do-cts
	for step in crossing_hold:fast crossing_hold:slow shift_hold:slow shift_hold:fast; do \
	  script=$${step%:*}; corner=$${step#*:}; log=$(FLOW_DIR)/gf_rx/$${script}_$$corner.log; \
	  $(call orfs,gf_rx) TCL=$(CURDIR)/flow/gf_rx/$$script.tcl HOLD_CORNER=$$corner tcl > $$log 2>&1 \
	    || { tail -n 40 $$log; exit 1; }; \
	done

$(rx)/5_1_grt.odb: $(rx)/4_cts.odb $(call content,flow/gf_rx/pre_global_route.tcl)
	$(call orfs,gf_rx) do-5_1_grt

$(rx)/5_route.odb: $(rx)/5_1_grt.odb
	$(call orfs,gf_rx) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# at the top a finishing step comes before the round as well: its swaps move
# no wire, while the round's route session routes every signal net again and
# undoes part of its own repairs there (signoff/pending, eco_round), so the
# round repairs only what the swaps leave, and the finishing step after it
# reads the level once more
$(rx)/6_final.odb: $(rx)/5_route.odb $(call content,scripts/eco_repair.tcl scripts/eco_clock.tcl scripts/eco_route.tcl \
    scripts/eco_names.tcl scripts/eco_legalize.tcl scripts/eco_vt_finish.tcl)
	$(call orfs,gf_rx) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(call eco_finish,gf_rx,prefinish)
	$(call eco_round,gf_rx)

$(FLOW_DIR)/gf_rx/finish.done: $(rx)/6_final.odb $(call content,scripts/eco_vt_finish.tcl)
	$(call eco_finish,gf_rx,finish)

finish-rx: $(FLOW_DIR)/gf_rx/finish.done

$(rx)/6_final.gds: $(rx)/6_final.odb $(chan)/6_final.gds | $(FLOW_DIR)/gf_rx/finish.done
	$(call orfs,gf_rx) do-gds

cts-rx: $(rx)/4_cts.odb
grt-rx: $(rx)/5_1_grt.odb
route-rx: $(rx)/5_route.odb
final-rx: $(rx)/6_final.odb
gds-rx: $(rx)/6_final.gds

place: place-chan place-rx

# slack by clock at the slow corner of a placed level
.PHONY: slack-chan slack-rx
slack-chan: $(chan)/3_place.odb
	$(call orfs,gf_chan) SLACK_ODB=$(CURDIR)/$(chan)/3_place.odb slack | tee $(FLOW_DIR)/gf_chan/slack.txt

slack-rx: $(rx)/3_place.odb
	$(call orfs,gf_rx) SLACK_ODB=$(CURDIR)/$(rx)/3_place.odb slack | tee $(FLOW_DIR)/gf_rx/slack.txt

# pictures of the placed levels
.PHONY: images
images: runs/gf_chan_placed.png runs/gf_rx_placed.png

runs/%_placed.png: $(FLOW_DIR)/%/results/asap7/%/base/3_place.odb scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(CURDIR)/$< IMAGE_PNG=$(CURDIR)/$@ \
	  openroad -gui -no_init scripts/layout_image.tcl

# cells and flops of each unit after synthesis
.PHONY: counts
counts: $(chan)/1_2_yosys.v $(rx)/1_2_yosys.v
	python3 scripts/synth_counts.py $(FLOW_DIR)/gf_chan/reports/asap7/gf_chan/base/synth_stat.txt
	python3 scripts/synth_counts.py $(FLOW_DIR)/gf_rx/reports/asap7/gf_rx/base/synth_stat.txt
