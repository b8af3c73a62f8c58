R07 placed setup slack closed
=============================

Commit 89cc7eb, the R06 netlist placed again with ``make place place-report``.

All 61 failing bank endpoints of R06 had one cause. The source was the crossbar's BWRITE
value register, a rising-edge register that feeds the banks' falling-edge write data
registers, so the path has half a cycle. The placer had put it beside the sample input
in the north-west corner, and its repeater chain to bank 5 ran about 4 mm round the
south edge. We added its 32 flip-flops to the crossbar band on the middle line, where
both bank columns are within about 1.4 mm.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ns)
     - TNS (ns)
     - failing endpoints
     - overflowing gcells
   * - R06
     - −0.912
     - −43.6
     - 142
     - 89
   * - with a sequencer region and the BWRITE register in the band
     - −1.298
     - −252.3
     - 722
     - 16,091
   * - BWRITE register in the band only (kept)
     - +0.062
     - 0
     - 0
     - 1

The sequencer's own failures disappeared with the move, as a side effect: its issue
state regrouped beside its registers. A soft region for the sequencer next to the table
macro made timing worse, because lane 0 was pushed round the columns, and was dropped.
The margin is 62 ps with estimated wires and ideal clocks, so a netlist change can open
the sequencer paths again; the clock tree and routing have not been run.

The worst path is now the host write word into a map macro's falling-edge data register
(+0.062 ns). The longest crossbar route is 2,343 um, over the 2.0 mm budget, with +1.9 ns
of slack.
