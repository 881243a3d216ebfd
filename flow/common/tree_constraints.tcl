# Constraints read again once the clock tree stands

# Port budgets count from the mean clock arrival at the registers, which only the tree
# gives, so the level's own constraints are read with the tree taken as built.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
