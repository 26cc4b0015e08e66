# Release 2.0, what its two speed grades share. The base layers are new, so only what chip
# integration sees of the block stays as in release 1.4: pins, pin order and outline.
[frozen]
start = "build/eco3/flow/fill.def"
keep = ["pins", "pin_order", "outline"]
