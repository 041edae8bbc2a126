# Runs of the final revision's top bench, at most twelve (the sign-off
# command's limit). rel_workload is the workload, and degree gives the
# figures of the degree goals. The base runs kept here (ahb, egress, errors,
# reset_core, reset_min, starve) run under the reset (neutral) table against
# the base's results. Left out for the limit: workload (rel_workload stands
# in), config, hot, reset_fabric, special, rel_neutral and rel_random.
# rel_random went for degree: in the sign-off's mutant draw every mutant
# that the bench caught was first caught by another run, in a line and
# branch coverage build it reached nothing that the other runs missed, and
# the tile bench keeps its own rel_random run.
+test=rel_workload
+test=degree
+test=ahb
+test=egress
+test=errors
+test=reset_core
+test=reset_min
+test=starve
+test=rel_table
+test=rel_boundary
+test=rel_special
+test=rel_after_reset
