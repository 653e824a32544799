rtl/cidm_sync.sv
rtl/cidm_reset_sync.sv
rtl/cidm_ahb.sv
rtl/cidm_csr.sv
rtl/cidm_control.sv
tests/unit/cidm_control_tb.sv
