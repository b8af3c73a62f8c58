R13 unit homes, spine tree and routed ECO
=========================================

R12 left 253 router violations over the east bank column and a sign-off run with setup at
-8.88 ns, 369 antenna nets, 36 LVS shorts and a clock tree of 6.63 ns. R13 gives every unit a
home from the data flow, replaces the H-tree by a spine with ribs, and mends four faults of the
flow that the R12 figures hid. The netlist is that of commit 5235f05 (operand source 7 reads
as +0.0; 115,224 cells, 1,823,120 um² by the outline stage). All runs were made on this
machine at 8 threads (routing 7), where placement to global route takes about 3 minutes,
detailed routing about a minute and the whole flow to GDS 5 to 9 minutes.

Trials were judged at global route and on subsets of sign-off (slack, electrical, clocks,
routing, antenna), each in a working tree of its own; the closing run was made from a clone of
the final commit into an empty build folder.

Floorplan
---------

The R12 place report showed where the units stood: the interpolator in the south-west and
south-east corners and in the channels, the sequencer split between the north-east corner,
the span and the south-east corner, lane 0 in both north corners, the estimate output
scattered over both columns. Signal nets with pins both north and south of a bank within its
x range (counted by the new place report section) ran 238 to 458 a bank, against about 200
TopMetal1 tracks over a bank after the straps.

* The schedule table moved from the middle of the north band to the north edge over the east
  column, so the four lanes fill the span in one box each (62 %) and none reaches round a
  column.
* The north corners hold the sequencer, sample input, divide unit and estimate output; the
  south corners the interpolator with the sensor and grid registers it reads
  (``u_seq.u_registers``, about 1,900 flip-flops); the crossbar band at the centre the
  crossbar's and address generator's registers, the reset synchronizer, the register port and
  the host read register.
* The channel fences serve the first global placement only. The legalizer treats every
  region as a fence, so the buffers that repair put on capture nets were pushed out onto the
  rows over the banks (a capture net of bank 0 ran 2,146 um to a buffer 153 um away). The
  channel cells are now held, soft blockages keep others out of the channels in the second
  pass, and no region is left for the legalizer.
* Request registers whose logic ends in one bank's port cells join that bank's channel, since
  their paths into the falling-edge write registers have half a cycle.

.. list-table::
   :header-rows: 1

   * - global route, same netlist and grid
     - R12 flow on this machine
     - unit homes, soft blockages
   * - WNS / TNS (flow estimate)
     - -3.43 / -315 ns
     - -0.50 / -7.2 ns
   * - gcells over capacity after repair
     - 99
     - 0 (proved by a route without overflow allowed)
   * - longest crossbar route (place report)
     - 2,342 um (R12)
     - 2,297 um
   * - legalizer's largest move
     - 899 um (fences kept)
     - 149 um

Ideas tried and dropped: the channel fences kept to the end with new buffers joining them
(legalizer moves up to 2,567 um, WNS after the tree -8.19 ns), the fences turned inclusive
after the first pass (no change: the legalizer treats any region as a fence), the write-data
selects added to the fences by fan-in (crossings unchanged), the crossbar cells held in the
second pass (global-route WNS -3.04 ns).

Clock tree
----------

The H-tree's second-level branches ran over the bank columns. Six levels of ``sg13g2_inv_4``
now run from the pin to a centre in the span, along a spine and four ribs (two through the
pin channels, two through the bands) to 16 rib ends of equal path; the tree builder builds
everything below them in one pass, and balance buffers remain only in front of the SRAM clock
gates. doc/floorplan.rst gives the insertion budget.

.. list-table::
   :header-rows: 1

   * - slow corner, same placement
     - H-tree
     - spine and ribs
   * - registers, global-route estimate
     - 3.348 to 4.167 ns
     - 2.444 to 3.127 ns
   * - spread over all sinks, estimate
     - 1.007 ns
     - 0.683 ns
   * - balance buffers
     - 890
     - 83
   * - sign-off clock slew at typical (trial layouts)
     - 157.6 ps, 16 pins over 150 ps
     - 161.1 ps, 4 pins over (d3: 170 ps, 7 pins; d2: none)

Two further tries on the routed tree were dropped: the router's own routed-tree repair (skew
873 to 870 ps, insertion 3.19 to 3.27 ns) and holding the trunk, spine and ribs to Metal5 and
TopMetal1 (spread 0.79 to 0.67 ns but insertion 3.19 to 3.30 ns and the SRAM lead 0.31 ns).

