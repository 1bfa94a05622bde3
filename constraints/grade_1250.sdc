# 1,250 MHZ GRADE
set period 800.0

# ADC links: UI 400.0 ps, data valid 130.0 ps either side of each edge, and
# the 25 ps capture margin folded in (400 - 130 + 25 and 130 - 25)
set capture_max 295
set capture_min 105

# External delays at the ports
set command_delay 360
set sample_delay 320
set trigger_delay 401
