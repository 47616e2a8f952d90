Run 034: the command's release run on the release 2.0 layout, release 2.0 declared
===================================================================================

``signoff run signoff/carmel_lmm.toml --release`` in the project checkout, on the layout of run 032
(flow of commit 924bc05, the same DEF as the clean rebuild of run 033), with the release bars and
the record check against the row that run 032 wrote. 23 min 2 s::

    PASS  lock         3 of 3 items passed
    PASS  frozen       4 of 4 items passed
    PASS  goals        5 of 5 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS carmel_lmm: 30 passed; not applicable: antenna, rebuilt, levels, faults

With ``make signoff`` from a clean clone passing (run 033), every own check passing, and release 1.3
rebuilt from its commit by ``make release-1.3`` (run 028), release 2.0 is declared at commit daf3939.
The commits after it change documents and records only.
