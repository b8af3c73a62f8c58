R04 and R05 structural timing fixes
===================================

We moved every select that crossed the die in a half cycle or in one cycle behind a
register:

* the sequencer hands the broadcast selection over at t+6 and the BWRITE selection at
  t+4, the crossbar registers one-hot bus selects and the BWRITE value, and the sample
  input and interpolator register their bus read ports
* the host read data gains a register before the crossing
* the FMA's product tree ends in carry-save form, without a carry-propagate adder in its
  second stage
* the interpolator's grid split spreads over three register stages

After these (R04) the placed design failed mainly inside the sequencer, 367 endpoints
with the worst at −1.78 ns, from the loop index through about 40 gate levels into the
issue address. The sequencer's head word became a register and the redirect, block-end
and back-edge decisions were formed from registers and gated last (R05).

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ns)
     - TNS (ns)
     - failing endpoints
     - worst class
   * - R03
     - −3.62
     - −2,433
     - 1,037 in the broadcast class alone
     - BWRITE select into the banks
   * - R04
     - −1.78
     - −288
     - 571 of 22,278
     - sequencer issue address
   * - R05
     - −0.85
     - not recorded
     - 203
     - host write data into the banks' falling-edge registers

The R05 failures were the host write word travelling from the AHB slave to the banks in
half a cycle. The word is held for the whole access, so each bank now registers a local
copy a cycle early.
