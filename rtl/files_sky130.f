rtl/sky130/clock_gate.sv
rtl/sky130/sync_cell.sv
rtl/sky130/sram_2p_512x32.sv
rtl/sky130/sram_1p_512x64.sv
rtl/ahb_regs.sv
rtl/config_sync.sv
rtl/row_divider.sv
rtl/ring_slot.sv
rtl/frame_sequencer.sv
rtl/warp_stepper.sv
rtl/warp_divide.sv
rtl/tile_fetch.sv
rtl/line_cache.sv
rtl/bilinear_interp.sv
rtl/warp_front.sv
rtl/serial_divider.sv
rtl/pixel_join.sv
rtl/block_stats.sv
rtl/guided_filter.sv
rtl/pixel_delay.sv
rtl/blend.sv
rtl/fusion_blender.sv
