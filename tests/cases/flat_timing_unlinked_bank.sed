# Top netlist with u_bank_3 on a module that no netlist holds, which flat timing must refuse
s/^\( *\)tmem_bank u_bank_3 /\1tmem_bank_stale u_bank_3 /
