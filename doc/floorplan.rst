Floorplan and placement
=======================

``kf_observer`` is laid out as one flat level. The eight covariance banks stand in two
columns against the west and east edges of the core, the four FMA lanes lie between the
columns, the three map macros run along the south edge and the schedule table stands on the
north edge over the east column. The flow's settings are in ``flow/settings.tcl``, and
``make floorplan``, ``make power-grid``, ``make scan-swap`` and ``make place`` build the
stages in ``build/layout``. ``make place-report`` writes the placed figures below,
``make check-floorplan`` holds the placed layout to the targets of this note, and
``make placed-def`` writes the placed DEF that the early sign-off run reads.

.. image:: images/placed.png
   :alt: placed layout, with the bank columns, the lanes between them and the map row

The picture is written by ``make placed-picture`` from the placed DEF of the four-lane run
in the results table.

Outline
-------

The core is a rectangle of 1.6:1, wide along east-west, sized so that the synthesized
cells of the frozen RTL and the twelve macros fill 62 % of it. The width is rounded to the
site (0.48 um) and the height to the row (3.78 um):

* core area = (cell area + macro area) / 0.62
* width = sqrt(1.6 x core area), height = width / 1.6

The die adds 9.60 um (20 sites) on the east and west and 7.56 um (two rows) on the north
and south.

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - cell area
     - macro area
     - core
   * - plan estimate
     - 100,000
     - 1.60 mm²
     - 1.10 mm²
     - about 2,640 x 1,650 um
   * - trial synthesis with four lanes (placement results below)
     - 117,199
     - 1.81 mm²
     - 1.10 mm²
     - 2,740.32 x 1,712.34 um
   * - frozen RTL (commit de10f6a), fixed outline
     - 116,486
     - 1.834 mm²
     - 1.096 mm²
     - 2,749.92 x 1,719.90 um

The outline was fixed at RTL freeze and stands in ``flow/settings.tcl`` as
``core_width`` and ``core_height``. The die is 2,769.12 x 1,735.02 um (4.804 mm²).

Data flow
---------

The arrangement follows from what each lane reads and writes.

* Every lane reads every bank through the crossbar, 64 bits from a capture register next to
  the bank's ``A_DOUT`` pins into the lane's operand register, in one cycle and over at
  most 2.0 mm.
* At four lanes lane ``l`` owns rows ``l``, ``l + 4``, ``l + 8`` and so on, which are stored
  in banks ``l`` and ``l + 4``. These two home banks are the only ones that the lane writes.
* ``A_DOUT[i]`` lies at the same offset along the pin edge of every bank (10.6 um plus
  11.24 um a bit for the low half, 425.2 um onwards for the high half). Since every bank
  is R0 or MX, bit ``i`` of all banks in one column lines up on one vertical.

With the banks in one field in the middle and the lanes beside it, every crossbar bit runs
across the whole field, over the macros, and a lane on one side is at least 1,640 um from
the far bits of the other column before any vertical distance. With one column against each
side edge and the lanes between them, bit ``i`` of the west and of the east column are
1,915.68 um apart, so a select half-way is 958 um from both, and no crossbar wire has to
cross a column. That is the arrangement used.

Macros
------

Both SRAM views have all signal pins on the bottom edge of the outline (y = 0 in the
LEF), with the supplies ``VDD!``, ``VDDARRAY!`` and ``VSS!`` as upright Metal4 bars over
the whole macro. So R0 turns the pins south and MX turns them north. The script
``flow/place_macros.py`` finds the macros by master and instance name, derives the
orientation from the pin edge and writes the placement.

