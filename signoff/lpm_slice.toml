include = "signoff/lpm_slice.limits.toml"
design = "designs/lpm_slice.json"

[[macro]]
name = "fakeram_256x64"
