# The router's own repair buffers nets over the hardened banks against crosstalk, which neither sign-off nor the
# specification asks for. At the top that was 26,664 buffers on 25,524 nets, so those cures are turned off. The
# setting is kept in the database for the later stages.
set_signoff_parts -noise_cures 0
