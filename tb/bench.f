model/metadata_model.sv
tb/metadata_bench_pkg.sv
tb/metadata_tests.sv
tb/metadata_unit_tb.sv
