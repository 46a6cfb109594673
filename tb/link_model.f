model/fec_ref_pkg.sv
model/link_ref_pkg.sv
tb/bench_pkg.sv
tb/link_model_tb.sv