.. list-table::
   :header-rows: 1

   * - item
     - value
     - derivation
   * - bank (``RM_IHPSG13_1P_256x64_c2_bm_bist``)
     - 784.48 x 118.78 um
     - LEF
   * - halo on the pin edge
     - 5 um
     - room for the port flip-flops next to the pins
   * - halo elsewhere
     - 20 um
     - plan
   * - pin channel
     - 102.06 um
     - 100 um rounded up to 27 rows, with both pin edges on row boundaries
   * - gap between the pairs
     - 42.16 um
     - two 20 um halos rounded up to whole rows from channel to channel
   * - bank column
     - 784.48 x 721.40 um
     - 4 x 118.78 + 2 x 102.06 + 42.16
   * - column places
     - x = 29.76 and 1,945.44 um
     - one halo inside the west and east core edges, on the site grid
   * - span between the columns
     - 1,091.20 um
     - core width less two columns and four halos
   * - map row
     - 3 x 784.48 + 2 x 40 um
     - centred on the south edge, pin edges on a row boundary, MX
   * - schedule table (``RM_IHPSG13_1P_256x48_c2_bm_bist``)
     - 596.48 x 118.78 um
     - one halo under the north edge, centred over the east column, R0

Bank ``b`` sits in column ``b // 4`` (0 west) and row ``b % 4`` from the north. Rows 0 and
2 are R0 and rows 1 and 3 MX, so each pair faces one channel, and the two home banks of
lane ``l`` stand level with each other on both sides of the lanes. The columns are
centred between the top of the map row and the north edge, so that the bands above and
below them come out equal (413.10 and 411.88 um). Every macro is placed on the site grid,
with its pin edge on a row boundary, and held fixed. Each macro has one placement blockage
that covers its outline and halo. Rows are cut 20 um beside and 5 um above and below the
macros, so no row runs under a macro, in the 20 um between a column and the core edge or
in the 40 um gaps of the map row. The rows of each channel run on into the span between
the columns.

Pins
----

``flow/place_pins.py`` places the ports from the side lists in the settings, buses by
rising bit index.

.. list-table::
   :header-rows: 1

   * - edge
     - ports, in order
     - layer
     - pitch
   * - west, north to south
     - ``smp_strobe``, ``smp_valid``, ``smp_ready``, ``smp_data[0..63]``
     - Metal3
     - 4.20 um (10 tracks)
   * - east, north to south
     - ``est_valid``, ``est_last``, ``est_error``, ``est_data[0..63]``
     - Metal3
     - 4.20 um
   * - north, west to east
     - ``scan_in``, ``scan_en``, ``test_mode``, ``core_rst_n``, ``fabric_clk``, AHB inputs,
       ``core_clk``, ``ahb_hwdata``, AHB outputs, ``scan_out``
     - Metal2
     - 4.80 um (10 tracks)

The bank columns fill the middle of both side edges, so the west and east runs (277 um
each) are centred between the top halo of the banks and the north end of the edge. The
sample input unit and the estimate output then sit in the north-west and north-east
corners, next to their pins and near the sequencer. The north run is placed so that
``core_clk`` lies at the middle of the north edge. Signals route on Metal1 to TopMetal1,
and nothing of the block is drawn on TopMetal2.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - shape
     - derivation
   * - Metal1
     - 0.44 um rails on every row
     - cell supply pins
   * - Metal5, logic
     - 2 um straps, VDD every 30.24 um, VSS 15.12 um above VDD, centred between rails; none
       between the banks of a column
     - see below
   * - Metal5, SRAMs
     - 2 um straps of each SRAM's own grid: VDD, VSS, VDD, VSS every 24 um, the first VDD
       centred 33.78 um from the pin edge
     - see below
   * - TopMetal1
     - 2.5 um straps, pairs every 90 um with a 4 um gap, block supply pins
     - one pair straddles the middle of the core; width see below

The Metal5 straps run east-west over the logic, 30.24 um apart (eight rows), where the two
straps and their spacing take about 13 of the 72 Metal5 tracks of a pitch, 18 %. They lie
in the middle of a row, because a strap over a rail of the other net blocks that rail's via
stack to TopMetal1. They meet only the TopMetal1 straps: the rails take their current from
their own via stacks to TopMetal1.

