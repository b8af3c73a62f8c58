Newberga-KF integration notes
=============================

``kf_observer`` is the Kalman observer of the wafer-stage motion-control SoC, hardened as
one flat block on IHP SG13G2. The SoC carries two instances of it, one for the wafer stage
and one for the reticle stage. Each takes the sample words on its west edge, streams the
estimate from its east edge, and has its AHB-Lite register port, clocks, resets and scan
ports on its north edge. What is seen at the ports and registers is given in the interface
specification (Newberga-KF interface), and these notes cover what the SoC needs to place,
clock, power and test the block.

The block is **not signed off**. Figures below come from run R12 (flow of commit 0e3c14b,
the record "R12 straps over the SRAMs and a second placement pass" and its whole sign-off
run) unless a sentence says otherwise. Where the closing layout will give a new figure,
the sentence gives R12's and says so. The hand-off views are built by ``make views`` and
are the only source for the SoC's flow.

Hand-off views
--------------

``make views`` writes the views into ``build/views`` from the routed database of the final
stage. Every text view begins with a comment line that names the script that made it and
its source, and ``kf_observer_views.txt`` lists every view with its checksum and generator.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - made by
   * - layout, filled and merged with the cell and SRAM layouts
     - ``kf_observer.gds``
     - ``flow/gds.py``
   * - abstract
     - ``kf_observer.lef``
     - ``flow/views.tcl``, held by ``flow/check_abstract.py``
   * - timing models, one session a corner
     - ``kf_observer_slow_1p08V_125C.lib``, ``kf_observer_typ_1p20V_25C.lib``,
       ``kf_observer_fast_1p32V_m40C.lib``
     - ``flow/timing_view.tcl``
   * - insertion delay and worst arc of each port of each model, at a 20 fF load
     - ``kf_observer_slow_1p08V_125C_summary.txt`` and the same for ``typ`` and ``fast``
     - ``flow/model_summary.py``
   * - netlist
     - ``kf_observer.v``
     - ``flow/final.tcl``
   * - parasitics
     - ``kf_observer_slow.spef``, ``kf_observer_typ.spef``, ``kf_observer_fast.spef``
     - ``flow/extract.tcl``
   * - constraints
     - ``kf_observer_func.sdc``, ``kf_observer_scan_shift.sdc``
     - ``flow/sdc_view.tcl``
   * - pin order
     - ``kf_observer_pins.txt``
     - ``flow/pin_order.py``
   * - approved cells of the kit
     - ``kf_observer_approved_cells.txt``
     - ``scripts/cell_list.py``

Note that the netlist leaves out the fill cells and the antenna diodes, which the GDS
contains. The cell list is derived from the installed slow-corner Liberty of the kit at
build time, so the SoC can derive its own list with the same script.

Size, pins and layers
---------------------

The die is 2,769.12 x 1,735.02 um (4.804 mm²), with the core 9.60 um inside it on the east
and west and 7.56 um inside it on the north and south (the floorplan note, section Outline).
It holds the 12 SRAM macros and, in R12, 115,860 synthesized cells by sign-off's count,
which came to 2,305,315 um² of standard cells in the routed layout.

Every port is a pin on the die edge. The order, layer and pitch follow the floorplan note
(section Pins):

.. list-table::
   :header-rows: 1

   * - edge
     - ports, in order
     - count
     - layer
     - pitch
   * - west, north to south
     - ``smp_strobe``, ``smp_valid``, ``smp_ready``, ``smp_data[0..63]``
     - 67
     - Metal3
     - 4.20 um
   * - east, north to south
     - ``est_valid``, ``est_last``, ``est_error``, ``est_data[0..63]``
     - 67
     - Metal3
     - 4.20 um
   * - north, west to east
     - ``scan_in[0..7]``, ``scan_en``, ``test_mode``, ``core_rst_n``, ``fabric_clk``,
       ``ahb_hresetn``, ``ahb_hsel``, ``ahb_haddr[0..15]``, ``ahb_htrans[0..1]``,
       ``ahb_hwrite``, ``ahb_hsize[0..2]``, ``ahb_hburst[0..2]``, ``ahb_hprot[0..3]``,
       ``ahb_hmastlock``, ``ahb_hready``, ``core_clk``, ``ahb_hwdata[0..31]``,
       ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[0..31]``, ``scan_out[0..7]``
     - 120
     - Metal2
     - 4.80 um
   * - over the block
     - ``VDD``, ``VSS``
     -
     - TopMetal1
     - pairs every 90 um

