# signals whose function the patch changes, each the data input of one register
tre_apb.local_rdata[0]
tre_apb.local_rdata[1]
tre_registers.pending_cap[6]
tre_registers.pending_cap[7]
tre_registers.pending_cap[8]
