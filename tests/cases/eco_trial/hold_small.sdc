# Trial of the ECO round (flow/eco.mk, ECO_TRIAL_SDC): 0.07 ns more hold uncertainty than the
# flow's constraints, so that the fastest hold paths of a layout that meets timing with 0.056 ns
# of hold slack in the round's view miss by up to about 0.015 ns at the fast corner, and the
# round has a few hold misses to mend. Not a constraint of the block.
set_clock_uncertainty -hold 0.12 [all_clocks]
