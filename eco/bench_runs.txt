# runs of the patched bench that release 1.0's bench does not have, added to the copy's design description
+test=restamp +seed=31
+test=backlog +seed=21
