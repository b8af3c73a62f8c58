R14 clock leaves, falling-edge balance and release 1.0
======================================================

R13 ended SIGNOFF OPEN with two sign-off items: setup at the slow corner (-0.123 ns on three
half-cycle paths into the falling-edge SRAM write registers) and clock slew at the typical
corner (161 ps on four capture clock pins of bank 1). R14 finds the cause of both in the clock
tree stage, mends the ECO's repair budget, and builds the release from a clean checkout. The
netlist is that of R13 (RTL of commit 5235f05, 115,224 synthesized cells); floorplan and
placement are unchanged. Every run was made on this machine at 8 threads (routing 7), each
trial in a working tree and build folder of its own, and judged on the flow's final stage, the
project's clock report and sign-off's slack, clocks and electrical checks (``signoff run
--only slack,clocks,electrical``).

Causes found
------------

* **Leaf buffers away from their registers.** In the R13 layout 288 of the tree builder's 2,790
  leaf buffers stood more than 100 um from the centre of their sinks, although the sinks lay
  within 100 um of each other. The buffer of the slew miss (``clkbuf_leaf_5__000763_``) stood at
  y 1,311.66 um over bank 0 while its four capture registers of bank 1 sat at y 1,085 um in the
  channel below it; the builder had put it there, not the legalizer (the 5_1_cts database
  shows the same place). The channel around the registers was 38 % full.
* **Falling-edge registers early.** The worst setup paths ran from rising-edge registers to
  the falling-edge write registers of the banks, the schedule table and the maps (half a
  cycle). Their clock came 0.3 to 0.4 ns before the register mean, the early end of the R13
  spread, while the paths from them to the SRAM pins had 2.8 to 3.4 ns to spare.
* **Weak clock inverters.** The design's clock inverter and the builder's copies of it came
  from synthesis as ``sg13g2_inv_1``; with their leaf buffers now at the registers, one copy
  drove 0.53 ns of slew at the slow corner on the routed tree.
* **The ECO stopped early.** The R13 routed repair ended at +0.103 ns of its 0.35 ns aim
  with 40 % of the core free, its last rounds taken back as gaining less than their area.
* **fabric_clk on the port.** The builder hung the three first buffers of ``fabric_clk``
  straight on the port: 0.26 pF at the pin, which put 0.4 ns between the timing model's
  insertion at an ideal edge and sign-off's with its driving cell.

Fixes (commits 65abe49 and 1a9a4d1)
-----------------------------------

* After the builder, every leaf buffer farther than 30 um from its sinks' centre goes there
  (377 moved, 164 um on average before, 2.4 um after).
* Every clock inverter of the design, copies included, takes ``sg13g2_inv_4`` and is kept
  from repair.
* The balance stage treats each clock inverter as a unit and brings it to the register mean
  with ``sg13g2_buf_1`` delay buffers, as it does the SRAM clock gates to their lead (218
  balance buffers in all, against 94 in R13).
* One ``sg13g2_buf_4`` at the ``fabric_clk`` pin takes the port net.
* The routed repair may spend 20 % of area per period, in more rounds.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - flow final setup / hold (ns)
     - sign-off setup slow / hold worst (ns)
     - clock slew, typical
     - core_clk insertion / spread, SRAM lead (clock report, ns)
   * - R13 (closing run)
     - +0.135 / +0.104
     - −0.123 / +0.089
     - 161 ps, 4 pins over
     - 3.19 / 0.79, 0.19
   * - a: leaf buffers home, ECO budget
     - −0.100 / +0.119
     - −0.259 (67 endpoints) / +0.097
     - 95 ps
     - not measured
   * - b: a with falling-edge balance and the fabric root buffer
     - +0.160 / +0.117
     - +0.088 / +0.067
     - 84 ps
     - 3.34 / 0.83, 0.17
   * - c: b with the clock inverters at ``sg13g2_inv_4`` (commit 1a9a4d1)
     - +0.145 / +0.115
     - +0.058 / +0.104
     - 79 ps
     - 3.30 / 0.73, 0.21
   * - d: c with a slew aim of 0.22 ns for the builder
     - +0.217 / +0.115
     - +0.010 / +0.084
     - not read
     - 3.24 / 0.78, 0.25
   * - e: d with every clock gate on a gate tap a level above the rib ends
     - +0.148 / +0.101
     - not run
     - not run
     - 3.20 / 0.97, 0.22

Spread in this table is over registers and SRAM pins, as the clock report measured it up to
commit 6578949. Trial a alone made the slack worse: with the leaf buffers at their
registers the falling-edge registers came earlier still, and its -0.100 ns in the flow read
-0.259 ns in sign-off. Trial b met setup in sign-off; its clock inverters, still
``sg13g2_inv_1``, gave the 0.53 ns slew above and an SRAM lead under the window. Trial c is
the layout of commit 1a9a4d1. Trial d lowered the insertion delay by 0.05 ns but left 0.010 ns
of setup; trial e moved the lane, capture and map gates a level up, which lowered the latest
register to 3.20 ns but left 150 registers of the estimate output early (rib ends with few
sinks, from 1.67 ns) and widened the spread to 0.97 ns. Neither was kept.

