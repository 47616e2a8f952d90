Run 003: bench, coverage and mutants on the RTL
===============================================

The sign-off command's function checks (lock, design, bench, coverage, mutants) on the tree of commit
5488ba0. Three earlier runs decided what changed on the way.

- The first whole bench run failed three of twelve runs (stalls, coldstart, random seed 1) on one
  fault: a read at RL 8 decided in the cycle ``stall_req`` rose reached its slot after a stall of two
  CK or more with both stall copies low again, and its macro address was taken from the decoder's
  idle fields. The address mux now follows the read line's own fire.
- The first mutant run caught 24 of 30 mutants over all modules (80%, at least 85% needed). Every
  survivor got a directed test: way reuse after clearing in every bank and way, every tag bit at both
  values, exact-boundary violations of every rule, rx FIFO back-pressure under masked writes, and
  writes displaced from their slot. The reference model had also skipped the violation log after any
  tREFI write, which hid part of the log checks.
- The protocol models' counterexamples M1 to M9 were added to the modelcases run.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - this run
   * - bench runs passing
     - 9 of 12
     - 12 of 12
   * - mutants caught, all modules
     - 24 of 30
     - 30 of 30
   * - mutants caught, control logic
     - 19 of 20
     - 19 of 20
   * - lines covered
     - 99.7%
     - 99.7%
   * - branches covered
     - 98.8%
     - 99.1%
   * - burst interval (core cycles)
     - 4
     - 4
   * - read latency at RL 8 (core cycles)
     - 8
     - 8

The one control survivor compares a stall-table answer's serial number in its fourth entry. A host
that pauses two cycles after ``stall_req`` can have at most three column commands decided before
the freeze, so the fourth entry was never seen in use, and no test reaches it.

Not run here: gate-level simulation, equivalence through the command, and every layout check. The
own equivalence proof of the placed netlist and the scan shift simulation ran in CI on the same tree.
