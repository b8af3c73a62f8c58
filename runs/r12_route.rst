R12 straps over the SRAMs and a second placement pass
=====================================================

R11 left 2,660 router violations. Of its 2,266 on Metal5, 1,531 lay within 30 um of a
bank's pin edge, over the bank, and 611 in the channels between the banks, where the core
grid's Metal5 straps crossed every bank and channel every 30.24 um, one or two of them along
each pin edge. R12 changes the power grid and the placement; the
netlist is that of R11. The layout was built in a separate working tree whose flow files
equal those of commit 0e3c14b.

Power grid
----------

Each SRAM gets four Metal5 straps from a grid of its own (VDD, VSS in turn every 24 um, the
first VDD centred 33.78 um from the pin edge, mirrored on MX macros), which still puts a VDD
strap over the ``VDD!`` and the ``VDDARRAY!`` bars; the core grid leaves its straps out over
the macros. Between the banks of a column the core straps and their TopMetal1 vias are taken
out. ``check_power_grid`` passes for both nets.

.. list-table::
   :header-rows: 1

   * - flow, same netlist
     - gcells over capacity after the global-route repair
   * - R11 (core straps everywhere)
     - 1,538
   * - SRAM grids with the first VDD strap at 23.78 um, channels cleared
     - 1,198
   * - the same at 33.78 um (kept)
     - 775

The first detailed route on the kept grid, however, started from 319,529 violations (R11:
117,200) and had 423,148 after its second pass, and it was stopped. The router's estimate of
a first route on each stage's database found the cause after the clock tree:

.. list-table::
   :header-rows: 1

   * - database
     - R11 estimate
     - R12 grid estimate
   * - placement
     - 194,517 (trial placement of the R11 flow)
     - 195,432
   * - clock tree stage
     - 84,689
     - 222,374
   * - shift hold stage
     - 90,794
     - 225,019
   * - global route stage
     - 83,070
     - 289,951

