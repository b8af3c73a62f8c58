Design review
=============

The plan was reviewed before design work from the requirements and the plan alone. The
reviewers worked concrete cases through it and reported only faults they could show. A
second review of the plan added the cases R-1 to R-6. Each row gives the failing case,
its severity, the fix (or the reason for none) and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Lane ``l`` wrote only bank ``l mod 8``, so at four lanes banks 4 to 7 were never
       written and at 12 lanes four lanes collided on banks 0 to 3.
     - serious
     - Row ``q`` is owned by lane ``q mod LANES`` and stored in bank ``q mod 8``. Each
       bank's write port selects among the lanes that own its rows. Above eight lanes
       each lane operation issues in two phases.
     - the model comparison at ``LANES`` = 4, 7, 8 and 12 against one set of expected
       outputs
   * - DR-2
     - Commands, readings, divide results and interpolated ``H`` entries had no path
       into the lanes or banks.
     - serious
     - A broadcast bus carries a bank word, a sample word, the divide result or an
       interpolator result to every lane, and ``BWRITE`` writes the last three into
       any bank.
     - workload run, bit-exact on every estimate word
   * - DR-3
     - Mirroring ``P`` on write needed writes into banks the lane cannot reach, so the
       lower triangle went stale from the second sample on.
     - serious
     - ``P`` is stored whole and every element is computed by the lane that owns its
       row. ``P = P⁻ − W W'`` and the symmetrized ``P⁻`` use the same sequence of
       roundings from both sides, so the two halves are equal bit for bit without
       mirror writes.
     - workload run with ``P`` and ``K`` read back over AHB and compared with the model
   * - DR-4
     - The latency after the last reading word was 110 cycles, not 40, because ``ŷ``
       was not ready and each reading word costs six FMAs a lane.
     - minor
     - ``HAx`` and ``G`` are formed in the background update, and each innovation is
       folded in as its word arrives.
     - ``latency_cycles`` against the specification's bound
   * - DR-5
     - Uneven row ownership, a 16-entry register file and a serial interpolator gave
       3,100 to 3,450 update cycles.
     - minor
     - 32-entry register file with interleaved accumulations, interpolator alongside
       ``P⁻``, every element's work independent of the lane count.
     - ``update_cycles`` against the 3,600-cycle limit
   * - DR-6
     - The toggle handshake was not reset-safe: a phantom access after an AHB reset, a
       write reported OKAY during a core reset without running, a stalled bus during a
       long core reset.
     - serious
     - Four-phase level handshake reset to 0 on both sides, request only when the
       synchronized acknowledge is low, held fields stable until acknowledged, and a
       core-in-reset flag that makes the slave answer ERROR.
     - reset runs: each reset alone in mid-traffic and at every cycle of a crossing
       transfer, both together, at minimum length
   * - DR-7
     - A transfer just after the bus reset was dropped with OKAY, and a strobe just
       after a core reset was lost silently.
     - serious
     - The slave uses the bus reset directly. A strobe is ignored while ``smp_ready``
       is low, which it is until software starts the sequencer.
     - an access in the first cycle after each reset, a strobe in each of the first
       cycles after the core reset
   * - DR-8
     - One NaN reading or one non-positive pivot made ``x``, ``K`` and ``P`` NaN for
       good.
     - serious
     - Clean-commit rules, spare copies of ``K`` and ``P`` swapped only after a clean
       update, pivot floor, state defined after reset, one update before the first
       strobe.
     - error run: NaN reading, NaN command, infinite reading, near-singular ``S``,
       recovery on the next clean sample
   * - DR-9
     - Lanes 0 to 3 need about 0.58 mm² beside a field strip of 0.34 mm².
     - serious
     - Each lane's region wraps from the side strip into the north or south band next
       to its home bank.
     - placed density and lane-region utilization in the placement record
   * - DR-10
     - A 70 um pin channel with 20 um halos leaves 30 um for 400 flip-flops and puts
       capture flops over 20 um from their pins.
     - serious
     - 100 um channels with 5 um halos on the pin edges.
     - channel utilization, DOUT-to-capture distance and SRAM read paths in the
       placement record
   * - DR-11
     - Repairing the 1.05 ns SRAM input hold with buffers takes about 2.4% of cell
       area, over the 2% limit.
     - serious
     - SRAM address, data, mask and enable registers are clocked on the falling edge.
     - hold-buffer area after the clock tree and hold slack at both corners
   * - DR-12
     - The cell ceiling of 200,000 was taken to break the 1.5 size bar and the
       machine's capacity.
     - minor
     - No change to the ceiling. All synthesized cells are kept under about 150,000.
     - first synthesis cell counts in the runs table
   * - DR-13
     - The 3% drop was said to need sharing with the SoC's grid.
     - not a fault
     - None. The block is one level and the limit is its own drop from its supply pins.
     - the sign-off drop check
   * - DR-14
     - The scan flop's setup (0.32 ns) was understated, leaving an FMA stage 0.16 ns
       for wires.
     - minor
     - FMA stages are held to 5.0 ns of logic.
     - placed slow-corner timing within 5% of the period
   * - R-1
     - With ``P⁻ = 7``, ``R = 1e-7`` rounding gives ``P = −8.3e-7``, which is finite
       and committed. The next pivot floor, relative to a negative diagonal, is
       negative too, so every later update fails.
     - serious
     - The diagonal of ``S`` is raised by ``S_LOAD`` (2^-18) times itself, above the
       rounding of ``S`` and of its factor. ``PIVOT_FLOOR`` is a lower bound of the smallest
       eigenvalue of ``R``, and every diagonal entry of ``P`` is raised to ``DIAG_FLOOR``
       before commit.
     - the stiff case (``P⁻/R`` = 1e8) commits every update unclamped (``FLIP`` count) in
       the model and the bench; the model's 16-sample start at ``R`` = 1e-12 likewise
   * - R-2
     - After a core reset mid-sample, the source's held words enter the buffer and
       shift every later sample.
     - serious
     - An accepted strobe empties the buffer and the next word is word 0; words outside
       a sample are discarded and counted.
     - gaps run (words before the first strobe, a tenth word) and the core reset run
   * - R-3
     - A core reset within the SRAM address hold window can corrupt a stored word, and
       earlier updates have already overwritten the loaded ``P``.
     - serious
     - A core reset leaves every SRAM undefined and the sequencer halted. Software
       reloads the schedule, the maps, the matrices and the initial ``P`` before
       ``CTRL.RUN``.
     - the both-resets run reloads and runs a sample
   * - R-4
     - The core-in-reset flag, set asynchronously, changes inside running AHB logic,
       which can give a one-cycle ERROR or hang the bus.
     - serious
     - Both edges of the core reset level pass through two ``fabric_clk`` flip-flops
       before the slave uses them, and no other ``fabric_clk`` register sees the core
       reset: the acknowledge synchronizer has no reset, and the acknowledge, read data
       and error flag change only on ``core_clk`` edges.
     - core reset run, with the reset swept over the crossing transfer; the AHB reset
       unit bench's core reset cuts; the unit test of the slave's ``fabric_clk``
       registers on its netlist
   * - R-5
     - An AHB reset during a core-side access clears the held fields or lets the old
       acknowledge complete the next access.
     - serious
     - The held fields are not reset by the bus reset, and the acknowledge synchronizer
       has no reset, so a new request waits for the old acknowledge to drop.
     - AHB reset run, swept over every cycle of a crossing transfer
   * - R-6
     - Rows leave as they finish, so a late non-finite row leaves a mixed estimate, and
       a NaN command makes the prediction NaN too.
     - serious
     - All 24 values are gathered and checked before the 12 words are sent. A non-finite
       command is replaced by the last clean one.
     - error run

