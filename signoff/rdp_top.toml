include = "signoff/rdp_top.limits.toml"
design = "designs/rdp_top.json"

[files]
synth = "build/synth/rdp_top/synth.v"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["flow/constraints/rdp_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/rdp_top.sdc"]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[inserted]]
ports = ["scan_in*", "scan_out*"]
stage = "scan"
reason = "The chains are stitched after placement, and scan_out is tied low in the RTL until then."
