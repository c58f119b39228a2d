# Top timing repair settings

# Margins in ps over the constraints, for the routes and extraction to come
set setup_margin 10
set hold_margin 10

# The ECO on the routed top repairs on extracted routes. Its margins cover the difference between
# the flow's extraction and sign-off's.
set eco_hold_margin 10
set eco_setup_margin 10

# Buffer of an input port that the repairs left unbuffered
set eco_port_buffer BUFx2_ASAP7_75t_R
