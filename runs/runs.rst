Runs
====

Each row is one run of the flow on the commit given. Placement figures are at the slow
corner with wires estimated from placement, ideal clocks and the func constraints with
5% derates. Routed figures come from the final stage's extraction with the flow's rules,
at the slow and fast corners with propagated clocks.

The RTL was frozen at commit de10f6a, after the halt drain, the AHB request change and the
removal of the divide unit's CLAMP logic. The outline was fixed from that RTL's synthesis.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow (gcells)
     - DRC
     - cell area (um²)
   * - R01, 8 lanes
     - 3013c2f with the sequencer then in review
     - synthesis
     - −1.62
     -
     -
     -
     -
     - 2,824,845
   * - R01, 4 lanes
     - the same
     - synthesis
     - −1.34
     -
     -
     -
     -
     - 1,794,498
   * - R02, 8 lanes
     - c4152f4
     - placement
     - −2.25
     - −1,613
     - not run
     - 11,922
     - not run
     - 2,810,000
   * - R03, 4 lanes
     - 1d9d766
     - placement
     - −3.62
     - −2,433
     - not run
     - 13,076
     - not run
     - 1,810,000
   * - R04
     - 6f5e42f
     - placement
     - −1.78
     - −288
     - not run
     - 270
     - not run
     - 1,801,046
   * - R05
     - b1731e6
     - placement
     - −0.85
     - not recorded
     - not run
     - not recorded
     - not run
     - not recorded
   * - R06
     - 3680123
     - placement
     - −0.91
     - −43.6
     - not run
     - 0
     - not run
     - 1,823,792
   * - R07
     - 89cc7eb
     - placement
     - +0.062
     - 0
     - not run
     - 1
     - not run
     - 1,823,792
   * - R09, first full route
     - 63f5673, frozen RTL
     - detailed route, stopped at 3,300 s
     - −0.034 (routed)
     - not recorded
     - −0.027 (routed)
     - 32 after repair
     - 12,474 router violations
     - 1,834,380
   * - R11, padding and 2.5 um straps
     - 15a3a6d, RTL with the AHB request change
     - ECO on the routed database
     - −0.100 (routed)
     - −1.26 (routed)
     - −0.026 (routed)
     - 1,538 after repair
     - 2,660 router violations
     - 1,828,266
   * - R12, SRAM straps and second placement pass
     - 0e3c14b, RTL as R11
     - ECO on the routed database
     - −0.033 (routed); sign-off −8.88
     - −0.52 (routed)
     - −0.061 (routed); sign-off −0.66
     - 63 after repair
     - 253 router violations
     - 1,828,266
   * - R13, unit homes, spine tree, routed ECO
     - 063672b (layout files of 999de01), RTL of 5235f05
     - whole sign-off on the routed, filled GDS
     - +0.135 (routed, with wire load); sign-off −0.123
     - 0.00 (routed)
     - +0.104 (routed); sign-off met in both modes
     - 0, proved by a route without overflow allowed
     - 0 router violations, 0 DRC markers
     - 1,823,120
   * - R14, leaf buffers home, falling-edge balance, release 1.0
     - 6578949 (layout files of 1a9a4d1, list of e2f32e4), RTL of 5235f05
     - whole sign-off on the routed, filled GDS: SIGNOFF PASS
     - +0.145 (routed, with wire load); sign-off +0.058
     - 0.00 (routed)
     - +0.115 (routed); sign-off +0.104 worst (scan_shift, fast)
     - 0, proved by a route without overflow allowed
     - 0 router violations, 0 DRC markers
     - 1,823,120
   * - R15, crossbar bit order (not taken)
     - ffabc16 on branch r15-operand-order, RTL of 5235f05
     - whole sign-off on the routed, filled GDS: SIGNOFF PASS
     - +0.180 (routed, with wire load); sign-off +0.016
     - 0.00 (routed)
     - +0.103 (routed); sign-off +0.107 worst (scan_shift, fast)
     - 0, proved by a route without overflow allowed
     - 0 router violations, 0 DRC markers
     - 1,823,120
   * - R16, leaf-cell clock tree
     - 0419f32
     - whole sign-off: SIGNOFF FAIL (clocks: clock slew 200.6 ps at typical)
     - +0.168 (routed); sign-off +0.063
     - 0.00 (routed)
     - +0.108 (routed)
     - not counted
     - 0 DRC markers, LVS clean
     - 1,823,120
   * - R17, clock trim at global route
     - ec04d05
     - whole sign-off: SIGNOFF FAIL (slack -0.98 ns, fanout 11 on a quarter net)
     - -0.636 (routed); sign-off -0.981
     - -21.51 (routed)
     - +0.101 (routed)
     - not counted
     - 0 DRC markers, LVS clean
     - 1,823,120
   * - R18, trim legalized in each round
     - d3ee419
     - flow and views; stopped before sign-off's slack check
     - -0.503 (routed)
     - -27.07 (routed)
     - +0.101 (routed)
     - not counted
     - not run
     - 1,823,120
   * - R19, trim taken out
     - 965cdc7
     - sign-off up to its slack check (slack -0.619 ns), then stopped
     - -0.401 (routed); sign-off -0.619
     - -13.91 (routed)
     - +0.101 (routed)
     - not counted
     - not run
     - 1,823,120
   * - R21, gate copies of six registers, falling-edge registers at the mean
     - 201e4dd
     - sign-off up to its slack check (slack -0.444 ns), then stopped
     - -0.329 (routed); sign-off -0.444
     - -6.63 (routed)
     - +0.102 (routed)
     - not counted
     - not run
     - 1,823,120
   * - R22, falling-edge registers 0.3 ns late
     - e590a6f
     - flow, own checks and views; stopped before sign-off's slack check
     - -0.194 (routed)
     - -3.98 (routed)
     - +0.101 (routed)
     - not counted
     - not run
     - 1,823,120
   * - R23, balanced tree, release 1.1
     - 416bad3
     - make signoff, SIGNOFF PASS, every own check, clock report and model comparison
     - +0.231 (routed); sign-off +0.008
     - 0.00 (routed)
     - +0.112 (routed); sign-off +0.108
     - 0
     - 0
     - 1,823,120
   * - T1, mended RTL on the flow of release 1.1
     - f411bd1
     - make signoff; sign-off failed on the bench, slack and electrical, the clock report on
       its spread (0.739 ns)
     - +0.009 (routed); sign-off -0.053
     - 0.00 (routed)
     - +0.103 (routed); sign-off +0.110
     - 0
     - 0
     - 1,838,042
   * - R24, mended RTL, routed clock trim and closing repair, release 1.2
     - 31e15ca
     - make signoff, SIGNOFF PASS, every own check, clock report and model comparison
     - +0.160 (routed, nominal); -0.003 (closing repair at 1.12 RC); sign-off +0.025
     - 0.00 (routed)
     - +0.101 (routed); sign-off +0.095
     - 0
     - 0
     - 1,838,042

