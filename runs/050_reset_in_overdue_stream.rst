Run 050: a core reset in an overdue stream
==========================================

A one-line change of ``rtl/lmm_bank_tracker.sv`` that keeps the overdue-refresh register through
the core reset (``refresh_overdue <= '0;`` made an empty statement) passed every bench run. The
bench starts each register at zero and no case reset the core while that register held entries, so
no output showed the entries that the reset should have cleared.

The case ``reset_in_overdue_stream`` (``test=violations``, commit 18d2624) programs tREFI 1 after a
REFab, so all 16 banks fall overdue in every cycle, checks that VIOL_FIRST holds bank 0's tREFI
entry, resets the core, and reads VIOL_STATUS, VIOL_COUNT, VIOL_FIRST and counter 11 right after the
reset and again after 32 idle cycles. With the fault applied the run fails::

    ERROR 115343.100 ns ... register 0x0100 right after a core reset in an overdue stream reads 0x00004000, expected 0x00000000

The fault is kept as a hand-written mutant (``tests/cases/mutants/refresh_overdue_kept_in_reset.patch``),
and ``make hand-mutants`` caught 37 of 37. The case adds 2 us of simulated time to the violations run.
The reads come after entries kept by the fault would have been logged, so the case shows that they
survive the reset, not the cycle in which they are logged.

The RTL and layout did not change: ``make eco`` gave run 049's DEF (md5
8519694765f50d7ea9e51f2416364751), and the whole sign-off run on it, with the new bench, gave::

    PASS  bench        18 of 18 items passed, 137 s
    PASS  gatesim      24 of 24 items passed, 1267 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS carmel_lmm: 30 passed; not applicable: antenna, rebuilt, levels, faults

in 47 min 17 s. CI (``.ci/run`` with an empty HOME) on a clean clone of 18d2624 ended with exit
code 0 in 54 min 38 s.