In trial c the latest registers are the bank capture registers (3.30 ns, behind the capture
gates) and lanes 1 and 2 (behind their lane gates), the earliest the sequencer and estimate
output registers near the clock pin (2.62 ns).

Two faults of the project's own measures
----------------------------------------

* The ECO wrote every new cell of the routed repair to its hold-buffer list. On the layout of
  trial c that put 4,012 setup rebuffers among the hold buffers and the share at 2.191 %. The
  list now holds only the buffers that hold repair names (commit e2f32e4); the same layout,
  rebuilt with the final DEF unchanged (same checksum), reads 0.740 %. R13's 1.237 % held 1,239
  setup rebuffers in the same way.
* The clock report left the clock gates out of its sinks, though the specification's skew
  limit names them. With them (commit 6578949) the 107 gates of trial c arrive from 1.67 to
  2.77 ns and the spread over every sink reads 1.63 ns; the report prints the spread without
  them (0.73 ns) for reading.

Closing run
-----------

Two whole runs were made, each from a clone into an empty build folder with ``make signoff
SIGNOFF_RUN_ARGS=--record``. The first, on commit 9bebf7c (the layout of trial c), gave
SIGNOFF PASS with 28 checks in 38 minutes, and its own checks failed on the exit criterion
(the hold-list fault above) and the clock report. The release run R14, on commit 6578949 with
both faults mended, built the same final DEF (same checksum) and took 40 minutes:

::

    final: setup slack 0.145 ns
    final: hold slack 0.115 ns
    1026 checks passed, 0 missed
    route check: 0 router violations, setup slack 0.145 ns, hold slack 0.115 ns
    equivalence pass: build/synth/kf_observer.v against the RTL, EQUIVALENT (exit 0), ... 3541 points
    equivalence pass: build/layout/final.v against build/synth/kf_observer.v, EQUIVALENT (exit 0), ... 59449 points
    scan shift: pass, 8 chains
    hold_share_pct 0.740 limit 2.000
    exit criterion: PASS
    core_clk insertion_ns 3.297 limit 3.000 aim 2.6
    core_clk spread_ns 1.626 limit 0.600 aim 0.5
    core_clk spread_without_gates_ns 0.729
    core_clk sram_lead_ns 0.211 window 0.200 0.300
    clock report: FAIL, 2 misses
    PASS  slack        42 of 42 items passed, 514 s
    PASS  clocks       16 of 16 items passed, 1183 s
    PASS  drc          3 of 3 items passed, 1843 s
    PASS  routing      6 of 6 items passed, 1974 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS kf_observer: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    make signoff: failed: clock-report

The lock check is not applicable in the clone, which has no locked limits beside it; the
checkout compares them (``signoff lock``). Every other check passed: design, size, placement,
bench, structure, grid, antenna, crossings, coverage, equiv, macros, parasitics, electrical,
corners, slack, mutants, exceptions, constrained, clocks, sdc, power, lvs, rtl, ir, drc,
gatesim, routing and goals.

.. list-table::
   :header-rows: 1

   * - sign-off, R14
     - setup WNS (ns)
     - hold WNS (ns)
   * - func, slow
     - +0.058
     - +0.407
   * - func, typical
     - +1.136
     - +0.237
   * - func, fast
     - +1.742
     - +0.132
   * - scan_shift, slow
     - +4.076
     - +0.309
   * - scan_shift, typical
     - +5.550
     - +0.192
   * - scan_shift, fast
     - +5.880
     - +0.104

Recovery and removal are met at every corner (recovery +0.712 ns and removal +0.785 ns, func,
slow). The flow's final stage reads +0.145 ns at the slow corner with the nominal rules and
sign-off +0.058 ns with maximum RC: the flow is 0.087 ns optimistic there (0.258 ns in R13).

.. list-table::
   :header-rows: 1

   * - figure
     - R13
     - R14
   * - sign-off verdict
     - OPEN (slack, clocks)
     - PASS, 28 checks
   * - setup WNS func slow / typical
     - −0.123 / +0.924 ns
     - +0.058 / +1.136 ns
   * - hold WNS, worst corner, func / scan_shift
     - +0.133 / +0.089 ns
     - +0.132 / +0.104 ns
   * - clock slew at typical
     - 161 ps, 4 pins over
     - 79 ps
   * - core_clk insertion (clock report, slow)
     - 3.19 ns
     - 3.30 ns
   * - core_clk spread without gates / over every sink
     - 0.79 ns / not measured
     - 0.73 / 1.63 ns
   * - SRAM clock lead
     - 0.19 ns
     - 0.21 ns
   * - fabric_clk insertion / spread (clock report)
     - 1.23 / 0.28 ns
     - 1.36 / 0.32 ns
   * - sign-off mean arrival core_clk slow / typical / fast; skew
     - 2.76 / 1.64 / 1.03 ns; 0.757 ns
     - 2.77 / 1.65 / 1.03 ns; 0.654 ns
   * - delay buffers in the tree
     - 94
     - 218
   * - router violations, antenna nets, DRC markers, LVS faults
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - static drop VDD / VSS
     - 0.131 / 0.197 %
     - 0.111 / 0.084 %
   * - power, typical, workload
     - 116.0 mW
     - 116.3 mW
   * - hold-buffer share (exit criterion)
     - 1.237 % (with 1,239 setup buffers)
     - 0.740 %
   * - instances in the final netlist
     - 145,624
     - 148,471
   * - utilization at the outline (floorplan check)
     - 61.72 %
     - 61.72 %

