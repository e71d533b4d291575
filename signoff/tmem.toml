include = ["signoff/tmem.limits.toml", "signoff/tmem.power.toml"]
design = "design.json"

# The flow variant whose results are judged: base, or an ECO on a copy (signoff run ... -D variant=NAME)
[vars]
variant = "base"

[files]
synth = "build/tmem/results/asap7/tmem/$variant/1_2_yosys.v"
odb = "build/tmem/results/asap7/tmem/$variant/6_final.odb"
gds = "build/tmem/results/asap7/tmem/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tmem.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tmem.sdc"]

# Functional ports in shift mode keep each interface's share of the period
[[timing.port]]
name = "req_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ord_*"
modes = ["shift"]
input_ns = [0.0, 4.95]
output_ns = [0.0, 4.95]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rsp_*"
modes = ["shift"]
output_ns = [0.0, 4.005]
load_ff = 4.0

[[timing.port]]
name = "grant_*"
modes = ["shift"]
output_ns = [0.0, 4.95]
load_ff = 4.0

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"

# The clock is driven like every other input
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

# Kit macro inside every bank, with its own behavioural model
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/fakeregfile_128x64.sv"]

# Hardened bank partition, views written from its placed and routed database
[[macro]]
name = "tmem_bank"
lef = "build/tmem/bank_views/tmem_bank.lef"
gds = "build/tmem_bank/results/asap7/tmem_bank/base/6_final.gds"
lib = { slow = "build/tmem/bank_views/tmem_bank_slow.lib", typical = "build/tmem/bank_views/tmem_bank_typical.lib", fast = "build/tmem/bank_views/tmem_bank_fast.lib" }
report = "build/signoff_bank/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own eight chains are swapped and stitched by location after floorplan, and the bank chains pass through the bank ports"
