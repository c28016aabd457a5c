+incdir+tb
tb/crs_tb_pkg.sv
tb/kembs_crs_tb.sv
