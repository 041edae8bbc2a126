# Settings of the place-and-route tool's own for a routed ECO, sourced by
# the ECO stage before its repair.
#
# Its repair weighs a gain of slack against the cell area it costs and stops
# early where the area rate is low. An ECO's new logic is a few hundred
# cells, so area counts for little there.
set_opt_config -area_per_period 20
