# Repairs size and buffer but leave the synthesized logic as it is. Rebuilt cones can't be paired with
# the RTL's by the sign-off comparison, which then leaves their points to random runs.
set_opt_config -keep_logic 1
