# sessions of the project's own scripts, with the flow's settings

.PHONY: views check-placed slack

# a partition's timing view of one corner and its abstract
views:
	$(OPENROAD_CMD) $(project)/scripts/write_views.tcl

# a placed level against one mode's sign-off constraints
check-placed:
	$(OPENROAD_CMD) $(project)/scripts/check_placed.tcl

# setup slack at the slow corner by clock, with the worst paths
slack:
	$(OPENROAD_CMD) $(project)/scripts/report_slack.tcl

# any project script in a session with the flow's settings (make ... tcl TCL=path)
.PHONY: tcl
tcl:
	$(OPENROAD_CMD) $(TCL)
