# CROSSTALK REPAIR
# The router's repairs buffer nets that switching neighbours could disturb, which no limit of the top
# asks for. On the top's channels that costs thousands of buffers and the tracks they need, so it is off.
set_signoff_parts -noise_cures 0