In R11 the post-tree timing repair had placed the crowded die again on its own ("wire
-12.1 %, the fullest tracks at 128 % for 153 %"). On the R12 grid it did the same and put it
back because setup came out worse. Four ways of calling it again after the tree were tried on
the clock tree stage: placement improvement after the repair (no re-placement), the repair
without its re-placement followed by placement improvement (placed again, put back for
setup), placement improvement without the timing aim ahead of the repair (no
re-placement), and a first repair with a setup margin of -5 ns (placed again, put back). The 2,035 hold buffers
that the global-route stage added on the R12 grid (225 in R11), most of them in the middle
span, came on top.

Second placement pass
---------------------

The gain that the repair's re-placement gave came from undoing what the placement regions
stretch. The placement stage now dissolves the groups and then runs a second global
placement from where the cells stand, without regions, before the scan chains are stitched:

.. list-table::
   :header-rows: 1

   * - placed design, R12 grid
     - without the second pass
     - with it (kept)
   * - placed wire length (placer's count)
     - 9.75 m
     - 7.36 m
   * - first-route estimate
     - 195,432
     - 17,306
   * - crossbar route, longest
     - not run
     - 2,342 um (R11: 2,343 um)
   * - gcells over capacity after the global-route repair
     - 775
     - 63

The place report shows the crossbar slack, the region fills (lanes 64 to 65 %, channels 72
to 74 %) and the SRAM read loads as before; the floorplan and scan check passes
(1,026 checks, chains of 2,329 and 2,330 flip-flops).

Global route
------------

After the clock tree (819 balance buffers), hold repair in functional and shift mode (707 and
1,785 buffers) and the global-route repair (1,197 hold buffers), 63 gcells were over capacity.
The stage's own timing on global routes read setup -6.86 ns and hold -1.21 ns: 571 nets,
84 of them clock nets, were routed over three times their pin spread plus 300 um, such as a
net of 304 um between its pins (``_022585_``) that took 3.85 mm from the channel between
banks 4 and 5 round the east column to a load just above bank 4. Over the banks TopMetal1 is
the only upright layer, and the crossings of the east column between its channels and the
north band exceed it.

Detailed route and ECO
----------------------

Detailed routing (seven threads, 6,000 s limit) went from 89,732 violations after the first
pass (R11: 117,200) to 255 and stopped itself as not closing at 4,704 s. The ECO stage took
1,846 s, added no cells, and left 253 in its report. 235 of the 255 are Metal5 shorts over
the east bank column (x 1,800 to 2,800 um, y 600 to 1,200 um). The final stage's own
extraction reads setup -0.033 ns and hold -0.061 ns, with 375 nets over the antenna ratio.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - approved cells at every stage and in final.v
     - pass
   * - floorplan and scan targets
     - pass, 1,026 checks; chains of 2,329 and 2,330 flip-flops
   * - scan shift simulation on final.v
     - pass, 8 chains
   * - four-state reset check, RTL and final.v
     - pass
   * - equivalence of final.v (RTL step and gate step)
     - pass, 3,541 and 59,449 points
   * - hold-buffer share
     - pass, 1.291 % (29,754 of 2,305,315 um²)
   * - route check against the open items
     - pass, 253 router violations, setup -0.033 ns, hold -0.061 ns
   * - insertion delay and spread, slow corner
     - miss, 6.63 ns and 3.11 ns (registers 3.74 to 6.63 ns, mean 4.25 ns); SRAM lead 0.29 ns;
       and one tap net, ``clock_tap_register_0_1``, has no extracted parasitics
   * - utilization at placement
     - 69.83 %

The hold-buffer share doubled against R11 (0.615 %), with the shift-mode repair (1,785
buffers) and the global-route repair (1,197) the largest parts.

Sign-off run
------------

The whole run (``signoff run --record``, 2,904 s on eight cores) was made on the R12 layout
with the configuration of commit 0e3c14b; its figures are in ``runs/signoff.csv``. Verdict:
SIGNOFF OPEN, 22 checks passed.

::

    PASS  lock, design, size, placement, structure, bench, grid, crossings, coverage, equiv,
          macros, parasitics, corners, exceptions, constrained, sdc, power, ir, rtl,
          gatesim, mutants, goals
    N/A   frozen, rebuilt, levels, faults, record (figures written, nothing to compare)
    OPEN  antenna      369 nets, such as scan_in[1] on TopMetal1 at 1600 (at most 200)
    OPEN  electrical   6 of 19: 277 slew and 107 capacitance pins over at the slow corner
    OPEN  slack        33 of 42: setup/func slow -8.877 ns, typ -2.126 ns, fast +0.757
                       (u_interp.operation[2] to operand_a[4]);
                       setup/scan_shift slow +4.427, typ +5.220, fast +5.674;
                       hold/func slow -0.662, typ -0.397, fast -0.204 (u_interp.operand_b[6]);
                       hold/scan_shift slow -1.474, typ -0.871, fast -0.525 (bank 0 captures);
                       recovery/func/slow -0.032 (core reset synchronizer to sensor_x[26])
    OPEN  clocks       14 of 16: clock slew 327 ps (at most 150) at the typical corner, 187 pins
    PASS  power        116.4 mW (typical corner, workload run)
    PASS  ir           static drop 2.57 % on VDD and 1.93 % on VSS (at most 3 %)
    OPEN  lvs          10 of 11: 36 shorts
    OPEN  drc          3 of 7: spacing on Metal2 (3), Metal3 (1), Metal5 (15), TopMetal1 (2)
    OPEN  routing      4 of 16: the router's own violations, by rule and layer

Against R11: router violations 2,660 to 253, LVS shorts 109 to 36, Metal5 spacing faults 605
to 15, setup at the slow corner -13.73 to -8.88 ns (2,630 to 1,815 endpoints), at the fast
corner met, recovery -2.00 to -0.03 ns, clock slew 492 to 327 ps. Hold in functional mode
now misses at the slow corner too, on a register of the interpolator behind a tree branch
that the global router sent round the east column, and shift-mode hold misses on more
endpoints (141 at the slow corner, 9 in R11). The clock report reads insertion 6.63 ns and
spread 3.11 ns (R11: 6.01 and 2.42). The setup misses sit on nets joined by the shorts or
routed round the east column; the final stage's own extraction, which does not merge
shorted nets, reads -0.033 ns.

The drop rose from 0.17 % to 2.57 % on VDD. The power-grid step that clears the bank
columns had also removed the rails' via stacks there (see the floorplan notes, power grid);
it is mended in commit 1270462, which has not been routed yet.

Next
----

* Route the mended grid, and read the drop again.
* The east column's vertical crossings: logic of lane 0 and of the interpolator stands above
  bank 4 and in the channels below it, and every net between them crosses the bank on
  TopMetal1. The global router sends 571 nets round the column, 84 of them clock nets,
  which gives the late tree branches, the hold misses and the remaining shorts. A floorplan
  that keeps other units' logic out of the corners over the top banks, or a placement
  fence on the channels, is the next step; the clock tree's own nets want routing ahead of
  the signals.
* Antenna: repair at global route and after the ECO stage, since the route now nearly closes.
