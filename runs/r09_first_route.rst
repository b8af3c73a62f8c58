R09 first full route of the frozen RTL
======================================

Commit 63f5673: the frozen RTL (de10f6a), the fixed outline, and the stages after
placement run for the first time together (``make final``), from synthesis to the GDS. The
whole sign-off run on the result is R10.

Clock tree
----------

The tree builder alone, from the clock pin, gave 3.48 to 3.72 ns of insertion on estimated
wires and 12 levels, and after global routing its root nets carried 0.3 to 0.6 pF and the
latest registers came at 4.5 ns. Lane and interpolator clock gates drove trees up to 2.4 mm
across. The stage now draws the trunk and H-tree itself, copies each gate into every tile its
registers lie in, and balances the trees (``doc/floorplan.rst``, section Clock tree).

.. list-table::
   :header-rows: 1

   * - tree
     - insertion, estimated wires
     - spread of units
     - balance buffers
   * - tree builder from the pin (first try)
     - 3.48 to 3.72 ns
     - 0.24 ns
     - none
   * - H-tree of buffers, one tap a tile, no balance
     - 1.75 to 4.02 ns
     - 2.27 ns
     - none
   * - H-tree of inverters, two taps a tile, balanced (kept)
     - 2.11 to 2.77 ns
     - units 2.41 to 2.75 ns
     - 554

A first balance loop chased the latest unit, which itself moved later each round, and ran
to 6.5 ns; the kept loop fixes the target at the latest unit as the tile trees left it.

Global routing
--------------

At placement density 0.66 the placed design of the frozen RTL left 1,170 gcell edges over
capacity, against one in R07 on the trial netlist; density 0.60 left 4 before the clock tree
and 32 after repair on global routes. Layer shares kept free for detailed routing (0.30 on
Metal2, 0.25 on Metal3) overflowed and were dropped.

Timing on global routes is far worse than on placement: the placed design of this commit
reads +0.05 ns on estimated wires and −12.0 ns on global routes. Short nets beside the
table macro are routed round it: net ``_010573_`` spans 135 um between its pins and its
route is 2,750 um, north to the die edge, west along it and down past the west end of the
table. East of the table the router finds 34 vertical tracks a gcell for 36 wanted, since
the table blocks Metal2 and Metal4 over 600 um in the middle of the north band, where the
AHB pins, the sequencer and the strip of lane 0 all send their nets south. Repair on those
routes then made it worse (−9.9 ns before, −13.2 ns after).

Tried at placement and global route, none kept:

.. list-table::
   :header-rows: 1

   * - change
     - WNS placed
     - overflow
     - WNS on global routes
   * - this commit (density 0.60)
     - +0.055 ns
     - 23
     - −12.0 ns
   * - table 610 um east of the middle, clear of the pins
     - −0.97 ns
     - 887
     - −9.6 ns
   * - at most 50 % cell density in the north band
     - −2.37 ns
     - 10,437
     - −5.0 ns
   * - lane regions at 70 % (lane 0 still round the columns)
     - +0.075 ns
     - 100
     - −12.2 ns
   * - soft regions for the sample input, estimate output, sequencer and interpolator
     - refused: the cells outside all regions no longer fit (GPL-0301)
     -
     -

The north band needs a new arrangement: lane 0 round the columns, the table under the pins
and the sequencer between them leave too little vertical room. That is the next work.

Detailed routing
----------------

Detailed routing has a time limit of 3,300 s so that the flow ends. The router came down
from 226,665 violations after its first iteration to 12,474 when the limit stopped it, still
falling (45,772 to 13,011 over its last 16 passes). The extraction of the final stage then
found 5,110 faults (opens and shorts left by the router), and takes the route despite them.

.. list-table::
   :header-rows: 1

   * - figure, final stage (6_2_final)
     - value
   * - router violations left
     - 12,474
   * - setup slack, slow and fast corners, extracted wires
     - −0.034 ns
   * - hold slack
     - −0.027 ns
   * - antenna violations (check_antennas)
     - 551 nets
   * - standard cells (fill aside), utilization
     - 141,911 cells, 72.1 % with macros
   * - hold buffers in the lists, share of cell area
     - 1,615, 12,447 um², 0.54 %
   * - hold buffers of the global-route repair, not in a list in this run
     - 151 (about 0.04 % more)

The slack on extracted wires is far better than the global routes foretold (−13.2 ns), so the
global-route estimate, not the route, held most of that miss. With 5,110 faults in the
extraction the figures are not a sign-off; the whole sign-off run is R10.

The clock report on the slow extraction (capacitance 1.11 times nominal, 5 % derate) reads
core_clk insertion 7.28 ns, registers from 3.79 to 7.28 ns (mean 4.33 ns), SRAM clock pins
from 3.60 to 4.26 ns, a spread of 3.68 ns and an SRAM lead of 0.44 ns. On estimated wires
after the balance the registers spanned 2.11 to 2.77 ns. The tile trees and balance chains
were sized on Metal4 estimates, and the routes that the router left open or round about
decide the late sinks; the tree is to be rebalanced on extracted wires.

The flow repeats exactly at eight threads: a second run from synthesis, started by a change
to the make files, gave the same figures at every stage up to the route, which was stopped.

Own checks on this layout
-------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - approved cells at 4_place, 5_1_cts, 5_2_hold, 5_3_shift_hold, 5_4_groute, 6_2_final and in final.v
     - pass at every stage
   * - scan shift simulation on final.v
     - pass, 8 chains of 2,329 or 2,330 flip-flops
   * - four-state reset check on the RTL and on final.v
     - pass, every output known
   * - equivalence of final.v (RTL step and gate step)
     - pass, 3,541 and 59,449 points
   * - hold-buffer share
     - pass, 0.54 % (0.58 % with the unlisted 151, estimate)
   * - insertion delay and spread
     - miss, 7.28 ns and 3.68 ns
   * - utilization at placement and final
     - 70.1 % and 72.1 % (reported, no bar)
