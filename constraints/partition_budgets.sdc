# Partition port budgets

# Clock period and setup uncertainty of clk in functional mode
set func_period 1111
set setup_uncertainty 30

# Tap arrivals of the top's H-tree agree to within this
set tap_spread 20

# Each level holds its insertion delay this close to the common 300 ps target
set insertion_tolerance 10

# Insertion target inside a partition at SS
set partition_insertion 300

# H-tree delay from the root to a tap at SS. The routed tree of release 2.0 reached its taps in
# 123 to 126 ps (clock report of release-4), so the budget keeps a fifth in hand over that.
set htree_insertion 150

# On-chip variation on the clock branches that launch and capture do not share
set ocv_derate 0.05

# Top wiring between a partition pin and its neighbour, repeaters included. The longest such wire
# of release 2.0, a neighbour link across the south of the die, took 246 ps at SS.
set top_wire 300

# Clock to output of the launching level, output buffer included
set launch_stage 360

# Skew between two levels at SS: spread, both tolerances and OCV on both uncommon branches
set level_skew [expr {$tap_spread + 2 * $insertion_tolerance + $ocv_derate * 2 * ($htree_insertion + $partition_insertion)}]

# What is left of the period for the capturing level's input stage
set capture_stage [expr {$func_period - $setup_uncertainty - $level_skew - $top_wire - $launch_stage}]

# Functional budgets at partition ports, from the mean clock arrival
set func_input_max [expr {$launch_stage + $top_wire + $level_skew}]
set func_output_max [expr {$top_wire + $capture_stage + $level_skew}]

# Hold is checked at FF, where the tree reached the taps in 82 to 85 ps and each level's registers
# about 190 ps below its tap (release-4). The hold skew takes the same spread and tolerances with
# OCV on those faster branches, with the same fifth in hand.
set htree_insertion_fast 100
set partition_insertion_fast 200
set level_skew_hold [expr {$tap_spread + 2 * $insertion_tolerance + $ocv_derate * 2 * ($htree_insertion_fast + $partition_insertion_fast)}]

# Hold between levels is shared. Every partition output comes from a register, and the launching
# partition holds it at least launch_hold after its mean clock arrival, so an input may change
# launch_hold - level_skew_hold from the capturing partition's mean clock arrival. Each side then
# buffers part of the level skew, within its own setup budget.
set launch_hold 50
set input_min [expr {$launch_hold - $level_skew_hold}]
set output_min [expr {-$launch_hold}]

# Scan ports and shift mode take 40% of the period of their clock
set port_share 0.4

# A partition's scan pins are reached over the top's wire from the east edge, up to 330 um away.
# In the functional mode the partition keeps 300 ps from its scan pin to the first or from the last
# flop, which a port buffer and the scan input need, and leaves the rest of the period to the top.
set scan_func_delay [expr {$func_period - 300}]
