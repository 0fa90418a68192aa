# ============================================================================
# power_groups.tcl
# Group rows of a power report
# ============================================================================

# Each group (Sequential, Combinational, Clock, Macro, Total) maps to its
# internal, switching, leakage and total power in W. The caller's fail
# procedure ends the run on a row that is missing or not a number.
proc read_groups {path} {
    set groups [dict create]
    set stream [open $path]
    while {[gets $stream line] >= 0} {
        if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} \
                 $line -> group internal switching leakage total]} {
            foreach value [list $internal $switching $leakage $total] {
                if {![string is double -strict $value]} {
                    fail "$path: '$value' in the $group row is not a number"
                }
            }
            dict set groups $group [list $internal $switching $leakage $total]
        }
    }
    close $stream
    foreach group {Sequential Combinational Clock Macro Total} {
        if {![dict exists $groups $group]} {
            fail "$path: no $group row"
        }
    }
    return $groups
}

