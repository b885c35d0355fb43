include = "signoff/rdp_channel.limits.toml"
design = "designs/rdp_channel.json"

[files]
synth = "build/synth/rdp_channel/synth.v"
def = "build/rdp_channel/results/asap7/rdp_channel/eco/6_final.def"
gds = "build/rdp_channel/results/asap7/rdp_channel/eco/6_final.gds"

# The kit's view carries a placeholder internal power on every clock edge, which [power] macro_mw replaces.
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]
lib = { slow = "build/lib/power/fakeregfile_64x64.lib", typical = "build/lib/power/fakeregfile_64x64.lib", fast = "build/lib/power/fakeregfile_64x64.lib" }

# The top's bench, which tests the partition in place, holds the error-log macro too.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# Record bits 11:0 of each pseudo-channel are reserved and held at 0 (interface, section "Error records").
[[allow]]
what = "constant_output"
names = ["rec_data[0]", "rec_data[1]", "rec_data[2]", "rec_data[3]", "rec_data[4]", "rec_data[5]", "rec_data[6]", "rec_data[7]", "rec_data[8]", "rec_data[9]", "rec_data[10]", "rec_data[11]", "rec_data[45]", "rec_data[46]", "rec_data[47]", "rec_data[48]", "rec_data[49]", "rec_data[50]", "rec_data[51]", "rec_data[52]", "rec_data[53]", "rec_data[54]", "rec_data[55]", "rec_data[56]"]
reason = "Bits 11:0 of each pseudo-channel's record are reserved and always 0."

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
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The chains are stitched by location after placement, and scan_out is tied low in the RTL until then."

# Release 1.2 takes 15% off the power that is not a macro figure (plan, section "Power").
[[goal]]
figure = "power_mw"
max = 41.0
