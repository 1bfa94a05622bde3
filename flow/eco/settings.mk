# The layers that the ECO may route on are the lane's own. Limiting them
# sends the touched nets' old wires above the limit down, which changes
# more masks and reroutes every net that crosses them.
export ECO_LAYERS = M2-M5

# The spare group and mapping: 0 takes the first of the ranked choices in
# the ECO's record.
export ECO_CHOICE = 0