Flow faults found
-----------------

* The final stage extracted the routed design but never gave the result to the timer: the
  router takes extraction only through a SPEF file. Its "setup slack" was that of the routed
  design with no wire load: +0.031 ns where sign-off read -1.040 ns on the same layout, and
  -0.685 ns once the SPEF was read. This also explains R12's -0.033 against -8.88 ns. The rest
  of the gap (0.35 ns on the worst path) is sign-off's maximum-RC slow corner against the
  nominal rules of the flow; the global-route and ECO repairs now keep 0.35 ns of margin.
* The global-route stage read a congestion report that the router writes only when it
  overflows, so a stale report from an earlier run in the same folder was counted (the
  constant 49 and 99 of the trials). The report is now deleted first, and a route without
  overflow allowed is the proof of none.
* No port had a buffer, and sign-off's port_buffers item failed on 85 ports; buffer_ports now
  runs in placement, with insert_buffer on the ports that are constant in functional mode.
* Shift-mode hold was repaired only before routing; the routed tree's skew between
  neighbouring capture flip-flops gave -0.347 ns at the slow corner. The ECO now runs a shift
  session first.

A trial with the router's sign-off aim (its timing and repairs take sign-off's factors) was
dropped: hold repair under it filled lane 2's FMA paths with hold buffers, and sign-off read
setup -5.64 ns.

Trials on sign-off subsets
--------------------------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - flow's final slack
     - sign-off setup, slow (func)
     - other misses
   * - b3
     - unit homes, soft blockages, H-tree
     - -0.028 (no wire load)
     - -1.603 ns, 497 ends
     - recovery -0.628; shift hold -0.347/-0.174/-0.075; clock slew 157.6 ps; 1 cap pin;
       85 ports without buffer
   * - c1
     - + sign-off aim, port buffers, shift ECO
     - -1.286
     - -5.644 ns, 3,770 ends
     - typical setup -0.756; recovery -0.329
   * - d1
     - spine tree, port buffers, shift ECO, no aim
     - +0.031 (no wire load)
     - -1.040 ns, 163 ends
     - 2 cap pins
   * - d2
     - + final-stage SPEF, ECO margin 0.35 ns
     - -0.307
     - -0.458 ns, 396 ends
     - recovery -0.210; 3 cap pins
   * - d3
     - + register port and host read register at the centre, request registers in channels
     - +0.070
     - -0.126 ns, 13 ends
     - clock slew 170 ps, 7 pins
   * - e1
     - + margin at global route (closing configuration)
     - +0.135
     - -0.123 ns, 3 ends
     - clock slew 161 ps, 4 pins

Routing, antenna, placement, grid, macros, crossings and power passed on every trial that ran
them; hold in both modes passed from d1 on.

Closing run
-----------

A clone of commit 4369f3c (layout files of 999de01, pending rows of 063672b) was built into an
empty build folder with ``make final views`` and then ``make signoff SIGNOFF_RUN_ARGS=--record``
(the whole sign-off run took 1,987 s at its longest check; figures in ``runs/signoff.csv``).
The flow reproduced trial e1 stage by stage (ECO cells, final slack +0.135 ns).

::

    SIGNOFF OPEN kf_observer (not signed off): 26 passed; open: slack, clocks;
      not applicable: lock, frozen, rebuilt, levels, faults, record
    fail setup/func/slow_1p08V_125C: -0.12316 ns (at least 0), u_xbar.bwrite_value[22]$_DFF_P_/Q
      to gen_bank[4].u_bank.u_sram.write_data_q[54]$_DFF_N_/D; 3 of 20378 endpoints miss
    fail slew/func/typ_1p20V_25C: 161.1 ps (at most 150), gen_bank[1].u_bank.capture[24]$_DFF_P_/CLK;
      4 of 18637 pins over
    PASS  routing, antenna, drc (590 rules, 0 markers), lvs, electrical, ir, power, equiv, rtl,
      gatesim, bench, coverage, mutants, crossings, corners, parasitics, sdc, constrained,
      exceptions, placement, grid, macros, structure, size, design, goals

