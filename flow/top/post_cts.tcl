source [file join [file dirname [info script]] clock_balance.tcl]
balance_regions {} {} {estimate_parasitics -placement}

# Placement estimates the trunks' long wires, and once routed the partitions' clock pins arrived
# 0.45 ns apart (run 47). So the regions are matched again on a global route, each round routing
# its new buffers incrementally. This runs here, not in the routing stage, since there the resizer
# stops with EST-0104 after cells made in odb on global-route parasitics. The route is dropped and
# the stage goes on with placement estimates, as before. GLOBAL_ROUTE_ARGS is not set in this
# stage, so its settings are repeated. The tree's buffers are legalized first: moved later, they
# took their nets' routes with them, and one round moved a region by 0.47 ns.
detailed_placement
global_route -congestion_iterations 10 -allow_congestion
balance_regions {global_route -start_incremental} \
  {detailed_placement; global_route -end_incremental -allow_congestion} \
  {estimate_parasitics -global_routing}

# Port budgets count from the registers' mean clock arrival, which exists once the tree is
# built, so the constraints are read again before timing repair.
set ::clock_tree_built 1
source $::env(TEX_ROOT)/constraints/tex_top/flow.sdc
source $::env(TEX_ROOT)/constraints/tex_top/crossings.sdc
source $::env(TEX_ROOT)/flow/clock_fanout.tcl
estimate_parasitics -placement
repair_timing_helper
source [file join [file dirname [info script]] fence_inputs.tcl]
fence_inputs
detailed_placement
check_placement -verbose
