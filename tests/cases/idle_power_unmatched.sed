# Deliberate bad activity for the idle power check: the eight lanes' scopes
# are renamed, so that no lane register of the netlists finds its activity
# and the annotation covers only the top's own registers.
s/^\( *(INSTANCE u_lane\)\([0-7]\)$/\1_renamed\2/
