include = "signoff/rdp_channel.limits.toml"
design = "designs/rdp_channel.json"

[files]
synth = "build/synth/rdp_channel/synth.v"
def = "build/rdp_channel/placed.def"

[[macro]]
name = "fakeregfile_64x64"

[[mode]]
name = "func"
sdc = ["flow/constraints/rdp_channel.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/rdp_channel.sdc"]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "tsv_lane*"
modes = ["func"]
input_ns = [0.010, 0.480]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.030, 0.300]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[inserted]]
ports = ["scan_in*", "scan_out*"]
stage = "scan"
reason = "The chains are stitched after placement, and scan_out is tied low in the RTL until then."
