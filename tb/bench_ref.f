model/fec_ref_pkg.sv
model/link_ref_pkg.sv
model/chalcocite_fec_ref.sv
tb/bench_pkg.sv
tb/chalcocite_fec_tb.sv
