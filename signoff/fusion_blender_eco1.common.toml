# Functional ECO 1 (release 1.2), what its two speed grades share: the comparison with release
# 1.1's filled layout, which the ECO starts from, and the ECO's own targets.

# Pins, pin order, outline, placement and clock tree stay as in release 1.1, except for:
# - the twelve gates that the sweep removed, once the old next-state logic of hrdata[6],
#   hreadyout and hresp lost its last load: eleven gates of the old STATUS read path for bit 6
#   and the tie cell that held hreadyout and hresp constant (placement);
# - the new BUS_ERROR flop, a sink added to the ungated hclk leaf clknet_leaf_1_hclk, which is
#   the clock branch that the flop has in the patched netlist (clock_tree).
# New cells and the fillers under them do not count as moved; the fillers are compared by the
# own wiring check and the run record's cell lists.
[frozen]
start = "build/flow/fill.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_47050_", "_47051_", "_47052_", "_47053_", "_47054_", "_47055_", "_47058_", "_47064_",
          "_47065_", "_47066_", "_47067_", "rebuffer483_9535", "u_ahb_regs.bus_error$_DFF_PN0_"]
reason = "the ECO sweeps the gates that only the old next state of hrdata[6], hreadyout and hresp read, and hangs the new BUS_ERROR flop on an ungated hclk leaf"

# Targets derived from the netlist step, before placement and routing: the cones of the four
# registers that the equivalence run names hold 185 gates, the new flop is one more, and six
# buffers take loads off nets at the fanout limit (192 added); the sweep removes 12; no cell of
# the start moves; 290 nets change their pins or are new or removed.
[[goal]]
figure = "cells_added"
max = 192

[[goal]]
figure = "cells_removed"
max = 12

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 290
