# ===========================================================================
# repair.tcl
# Hold repair options that only laypnr takes
# ===========================================================================

# laypnr's hold repair also pads endpoints that already meet the margin
# narrowly. -hold_missed_only keeps it to the endpoints under the margin,
# which the margin itself then covers.
lappend hold_repair_options -hold_missed_only
