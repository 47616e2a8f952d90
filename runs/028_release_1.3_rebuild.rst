Run 028: make release-1.3 on main after revision 02 was merged
==============================================================

Main now carries revision 02 in rtl/ and tb/, and eco/ with the revision 02 configuration has left
its build. ``make release-1.3`` clones the project into ``build/release_1.3``, checks out the release
commit 566bcb6 and runs that commit's own ``make signoff-rev02``: release 1.2 from synthesis through
its ECO round, the revision 02 patches, synthesis and layout ECO, the sign-off command on
``signoff/carmel_lmm-rev02.toml`` with the record check against that commit's runs/signoff.csv, the
own checks, the equivalence proof and the views. It then holds both DEFs against the digests of runs
025 and 027. It ran on commit 6d1aa20 of main, beside other layout work on the machine (load 10 to
23 on 15 cores), in 48 minutes::

    PASS  frozen       6 of 6 items passed
    PASS  goals        7 of 7 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS carmel_lmm-rev02: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    own checks passed
    Verdict: EQUIVALENT (exit 0)
    view comparison: size, pins and layers unchanged
    make signoff-rev02 on 566bcb6: 48 minutes
    rev02/6_final.def: OK
    eco/6_final.def: OK

Both releases rebuild byte for byte: the revision 02 DEF (release 1.3) and the DEF after release
1.2's ECO round. The sign-off figures of release 1.3 (power_mw 157.07, cell_area_um2 14,194.3,
macro_power_mw 139.66 with the macros' allowances) are the baseline of release 2.0. The target is not
part of CI.
