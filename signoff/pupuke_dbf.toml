include = "signoff/pupuke_dbf.limits.toml"
design = "design.json"
# Give each tool three times its usual time-out: the block is one flat level of about 160,000 placed cells.
patience = 3

[files]
synth = "build/flow/results/asap7/pupuke_dbf/base/1_2_yosys.v"
odb = "build/flow/results/asap7/pupuke_dbf/base/6_final.odb"
gds = "build/flow/results/asap7/pupuke_dbf/base/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Shift-mode budgets: the functional figures, timed against the 10 ns test clocks
[[timing.port]]
name = "recon_*"
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "filt_*"
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "param_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ls_*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Clocks come from the chip's trees, resets and test controls from the south edge
[[timing.port]]
name = "core_clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "ring_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*_rst_n"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*_rst_n"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.445]
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]
load_ff = 5

# SRAM macros of the kit, with behavioural models
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after synthesis, and the eight chains are stitched by location after global placement, where scan_out loses its tie"

# equivalence
[[retimed]]
registers = ["u_output_unit.read_history*"]
reason = "memory mapping in synthesis packs the output unit's twelve 8-bit read-history stages into wider words (six 16-bit words in run release 1.3), so a stage's flops can carry another stage's RTL name; listed, the check pairs them by their next states instead of by name"

[[allow]]
what = "latch"
names = ["scan_lockup_7"]
reason = "lockup latch of scan chain 7, open while core_clk is low, between its core_clk flops and the ring_clk flops that close it"

# reserved tag bits
# filt_tag bit 15 is reserved and driven 0, as the interface specification's Tags section states. Synthesis now keeps the output unit's tag register as the RTL writes it, so the bit comes from a register and structure no longer reports it as a constant output; the allowance that named it matched nothing and was removed.
[[allow]]
what = "unread_input"
names = ["recon_tag[13]"]
reason = "recon_tag bit 13 is reserved and not read, as the interface specification's Tags section states"

# clock-domain crossings between ring_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.copy_request", "u_settings.ack", "u_settings.retired_gray", "u_settings.settings_needed", "u_settings.tag_error_sticky"]
reason = "settings copy handshake (request and acknowledge), the Gray-coded retired count, and the status levels, each through a two-stage synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.copy_settings", "u_ring_node.copy_set_id"]
to = ["u_settings.incoming_settings", "u_settings.incoming_picture", "u_settings.incoming_set_id"]
reason = "the ring node holds the copied set and its number while the request is high, and the core loads them into its incoming register only on the synchronised request; synthesis names the register's 119 picture-field bits incoming_picture, after the net that reads them"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.u_sync.first_stage"]
modes = ["func"]
reason = "asynchronous core reset pin, asserted and released through the two-flop reset synchroniser of core_clk, which must run while the pin is low"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.u_sync.first_stage"]
modes = ["func"]
reason = "asynchronous ring reset pin, asserted and released through the two-flop reset synchroniser of ring_clk, which must run while the pin is low"
