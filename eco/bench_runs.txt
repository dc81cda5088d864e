+test=disable +seed=6
+test=disable_reset +seed=7