Each SRAM has a grid of its own, and the core grid leaves out its Metal5 straps over it. The
SRAM's ``VDD!`` bars cover the 38.8 um next to its pins, ``VDDARRAY!`` the far 73.3 um
(from 45.5 um on) and ``VSS!`` the whole height, all upright on Metal4. Four straps, VDD and
VSS in turn every 24 um with the first VDD centred 33.78 um from the pin edge, put one VDD
strap over each VDD bar and two VSS straps across the macro, with Metal4 to Metal5 and
Metal5 to TopMetal1 vias. The MX macros, whose pins face north, get the mirror image, so
that on every macro the first 32 um from the pin edge carry no strap. In the R11 route 1,531
of the 2,266 Metal5 violations lay within 30 um of a bank's pin edge, where the core grid
had put one or two straps over every bank.

Between the banks of a column (the channels and the gaps between bank pairs, from 20 um
west to 20 um east of the banks) the core grid's Metal5 straps are taken out after the grid
is built, with their vias to TopMetal1; the rails' via stacks to TopMetal1, which have small
Metal5 pads of their own, stay. The crossbar leaves the channels on Metal3 and Metal5, and
in R11 another 611 Metal5 violations lay in them; their cells take their supply from the
rails' via stacks like every other cell. The first version of this step, on which the R12
layout was built, took the stacks' Metal5 pads for straps and removed the stacks in the
bank columns as well, so that channel cells were fed along their rails from the middle span:
sign-off's static drop rose from 0.17 to 2.57 % on VDD and from 0.20 to 1.93 % on VSS,
worst at the west ends of the west channels. The step now cuts only boxes of the strap
width, and keeps 108 stacks a net in a west channel, as R11 had; no layout has been routed
on it yet. With both changes, the gcells over
capacity after the global-route repair went from 1,538 (R11) to 1,198 with the first SRAM
strap at 23.78 um and to 775 at 33.78 um (R12 trials, one run each). ``check_power_grid``
passes for VDD and VSS after the grid and again after placement.

Every rail meets the TopMetal1 strap of its net in a via stack as wide as the strap, and
these stacks stand every 7.56 um along the strap, so no Metal2 or Metal4 wire runs
north-south under a strap. At 6 um the straps took 12 um of every 90 um, 13 % of those two
layers. At 2.5 um they take 5.6 %. The narrowest strap tried, 2 um, left the Metal5 straps
over the SRAMs without vias to TopMetal1, and the grid check failed.

Scan
----

After the grid, every flip-flop is rebuilt as ``sg13g2_sdfrbpq_1`` under its own name,
with SCE on ``scan_en``. After global placement the chains are stitched by location:

* the core flip-flops are cut into eight strips from west to east, each chain's share of
  the total, less the fabric flip-flops for chain 7, whose strip takes rising-edge flip-flops
  alone and leaves the falling-edge ones beside it to chain 6
* in each strip the falling-edge flip-flops come first, snaking north to south in 50 um
  bands, then the rising-edge ones, snaking back north
* chain 7 starts with the ``fabric_clk`` flip-flops and an ``sg13g2_dllrq_1`` lockup latch
  on the fabric clock, with its reset tied high
* a chain never ends on the first stage of a synchronizer (``*_sync.stage0``)
* the AND gate that drives ``scan_out[i]`` takes the chain's last Q in place of
  ``scan_in[i]``, and ``scan_in[i]`` feeds the chain's first scan input

The frozen four-lane netlist gives four chains of 2,330 and four of 2,329 flip-flops (18,636, of
them 102 on ``fabric_clk``), by the floorplan and scan check of each run.

Placement regions
-----------------

Every unit has a home from the data flow, and ``flow/lane_regions.py`` draws it as a region
from the placed macros and the netlist. A unit's members are its registers by name and the
cells whose named neighbours all belong to it, since synthesis names only the registers.

.. list-table::
   :header-rows: 1

   * - region
     - units
     - reason
   * - lane ``l``, one box across the span
     - ``gen_lane[l]``
     - level with its home banks; lanes 1 and 2 next to the crossbar band, 0 and 3 beyond
       them, each with its share of the span
   * - crossbar band, on the middle line of the columns
     - the AND-OR selects that captures of two or more banks reach, the crossbar's and the
       address generator's registers, the reset synchronizer, the register port and the host
       read register
     - every bit ``i`` of every bank is equally far; every bank channel and read source is
       within reach of the centre
   * - north corners, over both columns round the table
     - sequencer, sample input, divide unit, estimate output
     - partners in the north band and the span, next to the sample and estimate pins
   * - south corners, over the maps
     - interpolator, the sensor and grid registers (``u_seq.u_registers``)
     - the interpolator reads the maps and these registers; no unit is split between a north
       and a south corner
   * - pin channels (fences)
     - each bank's named port cells, and request registers whose logic ends in that bank
     - next to the pins; the write paths have half a cycle

