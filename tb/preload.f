// RTL-only preload top after the testbench sources, for +test=saturation; run from the repository root
tb/rp_tb_pkg.sv
tb/subiaco_rp_tb.sv
tb/subiaco_rp_preload_tb.sv
