# Vt recovery on a placed, clock-tree or routed database of one level, for
# example: make eco-vt VT_LEVEL=gf_chan VT_INPUT=in.odb VT_OUTPUT=out.odb
# VT_SPEF=6_final.spef; VT_SPEF may also name one file for each corner (slow
# first). The report lands beside the output.
VT_LEVEL ?= gf_chan
VT_SPEF  ?=

.PHONY: eco-vt
eco-vt:
	@test -f "$(VT_INPUT)" || { echo "eco-vt: VT_INPUT '$(VT_INPUT)' is no database"; exit 1; }
	@test -n "$(VT_OUTPUT)" || { echo "eco-vt: VT_OUTPUT is not set"; exit 1; }
	mkdir -p $(dir $(VT_OUTPUT))
	$(call orfs,$(VT_LEVEL)) VT_INPUT=$(abspath $(VT_INPUT)) VT_OUTPUT=$(abspath $(VT_OUTPUT)) \
	  VT_SPEF="$(abspath $(VT_SPEF))" TCL=$(CURDIR)/scripts/eco_vt.tcl tcl \
	  > $(VT_OUTPUT:.odb=.log) 2>&1; \
	status=$$?; grep '^vt' $(VT_OUTPUT:.odb=.log); \
	test $$status -eq 0 || tail -5 $(VT_OUTPUT:.odb=.log); \
	exit $$status
