# The slew and length repair alone leaves the long port wires and the wide decodes on small buffers (a BUFx2 on
# 26 fF at 210 ps of slew on a bank's scan output), so a setup repair follows it before detailed placement.
repair_timing -setup -skip_pin_swap
