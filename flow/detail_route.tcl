# ===========================================================================
# detail_route.tcl
# Fill cells and detailed route
# ===========================================================================

source [file join [file dirname [info script]] corners.tcl]

load_corner_stage 6_grt
read_tree_constraints

# ===========================================================================
# Fill
# ===========================================================================

# Plain fill cells only: the kit's decap cells break Metal1 spacing (M1.b)
# beside some neighbours. They go in before routing so that the router
# sees their Metal1.
filler_placement $fill_cells
global_connect
check_placement

# ===========================================================================
# Route
# ===========================================================================

# The router's result depends on the thread count, which the flow holds
# fixed so that a run repeats exactly.
lassign [split $signal_layers -] bottom_layer top_layer
set violations [file join $layout_dir 6_route_drc.rpt]
detailed_route -output_drc $violations -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1

# The extraction of a later stage drops the router's patches, so the
# routed database is written first.
save_stage 6_route

open_report 6_route.rpt
note "route    router violations [detailed_route_num_drvs]"
note "route    antenna violations [check_antennas -report_file [file join $layout_dir 6_route_antenna.rpt]]"
close_report
