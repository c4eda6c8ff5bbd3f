dce_sync.sv
dce_sram_bank.sv
dce_sram_im2col.sv
dce_sram_weight.sv
dce_pe.sv
dce_ctrl.sv
dce_apb.sv
dce_addrgen.sv
dce_arbiter.sv
dce_rob.sv
dce_featbuf.sv
dce_interp.sv
dce_array.sv
dce_requant.sv
terek_dce.sv
