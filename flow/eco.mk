# Settings of the ECO round (flow/eco.tcl), stamped with it.
# The round extracts as sign-off does: once with the kit's nominal rules, capacitance scaled
# for each loaded corner (the factors of sign-off's extraction corners, as in the hand-off SPEF).
ECO_RCX_RULES := $(PLATFORM_DIR)/IHP_rcx_patterns.rules
ECO_CAP_SCALE := slow 1.12 fast 0.88

# A trial round reads these constraints after the flow's, to plant misses on a layout that
# meets timing and see the round mend them (tests/cases/eco_trial/); empty in a real round.
ECO_TRIAL_SDC ?=

# The round repairs to margins over zero, since sign-off reads setup 0.12 to 0.19 ns above
# the round and hold within 0.012 ns of it, and the goals ask for 0.365 and 0.063 ns.
ECO_SETUP_MARGIN := 0.25
ECO_HOLD_MARGIN := 0.08
ECO_PORT_SKEW := 0.25
ECO_PORT_CLOCK := clk
