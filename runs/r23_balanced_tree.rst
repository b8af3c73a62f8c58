R23 balanced clock tree, release 1.1
====================================

Release 1.0 (R14) met every sign-off item but missed the specification's ``core_clk`` limits
in the project's clock report at the slow corner: insertion delay 3.297 ns against 3.0 ns and
skew 0.729 ns over the clocked sinks against 0.6 ns. The leaf-cell tree (R16 to R22) met the
insertion delay and lost sign-off's setup. This run keeps release 1.0's tree below the rib ends
and changes the top of the tree and the balance after the builder. The RTL, outline, floorplan,
placement and constraints are release 1.0's.

Causes
------

* **Top of the tree.** In R14 the centre, rib middle and quarter inverters each drove wire in
  two directions, and each rib end drove the first builder buffers of two columns, up to
  0.24 pF. The rib-end outputs came at 1.56 to 1.91 ns on the routed layout.
* **Balance on estimates.** R14 balanced only the SRAM gates and clock inverters, on placement
  estimates. Rib ends with few sinks or shallow trees came up to 0.4 ns early, and the bank
  capture registers behind a gate hung at leaf depth came last.
* **Setup.** With every clock pin at one arrival the R14 layout's half-cycle paths into the
  falling-edge SRAM write registers read -0.165 ns at the slow corner, so those registers must
  be clocked late, within the skew.

Changes
-------

* One ``sg13g2_inv_4`` for each way out of every branch point of the top, and at each rib end
  one for each of its two columns (32 rib end inverters); still six levels.
* ``fabric_clk``: a trunk of ``sg13g2_buf_4`` at most 300 um apart from the pin's buffer to the
  centre of its registers, built before the builder.
* A balance on the tree stage's own global routes, with delay cells legalized and routed in each
  round: rib ends delayed until their latest register meets the tree's latest register, leaf
  cells more than 0.30 ns before it delayed to 0.25 ns before it, SRAM gates to a lead of
  0.235 ns, clock inverters to 0.10 ns before the latest register.
* Antenna faults that detailed routes lay get a diode in the route and ECO stages.

Tree-stage trials
-----------------

Release 1.0's placement, the tree stage alone, then a fresh global route of the whole design
and the clock report's measure at the slow corner over 18,534 registers and 12 SRAM pins. These
are estimates before detailed routing.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - insertion (ns)
     - skew (ns)
     - SRAM lead (ns)
   * - a
     - release 1.0's tree stage
     - 3.214
     - 0.661
     - 0.251
   * - b
     - one inverter per branch at the top, spine and rib rule eight tracks wide on Metal2 and
       Metal3
     - 2.667
     - 0.757
     - 0.276
   * - c
     - b with the builder's skew limit at 0.15 ns
     - 2.672
     - 0.738
     - 0.316
   * - d
     - b with the builder blind to the data paths
     - 2.641
     - 0.718
     - 0.286
   * - e
     - balance on global routes: rib ends to the latest rib-end mean, early leaf cells, clock
       inverters 0.15 ns after the mean
     - 2.748
     - 0.499
     - 0.132
   * - f
     - e with clock inverters 0.05 ns after the mean, and leaf cells over 0.15 ns after their
       rib end's mean moved one builder level up
     - 2.666
     - 0.433
     - 0.149
   * - g
     - f with the clock gates moved up with their leaf cells
     - 2.719
     - 0.587
     - 0.262
   * - h
     - rib ends until their latest register meets the tree's, no moves
     - 2.694
     - 0.426
     - 0.177
   * - i
     - h with the delay cells legalized in each round
     - 2.707
     - 0.479
     - 0.252

What the trials showed:

* b: the top alone took 0.55 ns off the insertion delay (rib-end outputs 1.07 to 1.26 ns on
  global routes), but the skew grew, since the early rib ends came earlier still.
* c, d: the builder's own settings moved nothing.
* f, g: moving a late leaf cell or gate one level up added its wire to a busier net, whose other
  leaves then came later; the latest register moved from 2.666 to 2.719 ns. The moves were
  taken out.
