// Testbench sources after the RTL (rtl/rp_pkg.sv first, then rtl/*.sv and rtl/macros/*.sv); run from the repository root
tb/rp_tb_pkg.sv
tb/subiaco_rp_tb.sv
