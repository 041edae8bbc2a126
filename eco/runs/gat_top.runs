# Runs of the final revision's top bench, at most twelve (the sign-off
# command's limit). rel_workload is the workload, and degree gives the
# figures of the degree goals. The base runs kept here (ahb, egress, errors,
# reset_core, reset_min) run under the reset (neutral) table against the
# base's results. Left out for the limit: workload (rel_workload stands in),
# config, hot, reset_fabric, special, starve and rel_neutral. starve went for
# degree: in a line and branch coverage build of the final bench, over the
# thirteen runs, it reached nothing that the others missed (nor did eight
# others), and its subject, an ingress that runs dry, lies in the ingress,
# dealer and source side, which the final revision takes from the base
# unchanged and whose bench still runs it.
+test=rel_workload
+test=degree
+test=ahb
+test=egress
+test=errors
+test=reset_core
+test=reset_min
+test=rel_table
+test=rel_random
+test=rel_boundary
+test=rel_special
+test=rel_after_reset
