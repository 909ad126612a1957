# Trial of the ECO round (flow/eco.mk, ECO_TRIAL_SDC): 0.10 ns more hold uncertainty than the
# flow's constraints, so that the fastest hold paths of a layout that meets timing miss by up
# to about 0.05 ns at the fast corner, a stress test with thousands of misses. Not a constraint
# of the block.
set_clock_uncertainty -hold 0.15 [all_clocks]
