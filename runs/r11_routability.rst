R11 routability of the frozen outline
=====================================

The R09 route stopped with 12,474 violations after 3,300 s. On this commit's netlist (the
R09 netlist with the AHB request change) the same flow left 447 gcell edges over capacity
after the global-route repair, and its detailed route started from 457,020 violations and
had 33,055 left after 3,600 s, when it was stopped. The trials below were judged on the
placed design, by global routing alone (overflow and wire length) and by the router's own
estimate of a first detailed route, which routes a copy of the placed design without timing.
That estimate was 354,113 violations for the placement of R09 and 457,020 were found on the
real first route after the clock tree and repairs, so it ranks placements and does not
foretell counts.

Placement
---------

.. list-table::
   :header-rows: 1

   * - placement of the frozen netlist
     - global-route wire
     - gcell edges over capacity
     - first-route estimate
   * - ``-timing_driven -skip_io`` (wire length alone), as in R09
     - 18.65 mm
     - 163
     - 354,113
   * - with the timing aim
     - 22.07 mm
     - 7,856
     - not run
   * - with the timing and the routability aims
     - 21.93 mm
     - 8,298
     - not run
   * - with the routability aim, density held to 0.70
     - 19.39 mm
     - 723
     - not run
   * - the placer's defaults
     - 18.80 mm
     - 666
     - not run
   * - schedule table on the west column, pins north
     - 18.27 mm
     - 2,542
     - not run
   * - schedule table against the north edge, ports beside it
     - not run
     - not run
     - 572,779
   * - estimate output held in the north-east corner
     - not run
     - not run
     - 535,436
   * - two free sites right of every cell
     - not run
     - not run
     - 251,646
   * - one free site on each side
     - not run
     - not run
     - 265,279
   * - one left and two right, or three right
     - not run
     - not run
     - 308,060 and 324,849
   * - two right, and cells below the table's pin-edge ends at 40 %
     - not run
     - not run
     - 277,434
   * - two right, and TopMetal1 straps of 2.5 um (kept)
     - not run
     - 337
     - 194,517

The first row's placement had the options ``-timing_driven -skip_io``, and ``-skip_io`` turns
the timing and routability aims off, so it placed for wire length alone. The other rows name
the aims that their trials had. Their option lists were not recorded.

Layer shares kept free for detailed routing overflowed global routing at every level tried:
5 % on every layer left 11,568 gcells over capacity, 0.15 on Metal2 and 0.10 on Metal3 left
5,355, and the shares of 0.65, 0.5 and 0.15 that suit smaller IHP blocks left over 20,000.
No layer keeps a share.

The placements with the timing or the routability aim are 5 to 20 % longer in wire and put
more of lane 0 and the sequencer into the north-east corner over bank 4, whose only ways
south are TopMetal1 over the macro and the span's edge. The estimate output, held in that
corner, crowded the top edge of bank 4 more than it relieved the mouth of the east lower
channel, where its value registers and read select had spread. Moving the schedule table
cleared the north band but crowded the columns' inner edges.

Padding and the grid
--------------------

The router's worst places in the estimate lie where cells stand densest in rows: the ends
of the table's pin edge, the inner edges of the east column and the top of bank 4. Two free
sites right of every cell, kept from global placement through every legalization, cut the
estimate by 29 %. The TopMetal1 straps were 6 um wide, and every rail meets the strap of its
net in a via stack as wide as the strap, every 7.56 um, so no Metal2 or Metal4 wire passes
under a strap. At 2.5 um the straps block 5.6 % of those two layers in place of 13 %, and the
estimate fell by another 23 %. A 2 um strap left the Metal5 straps over the SRAMs without
vias to TopMetal1, and the grid check failed.

Mutant survivors
----------------

The mutant check passes on the changed RTL (28 of 30 caught, 18 of 20 in control logic,
one proved equivalent). Its four survivors were each put into a copy of the RTL by hand and
run through the unchanged bench with every port traced against the unmutated design:

.. list-table::
   :header-rows: 1

   * - survivor
     - what changes at the ports
   * - 10, bank 0 capture also loads after a write (``kf_bank.sv`` line 87)
     - nothing: the macro output still holds the last word read, which the capture already
       holds (10 runs, no port differs)
   * - 24, ``u_seq.stage`` without reset (``kf_seq.sv`` line 889)
     - nothing: the one register that the draw leaves without reset, ``stage[1].host``, loads
       0 at the first clock edge of any core reset, and its reader is held in reset until
       the release (10 runs)
   * - 99, schedule macro read enable held during writes (``kf_sram_256x48.sv`` line 47)
     - only ``ahb_hrdata`` in the response to a schedule-window write (6 runs)
   * - 109, map 0 enable stuck at 1 for host accesses (``kf_interp.sv`` line 395)
     - only ``ahb_hrdata`` in the response to a map-window write; 360 interpolations with map
       0 selected were bit-identical (6 runs)

