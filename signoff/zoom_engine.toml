include = "signoff/zoom_engine.limits.toml"
design = "designs/zoom_engine.json"

[files]
synth = "build/zoom_engine/1_synth.v"
odb = "build/zoom_engine/9_final.odb"
gds = "build/zoom_engine/final/zoom_engine.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/zoom_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zoom_engine_shift.sdc"]

# PORT BUDGETS
# The engine owns 150 ps of each boundary path, so the outside takes the period less 150 ps.
# The top delivers every input at least 30 ps after the mean arrival, which covers part of
# the engine's input hold.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"        # a station register in the spine
load_ff = 2

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.030, 0.7389]
output_ns = [0.0, 0.7389]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.030, 9.85]
output_ns = [0.0, 9.85]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement; scan_in is unread and scan_out tied low in the RTL"
