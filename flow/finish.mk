# FILL AND STREAM
# The register files ship without a layout, so the merge takes them as empty cells.
export GDS_ALLOW_EMPTY = fake.*

# ECO
# Sign-off's extraction read FF hold up to 11 ps worse than the flow's own on the same layout
# (runs 008 and 009), so the round keeps 15 ps in hand.
export ECO_HOLD_MARGIN = 15
export ECO_ROUNDS = 2