Over a bank only TopMetal1 runs north-south, so the place report counts, for each bank, the
signal nets with pins both north and south of it within its x range. In R12 these were 238 to
458 a bank, more than the roughly 200 TopMetal1 tracks left over a bank by the straps, and the
global router sent 571 nets round the east column. With the homes above they are 117 to 204
(R13 place report), and global routing ends with no overflow. The global-route stage also
counts nets whose route is over twice their pins' half perimeter and 200 um longer.

The global placer uses the regions once. The legalizer treats any region as a fence, so the
groups are dissolved after the first pass; the channel cells are then held, soft blockages
over the channels keep other cells out of them, and a second global placement goes on from
where the cells stand without the regions. Kept to the end, the fences made the legalizer push
the buffers that repair puts on the capture nets out of the channels onto the rows over the
banks (a capture net of bank 0 ran 2,146 um to a buffer 153 um away).

.. list-table::
   :header-rows: 1

   * - region
     - cells
     - region
     - fill after placement
     - y range
   * - crossbar band
     - 66,821 um²
     - 108,171 um²
     - 66.0 %
     - 881 to 979 um
   * - lane 0
     - 258,692 um²
     - 411,882 um²
     - 66.6 %
     - 1,353 to 1,727 um
   * - lane 1
     - 257,244 um²
     - 411,882 um²
     - 67.6 %
     - 979 to 1,353 um
   * - lane 2
     - 257,429 um²
     - 411,882 um²
     - 67.6 %
     - 507 to 881 um
   * - lane 3
     - 258,752 um²
     - 411,882 um²
     - 65.9 %
     - 134 to 507 um
   * - north corners
     - 310,743 um²
     - 594,347 um²
     - 69.2 %
     - 1,311 to 1,727 um
   * - south corners
     - 474,602 um²
     - 685,771 um²
     - 69.0 %
     - 134 to 549 um

The cell areas are those of the member search on the scan-swapped netlist, the fills those of
the R13 place report. The channels end 40 to 44 % full.

Placement
---------

The placement stage runs:

1. the regions and fences
2. the SRAM capture flip-flops (the one that each ``A_DOUT`` drives) put at their pins, in
   the two rows next to the pin-edge halo, alternately by bit, and held through global
   placement
3. global placement for wire length at a density of 0.60 with the regions, then the channel
   cells held, soft blockages over the channels and a second pass without the regions
4. the scan chains
5. a ``sg13g2_buf_2`` on every switching port, kept from repair, since sign-off wants a
   buffer at each port
6. ``repair_design``, then ``repair_timing`` for setup, with the placement wire estimate
7. detailed placement, ``check_placement`` and the grid check

Timing uses ``constraints/func.sdc`` (5 % derates, setup uncertainty 0.194 ns) at the
slow corner with estimated parasitics.

The DEF written by the placement stage names the TopVia1 arrays of the grid by a generate
rule that the sign-off's technology LEF calls by another name, and that LEF cannot read it.
``make placed-def`` therefore writes ``build/layout/4_placed.def`` with the generated vias
spelled out as shapes (``flow/fixed_vias.py``).

Clock tree
----------

``core_clk`` enters at the middle of the north edge, over the span between the bank columns.
The skew limit of 0.6 ns holds over the clocked sinks, the registers and the SRAM clock pins
with their lead; a clock gate's own clock pin is no skew sink, because the clock-gating checks
hold its enable. This is the tree of release 1.1 (run R23), which release 1.2 (run R24) trims
on its routed wires (section Routed trim). Release 1.0's tree (run R14, tag
``v1.0``) had one inverter at each branch point for both ways out of it and read 3.297 ns of
insertion and 0.729 ns of skew; a leaf-cell tree that met the insertion delay but not sign-off's
setup is kept on the branch ``leaf-cell-tree`` (runs R16 to R22).

