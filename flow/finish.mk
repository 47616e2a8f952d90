# FILL AND STREAM
# The register files ship without a layout, so the merge takes them as empty cells.
export GDS_ALLOW_EMPTY = fake.*
