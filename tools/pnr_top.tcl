# Settings of the place-and-route tool's own for the top, sourced once after
# the floorplan (they are kept in the database for every later stage).
#
# Its repair buffers every net into or over a hardened block against
# switching neighbours, which no limit of the specification asks for: at the
# top that put 14,531 buffers into 12,796 nets at global route and
# overflowed it (GRT-0232). Without it, 12 buffers served the slew limits.
set_signoff_parts -noise_cures 0
