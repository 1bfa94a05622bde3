# CROSSTALK CURES
# No limit of the specification asks for them: at the top they buffered
# 1,702 nets into or over the lanes and SRAMs.
set_signoff_parts -noise_cures 0
