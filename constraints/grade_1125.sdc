# 1,125 MHZ GRADE
set period 888.9

# ADC links: UI 444.4 ps, data valid 152.2 ps either side of each edge, and
# the 25 ps capture margin folded in (444.4 - 152.2 + 25 and 152.2 - 25)
set capture_max 318
set capture_min 127

# External delays at the ports
set command_delay 400
set sample_delay 355
set trigger_delay 445
