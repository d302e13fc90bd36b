sim/fakeram_256x64.sv
sim/fakeram7_64x256.sv
tests/reset_x/reset_x_tb.sv
