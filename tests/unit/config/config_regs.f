rtl/config_regs.sv
tests/unit/config/config_regs_tb.sv