The views of the release run were built from its final database. The models' insertion delay
and their arcs against sign-off, by port group and corner, are in the integration notes
(section Clocks): the models are optimistic by up to 0.25 ns for setup and 0.18 ns for hold at
the slow corner, and their ``fabric_clk`` insertion now meets sign-off's mean arrival (1.267
against 1.268 ns, slow) where R13's lay 0.4 ns under it.

DRC with the kit's extra rules
------------------------------

The run of record is the one on the replaced machine (section below): ``make
drc-extra-rules`` in a fresh clone of commit 56f4306 built the release layout again into an
empty build folder (final DEF of the same SHA-256 as R14's) and ran ``signoff run
signoff/kf_observer_extra_rules.toml --only drc`` on its GDS, with the default job count and
nothing else beside it for its first hour. It passed, with no marker, in 10,350 s (2 h 53 min):

::

    PASS  drc          3 of 3 items passed, 10350 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
            note: density was not checked
    deck: ran 862 KLayout rules; markers in .../signoff/extra_rules/drc

The 862 rules are the 590 everyday ones and 272 extra ones in six parts. The front-end part
(``extra0``, 179 rules, run flat) took nearly all of the time; the other five ended within
85 minutes. The SRAM macros are the kit's black boxes and are not checked inside; density
rules were not run, as in every run of the project.

Two earlier starts did not finish. On the GDS of the first whole run (commit 9bebf7c), with
two jobs, the front-end part was ended by the kernel's out-of-memory killer after 2,470 s,
beside the closing runs; a later start on the release run's GDS was cut off when the machine
was replaced, with five of its six parts finished and clean.

An earlier start of the same run on the R13 GDS was stopped after 43 minutes, to free memory
for the closing runs; its four finished parts of six had no marker.

Repeat on a replaced machine
----------------------------

The machine was replaced after R14, with an empty ``/var/cache``. A fresh clone of commit
56f4306, which holds every build input of R14, was built into an empty build folder with
``make drc-extra-rules`` (the flow to the GDS, about 10 minutes, then the extra-rules DRC
above), and then ``make signoff SIGNOFF_RUN_ARGS=--record`` in the same clone, beside the DRC,
in 50 minutes
(07:36 to 08:26 UTC on 2026-12-24). The final DEF has the same SHA-256 as R14's
(``81731137586f2d45...``), and every figure that the run printed equals R14's:

::

    1026 checks passed, 0 missed
    route check: 0 router violations, setup slack 0.145 ns, hold slack 0.115 ns
    equivalence pass: build/layout/final.v against build/synth/kf_observer.v, EQUIVALENT (exit 0), ... 59449 points
    scan shift: pass, 8 chains
    hold_share_pct 0.740 limit 2.000
    exit criterion: PASS
    core_clk insertion_ns 3.297 limit 3.000 aim 2.6
    core_clk spread_ns 1.626 limit 0.600 aim 0.5
    fabric_clk insertion_ns 1.361
    SIGNOFF PASS kf_observer: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    make signoff: failed: clock-report

``--record`` left ``runs/signoff.csv`` unchanged, and the model comparison gave the same
differences (for example +0.245 ns on the ``est_data`` setup arc, slow). This run includes the
model comparison's wording of commit ab26cb6, which R14 predates.

What stays open
---------------

Each in ``signoff/pending``: the ``core_clk`` insertion delay (3.30 ns) and skew (1.63 ns over
every sink, 0.73 ns without the clock gates) against 3.0 and 0.6 ns, and the crossbar's
longest route (2,108 um against 2.0 mm). The insertion delay and skew have now had five
different remedies (the spine tree in R13, leaf buffers home, the clock inverters balanced,
the gates a level up, a slower slew aim), and none reached the limits; the latest registers
sit behind clock gates with the builder's levels below them, and the tree's top alone reads
1.7 to 1.9 ns at the slow corner.

``.ci/run`` passed on a clone of commit 5a18bb3 on this machine in 777 s from an empty build
folder (``make test``), and on a clone of commit ab26cb6, which holds every build input of the
release, in 906 s (pytest 246 passed and 6 listed misses, the unit benches, the function
checks, the flow through detailed routing, the route check, audits, both equivalence proofs,
scan shift and reset simulations), beside the extra-rules DRC run. On the replaced machine
it passed on a clone of commit 5c579ef in 1,385 s from an empty build folder, with ``HOME``
unset and nothing else running (pytest 246 passed and 6 listed misses; ``ci: make test passed
in 1385 s from an empty build folder``); the commits after 5c579ef change only this record
and the README. The project's CI of the release commit had not been seen when this record was
written.
