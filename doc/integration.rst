Newberga-KF integration notes
=============================

``kf_observer`` is the Kalman observer of the wafer-stage motion-control SoC, hardened as
one flat block on IHP SG13G2. The SoC carries two instances of it, one for the wafer stage
and one for the reticle stage. Each takes the sample words on its west edge, streams the
estimate from its east edge, and has its AHB-Lite register port, clocks, resets and scan
ports on its north edge. What is seen at the ports and registers is given in the interface
specification (Newberga-KF interface), and these notes cover what the SoC needs to place,
clock, power and test the block.

Release 1.2. The sign-off command passes on the released layout (SIGNOFF PASS), and the
``core_clk`` insertion delay and skew meet the specification; the crossbar's longest route
still misses its budget (README, section Status). Figures below come from run R24, the release
run (the record "R24 mended sequencer, address generator and AHB slave, new layout" and its
whole sign-off run), unless a sentence says otherwise. The
hand-off views are built by ``make views`` and are the only source for the SoC's flow.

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
   * - timing models, one session a corner, with the constraints' derates
     - ``kf_observer_slow_1p08V_125C.lib``, ``kf_observer_typ_1p20V_25C.lib``,
       ``kf_observer_fast_1p32V_m40C.lib``
     - ``flow/timing_view.tcl``, then ``flow/derate_model.py``
   * - insertion delay and worst arc of each port of each model, at a 20 fF load
     - ``kf_observer_slow_1p08V_125C_summary.txt`` and the same for ``typ`` and ``fast``
     - ``flow/model_summary.py``
   * - netlist
     - ``kf_observer.v``
     - ``flow/final.tcl``
   * - parasitics, extracted as sign-off extracts
     - ``kf_observer_slow.spef``, ``kf_observer_typ.spef``, ``kf_observer_fast.spef``
     - ``flow/view_spef.tcl``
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
It holds the 12 SRAM macros and, in R24, 116,827 synthesized cells, which came to 149,683
instances in the final netlist.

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
(``build/layout/pin_order.rst``). The table below is that file for the R14 layout, whose pins
R24 keeps (the same file), pasted as
``flow/pin_order.py`` wrote it; it is regenerated with the views and must be pasted again
when the pins move. Positions are pin centres on the die edge.

.. generated by flow/pin_order.py from build/layout/final.def

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
     - first (um)
     - last (um)
     - pitch (um)
   * - north
     - ``scan_in[0..7]``
     - Metal2
     - x 1168.32
     - x 1201.92
     - 4.80
   * - north
     - ``scan_en``
     - Metal2
     - x 1206.72
     -
     -
   * - north
     - ``test_mode``
     - Metal2
     - x 1211.52
     -
     -
   * - north
     - ``core_rst_n``
     - Metal2
     - x 1216.32
     -
     -
   * - north
     - ``fabric_clk``
     - Metal2
     - x 1221.12
     -
     -
   * - north
     - ``ahb_hresetn``
     - Metal2
     - x 1225.92
     -
     -
   * - north
     - ``ahb_hsel``
     - Metal2
     - x 1230.72
     -
     -
   * - north
     - ``ahb_haddr[0..15]``
     - Metal2
     - x 1235.52
     - x 1307.52
     - 4.80
   * - north
     - ``ahb_htrans[0..1]``
     - Metal2
     - x 1312.32
     - x 1317.12
     - 4.80
   * - north
     - ``ahb_hwrite``
     - Metal2
     - x 1321.92
     -
     -
   * - north
     - ``ahb_hsize[0..2]``
     - Metal2
     - x 1326.72
     - x 1336.32
     - 4.80
   * - north
     - ``ahb_hburst[0..2]``
     - Metal2
     - x 1341.12
     - x 1350.72
     - 4.80
   * - north
     - ``ahb_hprot[0..3]``
     - Metal2
     - x 1355.52
     - x 1369.92
     - 4.80
   * - north
     - ``ahb_hmastlock``
     - Metal2
     - x 1374.72
     -
     -
   * - north
     - ``ahb_hready``
     - Metal2
     - x 1379.52
     -
     -
   * - north
     - ``core_clk``
     - Metal2
     - x 1384.32
     -
     -
   * - north
     - ``ahb_hwdata[0..31]``
     - Metal2
     - x 1389.12
     - x 1537.92
     - 4.80
   * - north
     - ``ahb_hreadyout``
     - Metal2
     - x 1542.72
     -
     -
   * - north
     - ``ahb_hresp``
     - Metal2
     - x 1547.52
     -
     -
   * - north
     - ``ahb_hrdata[0..31]``
     - Metal2
     - x 1552.32
     - x 1701.12
     - 4.80
   * - north
     - ``scan_out[0..7]``
     - Metal2
     - x 1705.92
     - x 1739.52
     - 4.80
   * - east
     - ``est_valid``
     - Metal3
     - y 1661.10
     -
     -
   * - east
     - ``est_last``
     - Metal3
     - y 1656.90
     -
     -
   * - east
     - ``est_error``
     - Metal3
     - y 1652.70
     -
     -
   * - east
     - ``est_data[0..63]``
     - Metal3
     - y 1648.50
     - y 1383.90
     - 4.20
   * - west
     - ``smp_strobe``
     - Metal3
     - y 1661.10
     -
     -
   * - west
     - ``smp_valid``
     - Metal3
     - y 1656.90
     -
     -
   * - west
     - ``smp_ready``
     - Metal3
     - y 1652.70
     -
     -
   * - west
     - ``smp_data[0..63]``
     - Metal3
     - y 1648.50
     - y 1383.90
     - 4.20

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

