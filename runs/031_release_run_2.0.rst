Run 031: the command's release run on the release 2.0 layout
=============================================================

``signoff run signoff/carmel_lmm.toml --release`` on the same layout as run 030 (flow of commit
c19d237), with the release bars and the record check against the row that run 030 wrote::

    PASS  frozen       4 of 4 items passed
    PASS  goals        5 of 5 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS carmel_lmm: 30 passed; not applicable: antenna, rebuilt, levels, faults

The command's release bars pass. Release 2.0 is still not declared, because the own clock-window
check fails on one pin (run 030) and ``make signoff`` was not run from a clean checkout.