Review of the changed architecture
----------------------------------

The architecture changed after the first review: whole-matrix storage, four lanes, the
``LOOP`` and ``REPEAT`` instructions with one bank access per issue, the bank columns at
the core's west and east edges, the wait after an AHB reset, and the registered far
status in the sequencer. A reviewer with only the requirements and the plan documents
worked cases through the changed plan. The findings and what became of them:

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - A mode-4 FMA and a STORE four issues later need four register reads in one cycle,
       against the three read ports the plan gave.
     - not a fault
     - The register file has four read ports, one for STORE. The plan now says so.
     - the lane unit bench, both write ports and all modes
   * - R2-2
     - BWRITE and host write data travelled in half a cycle from one register to the
       falling-edge registers of banks 1.9 mm apart (−3.62 ns at placement).
     - serious
     - The BWRITE value is registered a cycle earlier for every source, and each bank
       registers the held host word locally.
     - placement runs R04 to R06
   * - R2-3
     - The filter text said every element of ``P`` is computed from both sides, while
       the schedule forms the upper half and mirrors it.
     - serious
     - The plan now states the upper half and the copy, which the schedule does.
     - the readback of ``P`` in every bench case
   * - R2-4
     - Above four lanes a row-relative read of a 12-row region can put two active lanes
       on one bank.
     - serious above four lanes
     - The sequencer issues such a read as a split read, with one more issue cycle after
       its phases in which the lanes of phase 0 whose source row is 8 or above read, so
       every lane gets its own row. It is the only access that can meet a bank twice in a
       phase; four lanes never split, and the schedule program has no split read. The
       model counts the extra cycle and the distances from it.
     - model tests of operand sources: every delta of each 12-row region at 4 to 12
       lanes, and the cost of a split read and the distances from its extra cycle
   * - R2-5
     - The update scaled to eight lanes (3,543 cycles) hides the eight-lane program's
       4,385 cycles and its 198-cycle latency.
     - serious at eight lanes
     - Both are stated as open in the plan and the README. A reciprocal square root and
       two divides in flight would shorten the factor.
     - open
   * - R2-6
     - With a slow core access, an acknowledge of a cut transfer could still arrive after
       the five-cycle wait and complete the next transfer.
     - serious
     - The request is reset by the core reset alone, through the core-in-reset flag. A
       request that an AHB reset interrupts is performed and acknowledged, its result is
       dropped, and the next request waits for that handshake to end. An acknowledge can
       then complete only its own request, and the five-cycle wait is removed.
     - the AHB reset unit bench, which cuts a transfer at every cycle with core accesses
       of 0 to 14 cycles and the core clock at its period and 3.9 and 6.5 times slower
       (the earlier RTL failed 165 of 3,185 cuts at the slower clocks); the AHB reset run
   * - R2-7
     - An interpolator reader right after ``INTERPOLATE`` could pass the stall before the
       unit's busy status arrived.
     - not a fault
     - The sequencer marks the unit in flight at issue; the plan now says so.
     - bench workload, every sample
   * - R2-8
     - ``U_BAD`` tested before command word 2 arrived reads 0.
     - serious
     - The plan now requires the test to follow a read of the last word concerned, which
       stalls until it has arrived; the generator keeps that order.
     - errors run, commands in both word halves
   * - R2-9
     - Register and slot offsets applied to control words would change their codes.
     - minor
     - The plan now states that only lane operations take them, as the sequencer does.
     - sequencer unit bench with ``BWRITE`` in blocks
   * - R2-10
     - ``HALTED`` rises before the pipeline drains, so a window write right after a halt
       could meet a late store.
     - minor
     - The sequencer stops issuing at the halt, and ``HALTED``, which opens the windows,
       follows once a drain counter reloaded with 30 at every issue has run out and no
       interpolation is running. The longest write of another instruction is a divide
       result with its flags.
     - the sequencer halt unit bench, in which no window access may come before the last
       write of the program (the earlier RTL opened the windows up to 22 cycles early)
   * - R2-11
     - No clock gate in the lanes.
     - not a fault
     - Each lane has its own clock gate, enabled while an operation is in flight.
     - lane unit bench

