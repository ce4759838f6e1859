model/udc_model_pkg.sv
tb/udc_tb_pkg.sv
tb/dibber_udc_tb.sv
