include = ["signoff/lpm_slice_1300.limits.toml", "signoff/lpm_slice_layout.toml"]

[[mode]]
name = "func"
sdc = ["constraints/lpm_slice.sdc"]
vars = { LOOKUP_GRADE = "1300" }

[[mode]]
name = "shift"
sdc = ["constraints/lpm_slice.sdc"]
vars = { LOOKUP_GRADE = "1300" }

# Hop budgets: 230 ps of the 769 ps hop inside each slice, 40 ps kept at each end for hold
[[timing.port]]
name = "in_*"
input_ns = [0.04, 0.5142]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_in*"
input_ns = [0.04, 0.5142]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "out_*"
output_ns = [-0.03, 0.5142]
load_ff = 10

[[timing.port]]
name = "scan_out*"
output_ns = [-0.03, 0.5142]
load_ff = 10

# The workload runs the lookup clock at this grade's period.
[power]
workload = "+test=workload +expect=tests/cases/release_1_2/ +period_ns=0.7692"
