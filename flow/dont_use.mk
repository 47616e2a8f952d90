# CELLS KEPT OUT OF REPAIR
# The platform's own list is replaced on the command line. It bars every cell under x1 drive, which
# would leave the netlist's small cells with no size to repair to, so only the scan-less flops, the
# clock gates and RVT stay out here.
LAYOUT_DONT_USE = SDFL* ICG* DFFHQx4_* DFFLQ* DHLx* DLLx* DFFASRHQN* *_ASAP7_75t_R
