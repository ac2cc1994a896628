include = "signoff/kamsack_lpm.limits.toml"
design = "design.json"

[[macro]]
name = "fakeram_256x64"
