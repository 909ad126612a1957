# Trial of the ECO round (flow/eco.mk, ECO_TRIAL_SDC): a bad input. A 0.05 ns bound from the
# in_valid port to its first register cannot be met by any repair, so the round must end with a
# timing miss and stop the stage (FLW 958). Not a constraint of the block.
set_max_delay 0.05 -from [get_ports in_valid]
