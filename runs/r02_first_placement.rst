R02 first placement at eight lanes
==================================

The first placement used the eight-lane netlist (187,948 cells) on the planned central
bank field, with the lanes in side strips wrapping into the north and south bands.

.. list-table::
   :header-rows: 1

   * - class
     - worst slack (ns)
     - failing endpoints
   * - SRAM read
     - +0.378
     - 0
   * - crossbar
     - −0.129
     - 3 of 512
   * - FMA
     - −0.809
     - 191
   * - all
     - −2.251
     - 1,985 of 29,918

The worst paths were RTL structure, not placement: the sequencer's BWRITE select into the
banks' falling-edge write data registers (−2.25 ns), the broadcast select fanned out to
every destination in one cycle (−2.04 ns) and the AHB read select (−1.98 ns). The
longest crossbar route was 4,185 um against the 2.0 mm budget, the pin channels were 90
to 93% full, and 320 of 512 DOUT loads sat more than 20 um from their pins. Placing the
capture flops at the SRAM pins moved the SRAM read class from −0.32 to +0.38 ns, and
timing repair at placement took WNS from −7.95 to −2.25 ns. A 50% partial blockage over
the channels emptied them (WNS −6.29 ns) and was dropped.

The trial synthesis then set four lanes (R01), which made this floorplan obsolete.
