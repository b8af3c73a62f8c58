R01 trial synthesis and the lane count
======================================

We synthesized the complete RTL at the slow corner (1.08 V, 125 C) with the approved cell
list, first at the planned eight lanes and then at four. Registers keep their RTL names
and are never merged. The counts are the project's cell count of the synthesized netlist
(logic cells leave out buffers and ties, as sign-off's ``logic_cells`` does).

.. list-table::
   :header-rows: 1

   * - LANES
     - logic cells
     - registers
     - buffers
     - all cells
     - standard-cell area (um²)
     - worst setup slack at synthesis (ns)
   * - 8
     - 173,282
     - 25,931
     - 16,981
     - 190,265
     - 2,824,845
     - −1.62
   * - 4
     - 107,136
     - 17,657
     - 8,994
     - 116,132
     - 1,794,498
     - −1.34

A lane costs about 16,500 cells, against the plan's 9,500: the FMA takes about 7,000 and
the register file with its four read ports about 7,000. The rest of the block is about
41,000. Four lanes give the count nearest the planned 100,000, so ``LANES`` is 4. Eight
lanes would also exceed both the 1.5 size bar (150,000) and the sign-off run's capacity.

Update cycles scale inversely with the lane count, so the schedule at four lanes must fit
the whole sample in 7,750 cycles and keep the update at or below 7,200 cycles, which is
3,600 scaled to eight lanes.

The worst paths at synthesis were the interpolator's clamp after its FMA (−1.34 ns), the
half-cycle path from the sequencer's BWRITE select into the banks' falling-edge data
registers (−0.72 ns), and the FMA's multiplier stage. They are addressed in the placement
runs.