The first two are equivalent at the ports. The other two show only read data of a write
transfer, which AHB-Lite and the interface note leave undefined, so no bench check pins
them. They stay listed as survivors.

The same probe found that operand source 7, reserved and read as 0 in the instruction set
(Specification notes, operand sources), gives the lane's last bank capture in the RTL, and
the reference model refuses it as a program error. The three do not agree yet; this is open.

Detailed route
--------------

Three routes were run from this commit's netlist, each on seven threads with a 6,000 s
limit. The router stops a route by itself once the count falls too slowly to reach zero.

.. list-table::
   :header-rows: 1

   * - route
     - gcell edges over capacity after the global-route repair
     - violations after the first pass
     - violations at the end
     - time
   * - without padding, 6 um straps
     - 447
     - 457,020
     - 33,055, stopped by hand at 3,600 s
     - 3,600 s
   * - padding, 6 um straps
     - 2,447
     - not kept
     - 4,221, stopped as not closing
     - 5,105 s
   * - padding, 2.5 um straps (kept, the R11 layout)
     - 1,538
     - not kept
     - 3,098, stopped as not closing
     - 4,364 s

The router names the cause of the rest: most violations lie over banks 4 and 5, where Metal5
is the only horizontal layer and the supply straps cross it every 30.24 um, and it asks
for fewer wires over the banks or thinner straps across them. That is the next work.

The new ECO stage on the routed database took the violations from 3,098 to 2,743 (2,660 in
the report that the route check reads), added no cells, and took back its one timing round
as a loss. The final stage's own extraction reads setup −0.100 ns and hold −0.026 ns, with
455 nets over the antenna ratio.

The layout was built in a separate working tree whose flow differed from commit 15a3a6d
only in comments and one unused setting; the stages after the route ran on the commit.

Own checks on the R11 layout
----------------------------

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
     - pass, 0.615 % (1,822 buffers, 14,270 um²)
   * - insertion delay and spread, slow corner
     - miss, 6.01 ns and 2.42 ns; SRAM lead 0.27 ns
   * - utilization at placement
     - 70.27 %

Sign-off run
------------

The whole run (``signoff run --record``, 2,640 s on eight cores) was made on the R11 layout
with the configuration of commit d61cca8, whose only change from the layout's commit is the
order of the crossing entries. Its figures are in ``runs/signoff.csv``. Verdict: SIGNOFF
OPEN, 22 checks passed.

::

    PASS  lock, design, size, placement, structure, bench, grid, crossings, coverage, equiv,
          parasitics, corners, macros, exceptions, constrained, sdc, power, ir, rtl, mutants,
          gatesim, goals
    N/A   frozen, rebuilt, levels, faults, record (figures written, nothing to compare)
    OPEN  antenna      449 nets, such as ahb_hwdata[10] on Metal5 at 234.65 (at most 200)
    OPEN  electrical   6 of 19: 415 slew and 176 capacitance pins over at the slow corner
    OPEN  slack        33 of 42: setup/func/slow -13.734 ns (u_interp.axis_y to
                       operand_c[5]); setup/func/typ -5.335; setup/func/fast -0.955;
                       hold/func/typ -0.005; hold/func/fast -0.056;
                       hold/scan_shift slow -1.285, typ -0.799, fast -0.505 (bank 2 capture);
                       recovery/func/slow -1.999 (core reset synchronizer to read_pending)
    OPEN  clocks       14 of 16: clock slew 492 ps (at most 150) at the typical corner, 248 pins
    PASS  power, ir    117.7 mW; static drop 0.17 % on VDD and 0.20 % on VSS
    OPEN  lvs          10 of 11: 109 shorts, such as scan_in[0] with _056893_
    OPEN  drc          3 of 9: spacing on Metal2 to Metal4 (22, 33, 32), Metal5 (605),
                       TopMetal1 (9), TopVia1 width (3)
    OPEN  routing      4 of 18: the router's own violations, by rule and layer

Sign-off's own extraction is read by its timer, so parasitics and corners pass and the
timing checks judge the layout; their misses sit on the nets that the unfinished route
leaves open or round about. With the crossing entries reordered, crossings passes. The
narrower TopMetal1 straps keep the drop far under the 3 % limit.
