# Release 2.1 (metal-only ECO 4), what its two speed grades share: the comparison with release
# 2.0's filled layout, which the ECO starts from, and the ECO's own targets.

# A metal-only change: the base layers (every cell, fill included, on its place), pins, pin
# order, outline and clock tree stay as in release 2.0.
[frozen]
start = "build/rev2/flow/fill.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Targets derived from the patch before the layout run (eco/held_patch.py): 25 spare cells used, so
# no cell added, removed, moved or resized, and 61 nets routed: the patch's 21 new nets, the 16
# existing nets that it taps, cuts or moves (chain 7's links among them), the 17 tie nets that
# lose a load and the 10 whose wires cross a used spare, less the 3 tie nets that are both.
[[goal]]
figure = "nets_rerouted"
max = 61

# The core's held flag enters the AHB side through two hclk spare flops, stitched on chain 7 so
# that the first stage feeds only the second
[[crossing]]
scheme = "synchroniser"
from = ["spare_i32_flop_0"]
reason = "the core's held flag reaches OUTPUT_HELD through a two-flop synchronizer made of hclk spare flops"
