rtl/prd_clock_gate.sv
rtl/prd_sync.sv
rtl/prd_reset_sync.sv
rtl/prd_sram_tone.sv
tests/cases/sram_timing_bad/prd_sram_acc.sv
rtl/prd_ingress.sv
rtl/prd_config.sv
rtl/prd_tone_buffer.sv
rtl/prd_hop_gen.sv
rtl/prd_sweep_ctrl.sv
rtl/prd_diff_former.sv
rtl/prd_lane.sv
rtl/prd_selector.sv
rtl/prd_report.sv
rtl/prd.sv
