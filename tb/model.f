tb/fb_model_pkg.sv
