Run 027: make signoff from a clean clone of b649c02 after revision 02
=====================================================================

Revision 02 touched the release's scripts only by variables whose defaults keep their old values,
a comment in ``flow/clock_eco.tcl``, and the shared settings moved to
``signoff/carmel_lmm.common.toml``. To show that release 1.2 still stands, ``make signoff`` ran on a
fresh clone of commit b649c02, on its own on the machine, 42 min 10 s::

    PASS  record       17 of 17 items passed
    SIGNOFF PASS carmel_lmm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    own checks passed
    views: every view read back
    make signoff: sign-off command, own checks and views passed

The record check found all 17 figures equal to release 1.2's row, and the DEF after the ECO round is
identical byte for byte to the one in the project's build (the layout of c6fdb1a, runs 021 to 023).
The lock check is not applicable in a clone with no locked limits beside it.
