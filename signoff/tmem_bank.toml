include = "signoff/tmem_bank.limits.toml"
design = "designs/tmem_bank.json"

[files]
synth = "build/tmem_bank/results/asap7/tmem_bank/base/1_2_yosys.v"
odb = "build/tmem_bank/results/asap7/tmem_bank/base/6_final.odb"
gds = "build/tmem_bank/results/asap7/tmem_bank/base/6_final.gds"

# Functional mode, scan_en held low in the SDC
[[mode]]
name = "func"
sdc = ["constraints/tmem_bank.sdc"]

# Scan shift at 100 MHz, the scan flops' SE pins held high in the SDC and scan_en left free
[[mode]]
name = "shift"
sdc = ["constraints/tmem_bank.sdc"]

# Partition boundary: 65% of the period to the top, 35% to the bank
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.722]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rsp_*"
modes = ["func"]
output_ns = [0.0, 0.722]
load_ff = 4.0

# The bank's reset comes from the top's reset register
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.722]
driver = "BUFx4_ASAP7_75t_R"

# Scan ports, half the functional period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Functional ports in shift mode keep the same split of the 10 ns period
[[timing.port]]
name = "req_*"
modes = ["shift"]
input_ns = [0.0, 6.5]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rsp_*"
modes = ["shift"]
output_ns = [0.0, 6.5]
load_ff = 4.0

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 6.5]
driver = "BUFx4_ASAP7_75t_R"

# Scan ports, half the shift period
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# The clock is driven like every other input
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

# The kit ships a typical Liberty view only, so the SDC derates it by 10%
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/fakeregfile_128x64.sv"]
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }

# Scan flops are swapped in and stitched after floorplan and placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for SDFH after floorplan and stitches four chains by location after placement"
