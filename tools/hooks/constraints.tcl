# Layout settings for every stage

# Repair hold to the flow's margin alone. Without -hold_missed_only, laypnr also pads the ends that meet the
# margin narrowly.
set hold_options -hold_missed_only
