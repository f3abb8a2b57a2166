include = "signoff/zoom_engine.limits.toml"
design = "designs/zoom_engine.json"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"
