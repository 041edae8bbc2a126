# Runs of the final revision's top bench, at most twelve (the sign-off
# command's limit). rel_workload is the workload; the base runs kept here
# (ahb, egress, errors, reset_core, reset_min, starve) run under the reset
# (neutral) table against the base's results. Left out for the limit:
# workload (rel_workload stands in), config, degree, hot, reset_fabric,
# special and rel_neutral.
+test=rel_workload
+test=ahb
+test=egress
+test=errors
+test=reset_core
+test=reset_min
+test=starve
+test=rel_table
+test=rel_random
+test=rel_boundary
+test=rel_special
+test=rel_after_reset
