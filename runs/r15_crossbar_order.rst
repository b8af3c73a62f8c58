R15 crossbar bit order
======================

The crossbar's longest route, capture flip-flop to lane operand flip-flop, was 2,108 um in the
R14 place report against the plan's budget of 2.0 mm (with 2.46 ns of setup slack). R15 finds
the cause in the placement, places the operand registers and their selects for the crossbar,
and builds and signs off the whole layout from a clean checkout. It meets the crossbar budget
but makes the ``core_clk`` insertion delay and spread, which the specification sets, worse than
R14's, and setup at the slow corner thinner; the release keeps R14's placement. The netlist is
R14's (RTL of 5235f05). Every run was made on this machine at 8 threads (routing 7), in a
working tree and build folder of its own, and judged at placement and global route before any
detailed route.

The placement changes are kept on the branch ``r15-operand-order`` of this repository
(commit ffabc16, and f5991ea for trial g), not on the main line.

Cause
-----

The 2,108 um route of R14 runs from ``gen_bank[7].u_bank.capture[61]`` at (2,704, 697) um, at
the east end of bank 7, through a repair buffer to the select of lane 3 at (1,369, 1,011) and
down to ``gen_lane[3].u_lane.operand[61]`` at (1,376, 565). Read over all 2,048 crossbar paths
of the R14 placement (the place report's search, with every point's place):

* **The operand register is not in bit order.** Bit ``i`` of the west and the east banks lines
  up at the same offset in both columns, so an operand flip-flop of bit ``i`` is nearest to
  both half-way between them: for bit 61 at x = 1,742 um. Each lane's 64 operand flip-flops
  lay as one cluster without order from x = 1,174 to 1,597 um, bit 61 of lane 3 at 1,376 um,
  so 1,328 um of the route was east-west alone. The worst route into lane 0
  (``operand[63]``, 2,107 um) had 1,366 um east-west and 685 um north-south, which no place of
  its select can shorten.
* **The selects of lanes 0 and 3 sit in the crossbar band.** The first global placement puts
  every select in the band on the middle line of the columns, and the second leaves them
  there: the route from bank 7 (y = 697 um) to lane 3 (y = 565 um) went up to the band at
  y = 1,011 um and back, 760 um north-south where 132 would do.

A first estimate, with each operand flip-flop moved to ``c + k (m_i - c)`` (``m_i`` the
midpoint of bit ``i``, ``c`` the span's centre) and its select following it east-west, gave
2,090 um for k = 0, 1,902 um for 0.5, 1,865 um for 0.6 and 1,748 um for 1.

Trials
------

Each trial changes the placement stage only (``flow/place.tcl`` and ``flow/settings.tcl``).

a. Operand flip-flops in bit order after the first global placement, k = 0.6, four rows by
   bit at the cluster's mean height, held through the second pass.
b. a, and each operand flip-flop's select (all logic that feeds that flip-flop alone, about
   450 cells a lane) gathered onto it before the second pass.
c. b, with each lane's selects kept, in the second pass, in a region 40 um round its operand
   register.
d. b, with the region running from the operand register up to 200 um towards the middle line
   of the columns.
e. b, with the region of lanes 0 and 3 a strip 100 um deep inside the outermost capture row on
   the lane's side (level with the channels), and 40 um round the register for lanes 1 and 2.
f. e, and the crossbar's own 44 registers (``u_xbar``) held where the first pass put them, in
   the band (commit ffabc16; R15).
g. f, with no select region for lanes 1 and 2 (commit f5991ea).

.. list-table::
   :header-rows: 1

   * - trial
     - longest crossbar route (place report)
     - placement WNS / TNS (ns)
     - global route WNS (ns)
     - flow final setup / hold (ns)
     - core_clk insertion / spread (clock report, ns)
   * - R14
     - 2,108 um
     - −0.537 / −98.7
     - −0.59
     - +0.145 / +0.115
     - 3.297 / 1.626
   * - a
     - 2,469 um
     - −0.860 / −126.3
     - not run
     - not run
     - not run
   * - b
     - 1,983 um
     - −0.321 / −37.7
     - not run
     - not run
     - not run
   * - c
     - 2,119 um
     - −0.438 / −62.1
     - not run
     - not run
     - not run
   * - d
     - 1,903 um
     - −0.572 / −99.0
     - −4.27 (TNS −63.2)
     - not run
     - not run
   * - e
     - 1,879 um
     - −0.398 / −68.1
     - −0.09
     - −0.076 / +0.110
     - not run
   * - f (R15)
     - 1,900 um
     - −0.474 / −97.4
     - −0.02
     - +0.180 / +0.103
     - 3.441 / 1.754
   * - g
     - 2,192 um
     - −0.681 / −141.0
     - −0.36
     - +0.335 / +0.112
     - 3.433 / 1.730

What each trial showed:

* a: held in order, the operand flip-flops no longer matched their selects, which the second
  pass left where the first had put them (bit 50 of lane 3: select at x = 1,252 um, flip-flop at
  1,527 um); the routes grew.
* b: the selects followed in x, but the capture nets, whose other loads lie towards the band,
  drew them back up to y = 1,000 um, and lane 3's routes still ran out to the band and back.
