tb/fb_model_pkg.sv
tb/fb_bench_pkg.sv
tb/fb_stream_source.sv
tb/fb_stream_sink.sv
tb/fb_tb.sv