The flow draws the top of the tree after the floorplan (``flow/clock_tree.tcl``) and leaves
the levels below it to the tree builder:

* a trunk inverter at the pin, and two centre inverters in the span level with the gap between
  the bank pairs (y = 929.88 um), 797 um further south, one for each half of the spine
* at each spine junction, 390 um north and south of the centre, one inverter for each of its
  two ribs
* four ribs across the core: one through each pair of pin channels (y = 738.99 and
  1,120.77 um) and one through each band (y = 340.74 and 1,519.02 um), as far from the centre
  as the north band allows below the schedule table
* on each rib, two inverters at the middle of the core (one for each half of the rib) and one
  at the middle of each quarter, and at each of the 16 rib ends two inverters side by side,
  one for each of its two columns of 343.74 um

All of them are ``sg13g2_inv_4``, six levels, so the clock keeps its sense at the rib ends. No
tree inverter drives wire in two directions. A stage of the top is the driver's resistance into
the wire that it drives: in release 1.0 the rib middles drove both halves of a rib and took 0.33
to 0.37 ns, and the rib ends drove two columns' first builder buffers, up to 0.24 pF. Every way
from the pin to a rib end has the same cells and 2.42 mm of wire, and no tree wire runs along a
bank column: the ribs cross the columns only in the channels and the bands, where the rows are
free, and the spine stays in the span. The rib heights are found from the macro blockages, so
they follow the floorplan. Each sink listens on the rib end inverter of its tile (the rib
nearest in height, the column it stands in), and a clock gate or clock inverter whose registers
lie in several tiles is copied into each of them and stands at the middle of its registers.

The tree builder then builds the whole clock below the 32 rib end inverters in one pass, with
the top held fixed, from ``sg13g2_buf_4`` alone and with at most eight loads a buffer, since
Liberty's fanout limit of 8 holds on clocks too. The SRAM clock gates listen on an inverting tap
of their tile, driven from the quarter level, so that the builder does not balance them with
the registers.

``fabric_clk`` has one ``sg13g2_buf_4`` at the pin, so that the port drives one input, and a
trunk of ``sg13g2_buf_4`` at most 300 um apart from there to the centre of its 103 registers,
1,023 um away. The builder makes the tree below the trunk. In release 1.0 the builder's first
level hung on the pin's buffer and its slew was 0.44 ns at the slow corner.

Balance
~~~~~~~

Two steps follow the builder, as in release 1.0:

* Each leaf buffer that stands more than 30 um from the centre of its registers goes there.
  The builder had left some across a bank from their registers, which gave the clock slew miss
  of R13.
* The design's clock inverter, which gives the falling-edge registers their clock, and every
  copy of it take ``sg13g2_inv_4`` and are kept from repair.

The stage then routes the design globally and reads every clock arrival on those routes at the
slow corner, with the constraints' derates (``flow/clock_balance.tcl``). It only ever makes a
unit later, by ``sg13g2_buf_1`` cells (about 0.1 ns each) in front of its clock input, so the
latest register sets the insertion delay:

* Each rib end inverter is delayed until its latest register comes with the latest register of
  the tree. Rib ends with few sinks, or with shallow trees below them, came up to 0.4 ns early.
* Each leaf cell (a builder leaf buffer, or a clock gate that drives registers) whose registers
  come more than 0.30 ns before the latest register is delayed to 0.25 ns before it.
* Each SRAM clock gate is delayed until its macro leads the register mean by 0.235 ns, inside
  the SRAM lead window of 0.2 to 0.3 ns that the SRAM read budget assumes. Detailed routes read
  0.01 to 0.02 ns less than the stage.
* Each clock inverter is delayed to 0.10 ns before the latest register. The falling-edge
  registers are the SRAM write registers, whose half-cycle paths from the bank request and
  crossbar write value registers set the slow corner's setup slack (with every clock pin at one
  arrival they read -0.165 ns on the R14 layout), while their paths on to the SRAM pins have
  2.8 ns and more to spare.

