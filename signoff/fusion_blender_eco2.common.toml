# ECO 2 (release 1.3), what its two speed grades share: the comparison with release 1.2's filled
# layout, which the ECO starts from, and the ECO's own targets.

# Pins, pin order, outline, placement and clock tree stay as in release 1.2. The spare flops are
# excepted from the clock tree because the comparison counts every added cell with a clock pin;
# their clock pins are tied low and join neither clock tree.
[frozen]
start = "build/eco1/flow/fill.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_i*_flop_*"]
reason = "the spare flops are added cells with a clock pin, tied low until a metal-only change joins them to their designated taps"

# Targets derived from the island plan before the layout run: 65 islands of 17 spare cells and 5
# tie cells each (1,430 cells added), none removed, moved or resized, and only the 325 tie nets
# routed.
[[goal]]
figure = "cells_added"
max = 1430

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
max = 325
