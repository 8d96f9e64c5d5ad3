rtl/rxc_sync.sv
rtl/rxc_reset_sync.sv
rtl/rxc_clock_gate.sv
rtl/rxc_sram_256x64.sv
rtl/rxc_sram_256x34.sv
rtl/rxc_ingress.sv
rtl/rxc_aligner.sv
rtl/rxc_dispatch.sv
rtl/rxc_engine.sv
rtl/rxc_rob.sv
rtl/rxc_lookup.sv
rtl/rxc_ahb.sv
rtl/rxc_bridge.sv
rtl/rxc.sv