* c: the selects stayed by their registers; two routes of 2,016 and 2,119 um remained, each
  through a repair buffer that ``repair_design`` put at the far end of a capture net, up in the
  north band next to lane 0's selects, beside the capture flip-flop's scan neighbour across the
  bank. Keeping the capture nets from setup repair (``set_dont_touch`` around
  ``repair_timing``) changed nothing (2,133 um): the buffers come from ``repair_design``. A
  detailed placement optimisation (``improve_placement``) on c's placement shortened the total
  wire by 5.2 % but left the route at 2,121 um and the TNS at −219 ns; dropped.
* d: the routes met the budget at placement, but with lane 0's selects up in the north band
  the capture nets' routes went over the banks: the global routes over the eight banks rose
  from 3,775 to 4,282 nets with a guide over a bank (bank 4: 500 to 625), the router detoured nets of 170 um to nearly
  3 mm, and global routing read −4.27 ns.
* e: the global route was as good as R14's, but the routed design missed setup by 0.076 ns
  after the ECO on the half-cycle paths from ``u_xbar.bwrite_value`` to the falling-edge write
  registers of the east banks: the second pass had drawn those 32 registers to the north-west
  corner, towards their source in the sample input, up to 2.3 mm from bank 6 (R14: bits 18 to
  30 at x = 800 um). One run of e was made with a settings name that clashed with the crossbar
  band's member list, which changed the band's members; it is not counted.
* f: every class met; see the sign-off run below. The clock report's latest sinks are the
  capture registers at the west end of banks 4 and 5 (3.38 and 3.44 ns) and lane 1's register
  file (3.44 ns), against 3.30 ns for bank 4's captures in R14.
* g: without regions the selects of lanes 1 and 2 moved, the capture nets' buffering with
  them, and the routes into lanes 0 and 3 grew to 2,192 um; the clock report was no better
  than f's.

R15 whole run
-------------

A clone of commit ffabc16 was built into an empty build folder with ``make signoff
SIGNOFF_RUN_ARGS=--record`` (14:12 to 15:16 UTC on 2026-12-24, with trial g beside it for
its first ten minutes). Its layout equals trial f's.

::

    crossbar: 1900 um from gen_bank[2].u_bank.capture[23]$_DFF_P_/Q to gen_lane[3].u_lane.operand[23]$_DFF_P_/D, slack 2.935 ns
    final: setup slack 0.180 ns
    final: hold slack 0.103 ns
    hold_share_pct 0.753 limit 2.000
    exit criterion: PASS
    core_clk insertion_ns 3.441 limit 3.000 aim 2.6
    core_clk spread_ns 1.754 limit 0.600 aim 0.5
    core_clk spread_without_gates_ns 0.924
    core_clk sram_lead_ns 0.203 window 0.200 0.300
    fabric_clk insertion_ns 1.478

and sign-off:

::

    PASS  slack        42 of 42 items passed, 763 s
    PASS  clocks       16 of 16 items passed, 1380 s
    PASS  lvs          11 of 11 items passed, 2497 s
    PASS  routing      6 of 6 items passed, 2593 s
    PASS  drc          3 of 3 items passed, 2678 s
    SIGNOFF PASS kf_observer: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    make signoff: failed: clock-report

Like R14, the sign-off command passes and ``make signoff`` fails on the project's clock report.
The ``--record`` figures of the clone were not copied into ``runs/signoff.csv``, which keeps
the release's (R15: setup 0.016 ns, hold 0.107 ns, power 118.9 mW, 154,516 instances in the
final netlist, hold buffers 0.753 % of cell area).

.. list-table::
   :header-rows: 1

   * - sign-off, worst slack (ns)
     - R14 setup / hold
     - R15 setup / hold
   * - func, slow
     - +0.058 / +0.407
     - +0.016 / +0.378
   * - func, typical
     - +1.136 / +0.237
     - +1.118 / +0.219
   * - func, fast
     - +1.742 / +0.132
     - +1.718 / +0.125
   * - scan_shift, slow
     - +4.076 / +0.309
     - +4.015 / +0.310
   * - scan_shift, typical
     - +5.550 / +0.192
     - +5.427 / +0.185
   * - scan_shift, fast
     - +5.880 / +0.104
     - +5.809 / +0.107
   * - recovery / removal, func, slow
     - +0.712 / +0.785
     - +0.441 / +1.197

Decision
--------

R15 meets the crossbar budget (1,900 um against 2.0 mm) but is not taken for the release:

* the crossbar budget is the plan's, set so that the one-cycle crossing has room; the crossing
  itself had 2.46 ns of slack in R14 and needs nothing more;
* the ``core_clk`` insertion delay is the specification's, and the SoC balances its
  neighbours' trees against it: R15 reads 3.44 ns against R14's 3.30 ns (limit 3.0), and its
  spread 1.75 ns against 1.63 ns (0.92 against 0.73 ns without the clock gates);
* setup at the slow corner keeps 0.016 ns in sign-off against R14's 0.058 ns, although the
  flow's final stage read more (+0.180 against +0.145 ns).

The crossbar row therefore stays in ``signoff/pending``: three remedies have now been tried
on it (the four-lane floorplan of R03 to R07, the unit homes of R13, and the bit order of
R15), and the only one that met it cost the clock tree more than the route gained. A further
attempt would have to place the operand registers and selects without moving the clock
sinks of banks 4 and 5 and of lane 1, or rebuild the tree's levels there.