Each round legalizes its new cells and routes their nets before the next reading: stacked where
they were put, a chain of ten read 0.1 to 0.15 ns less than once the rows had spread them. The
balance places about 350 delay buffers. The constraints are then read again with the tree in
place, and the stage repairs setup.

Spine and rib nets have a routing rule of their own, ``clock_trunk``: twice the spacing on
Metal4 to TopMetal1, and a width of eight tracks on Metal3, which steers the ribs to Metal5.
Global routing takes no layer range for single nets. The same width on Metal2 as well kept the
trunk off Metal2 on global routes, but detailed routes of the wide nets carried up to three times
the capacitance that the balance had read (R23 trial F1), and the routed skew was 0.567 ns
against 0.554 ns without it (trials F2 and F3). The builder's own nets keep its default rule.

Routed trim
~~~~~~~~~~~

The design's own global route, after the tree stage, can send tree nets round crowded ground
beside the banks, and the balance cannot see that. On the first layout of the current RTL the
falling-edge write registers of banks 0 and 1 came 0.25 ns later, against the register mean,
on the routed tree than on the tree stage's routes, and the spread over the clocked sinks was
0.74 ns. So after detailed routing a stage of its own (``flow/clock_trim.tcl``) extracts the
routed design, scales the capacitance to sign-off's maximum RC (1.12) and reads every
register and SRAM clock pin of ``core_clk``. It takes balance delay cells out in front of late
units, nearest first, until every register comes at most 0.52 ns after the earliest SRAM pin:

* no register may come closer than 0.05 ns to that pin
* no cell that feeds an SRAM clock pin is taken out, so the SRAM lead stays as the balance set it
* each cell's loads move to its input net, and the nets are routed again incrementally

The later ECO stages then repair timing with the trimmed tree.

Insertion budget
~~~~~~~~~~~~~~~~

The budget is set at the slow corner, from the pin to the clock pin of a register, at the clock
report's aim of 2.6 ns, which leaves 0.4 ns of the 3.0 ns limit to detailed routing. The top of
the tree has six levels over 2.42 mm. The largest rib end inverter takes about 2,400
registers, so the fanout limit of 8 asks for four buffer levels below it (8^3 = 512 < 2,400 <=
8^4), and a gated branch has its clock gate as a fifth. A stage of ``sg13g2_inv_4`` or
``sg13g2_buf_4`` with a clean input edge takes about 0.1 ns at this corner, and the wire it
drives adds the rest. Each row counts the wire into the cells named and their own delay; the
last column is read on R23's routed, extracted layout with the constraints' derates.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - wire into them
     - budget (ns)
     - R23 (ns)
   * - pin to trunk inverter
     - 1 ``sg13g2_inv_4``
     - at the pin
     - 0.10
     - 0.19
   * - centre
     - 2 ``sg13g2_inv_4``
     - 797 um
     - 0.30
     - 0.20
   * - spine junctions
     - 4 ``sg13g2_inv_4``
     - 390 um
     - 0.25
     - 0.18 to 0.19
   * - rib middles
     - 8 ``sg13g2_inv_4``
     - 199 um
     - 0.25
     - 0.16 to 0.21
   * - rib quarters
     - 16 ``sg13g2_inv_4``
     - 687 um, Metal5
     - 0.25
     - 0.15 to 0.23
   * - rib ends
     - 32 ``sg13g2_inv_4``
     - 344 um
     - 0.30
     - 0.06 to 0.22, after 0 to 0.5 ns of balance delay
   * - top of the tree
     - six levels
     - 2.42 mm
     - 1.45
     - 1.04 to 1.33 without the balance delay, 1.25 to 1.74 with it
   * - builder levels and gates
     - 2 to 5 cells
     - under 350 um
     - 1.15
     - 0.63 to 1.22
   * - register clock pin
     - up to 11 levels
     -
     - 2.60
     - 2.21 to 2.63 (mean 2.39)

The top now meets its budget; in release 1.0 it read 1.56 to 1.91 ns on the routed layout, most
of it at the centre and the rib middles, which drove wire in two directions. The latest
registers set the insertion delay at 2.63 ns, 0.03 ns over the aim and 0.37 ns under the limit.