The west and east runs are 277 um long, centred between the top halo of the bank columns
and the north end of the edge, and ``core_clk`` lies at the middle of the north edge. The
pin-order view gives every port's direction, edge, layer, centre and size, read from the
routed database. ``make views`` also writes the same ports grouped by bus as a table
(``build/layout/pin_order.rst``), from which the positions of the closing layout are to be
copied here.

The block routes on Metal1 to TopMetal1 and draws nothing on TopMetal2. Its abstract
blocks Metal1 to TopMetal1 over the whole outline, so TopMetal2 is free for the SoC over
the block, and the SoC's wires reach the pins only from outside the outline.

Placing the two instances
-------------------------

* Orientations R0, MX, MY and R180 are allowed. MY swaps the sample and estimate edges,
  and MX and R180 put the register port on the south edge. The block is never turned by
  90 degrees, because its pins would then lie across the SoC's preferred directions (Metal2
  vertical, Metal3 horizontal) and its TopMetal1 straps would run parallel to the SoC's
  TopMetal2 straps, which then could not reach them.
* The block needs no halo for its own cells, which stand inside the core margins above.
  The SoC must keep its cells and blockages clear in front of the three pin runs, since
  every pin is reached on its own layer from outside the outline.
* Only TopMetal2 wires of the SoC, and its TopVia2 cuts onto the supply straps, may cross
  the block.

The two instances are the same view. Each needs its own clock tree branch, balanced as in
the next section, and its own AHB select.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``core_clk``
     - 6.451 ns (155 MHz)
     - everything but the register port
   * - ``fabric_clk``
     - 10.0 ns (100 MHz), asynchronous to ``core_clk``
     - the AHB-Lite slave

Each timing model carries the insertion delay of both clocks, as measured on the routed,
extracted layout at its own corner, as clock tree arcs (``min_clock_tree_path`` and
``max_clock_tree_path``) from the clock port. The SoC's tree builder takes the block's
latency from these arcs. The specification caps ``core_clk`` insertion at 3.0 ns and skew at
0.6 ns at the slow corner, and the sensor-interface and position-controller neighbors are
built to the same insertion delay. The SoC therefore brings ``core_clk`` to the clock pins of
the observers and of both neighbors at the same time, and the three trees then meet at
their registers.

R12 missed that cap. Its clock report at the slow corner read a ``core_clk`` insertion of
6.63 ns and a spread of 3.11 ns (registers 3.74 to 6.63 ns, mean 4.25 ns). A layout with such
a tree cannot be balanced against the neighbors by the SoC's clock alone. The typical and
fast insertion delays and those of ``fabric_clk`` were not recorded for R12, and the views
of the closing layout give them. The SRAM clock pins are brought 0.25 ns ahead of the
register mean inside the block (the floorplan note, section Clock tree). R12 measured
0.29 ns, which needs nothing from the SoC.

``fabric_clk`` needs balancing only against the AHB interconnect, because every transfer
crosses into the core by a four-phase handshake (the interface specification,
section Clock crossing).

Port timing budgets
-------------------

The constraints give each interface a share of the period at the block's pins. The budgets
count from the clock arrival at the register nearest the block's mean register arrival
(``-reference_pin`` in the constraints views), so they hold for the SoC only when that
arrival equals the arrival at the neighbors' registers, as above.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - outside the block
     - minimum
   * - sample input
     - ``smp_strobe``, ``smp_valid``, ``smp_data``
     - ``core_clk``
     - inputs arrive at most 2.9 ns after the clock edge
     - 0 ns
   * - sample input
     - ``smp_ready``
     - ``core_clk``
     - the receiver takes 2.9 ns of the period
     - 0 ns
   * - estimate stream
     - ``est_valid``, ``est_last``, ``est_error``, ``est_data``
     - ``core_clk``
     - the receiver takes 2.6 ns of the period
     - 0 ns
   * - register port
     - every ``ahb_*`` input
     - ``fabric_clk``
     - inputs arrive at most 5.0 ns after the clock edge
     - 0 ns
   * - register port
     - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - ``fabric_clk``
     - the receiver takes 5.0 ns of the period
     - 0 ns

