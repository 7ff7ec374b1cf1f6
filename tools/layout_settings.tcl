# Settings of the layout tool's own, read by each layout stage once its database is loaded

# Repair works longer: placed setup went from -136 to +5 ps on the frozen netlist
# where the normal effort ended at -49 ps.
set_effort high

# Cell area is cheap at this utilization, and ends within reach are closed even where
# the worst one stays missed.
set_opt_config -area_per_period 20 -close_reachable 1

# The port buffers stay through every repair, as sign-off asks one at each switching port.
set_opt_config -keep_port_buffers 1
