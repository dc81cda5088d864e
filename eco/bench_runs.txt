+test=disable +seed=6
+test=disable_reset +seed=7
+test=loaded_rate +seed=21
+test=loaded_rate +seed=22
+test=slices_disabled +seed=31
+test=disable_patterns +seed=32
+test=disable_patterns +seed=33
+test=disable_patterns +seed=34
+test=reset_pulse +seed=8
+test=rotation_rate +seed=41
+test=random_rotations +seed=61
+test=random_rotations +seed=62
+test=random_rotations +seed=63
+test=random_rotations +seed=64
+test=step_rotation +seed=23
+test=step_rotation +seed=24
+test=step_rotation +seed=25
+test=step_rotation +seed=26
+test=step_rotations +seed=81
+test=step_rotations +seed=82
+test=step_rotations +seed=83
+test=doubled_rotations +seed=84
+test=doubled_rotations +seed=85
+test=doubled_rotations +seed=86
+test=four_copies +seed=57
+test=four_copies +seed=168
+test=four_copies +seed=176
+test=four_copies +seed=7
+test=four_copies +seed=19
+test=exact_rotation +seed=46
+test=exact_rotation +seed=142
+test=exact_rotation +seed=188
+test=exact_rotation +seed=1
+test=exact_rotation +seed=3
+test=step_rotations +seed=103
+test=step_rotations +seed=107
+test=step_rotations +seed=116
+test=doubled_rotations +seed=103
+test=doubled_rotations +seed=106
+test=doubled_rotations +seed=107