The table compares the uniform H-tree of 4 x 4 tiles with the spine and ribs, both built from
the same placement and measured in the same way.

.. list-table::
   :header-rows: 1

   * - figure at global route, slow corner
     - uniform H-tree
     - spine and ribs
   * - insertion delay, registers (min to max)
     - 3.35 to 4.17 ns
     - 2.44 to 3.13 ns
   * - spread over every sink
     - 1.01 ns
     - 0.68 ns
   * - SRAM lead
     - 0.31 ns
     - 0.30 ns
   * - delay buffers
     - 890
     - 83, all in front of SRAM gates
   * - clock slew, slow and typical corner
     - 0.60 and 0.40 ns
     - 0.40 and 0.31 ns
   * - gcells over capacity after repair
     - 0
     - 0
   * - setup and hold slack after the global-route repair
     - -0.50 and +0.06 ns
     - -0.48 and +0.08 ns

Repair after routing
--------------------

After detailed routing and the routed trim, the ECO stages repair timing in shift mode and
then in functional mode with the router's own repair, which prices wires at the nominal
extraction and keeps a margin for sign-off's maximum RC. A last stage (``flow/close.tcl``)
then extracts the whole design, scales it to sign-off's maximum and minimum RC (1.12 and 0.88),
and mends what is left:

* a falling-edge register that misses setup gets delay cells in front of its clock inverter,
  where the paths it launches to the SRAM pins keep their slack and its latest register stays
  within the trim's 0.52 ns of the earliest SRAM pin (the schedule table's address register,
  fed from the register port across the die, took two on the first layout)
* slew and capacitance limits with 5 % margin, then setup with 0.03 ns, and hold only where it
  misses its margin
* only new and resized cells are legalized, without the placement's padding, and their nets
  routed again

Results
-------

The current result is run R07 (the runs table in ``runs/``): setup slack +0.062 ns with no
failing endpoint, the longest crossbar route 2,343 um with +1.9 ns of slack, one gcell
over capacity, lane regions 68 to 71 % and the crossbar band 78.6 % full. The RTL changes
between R03 and R07 that removed the structural paths below are in the run records. The
table below compares the first four-lane floorplan (run R03) with the eight-lane one.

The figures are from ``make place`` and ``make place-report`` on the four-lane netlist of
117,199 cells, with the eight-lane run on the earlier floorplan beside them. They rest on
ideal clocks and on estimated wires, and the SRAM read paths on the kit's Liberty views.
Both runs took under a minute for the placement stage and about a minute for the report on
8 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - eight lanes, central field
     - four lanes, side columns
   * - setup WNS / TNS, slow corner
     - -2.251 / -1,612.9 ns
     - -3.618 / -2,432.8 ns (1,806 of 21,915 endpoints failing)
   * - SRAM read, worst
     - +0.378 ns
     - +0.377 ns
   * - crossbar (capture to lane operand), worst
     - -0.129 ns, 3 of 512 failing
     - +1.516 ns, none of 256 failing
   * - ports, worst
     - +1.245 ns in, +1.199 ns out
     - +2.435 ns in, +1.016 ns out
   * - core utilization after repair
     - 70.6 %
     - 72.0 %
   * - lane regions
     - 65.0 to 69.9 %
     - 69.9 to 71.4 %
   * - crossbar band
     - none
     - 80.6 %
   * - pin channels
     - 90.0 and 92.8 %
     - 30.8 to 43.0 %
   * - longest crossbar route, along the path's pins
     - 4,185 um
     - 2,654 um (limit 2,000 um)
   * - bank capture flip-flops beyond 20 um of their pins
     - 320 of 512
     - 179 of 512
   * - A_DOUT to capture flip-flop, banks
     - mean 19.5 to 30.3 um, longest 61.6 um
     - mean 14.8 to 22.6 um, longest 34.1 um
   * - A_DOUT to capture flip-flop, maps and table
     - mean 13.0 to 18.4 um, longest 29.9 um
     - mean 13.0 to 20.6 um, longest 31.5 um
   * - global routing
     - 11,922 gcells over capacity
     - 13,076 gcells over capacity, 7,326 of them over the banks