R24 meets that cap. Its clock report at the slow corner reads a ``core_clk`` insertion of
2.64 ns (registers 2.24 to 2.64 ns, mean 2.42 ns) and a skew of 0.50 ns over the clocked sinks,
the registers and the SRAM clock pins (the SRAM pins 2.14 to 2.26 ns). The clock gates' own
pins, which are no skew sinks, arrive from 1.29 to 2.21 ns. ``fabric_clk`` reads 2.02 ns with a
spread of 0.39 ns. At the typical and fast corners ``core_clk`` reads 1.61 and 1.03 ns.
Release 1.0 (R14) read 3.30 ns of insertion and 0.73 ns of skew.

For balancing, each corner's insertion delay of both clocks as the timing models give it
(their clock tree arcs, from an ideal edge at the pin, nominal: without the derates, which
the timing arcs carry) stands below beside sign-off's mean clock arrival at the registers, the
point that the port budgets count from (``-reference_pin``). The SoC should bring each clock to
the block's pin that much ahead of its own registers of the same interface, and take the mean,
not the minimum or the maximum, as the block's latency. The table is generated: ``make
model-comparison`` writes it beside the comparison, and ``make model-notes`` copies it into
``doc/model_figures.rst``, which this page includes; the figures below are those of run R24's
layout and sign-off, and a release run refreshes them with the same two targets.

.. include:: model_figures.rst

The SRAM clock pins are brought ahead of the register mean inside the block (the floorplan
note, section Clock tree), which is why each model's minimum lies well under the mean; R24
measured a lead of 0.212 ns, inside the window of 0.2 to 0.3 ns.

``fabric_clk`` enters through one ``sg13g2_buf_4`` at its pin, so the port is one cell input
(``core_clk`` likewise drives one ``sg13g2_inv_4``). Up to R13 the tree builder's first
level hung on the port, 0.26 pF, and the models' insertion then lay 0.4 ns under sign-off's,
which drives the pin through an ``sg13g2_buf_4``.

Timing models against sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The models are written to give the SoC, at every port, the slack that sign-off reads on the
same layout, or less. ``make views`` makes them, each corner in a router session of its own:

