include = "signoff/lpm_slice.limits.toml"
design = "designs/lpm_slice.json"

# The routed layout; a trial layout elsewhere is judged with -D layout=FOLDER.
[vars]
layout = "build/flow/lpm_slice"

[files]
synth = "build/flow/lpm_slice/synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lpm_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpm_slice.sdc"]

[[macro]]
name = "fakeram_256x64"

# Hop budgets: 250 ps of the 833 ps hop inside each slice, 40 ps kept at each end for hold
[[timing.port]]
name = "in_*"
input_ns = [0.04, 0.5583]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_in*"
input_ns = [0.04, 0.5583]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "out_*"
output_ns = [-0.03, 0.5583]
load_ff = 10

[[timing.port]]
name = "scan_out*"
output_ns = [-0.03, 0.5583]
load_ff = 10

[[timing.port]]
name = "scan_en"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "lookup_clk"
driver = "BUFx4_ASAP7_75t_R"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"