After the review the divide unit's CLAMP operation (ops 2 and 3) and its diagonal floor
input were removed, as unreachable: ``DS`` defines only the reciprocal (0) and the square
root (1) (Newberga-KF specification, sections Formats and Divide unit), the model rejects
any other operation, and the floor input was tied to zero in the block. Every cell must
serve the function, and coverage counted the branches as dead. The diagonal floor stays
with the lanes' ``MAX``. The unit takes bit 0 of the ``DS`` operation field, whose format
is unchanged, so a program with bits 1:0 at 2 or 3, which the model rejects, now runs a
reciprocal or a square root. Run after the change: lint of the unit, the divide unit
bench on the regenerated vectors (2,000 reciprocals and square roots, all passed), the
model tests, and the block bench, with its figures unchanged (update 7,126 cycles, sample
7,382, latency 266).

Review of the laid-out block
----------------------------

The R12 layout, its records and the flow scripts were read once the block was laid out at full
size. The findings and what became of them:

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L-1
     - Only the lanes had a home. Lanes 0 and 3, the interpolator and the sequencer filled the
       corners over and under both columns and the channels, so 238 to 458 signal nets had
       to cross a bank where TopMetal1 is the only upright layer; the router's shorts, the
       detoured tree nets and most timing misses of R12 followed.
     - serious
     - Every unit has a home by the data flow (north corners, south corners, crossbar band,
       channels), the table stands on the north edge so the lanes fill the span, and the
       channel fences give way to soft blockages after the first placement pass. The place
       report counts the nets crossing each bank; global routing counts detoured nets.
     - R13: 0 gcells over capacity, 0 router violations, routing and antenna pass
   * - L-2
     - The uniform H-tree ran its branches over the bank columns, so even its earliest
       register sat at 3.74 ns, and 819 balance buffers added insertion.
     - serious
     - A spine down the span with ribs through the channels and bands, equal paths to 16 rib
       ends, one build below them; the insertion budget is derived in the floorplan note.
     - R13 and R14 clock reports (insertion 3.30 ns and spread over their limits, listed;
       R14 counts the clock gates among the sinks)
   * - L-3
     - Global routing ran with no layer adjustment, so detailed routing started with no
       spare tracks.
     - minor
     - None needed: with the crossings gone, global routing ends with no overflow and
       detailed routing converges to 0 violations in about a minute without adjustments;
       the congestion map's only hot spot was a channel mouth, where an adjustment would
       take the capacity that it needs.
     - R13 global and detailed route
   * - L-4
     - The flow's final extraction read -0.033 ns where sign-off read -8.88 ns.
     - serious
     - The final stage never gave its extraction to the timer (the router takes it only by
       a SPEF file), so it timed the routed design with no wire load. It now writes and
       reads the SPEF; the difference to sign-off's maximum-RC slow corner is kept as a
       0.35 ns margin by the global-route and ECO repairs. In R14 the flow reads +0.145 ns
       and sign-off +0.058 ns at the slow corner.
     - R13 and R14 records, flow against sign-off
   * - L-5
     - CI linked build/ to a fixed folder that an earlier run may have filled.
     - minor
     - Each CI run makes an empty folder of its own and prints the time of the test command.
     - ``.ci/run`` on clones of commits 5a18bb3 and ab26cb6 on this machine: ``make test``
       passed in 777 s and 906 s from an empty folder; CI of the release commit not yet seen
   * - L-6
     - Operand source 7 read as 0 in the instruction set, gave the lane's last bank capture
       in the RTL and was refused by the model.
     - serious
     - The instruction set says the operand reads as +0.0; the RTL takes the broadcast bus
       with no source selected and the model returns +0.0 (a change after freeze).
     - model test of operand sources, the reserved-source case of the bench's ahb run
   * - L-7
     - The tree builder left leaf buffers up to 280 um from their registers, some across a
       bank (clock slew 161 ps at typical), and the falling-edge SRAM write registers 0.3 to
       0.4 ns before the register mean (setup -0.123 ns on their half-cycle paths).
     - serious
     - Leaf buffers go to their registers after the builder; the clock inverters take
       ``sg13g2_inv_4`` and are balanced to the register mean by the balance stage.
     - R14: sign-off's slack and clocks checks pass (setup +0.058 ns, clock slew 79 ps)
   * - L-8
     - The ECO wrote every cell of the routed repair to its hold-buffer list, so setup
       rebuffers counted as hold buffers (2.191 % on the R14 layout).
     - minor
     - Only the buffers that hold repair names go to the hold list; the others to a list of
       their own.
     - R14: the same layout reads 0.740 %
   * - L-9
     - The clock report left the clock gates out of its sinks, which the specification's
       skew limit names.
     - minor
     - The gates' clock pins were made sinks in R14. That reading was wrong and was turned
       back for release 1.1: a gate's clock pin is no skew sink, since the clock-gating checks
       hold its enable, and the report prints the gates' arrivals beside the judged skew.
     - clock report tests with an early and a late gate, and with a gate-only outlier that
       must pass

