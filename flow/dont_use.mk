# CELLS KEPT OUT OF REPAIR
# The platform's own list is replaced on the command line. It bars every cell under x1 drive, which
# would leave the netlist's small cells with no size to repair to, so of those only the delay cells
# stay out here, which the hooks free for hold repair alone. The scan-less flops, the clock gates
# and RVT stay out as well.
LAYOUT_DONT_USE = HB* SDFL* ICG* DFFHQx4_* DFFLQ* DHLx* DLLx* DFFASRHQN* *_ASAP7_75t_R
