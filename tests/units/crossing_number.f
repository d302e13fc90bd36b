rtl/sync_bit.sv
rtl/config_regs.sv
rtl/checks/crossing_number_check.sv
tests/units/crossing_number_tb.sv