Routed figures up to R12 came from a final stage that timed the design without its wire load
(see the R13 record); they read far better than sign-off did.

Synthesis cell areas come from the synthesis report; placement rows give the synthesized
standard-cell area the placement started from (R02 and R03 rounded, from their reports).

Records:

* R01 to R08: see the files of those runs
* R09: ``r09_first_route.rst``, clock tree, global routing and the first detailed route
* R10: ``r10_signoff.rst``, the first whole sign-off run, on the layout of R09
* R11: ``r11_routability.rst``, placement trials, cell padding, narrower straps, the ECO stage
* R12: ``r12_route.rst``, Metal5 straps of the SRAMs' own, the second placement pass, the
  route that nearly closes, and the whole sign-off run on it
* R13: ``r13_closure.rst``, a home for every unit, the spine and rib clock tree, the flow
  faults that hid the wire load and the overflow, and the whole sign-off run of the closing
  layout
* R14: ``r14_clock_leaves.rst``, leaf buffers at their registers, the falling-edge registers
  balanced, two faults of the project's own measures, and the release run
* R15: ``r15_crossbar_order.rst``, the operand registers and selects placed for the crossbar,
  which met its budget but not the clock tree's, and was not taken
* R16 to R22: ``r16_leaf_cell_tree.rst``, the leaf-cell clock tree, its trials and six full
  runs; the insertion delay is met, the skew and sign-off's setup are not, and no release was
  made from them (R20 was stopped after global routing and is described there)
* R23: ``r23_balanced_tree.rst``, one inverter per branch and per column at the top of the
  tree, a balance on global routes that only delays early units, its trials and full-flow
  trials, and the release run of release 1.1
* T1 and R24: ``r24_mended_rtl.rst``, the mended sequencer, address generator, AHB slave, scan
  stitching and stiff-start method, the first layout of that RTL (T1), the routed clock trim
  and closing repair, and the release run of release 1.2