- Parasitics as sign-off extracts them (``flow/view_spef.tcl``): sign-off's timer on the final
  DEF, the flow's extraction rules, every cut layer given the technology LEF's resistance, and
  one extraction scaled to 1.12 (slow) and 0.88 (fast) of its capacitance. These are also the
  SPEF views. The router's own extraction, which the layout flow keeps for its reports, gives
  vias no resistance (sign-off's wires have 2 to 6 times its resistance) and moved port slacks
  by up to 30 ps.
- Sign-off's libraries: for this kit the flow platform's standard-cell views, an older release
  than the kit's that the layout flow reads, whose delays moved the sample ports by up to 50 ps,
  and the kit's SRAM views.
- The constraints with their derates and without the driving cells (the SoC drives the ports
  with its own cells). The model writer times the port checks (setup, hold, recovery, removal)
  with the derates but writes the clock-to-output arcs at nominal delay, which left the outputs
  up to 0.10 ns optimistic at the slow corner (0.245 ns in the old group comparison, which also
  counted no driver and an ideal edge); ``flow/derate_model.py`` scales each late delay table by
  the late derate (1.05) and each early one by the early derate (0.95). The clock tree arcs stay
  nominal, for balancing.

``make model-comparison``, which ``make signoff`` runs after the whole sign-off run, then
compares every port with a port delay, bit by bit, for setup and hold at each corner
(``build/layout/model_comparison.txt``):

- sign-off's slack of the port: an output's from sign-off's own table; an input's, which that
  table does not hold (it keeps each endpoint's worst path only), from a session of sign-off's
  timer set up as sign-off's (``flow/port_slack.tcl``: the SDC read from the project's root,
  sign-off's parasitics and libraries, one corner a session, clocks propagated). The
  comparison fails unless that session reproduces every output slack of sign-off's table and
  the reference pins, and no input's slack lies above a path of the table;
- the model's slack of the port: the model alone timed by the same timer in a bench of the
  block's ports (``flow/model_ports.py``, ``flow/model_slack.tcl``) with sign-off's clocks,
  uncertainties, driving cells and loads, and each port delay counted from sign-off's early
  or late clock arrival at the reference pin; the constraints' derates act on the drivers and
  not on the model, which carries its own.

An arc whose model slack lies more than 20 ps above sign-off's fails the comparison, as does a
port whose slack is found on one side only. The worst difference of each corner is in the
table above (its last column). Setup and hold of the inputs agree with sign-off within a few
picoseconds. The outputs read 0.1 to 0.3 ns less in the model than in sign-off: sign-off
counts an output's launching register and the reference register on one clock tree and credits
their common path (clock reconvergence), which a model, timed from its clock pin, cannot; in the
SoC no register of the block shares that path with the SoC's registers, so the model's figure is
the one to close on.

Left out of the comparison, and listed in it with both figures: ``core_rst_n``, bounded only by
a max delay that ignores clock latency (``set_max_delay -ignore_clock_latency``). A Liberty
check counts from the clock pin and holds the block's clock latency, so the model reads that
port about one clock latency above sign-off (1.71 ns at the slow corner in R24); the SoC must carry the
bound with the constraints view (``kf_observer_func.sdc``), not from the model. Unread inputs
(``ahb_hburst``, ``ahb_hprot``, ``ahb_hmastlock``, ``ahb_htrans[0]``) have a port delay but no
path, and have no arc in the model.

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
SoC with the scan constraints view. In R24 sign-off meets setup and hold in both modes at
every corner (worst setup +0.025 ns, func, slow; worst hold +0.095 ns, scan_shift, fast).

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
straps, as ideal sources, so its figure is the block's share alone. R24 reads 0.091 % on VDD
and 0.107 % on VSS, which leaves the SoC's grid 2.91 % and 2.89 % down to the straps. R24's
power at the typical corner in the workload run is 118.1 mW per instance (88.1 mW internal,
30.0 mW switching, 31.5 mW of it in the clock network).

Scan
----

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - chains
     - 8, ``scan_in[i]`` to ``scan_out[i]``, of 2,329 or 2,330 flip-flops (R24)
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
and is read from the netlist view. The shift simulation passed on all 8 chains of R24's final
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
