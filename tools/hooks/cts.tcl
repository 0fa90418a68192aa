# ===========================================================================
# cts.tcl
# Clock tree options that only laypnr takes
# ===========================================================================

# laypnr's tree builder spends skew on data paths unless -max_skew bounds
# it. The bound itself is a flow setting.
lappend cts_options -max_skew $cts_max_skew

# laypnr aims the leaves at a slew of its own, 83.6 ps here, which gave a
# tree with twice the 8x buffers of release 2.2's and 0.34 mW more clock
# power in the self-test (run make_signoff_release_2_3_rehearsal). The aim
# is the worst register slew that release 2.2's tree reached.
lappend cts_options -max_slew $cts_leaf_slew
