# ECO 3 (release 1.4), what its two speed grades share: the comparison with release 1.3's filled
# layout, which the ECO starts from, and the ECO's own targets.

# A metal-only change: the base layers (every cell, fill included, on its place), pins, pin
# order, outline and clock tree stay as in release 1.3.
[frozen]
start = "build/eco2/flow/fill.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]

# Targets derived from the patch before the layout run (eco/id_patch.py): 15 spare cells used, so
# no cell added, removed, moved or resized, and 45 nets routed: the patch's 15 new nets, its 13
# tapped nets, the 16 tie nets that lose a load and the 2 whose wires cross a used spare, less
# the one tie net that is both.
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

[[goal]]
figure = "nets_rerouted"
max = 45
