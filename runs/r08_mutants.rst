R08 mutant check
================

The sign-off mutant check on the first passing bench caught 23 of 30 drawn mutants (26
needed) and passed in control logic. The survivors pointed at the divide unit's datapath,
the dispatch pipeline's reset, the core reset synchronizer's bypass and the high bits of
the sample timer. The bench then gained a divide check through the whole block (235
vectors of the unit's own set, with clamps and non-finite results), a core reset right
behind an ``OUT_SEND``, a check of the status timers from the synchronized reset release,
and a sample held past 8,192 cycles. The errors case gained an infinite command in the
low half of a word.

.. list-table::
   :header-rows: 1

   * - bench
     - all modules
     - control logic
   * - first passing bench
     - 23 of 30
     - passed
   * - with the additions
     - 27 of 30
     - 18 of 20

Survivors of the second run:

* the divide unit's floor select, whose diagonal floor input is tied to 0 in the block, so
  no instruction reaches the operation behind it
* a bank's capture clock enable taking writes too; the capture then reloads the held
  macro output, which changes no value
* the dispatch pipeline without reset; the core-reset run that resets behind an
  ``OUT_SEND`` did not reach it in this draw
* the schedule macro's read enable during writes, and one bit of the block pass counter
