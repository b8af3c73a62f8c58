R06 placement after the structural fixes
========================================

Commit 3680123, synthesized and placed with ``make synth place place-report``
(105,313 logic cells, 115,435 cells, 1.82 mm² of standard cells, 12 macros). The outline
is 2,740.32 x 1,712.34 um with the cells and macros at 62.0% of the core, 72% after
repair.

.. list-table::
   :header-rows: 1

   * - class
     - worst slack (ns)
     - failing endpoints
   * - SRAM read
     - +0.376
     - 0 of 752
   * - crossbar
     - +1.910
     - 0 of 256
   * - FMA
     - +0.042
     - 0 of 2,512
   * - inputs / outputs
     - +0.952 / +1.548
     - 0
   * - all
     - −0.912
     - 142 of 22,750

The failures are in the sequencer (73 endpoints, worst −0.91 ns, from the head word back
into it), the banks' falling-edge write data registers (61, −0.49 ns), four lane FMA
endpoints and one estimate output register (−0.06 ns). The sequencer paths are mostly
repeater chains, so its cells are spread wider than their logic needs. Global routing
finds no overflow. The longest crossbar route is 2,616 um against the 2.0 mm budget,
through lane 0's region round the column ends.

Against the −0.32 ns aim for placed slack this run misses by 0.59 ns. The sequencer and
bank write-data paths are the open items.
