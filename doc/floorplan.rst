Floorplan and placement
=======================

``kf_observer`` is laid out as one flat level. The eight covariance banks form a field in
the middle of the core, the FMA lanes lie on both sides of it, the three map macros run
along the south edge and the schedule table sits in the north band under the register
port. The flow's settings are in ``flow/settings.tcl``, and ``make floorplan``,
``make power-grid``, ``make scan-swap`` and ``make place`` build the stages in
``build/layout``. ``make place-report`` writes the placed figures below, and
``make check-floorplan`` holds the placed layout to the targets of this note.

.. image:: images/placed.png
   :alt: placed layout, with the bank field, the lane regions and the map row

The picture is written by ``make placed-picture`` from the placed DEF of the run in the
results table.

Outline
-------

The core is a rectangle of 1.6:1, wide along east-west, sized so that the synthesized
cells and the twelve macros fill 62 % of it. The floorplan stage computes it from the
netlist it reads, and rounds the width to the site (0.48 um) and the height to the row
(3.78 um):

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
   * - first synthesis with eight lanes (used for the results below)
     - 187,948
     - 2.81 mm²
     - 1.10 mm²
     - 3,175.20 x 1,984.50 um

The outline follows the netlist until RTL freeze. The present netlist has nearly twice
the planned cells, so its core is 1.51 times the planned area and every distance below
grows with it.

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
   * - column gap
     - 60 um
     - plan, 20 um of it placeable for the sequencer's address trunk
   * - field
     - 1,629.28 x 721.40 um
     - 2 x 784.48 + 60, and 4 x 118.78 + 2 x 102.06 + 42.16
   * - map row
     - 3 x 784.48 + 2 x 40 um
     - centred on the south edge, pin edges on a row boundary, MX
   * - schedule table (``RM_IHPSG13_1P_256x48_c2_bm_bist``)
     - 596.48 x 118.78 um
     - centred in the north band, R0

Bank ``b`` sits in column ``b // 4`` (0 west) and row ``b % 4`` from the north. Rows 0 and
2 are R0 and rows 1 and 3 MX, so each pair faces one channel. The field is centred
between the top of the map row and the north edge rather than on the core, so that the
bands above and below it come out equal (549 and 548 um on the present outline) and the
lanes on both sides get the same room. Every macro is placed on the site grid, with its
pin edge on a row boundary, and held fixed. Each macro has one placement blockage that
covers its outline and halo. Rows are cut 20 um beside and 5 um above and below the
macros, so no row runs under a macro or in the 40 um gaps of the map row.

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

The west and east runs are centred on their edges, and the north run is placed so that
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
   * - Metal5
     - 2 um straps, VDD every 30.24 um, VSS 15.12 um above VDD, centred between rails
     - see below
   * - TopMetal1
     - 6 um straps, pairs every 90 um with a 4 um gap, block supply pins
     - one pair straddles the middle of the core

The Metal5 straps run east-west over the logic and across the SRAMs' Metal4 bars, where a
macro grid adds the Metal4 to Metal5 vias. ``VDD!`` covers the 38.8 um of a bank next to
its pins and ``VDDARRAY!`` the far 73.3 um, so a VDD strap pitch under 38.8 - 2 = 36.8 um
puts a whole strap over each, whatever the bank's place. At 30.24 um (eight rows) the two
straps and their spacing take about 13 of the 72 Metal5 tracks of a pitch, 18 %, which
leaves over 80 % to the crossbar. The straps lie in the middle of a row, because a strap
over a rail of the other net blocks that rail's via stack to TopMetal1.

The rails in the 20 um between the bank columns are only crossed by straps placed there,
so the TopMetal1 pair is centred on the core. ``check_power_grid`` passes for VDD and VSS
after the grid and again after placement.

Scan
----

After the grid, every flip-flop is rebuilt as ``sg13g2_sdfrbpq_1`` under its own name,
with SCE on ``scan_en``. After global placement the chains are stitched by location:

* the core flip-flops are cut into eight strips from west to east, each chain's share of
  the total, less the fabric flip-flops for chain 7
* in each strip the falling-edge flip-flops come first, snaking north to south in 50 um
  bands, then the rising-edge ones, snaking back north
* chain 7 starts with the ``fabric_clk`` flip-flops and an ``sg13g2_dllrq_1`` lockup latch
  on the fabric clock, with its reset tied high
* a chain never ends on the first stage of a synchronizer (``*_sync.stage0``)
* the AND gate that drives ``scan_out[i]`` takes the chain's last Q in place of
  ``scan_in[i]``, and ``scan_in[i]`` feeds the chain's first scan input

The present netlist gives seven chains of 3,238 and one of 3,237 flip-flops.

Lane regions
------------

