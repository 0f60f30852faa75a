# ----------------------------------------------------------------------------
# margins.tcl : setup margins of each stage against extraction
# ----------------------------------------------------------------------------

# A margin bounds, in ps, how far a stage's SS setup WNS may lie from the WNS
# of the same run after detailed routing with extracted parasitics, before
# the threshold swaps and the closure round repair the difference
# (route_summary.txt). The margins hold for both levels, which share the
# 1111 ps core_clk period.

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Placement times ideal clocks on one wire estimate for every layer. The lane
# lost 51.9 ps between placement and extraction, and 60 ps (5.4% of the
# period) leaves room for the skew of a deeper tree.
set margin(place)   60

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree brings propagated clocks, but wires still take the placement
# estimate. The lane moved 25.7 ps from here to extraction, and 35 ps (3.2%
# of the period) covers it.
set margin(cts)     35

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Global route times the per-layer estimate on the routing guides, so only
# detours and the per-layer RC error are left. The lane moved 8.0 ps, and
# 15 ps (1.4% of the period) allows for the R and C limits of the RC
# correlation.
set margin(groute)  15
