tb/ICGx1_ASAP7_75t_L.sv
tb/fakeram_256x128.sv
tb/sablefish_tb.sv
