include = ["signoff/rdp_top.limits.toml", "flow/rdp_top/bumps.toml"]
design = "designs/rdp_top.json"

[files]
synth = "build/synth/rdp_top/synth.v"
def = "build/rdp_top/results/asap7/rdp_top/eco/6_final.def"
gds = "build/rdp_top/results/asap7/rdp_top/eco/6_final.gds"

# The kit's view carries a placeholder internal power on every clock edge, which [power] macro_mw replaces.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]
lib = { slow = "build/lib/power/fakeram_256x64.lib", typical = "build/lib/power/fakeram_256x64.lib", fast = "build/lib/power/fakeram_256x64.lib" }

# The reorder macros inside the partitions, with the same power copy as at the partition's own run
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]
lib = { slow = "build/lib/power/fakeregfile_64x64.lib", typical = "build/lib/power/fakeregfile_64x64.lib", fast = "build/lib/power/fakeregfile_64x64.lib" }

# The hardened partition, from its routed views and GDS
[[macro]]
name = "rdp_channel"
lef = "build/rdp_channel/views/rdp_channel.lef"
gds = "build/rdp_channel/results/asap7/rdp_channel/eco/6_final.gds"
lib = { slow = "build/rdp_channel/views/rdp_channel_slow.lib", typical = "build/rdp_channel/views/rdp_channel_typical.lib", fast = "build/rdp_channel/views/rdp_channel_fast.lib" }

# Registers are 32 bits at word-aligned addresses (interface, section "Registers"), so the byte offset is never decoded.
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "The APB address is a byte address of word-aligned 32-bit registers, so bits 1:0 are not decoded."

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

# Scan ports have 40% of the period of their chain's clock in every mode (plan, section "Port budgets").
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0.0, 40.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Chains 32 to 36 are stitched by location after placement, and their scan_out bits are tied low in the RTL until then."

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "Both resets are asserted asynchronously and enter only their synchronizers (interface, section on resets)."

[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "In test mode scan_mode bypasses the reset synchronizers, so the tester drives every reset directly."

[[crossing]]
scheme = "static"
from = ["scan_mode"]
reason = "scan_mode is static, set before a test and held (interface, test ports)."

# APB to core handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.req"]
reason = "The request is a level held until the synchronized acknowledge returns."

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.req_write", "u_apb_slave.req_addr", "u_apb_slave.req_wdata"]
reason = "Held from before the request rises until the acknowledge returns, and read only while the synchronized request is high."

# Core to APB handshake and interrupt
[[crossing]]
scheme = "synchroniser"
from = ["u_core_regs.ack", "u_core_regs.irq"]
reason = "The acknowledge is a level that follows the synchronized request, and the interrupt is a level."

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.rdata"]
reason = "The read value is held while the acknowledge crosses and read only once the synchronized acknowledge is high."

# Release 1.2 takes 15% off the power that is not a macro figure (plan, section "Power").
[[goal]]
figure = "power_mw"
max = 181.0
