# Deliberate fault for the slot parity proof: every flight stage's match
# takes the end-of-sweep items instead of the lane-bins, so the even stages,
# which meet the cycles between slots, lose their hazard too.
s/flight_match\[s\] = stage_valid\[s\] && !stage_item\[s\]\.last/flight_match[s] = stage_valid[s] \&\& stage_item[s].last/