Every input is timed with an ``sg13g2_buf_4`` driving it and every output with a 20 fF
load. The SoC must fit its launch, wire and receiving setup into the share outside the
block. It must also meet hold from the clock edge at the boundary on its own, since the
block's inputs are timed for data that change as early as the clock edge and its outputs
are held only to change after it (minimum input and output delays of 0 ns). ``core_rst_n`` has no input delay. It is asserted
asynchronously, released through the block's synchronizer, and its wire to the
synchronizers is bounded to one ``core_clk`` period (6.451 ns). In scan shift every port has
10.0 ns each way at the 50 ns shift period.

The timing models are written in functional mode, from the constraints without the
driving cells, so that the SoC's own drivers are timed against them. The scan inputs and
outputs are held at 0 there and carry no arcs. Shift mode has no model and is timed by the
SoC with the scan constraints view. In R12 the block itself did not
meet setup at the slow corner in sign-off (−8.88 ns on internal paths), so its models are
not yet fit for the SoC's timing.

Resets
------

``core_rst_n`` resets the core, ``ahb_hresetn`` the AHB slave. Their behaviour alone and
together, and their minimum lengths, are given in the interface specification, section
Resets. The SoC must note two points from there: while the core is in reset every AHB
transfer gets ERROR, and a core reset leaves every SRAM undefined, so software loads the
block again after it (see Loading and starting). The AHB reset alone does not stop the
filter.

Power
-----

The supply pins are the block's TopMetal1 straps, ``VDD`` and ``VSS``, 2.5 um wide, in
pairs every 90 um with a 4 um gap, running north to south over the whole block (the
floorplan note, section Power grid). The SoC's grid meets them from TopMetal2 straps, which
run east to west over the block, with TopVia2 cuts at each crossing. The block has no
ring and no pin on any other layer.

The specification allows 3 % static drop per rail, and the drops of the block and of the
SoC's grid add. The block's sign-off feeds each net at its supply pins, the TopMetal1
straps, as ideal sources, so its figure is the block's share alone. R12 read 2.57 % on VDD and 1.93 % on VSS, which leaves the SoC's grid
0.43 % and 1.07 % down to the straps. R12 was built with a fault of the power-grid step
that removed the rails' via stacks in the bank columns, which has since been mended but not
routed (R11, before the fault, read 0.17 and 0.20 %). The closing layout gives the figure
that the SoC plans with. R12's power at the typical corner in the workload run was
116.4 mW per instance.

Scan
----

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - chains
     - 8, ``scan_in[i]`` to ``scan_out[i]``, of 2,329 or 2,330 flip-flops (R12)
   * - shift
     - 20 MHz (50 ns) on both clocks, ``scan_en`` = 1 and ``test_mode`` = 1
   * - functional use
     - ``scan_en``, ``test_mode`` and ``scan_in`` held at 0; ``scan_out`` is then 0
   * - chain 7
     - starts with the ``fabric_clk`` flip-flops, then an ``sg13g2_dllrq_1`` lockup latch on
       ``fabric_clk``, then ``core_clk`` flip-flops; ``scan_in[7]`` is timed on
       ``fabric_clk``, the other inputs and every output on ``core_clk``

``test_mode`` bypasses the core reset synchronizer, so the tester drives every core reset
through ``core_rst_n`` directly. ``scan_en`` holds every clock gate open and selects the scan
input of every flip-flop, so it must reach the block as a clean level for the whole shift.
The chains are stitched by location after placement, so their order is fixed by the layout
and is read from the netlist view. The shift simulation passed on all 8 chains of R12's final
netlist.

Loading and starting
--------------------

After a core reset the SRAM contents are undefined and the sequencer is halted. Software
loads the schedule, the maps, every matrix, the state (normally zero) and the initial
covariance over AHB while ``STATUS.HALTED`` is set, and then sets ``CTRL.RUN``, as the
interface specification gives in its sections Memory windows and Register port. The
program then runs one background update before it waits for the first sample strobe, so
the SoC must not send the first strobe before ``STATUS.WAITING`` is set, or it counts as an
overrun.
