include = ["signoff/kamsack_lpm.limits.toml", "signoff/kamsack_lpm.bumps.toml", "signoff/kamsack_lpm_layout.toml"]

# The slices draw 61.9 mW each at TT in the workload, as the slice's own sign-off run
# measures it. Their timing views carry no power.
[power]
macro_mw.lpm_slice = 61.9

[[mode]]
name = "func"
sdc = ["constraints/kamsack_lpm.sdc"]
vars = { LOOKUP_GRADE = "1200" }

[[mode]]
name = "shift"
sdc = ["constraints/kamsack_lpm.sdc"]
vars = { LOOKUP_GRADE = "1200" }

# FAULTS
# Mutants of the hit mask, which the sign-off draw does not reach
[[fault]]
patch = "tests/faults/hit_mask_dropped.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/hit_mask_other_lane.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/hit_mask_before_swap.patch"
fails = "bench"
