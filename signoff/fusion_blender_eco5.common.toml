# Release 2.2 (metal-only ECO 5), what its two speed grades share: the comparison with release
# 2.1's filled layout, which the ECO starts from, and the ECO's own targets.

# A metal-only change: the base layers (every cell, fill included, on its place), pins, pin
# order, outline and clock tree stay as in release 2.1.
[frozen]
start = "build/eco4/flow/fill.def"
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

# Target derived from the patch before the layout run (eco/status_patch.py): no spare newly used,
# so no cell added, removed, moved or resized, and 10 nets at most: the 9 nets whose pins the
# patch moves, routed again (the three hresetn leaves that lose the synchronizer flops, the three
# constant-one nets that take them, hrdata[0]'s and hrdata[1]'s old next-state nets and the or2's
# new output net), and the or2's old output net, which goes and may count as changed.
[[goal]]
figure = "nets_rerouted"
max = 10

# From release 2.1: the core's held flag enters the AHB side through two hclk spare flops,
# stitched on chain 7 so that the first stage feeds only the second
[[crossing]]
scheme = "synchroniser"
from = ["spare_i32_flop_0"]
reason = "the core's held flag reaches OUTPUT_HELD through a two-flop synchronizer made of hclk spare flops"