Review of the clock tree of release 1.1
---------------------------------------

The clock tree was rebuilt for release 1.1: one inverter for each branch of the spine and ribs,
every register behind one leaf cell (leaf buffer, clock gate copy or clock inverter copy), busy
rib ends split, and the balance read on global routes. A reviewer with only the specification,
the floorplan note and the tree's plan worked cases through the plan before the first full run.
The findings and what became of them:

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C-1
     - The SRAM pins lead the register mean by 0.2 to 0.3 ns inside the 0.6 ns skew, so every
       register must come within 0.3 to 0.4 ns after the mean. The plan only lifted sinks
       more than 0.15 ns before the mean and left a late tail of registers in the SRAM pin
       channels; its own trials read 0.66 to 0.73 ns.
     - serious
     - The builder's leaf buffers go to the leaf cells that they drive and its clusters are
       held to 80 um, which pulled the channel tail in. A trim of the early end at global route reached 0.645 ns but broke setup
       and was taken out. Not closed: the skew that remains is in ``signoff/pending``.
     - clock report of each run after detailed routing
   * - C-2
     - The plan counted the scan lockup latch among the ``core_clk`` sinks, where its
       transparent phase would race the fabric flip-flop in front of it.
     - serious in the plan
     - None needed in the design: the latch is clocked by ``fabric_clk``, as the floorplan
       note says, and the clock report counts it with that clock's 103 sinks. The plan's text
       and the specification's sentence on skew sinks were corrected.
     - clock report sink counts, shift simulation through chain 7, crossings check
   * - C-3
     - One delay cell moves an SRAM by more than the 0.1 ns lead window is wide, and the
       lead's target moves while the balance raises the register mean.
     - moderate
     - The balance takes the register mean again in each round and aims the lead at 0.33 ns
       on the tree stage's global routes, above the window's middle, since routing took about
       0.07 ns off it. The lead is judged on the SRAMs' mean.
     - clock report's SRAM lead after detailed routing
   * - C-4
     - The plan's budget summed to 2.2 ns while its trials read 2.73 to 2.87 ns, with no
       reserve for detailed routing.
     - moderate
     - The floorplan note gives the budget level by level with the routed figures beside it.
     - clock report insertion delay, floorplan note's budget table
   * - C-5
     - A gate copy drives like a ``buf_1``; six registers and 80 to 150 um of wire take its
       output slew over 150 ps at typical.
     - serious
     - Found by sign-off too (R16: 200.6 ps at 384 register pins). Gate copies take at most
       four registers within 30 um.
     - sign-off's clocks check at typical
   * - C-6
     - 95 gate latches in the synthesized netlist against 2,500 and more copies in the final
       one: matching by name could leave them unmatched or let a wrong copy pass.
     - moderate
     - None needed: the equivalence check proves the final netlist against the synthesized
       one with the copies (registers are the compared points, the gates fold into their
       enables) and the test pins held off.
     - sign-off's equiv check on R16 and the release run
   * - C-7
     - Port budgets counted from a fixed mean would turn optimistic when the tree moves the
       mean 0.3 to 0.5 ns earlier.
     - not a fault
     - The constraints count the budgets from the mean clock arrival measured on the tree at
       every reading, after the tree is built.
     - sign-off's slack checks on the ports, the timing models' port comparison
   * - C-8
     - The sink counts of the plan and of the floorplan note's scan chains differ by 705.
     - minor
     - The chain lengths quoted were stale; the clock report and the scan check count
       18,534 ``core_clk`` registers and 8 chains of 2,329 or 2,330 flip-flops.
     - clock report, floorplan and scan check
   * - C-9
     - About 4,000 leaf cells and hundreds of delay cells are not in the area budget.
     - minor
     - The run record gives the tree's cells and area.
     - release run record
   * - C-10
     - Wording: "eight column pairs", unlabelled trial figures, no value for the SRAM lead.
     - minor
     - Corrected in the floorplan note.
     - reading

