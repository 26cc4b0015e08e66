# The high half of one pixel-delay memory taken out of the sky130 reference netlist
/sky130_sram_2kbyte_1rw1r_32x512_8 \\u_pixel_delay\.u_delay_ram_2\.u_macro_high /,/^  );/d
