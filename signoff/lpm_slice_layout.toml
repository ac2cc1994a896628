design = "designs/lpm_slice.json"

# The routed layout; a trial layout elsewhere is judged with -D layout=FOLDER.
[vars]
layout = "build/flow/lpm_slice"

[files]
synth = "build/flow/lpm_slice/synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[macro]]
name = "fakeram_256x64"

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
