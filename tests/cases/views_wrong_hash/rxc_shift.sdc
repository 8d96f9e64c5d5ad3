# ==============================================================================
# rxc_shift.sdc : bad case, a view changed after its manifest
# ==============================================================================
create_clock -name core_clk -period 10000 [get_ports core_clk]
