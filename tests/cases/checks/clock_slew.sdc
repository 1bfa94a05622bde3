source constraints/tsb.func.sdc

# A clock-path slew limit that the trees do not meet.
set_max_transition -clock_path 40 [all_clocks]
