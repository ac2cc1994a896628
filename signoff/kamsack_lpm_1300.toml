include = ["signoff/kamsack_lpm_1300.limits.toml", "signoff/kamsack_lpm.bumps.toml", "signoff/kamsack_lpm_layout.toml"]

# The slices draw 66.6 mW each at TT in the workload at 1.3 GHz, as the slice's own sign-off run
# measures it. Their timing views carry no power.
# The workload runs the lookup clock at this grade's period.
[power]
macro_mw.lpm_slice = 66.6
workload = "+test=workload +expect=tests/cases/release_1_2/ +period_ns=0.7692"

[[mode]]
name = "func"
sdc = ["constraints/kamsack_lpm.sdc"]
vars = { LOOKUP_GRADE = "1300" }

[[mode]]
name = "shift"
sdc = ["constraints/kamsack_lpm.sdc"]
vars = { LOOKUP_GRADE = "1300" }