The early sign-off run (``signoff run --early``) on ``build/layout/4_placed.def`` of the
same run gave SIGNOFF PARTIAL, with lock, sdc, constrained and exceptions passing in both
modes (2 min 47 s). The plain ``4_place.def`` stopped it at the DEF reader (ODB-0421 on the
TopVia1 array rule), which is why ``make placed-def`` exists.

The paths that set the WNS come from the RTL's structure, not from the floorplan:

* the write-source select in front of the banks' falling-edge input registers
  (``u_seq.bwrite`` to ``write_data_q``, -3.62 ns on all 512 endpoints). It now reaches both
  columns, 1.9 mm apart, within the half cycle.
* ``u_seq.broadcast`` to every lane operand, the interpolator, the divide unit and the
  estimate buffer in one cycle, -1.33 ns, 1,037 of 1,152 endpoints failing
* the AHB read-data select into ``u_ahb.read_data_core``, -1.36 ns on all 32 bits
* the FMA multiplier stage (``man_a_1`` to ``product_2``, -0.27 ns, 26 of 2,364 failing)

The bank address, enable and mask registers, which the sequencer also drives across the
span, pass with +0.37 ns.

Ideas judged at placement
-------------------------

All rows are four-lane runs on the same netlist and outline.

.. list-table::
   :header-rows: 1

   * - change
     - before
     - after
     - kept
   * - channel fences for the bank port cells
     - channels 68 to 93 %, 219 captures beyond 20 um, 11,528 gcells over
     - channels 32 to 40 %, 171 beyond 20 um, 9,914 gcells over
     - yes
   * - crossbar band on the middle line
     - crossbar +0.586 ns, longest 4,558 um, 9,914 gcells over, WNS -3.863 ns
     - crossbar +1.516 ns, longest 2,654 um, 13,076 gcells over, WNS -3.618 ns
     - yes
   * - BWRITE value register in the crossbar band
     - WNS -0.912 ns, TNS -43.6 ns, 142 endpoints failing (73 in the sequencer, 61 bank write
       data, 7 FMA, 1 estimate output), 89 gcells over
     - WNS +0.062 ns, TNS 0, none failing, 1 gcell over
     - yes
   * - sequencer region round the schedule table, with the BWRITE register in the band
     - as above
     - WNS -1.298 ns, TNS -252.3 ns, 722 failing (445 in the sequencer, 61 FMA), 16,091
       gcells over
     - no

The band is kept because the crossbar is held to its length and slack. The 3,162 gcells of
overflow that it adds lie, like the rest, in the west half of the core, and all of them are
counted before the clock tree and without layer adjustments.

The two new rows come from ``make place place-report`` on the netlist in ``build/synth`` of
117,199 cells, with the failing endpoints grouped by unit from the same placed database. The
sequencer region was a suggested region in the span between the columns, from the north edge
down, round the table and its halo (157,726 um² of cells at 62 %, 256,680 um², y 1,406 to
1,724 um). It held the sequencer's cells by name and the logic that only they reach, less the
sensor and grid tables, which the interpolator reads at the south edge. With these tables the
region did not fit above lane 1. The sequencer came out compact, but its ring round the table
still put the issue state and the stage registers up to 1,000 um apart, lane 0 had to move
into wider corners over the columns, and global routing overflowed. That is why it was dropped.

Open items
----------

* The longest crossbar route is 2,108 um against 2,000 um (R13 place report), from the
  captures at the east end of bank 7 to lanes 0 and 3 at the top and bottom of the span,
  with 2.46 ns of setup slack.
* Bank 1 and 2 still have about 200 signal nets crossing them, near the TopMetal1 tracks left
  over a bank; detailed routing closes on R13, but a larger netlist change may not.
* The global-route count of detoured nets (about 21,000, 2,800 of them clock nets) uses a
  loose criterion and has not been broken down by cause.
* The floorplan and scan check (``scripts/check_floorplan.py``) does not check the
  lockup latch's clock pin or chain wire length.