* h: balancing the rib ends by their latest register rather than their mean put every rib end's
  spread below one common end and kept the insertion delay where the builder left it.
* i: stacked delay cells read 0.1 to 0.15 ns less on a chain of ten than once the rows had
  spread them, which had put the SRAM lead 0.1 ns under its aim on a fresh route.

Full-flow trials
----------------

Each from the same placement through detailed routing, ECO and the final stage, with the
clock report on the routed layout (slow corner) and, where given, sign-off's slack check. F1,
F6 and F7 ran at eight threads, F2 to F5 at seven and F8 at six; R23, at eight, built F7's
layout again up to the route stage, where its new antenna repair added one diode.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - insertion (ns)
     - skew (ns)
     - SRAM lead (ns)
     - setup (ns)
   * - F1
     - i, one rib end inverter for two columns
     - 2.942
     - 0.663
     - 0.192
     - +0.165 (flow)
   * - F2
     - one rib end inverter per column
     - 2.662
     - 0.567
     - 0.206
     - +0.222 (flow)
   * - F3
     - F2 with release 1.0's rule, eight tracks on Metal3 alone
     - 2.657
     - 0.554
     - 0.209
     - +0.195 (flow), +0.023 (sign-off)
   * - F4
     - F3 with the fabric leaf cells out of the balance, SRAM lead aimed at 0.15 ns
     - 2.636
     - 0.470
     - 0.115
     - -0.119 (flow)
   * - F5
     - F4 with the lead aimed at 0.22 ns
     - 2.624
     - 0.505
     - 0.206
     - +0.102 (flow), -0.054 (sign-off)
   * - F6
     - F5 with the clock inverters 0.10 ns before the latest register
     - 2.622
     - 0.524
     - 0.204
     - +0.241 (flow), +0.156 (sign-off)
   * - F7
     - F6 with the lead aimed at 0.235 ns
     - 2.628
     - 0.531
     - 0.226
     - +0.286 (flow), +0.052 (sign-off)
   * - F8
     - F7 with the clock inverters 0.05 ns before the latest register
     - 2.733
     - 0.622
     - 0.210
     - +0.165 (flow)

What the full-flow trials showed:

* F1: one inverter for two columns drove up to 0.24 pF, and detailed routes moved the rib-end
  outputs by up to 0.2 ns from global routes, the skew by +0.18 ns. With one inverter per column
  the move was -0.01 to +0.09 ns (F2, F3, F6).
* F2, F3: the width on Metal2 as well gave wide nets up to three times the capacitance that the
  balance read on global routes, and no better skew.
* F3: sign-off's slack, clocks and electrical checks passed, setup +0.023 ns and hold +0.107 ns
  (scan shift, fast). The fabric leaf cells had been balanced with the core registers, which put
  ``fabric_clk`` at 2.57 ns; F4 on leaves them out (1.84 to 1.87 ns).
* F4: the routed repair stopped at -0.119 ns on the half-cycle write paths, and the lead of
  0.115 ns lies outside the SRAM lead window of 0.2 to 0.3 ns that the SRAM read budget
  assumes. Not taken further.
* F5, F6: sign-off's setup moved from -0.054 to +0.156 ns when the clock inverters went from
  0.05 ns after the register mean to 0.10 ns before the latest register; the skew grew by
  0.019 ns.
* F7: one antenna fault on an SRAM tap net, which carries the spine rule, into a delay cell;
  the route and ECO stages now add a diode for such faults (one diode on F7's routed layout,
  no fault left).
* F8: clock inverters 0.05 ns before the latest register: the falling-edge registers came last
  on the routed layout (2.733 ns) and the skew was 0.622 ns. Not taken.

Release run
-----------

R23 is a clone of commit 416bad3 built into an empty build folder with ``make signoff
SIGNOFF_RUN_ARGS=--record`` (the layout of trial F7 with the antenna diode of the route
stage). Its placement is release 1.0's, the same placed DEF (SHA-256). ``make signoff`` passed
every part: **SIGNOFF PASS, 28 checks passed** (lock, frozen, rebuilt, levels, faults and
record not applicable in the clone), every own check, the clock report and the model
comparison.

