Run 025: make signoff-rev02 from a clean clone of 566bcb6
=========================================================

A fresh clone of commit 566bcb6 with nothing built, following the README's Use section to build
release 1.3 and its views: ``make signoff-rev02``, on its own on the machine, 39 min 40 s in all
("make signoff-rev02 on 566bcb6: 39 minutes"). It built release 1.2 from synthesis through its ECO
round, applied the patches of eco/ to the sources' copy, synthesized it, ran the layout ECO, then the
sign-off command on ``signoff/carmel_lmm-rev02.toml``, the own checks, the equivalence proof and the
views::

    PASS  frozen       6 of 6 items passed
    PASS  goals        7 of 7 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS carmel_lmm-rev02: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    scan shift: 16 passed, 0 failed
    reset X check: 6 passed, 0 failed        (RTL copy, its synthesis, the layout netlist)
    scan enable: PASS, 0 pins not equal to scan_en
    route checks: 24 passed, 0 pending, 0 failed
    PASS: 0 pins outside the window
    offset table: PASS, 41 groups hold 17944 pins, ck_core has 17944 sinks
    layout figures: 4 passed, 0 failed
    own checks passed
    Verdict: EQUIVALENT (exit 0)
    view comparison: size, pins and layers unchanged
    make signoff-rev02: sign-off command, own checks, equivalence and views passed

The record check compared all 17 figures with the row that run 024 wrote and found them equal, and
the revision 02 DEF is identical byte for byte to the one of run 024. The lock check is not
applicable in a clone that has no locked limits beside it; the project's checkout passes it (run
024). The views stand in build/views_rev02, with the comparison against release 1.2's in
compare_release_1.2.txt there.
