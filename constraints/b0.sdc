# B0 STEPPING
# Read after a level's own constraints. The B0 reliability figures raise the hold uncertainty and lower
# the transition limit on data nets, and leave the clock nets' 90 ps as it is.
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 110 [current_design]
