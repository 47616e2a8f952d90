Run 037: the command's release run on the release 2.0 layout of run 035, release 2.0 declared
==============================================================================================

``signoff run signoff/carmel_lmm.toml --release`` in the project checkout, on the layout of run 035
(flow of commit 21022ea, the same DEF as the clean rebuild of run 036), with the release bars and
the record check against the row that run 035 wrote. 22 min 40 s::

    PASS  lock         3 of 3 items passed
    PASS  frozen       4 of 4 items passed
    PASS  goals        5 of 5 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS carmel_lmm: 30 passed; not applicable: antenna, rebuilt, levels, faults

With ``make signoff`` from a clean clone passing (run 036), every own check passing, and release 1.3
rebuilt from its commit by ``make release-1.3`` (run 028), release 2.0 is declared at commit
a90fe0e. It replaces the earlier release 2.0 layout of daf3939 (runs 032 to 034), which had 1,128
pins within the 5 ps guard against 257 here. The commits after a90fe0e change documents and records
only.
