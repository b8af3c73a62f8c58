R03 floorplan for four lanes
============================

At four lanes, lane ``l`` owns rows in banks ``l`` and ``l+4``. We moved the two bank
columns to the west and east core edges with the lanes between them, lane ``l`` level
with both of its home banks, so no crossbar wire crosses a column. The pin channels are
reserved for their banks' port cells during global placement, and a band between lanes
1 and 2 holds the select cells that two or more banks reach.

.. list-table::
   :header-rows: 1

   * - figure
     - eight lanes, R02
     - four lanes, open channels
     - with channel fences
     - with the crossbar band
   * - WNS / TNS (ns)
     - −2.25 / −1,613
     - −3.72 / −2,291
     - −3.86 / −2,624
     - −3.62 / −2,433
   * - crossbar worst slack (ns)
     - −0.129
     - +0.643
     - +0.586
     - +1.516
   * - longest crossbar route (um)
     - 4,185
     - 4,026
     - 4,558
     - 2,654
   * - pin channel use
     - 90–93%
     - 68–93%
     - 32–40%
     - 31–43%
   * - overflowing gcells
     - 11,922
     - 11,528
     - 9,914
     - 13,076

The outline is 2,740.32 x 1,712.34 um at 62.0%, and 72.0% after repair. The remaining
failures were the same RTL structure as in R02 (BWRITE select −3.62 ns, broadcast −1.33
ns, AHB read select −1.36 ns) and the FMA multiplier stage (−0.27 ns). The longest
crossbar routes end in lane 0, whose region wraps round the column ends; 2,654 um is
still over the 2.0 mm budget and stays open.
