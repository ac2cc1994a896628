include = ["signoff/kamsack_lpm_1300.limits.toml", "signoff/kamsack_lpm.bumps.toml", "signoff/kamsack_lpm_layout.toml"]

# The slices draw 62.0 mW each at TT in the workload at 1.3 GHz, as the slice's own sign-off run
# measures it. Their timing views carry no power.
[power]
macro_mw.lpm_slice = 62.0

[[mode]]
name = "func"
sdc = ["constraints/kamsack_lpm.sdc"]
vars = { LOOKUP_GRADE = "1300" }

[[mode]]
name = "shift"
sdc = ["constraints/kamsack_lpm.sdc"]
vars = { LOOKUP_GRADE = "1300" }
