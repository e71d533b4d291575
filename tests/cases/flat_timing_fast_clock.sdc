# Bank constraints with the clock at 900 ps, which flat timing must refuse on the signed-off bank.
# Read from the project's root.
source constraints/tmem_bank.sdc
create_clock -name clk -period 900 [get_ports clk]