.. list-table::
   :header-rows: 1

   * - figure
     - R14 (release 1.0)
     - R23 (release 1.1)
   * - ``core_clk`` insertion, slow
     - 3.297 ns
     - 2.628 ns
   * - skew over the clocked sinks, slow
     - 0.729 ns
     - 0.530 ns
   * - skew with the clock gates' own pins (not judged)
     - 1.626 ns
     - 1.371 ns
   * - SRAM lead
     - 0.211 ns
     - 0.225 ns
   * - ``core_clk`` insertion, typical and fast
     - not in the R14 clock report
     - 1.606 and 1.023 ns
   * - ``fabric_clk`` insertion, slow
     - 1.361 ns
     - 1.870 ns
   * - worst clock slew, slow, at any clock pin (clock report)
     - 0.438 ns (``fabric_clk``)
     - 0.384 ns (``core_clk``, a leaf buffer behind an interpolator gate copy), 0.345 ns
       (``fabric_clk``)
   * - clock slew at the registers, typical (sign-off)
     - 78.8 ps
     - 82.7 ps
   * - tree cells, their area
     - 4,154, 59,975 um²
     - 4,359, 61,902 um²
   * - setup, func, slow / typical / fast (sign-off)
     - +0.058 / +1.136 / +1.742 ns
     - +0.008 / +1.062 / +1.660 ns
   * - setup, scan_shift, slow / typical / fast
     - +4.076 / +5.550 / +5.880 ns
     - +4.802 / +5.499 / +5.855 ns
   * - hold, func, slow / typical / fast
     - +0.407 / +0.237 / +0.132 ns
     - +0.408 / +0.234 / +0.136 ns
   * - hold, scan_shift, slow / typical / fast
     - +0.309 / +0.192 / +0.104 ns
     - +0.341 / +0.200 / +0.108 ns
   * - router violations, antenna nets, DRC markers (590 rules), LVS faults
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - static drop VDD / VSS
     - 0.111 / 0.084 %
     - 0.114 / 0.102 %
   * - power, typical, workload
     - 116.3 mW
     - 118.4 mW
   * - hold buffers, share of cell area
     - 2,264, 0.740 %
     - 2,583, 0.805 %
   * - instances in the final netlist
     - 148,471
     - 151,226
   * - timing views' worst difference against sign-off, slow / typical / fast
     - +0.006 / +0.004 / +0.002 ns (main line's views of R14)
     - +0.004 / +0.003 / +0.002 ns

Tree cells are counted on the final database from the clock ports through every buffer,
inverter and clock gate whose clock input lies on the clock network, both clocks, the same way
for both runs. The worst setup path is the half-cycle path from ``u_seq.u_address_gen.bank_request[5]``
to ``gen_bank[7].u_bank.u_sram.write_data_q[30]``: +0.008 ns at sign-off, where the flow's
own extraction read +0.231 ns. The same layout without the route stage's diode (trial F7) read
+0.052 ns at sign-off, and trial F6 +0.156 ns, so the margin on these paths varies by 0.15 ns
from one routed repair to the next. Moving the clock inverters closer to the latest register
(0.05 ns, trial F8) put the falling-edge registers last and the skew at 0.622 ns.

The views were built from R23's final database, and the model comparison passed: every port
arc within 20 ps of sign-off or pessimistic. The integration notes give each corner's
insertion delay.

Trial X: the bit-ordered operand placement of R15 (branch ``r15-operand-order``, commit
ffabc16) on this tree met the crossbar's route budget at placement (1,900 um) but read 2.862 ns
of insertion and 0.618 ns of skew on the routed layout and -0.148 ns of setup in the flow, so
the crossbar row stays in ``signoff/pending``.

Not checked
-----------

* The windows and aims of the balance come from the trials above, not from a sweep.
* The stage does not stop on its own skew at global route; only the clock report after detailed
  routing judges the limits.
* The top's stage delays were not derived again from the Liberty tables level by level; the
  trials measured them.
