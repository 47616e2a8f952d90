Run 036: make signoff of release 2.0 from a clean clone (layout of run 035)
===========================================================================

A fresh clone of commit a90fe0e in the cache folder, with ``build/`` a plain folder inside it, ran
the README's ``make signoff`` (synthesis to GDS and the ECO round, the whole sign-off command, every
own check, the hand-off views). As in run 033 this is also the trial of building release 2.0 and its
views from a clean clone by the README; no step outside the README's commands was needed. Exit
code 0 in 34 min 47 s::

    make signoff on a90fe0e: 34 minutes
    make signoff: sign-off command, own checks and views passed

The sign-off command::

    PASS  frozen       4 of 4 items passed
    PASS  goals        5 of 5 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS carmel_lmm: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The lock check does not apply in a clone outside the project folder; it passes in the project
checkout (runs 035 and 037). The record check compared the 17 figures with run 035's row.

Own checks: scan shift 16 of 16, reset X 6 of 6 on each of the RTL, synthesis and layout netlists,
layout figures 6 of 6, scan-enable proof, route checks 24 of 24, clock window 0 pins outside with
257 within the pending 5 ps guard, port skew 10.1 ps (SS) and 10.3 ps (FF), clock slew at most
47.8 / 43.9 / 42.7 ps (SS / TT / FF, both modes), offset table 41 groups holding all 17,944 sinks.

Views: every view read back; against ``signoff/release_1.3_pins.def`` the abstract keeps
333.801 x 278.823 um and all 538 signal pins with their shapes (``view comparison: size, pins and
layers unchanged``).

The rebuilt DEF after the ECO round has md5 429d97d354ae6b342c6bc939516767ca, equal to run 035's
layout and to CI's rebuild of 21022ea.
