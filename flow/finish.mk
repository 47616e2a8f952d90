# FILL AND STREAM
# The register files ship without a layout, so the merge takes them as empty cells.
export GDS_ALLOW_EMPTY = fake.*

# ECO
# Sign-off's extraction read FF hold up to 10 ps worse than the flow's own on the same layout
# (run 008), so the round keeps that much in hand.
export ECO_HOLD_MARGIN = 10
export ECO_ROUNDS = 2
