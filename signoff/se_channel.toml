include = "signoff/se_channel.limits.toml"
design = "designs/se_channel.json"

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/fakeregfile_32x46.v"]

# Each register file adds 2 mW, as the specification assumes for IR drop, to
# the power of its Liberty view.
[power.macro_mw]
fakeregfile_32x46 = 2.0

# Scan flops are swapped in and stitched in the layout, after synthesis, so
# equivalence holds scan_en low and leaves the scan outputs out.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan is inserted in the layout, after synthesis"

[[mode]]
name = "func"
sdc = ["constraints/se_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/se_channel.shift.sdc"]

# PORT BUDGETS
# Outside delays of the spine, derived in the partition budgets document.
[[timing.port]]
name = ["clk"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["ret_*"]
input_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["req_valid", "req_line*", "req_slot*"]
output_ns = [-0.03, 0.38]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["req_credit", "cfg_*", "sa_*", "rd_*", "rst_n"]
input_ns = [0.0, 0.43]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["hd_*"]
output_ns = [-0.03, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_in*"]
input_ns = [0.0, 0.50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_en"]
modes = ["func"]
input_ns = [0.0, 1.08]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.0, 3.61]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [-0.03, 0.88]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [-0.03, 3.41]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[files]
synth = "build/se_channel/synth.v"
odb = "build/se_channel/finish.odb"
gds = "build/se_channel/finish.gds"
