views/tsense/fbc_tsense_pkg.sv
views/tsense/fbc_tsense_model.sv
tb/fbc_ref_pkg.sv
tb/fbc_tb_pkg.sv
tb/fbc_tb_mem.sv
tb/fbc_tb_mc.sv
tb/fbc_tb_rec.sv
tb/fbc_tb_ring.sv
tb/fbc_tb_checks.sv
tb/fbc_tb.sv
