# clock tree
# The builder only makes the leaves below our own trunk and H-tree, and the
# timing repair waits for the port budgets that follow the tree.
export PRE_CTS_TCL = $(FLOW_ROOT)/scripts/clock_tree.tcl
export POST_CTS_TCL = $(FLOW_ROOT)/scripts/clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# The parser and sum tree miss by up to 660 ps in the logic itself, which
# sizing cannot mend, so setup repair works on the worst tenth of the
# endpoints.
export TNS_END_PERCENT = 10

# Setup is repaired with 40 ps in hand after the tree and after the global
# route. The detailed route took the flow's worst setup slack from +0.07 ps
# (global route) to -48.4 ps (extracted) on the seventh whole run (20377b4),
# and from +0.2 to -49.8 ps on the first, over many paths (CRC lanes, parser
# role and tunnel records, the inner L3 step) rather than on one net, so the
# stages before it keep that much margin, the same as the ECO's repair.
# The helpers pass it to the hold repairs too, where it keeps 40 ps of setup
# on each path that takes a hold buffer.
export SETUP_SLACK_MARGIN = 40
