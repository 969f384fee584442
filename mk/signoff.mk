# a whole sign-off run of both levels from a clean checkout: each level to
# GDS, the partition's views, the sign-off command, the hand-off views, the
# project's own checks and the reports across the four instances; every part
# runs, and the target fails at the end if any failed; the partition's
# sign-off runs beside the top's flow, and the top's after it, since the
# top's check levels reads the partition's run (in a build folder whose top
# was already routed, both runs started together and levels found the
# partition's folder emptied by its new run)
.PHONY: signoff signoff-chan signoff-rx

signoff:
	status=0; \
	$(MAKE) -j2 -k signoff-chan $(rx)/6_final.gds views-chan || status=1; \
	$(MAKE) signoff-rx || status=1; \
	$(MAKE) -j2 -k handoff checks check-scan-enable-fails assertion-fails scan-sim reset-sim || status=1; \
	$(MAKE) reports || status=1; \
	for failed in $(FLOW_DIR)/*/eco/FAILED $(FLOW_DIR)/*/prefinish/FAILED $(FLOW_DIR)/*/finish/FAILED; do test -f $$failed && cat $$failed && status=1; done; \
	exit $$status

signoff-chan: $(chan)/6_final.gds
	signoff run signoff/gf_chan.toml -D flow=$(FLOW_DIR) --record

signoff-rx: $(rx)/6_final.gds views-chan
	signoff run signoff/gf_rx.toml -D flow=$(FLOW_DIR) -D chan_flow=$(FLOW_DIR) --record
