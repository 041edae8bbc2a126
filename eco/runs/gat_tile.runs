# Runs of the final revision's tile bench, at most twelve (the sign-off
# command's limit). rel_workload is the workload; random runs the base's
# random traffic under the reset (neutral) table against the base's results;
# backtoback's results follow the relation entries that it writes. Left out
# for the limit: workload (rel_workload stands in), powerlaw, rel_neutral and
# the second seeds.
+test=rel_workload
+test=backtoback
+test=collide
+test=exact
+test=random
+test=reset_mid
+test=reset_min
+test=specials
+test=starve
+test=rel_boundary
+test=rel_random
+test=rel_specials
