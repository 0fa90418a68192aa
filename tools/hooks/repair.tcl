# ===========================================================================
# repair.tcl
# Hold repair options that only laypnr takes
# ===========================================================================

# laypnr's hold repair also pads endpoints that already meet the margin
# narrowly. -hold_missed_only keeps it to the endpoints under the margin,
# which the margin itself then covers.
lappend hold_repair_options -hold_missed_only

# A net that OpenROAD's extraction of the routed DEF cuts in two, where
# laypnr's own finds it whole, is routed anew on Metal2 alone. Routed
# again on its old layers it came back the same, a stacked via on a patch
# that OpenROAD leaves out (run hold_r18).
proc route_split_nets {names} {
    foreach name $names {
        set_net_routing -layers Metal2 [get_nets $name]
    }
}
