# ===========================================================================
# cts.tcl
# Clock tree options that only laypnr takes
# ===========================================================================

# laypnr's tree builder spends skew on data paths unless -max_skew bounds
# it. The bound itself is a flow setting.
lappend cts_options -max_skew $cts_max_skew
