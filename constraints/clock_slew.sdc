# CLOCK-PATH SLEW
# The typical corner's 60 ps bar at clock pins, carried to the slow corner
# by the least ratio of the tree buffers' output slews there (80.2 ps). The
# one value holds at every corner, so the faster ones keep their room.
set_max_transition 80 -clock_path [all_clocks]