Lanes 0 to 3 lie west of the field and lanes 4 to 7 east. Each quadrant holds two
L-shaped regions. The inner one runs up the strip beside the field and turns into the band
over the field's outer row, and the outer one runs along the core edge and turns above the
first. The lanes whose home banks border a band (0, 3, 4 and 7) take the inner shapes. Each
region is sized for its lane's cells at 62 %, or half its quadrant where that is smaller.
The members are the lane's registers by name and the cells whose named neighbours all
belong to that lane, since synthesis names only the registers.

The global placer keeps the members inside, and other cells may enter. The legalizer
treats any region as a fence and drove other cells up to 900 um out of them on the first
runs, so the groups are dissolved once global placement is done. The region outlines stay
in the database for the reports.

Placement
---------

The placement stage runs:

1. the lane regions
2. the SRAM capture flip-flops (the one that each ``A_DOUT`` drives) put at their pins, in
   the two rows next to the pin-edge halo, alternately by bit, and held through global
   placement
3. timing-driven global placement at a density of 0.66
4. the scan chains
5. ``repair_design``, then ``repair_timing`` for setup, with the placement wire estimate
6. detailed placement, ``check_placement`` and the grid check

Timing uses ``constraints/func.sdc`` (5 % derates, setup uncertainty 0.194 ns) at the
slow corner with estimated parasitics.

Results
-------

The figures are from ``make place`` and ``make place-report`` on the eight-lane netlist of
187,948 cells. They rest on ideal clocks and on estimated wires, and the SRAM read paths
on the kit's Liberty views.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS / TNS, slow corner
     - -2.251 ns / -1,612.9 ns (1,985 of 29,918 endpoints failing)
   * - SRAM read, worst
     - +0.378 ns
   * - crossbar (capture to lane operand), worst
     - -0.129 ns, 3 of 512 failing
   * - FMA, worst
     - -0.809 ns, 191 of 4,728 failing
   * - ports, worst
     - +1.245 ns in, +1.199 ns out
   * - core utilization after repair
     - 70.6 %
   * - lane regions
     - 65.0 to 69.9 %
   * - pin channels, upper and lower
     - 90.0 % and 92.8 %
   * - longest crossbar route, along the path's pins
     - 4,185 um (limit 2,000 um)
   * - A_DOUT to capture flip-flop, banks
     - mean 19.5 to 30.3 um, longest 61.6 um
   * - A_DOUT to capture flip-flop, maps and table
     - mean 13.0 to 18.4 um, longest 29.9 um
   * - global routing
     - 11,922 gcells over capacity, 144 of them at the channel mouths
   * - run time, placement stage
     - 48 to 86 s on 8 threads

The paths that set the WNS are the RTL's, not the floorplan's:

* the write-source select in front of the banks' falling-edge input registers
  (``u_seq.bwrite`` to ``write_data_q``, -2.25 ns on 512 endpoints). Over 30 cells sit in
  the half cycle, although the ``bwrite`` registers already lie in the column gap at the
  middle of the field.
* ``u_seq.broadcast`` to every lane operand, the interpolator, the divide unit and the
  estimate buffer in one cycle (-2.04 ns)
* the AHB read-data select into ``u_ahb.read_data_core`` (-1.98 ns)
* the FMA multiplier stage (``man_a_1`` to ``product_2``, -0.81 ns)

Ideas judged at placement
-------------------------

.. list-table::
   :header-rows: 1

   * - change
     - WNS / TNS before
     - WNS / TNS after
     - kept
   * - capture flip-flops placed at the SRAM pins
     - -9.69 / -18,595 ns, SRAM read -0.323 ns
     - -7.95 / -10,217 ns, SRAM read +0.381 ns
     - yes
   * - ``repair_timing`` in the placement stage
     - -7.95 / -10,217 ns
     - -2.25 / -1,613 ns
     - yes
   * - partial blockage (50 %) over the pin channels
     - -2.25 / -1,613 ns
     - -6.29 / -3,297 ns
     - no

The first two rows were taken on successive netlists of the same RTL, 190,265 and 187,948
cells. The partial blockage was meant to keep the channels for the bank ports, since the
placer fills them with the divide unit and the sample buffer. The legalizer took it as a
full blockage and emptied the channels, which moved the capture flip-flops 200 um from
their pins.

Open items
----------

* Placed WNS is -2.25 ns against the goal of -0.32 ns. The four path groups above need
  RTL work (a register stage before the bank write select, a broadcast tree of registers,
  a shorter AHB read select, and the FMA multiplier split).
* The channels are 90 % full, and 320 of the 512 bank capture flip-flops end more than
  20 um from their pins after legalization. Soft blockages at the channel mouths are not
  the remedy, since only 1.2 % of the congested gcells lie there.
* Global routing overflows over the bank field, where the crossbar crosses the macros on
  Metal5 and TopMetal1. The crossbar route estimate (4.2 mm) is twice the 2.0 mm budget,
  partly because the present core is 1.5 times the planned area.
* The floorplan and scan check (``scripts/check_floorplan.py``) does not check the
  lockup latch's clock pin or chain wire length.