Review of the balanced clock tree of release 1.1
------------------------------------------------

The leaf-cell tree was not taken, and release 1.1 has a second plan: release 1.0's tree with one
inverter per branch and per column at the top, a ``fabric_clk`` trunk to its registers, and a
balance on global routes that only delays early rib ends, leaf cells, SRAM gates and clock
inverters. A reviewer with only the specification, the floorplan note and that plan worked cases
through it after the tree-stage trials and before the full-flow trials. The findings and what
became of them:

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D-1
     - The plan's timing reasons used one arrival at every clock pin. The half-cycle paths from
       the crossbar write value and bank request registers into the falling-edge SRAM write
       registers (-0.165 ns so read) would lose another 0.25 ns to a launch at the latest
       register and to 5 % of derate on the unshared clock paths, with the clock inverters only
       0.05 ns after the mean.
     - serious
     - Found in the trials too: sign-off read -0.054 ns on these paths with the inverters 0.05 ns
       after the mean (trial F5). The clock inverters are now delayed to 0.10 ns before the
       latest register, and sign-off read +0.156 ns (trial F6).
     - sign-off's setup at the slow corner in the functional mode
   * - D-2
     - Skew by the plan's own windows reaches about 0.62 ns after routing: the register mean sat
       about 0.30 ns before the latest register, the SRAM pins 0.2 to 0.25 ns before the mean,
       and release 1.0 moved 0.07 ns from global to detailed routes.
     - serious
     - Rib ends are delayed until their latest register, not their mean, meets the latest
       register, and each rib end has one inverter per column, which cut the move from global
       to detailed routes from +0.18 ns of skew (trial F1) to -0.01 to +0.09 ns (trials F2,
       F3 and F6). The leaf window
       is 0.30 ns. The SRAM lead keeps its window of 0.2 to 0.3 ns, aimed at 0.235 ns; a trial
       with a lead of 0.115 ns read 0.470 ns of skew but outside that window (trial F4). The
       stage does not stop on its own skew at global route; the clock report after detailed
       routing judges it.
     - clock report after detailed routing
   * - D-3
     - The plan did not say whether its figures carry the 5 % late derate, and its balance moved
       the insertion delay although it said that it would not.
     - moderate
     - The clock report and the balance read arrivals with the constraints loaded, the late
       derate of 1.05 included; on release 1.0's layout the report gives 3.297 and 0.729 ns as
       recorded. The balance keeps the latest register where the builder left it, up to one
       delay cell's step; the tree cells are not locked after the balance, only held from
       repair.
     - clock report on the R14 layout and on each run
   * - D-4
     - No estimate of hold at the fast corner or of hold buffer area, with about 400 delay cells
       tuned at the slow corner and less shared clock path after the split.
     - moderate
     - Read on the full-flow trials and the release run: hold repair left 2,583 buffers,
       0.805 % of cell area, against 2,264 and 0.740 % in release 1.0, and sign-off's hold
       passed in both modes at every corner (R23: +0.108 ns worst, scan shift, fast).
     - sign-off's hold checks, the hold-buffer share report
   * - D-5
     - The plan named neither the leaf buffers' move to their registers nor the clock inverters'
       size, two steps of release 1.0 after the builder.
     - moderate
     - Both stay, ahead of the balance; the floorplan note names them.
     - clock report slew at three corners, sign-off's clocks check
   * - D-6
     - The width of eight tracks on Metal2 aimed at a cause that the two documents gave
       differently, and had been tried only to global route.
     - moderate
     - Taken through detailed routing: with it the wide nets carried up to three times the
       capacitance that the balance read, and the skew was 0.567 against 0.554 ns without it
       (trials F1 to F3). Release 1.0's rule, eight tracks on Metal3 alone, is kept.
     - clock report after detailed routing of trials F2 and F3
   * - D-7
     - The plan did not say which insertion figure goes to the SoC, and port registers may come
       up to 0.35 ns before the latest register.
     - minor
     - The integration notes give the register mean and the latest register for each corner,
       and the timing views carry each port's own clock latency. Sign-off's clocks check holds
       the port registers near the mean arrival.
     - integration notes, model comparison, sign-off's clocks check