The lock check is not applicable in the clone, which has no locked limits beside it; the
limits file itself is committed and read by every other check.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ns)
     - hold WNS (ns)
   * - func, slow
     - −0.123 (3 endpoints)
     - +0.384
   * - func, typical
     - +0.924
     - +0.227
   * - func, fast
     - +1.529
     - +0.133
   * - scan_shift, slow
     - +3.587
     - +0.328
   * - scan_shift, typical
     - +5.554
     - +0.181
   * - scan_shift, fast
     - +5.883
     - +0.089

Recovery and removal are met at every corner (recovery +0.525 ns slow). The flow's final stage
reads setup +0.135 ns and hold +0.104 ns with the nominal rules at the slow and fast corners;
sign-off reads 0.258 ns worse for setup at the slow corner (maximum RC) and 0.044 ns better
for hold at the fast one (func), so the 0.35 ns margin of the repairs was not enough on the
three half-cycle paths from the crossbar band to the east column. The flow does not time the
typical corner.

.. list-table::
   :header-rows: 1

   * - figure (closing run)
     - R12
     - R13
   * - router violations after the ECO
     - 253
     - 0
   * - gcells over capacity after the global-route repair
     - 63
     - 0
   * - antenna nets (sign-off)
     - 369
     - 0
   * - DRC markers / LVS shorts
     - 21 / 36
     - 0 / 0
   * - slew and capacitance pins over (slow)
     - 277 / 107
     - 0 / 0
   * - setup WNS func slow / typical
     - −8.88 / −2.13 ns
     - −0.123 / +0.924 ns
   * - hold WNS func / scan_shift (worst corner)
     - −0.66 / −1.47 ns
     - +0.133 / +0.089 ns
   * - clock slew at typical
     - 327 ps, 187 pins over
     - 161 ps, 4 pins over
   * - core_clk insertion / spread, slow (clock report)
     - 6.63 / 3.11 ns
     - 3.19 / 0.79 ns
   * - SRAM clock lead
     - 0.29 ns
     - 0.19 ns
   * - fabric_clk insertion / spread
     - 0.62 / 0.10 ns
     - 1.23 / 0.28 ns
   * - static drop VDD / VSS
     - 2.57 / 1.93 %
     - 0.13 / 0.20 %
   * - power, typical, workload
     - 116.4 mW
     - 116.0 mW
   * - hold-buffer share
     - 1.291 %
     - 1.237 %
   * - crossbar's longest route
     - 2,342 um
     - 2,108 um

The static drop reads 0.131 % on VDD and 0.197 % on VSS with the mended grid, a margin of
2.8 % per rail to the specification's 3 %. Sign-off's clock figures: ``core_clk`` mean arrival
2.76 ns slow, 1.64 ns typical, 1.03 ns fast, skew 0.757 ns; ``fabric_clk`` 1.16, 0.70 and
0.45 ns.

The project's own checks on the closing layout: the cell audit of every stage and of
``final.v`` passes, the floorplan and scan check passes (1,026 checks, 61.72 % at the
outline), the route check passes, both equivalence proofs pass (3,541 and 59,449 points), the
shift simulation passes all 8 chains, the four-state reset check passes on RTL and netlist,
and the clock report fails on insertion, spread and the SRAM lead. The exit criterion failed
in this run because the ECO's list of new cells named fill cells as hold buffers; with the
list mended (commit ff117b1) it passes on the same layout at 1.237 %.

What stays open, each in ``signoff/pending``: setup at the slow corner on three half-cycle
paths, clock slew on four capture clock pins of bank 1 (the capture clock gates of banks 0 and 1
and one copy of each stand on the rows over bank 0, y 1,311 to 1,319 um, so their leaf nets
cross the bank; a trial after the closing run that kept registers over a bank out of the
channel rib's tiles left the gates where they were, with insertion 3.31 ns and spread
0.77 ns, so the cause, the tree stage's placement or the legalizer, is not settled), the ``core_clk`` insertion and spread with the SRAM lead just under its
window, and the crossbar's longest route. The clock report counts registers and SRAM pins; the
clock gates and the lockup latch that the issue names are not yet among its sinks. None of
these was attempted three times with a different remedy, so none is closed as missed.

A last trial raised the repairs' setup margin from 0.35 to 0.50 ns: the flow's final stage read
-0.096 ns in place of +0.135 ns, so the margin stays at 0.35 ns. ``make test`` passed on the
clone of commit adb2169 with the closing build (pytest 237 passed and 6 listed misses, unit
benches, design, bench, mutants and coverage, early sign-off, route check, audits, both
equivalence proofs, scan shift and reset simulations).

