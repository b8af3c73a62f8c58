R24 mended sequencer, address generator and AHB slave, new layout
=================================================================

Release 1.1 had six defects in the block and one in the schedule program's method. This run
lays the mended RTL out at full size with the flow of release 1.1 and two new stages after
detailed routing, and runs the whole sign-off again.

Defects and mends
-----------------

Each mend came with a test that fails on release 1.1 and passes now. The bench tests run in
sign-off's bench (four lanes) and in ``make bench-lanes`` (8 and 12 lanes).

.. list-table::
   :header-rows: 1

   * - defect on release 1.1
     - mend
     - test
   * - A ``REPEAT`` back-edge after ``WAIT n``, a taken ``SKIP`` or a skipped ``LOOP`` shared
       its 3 idle cycles with the word's own (``REPEAT 4`` of ``[NOP; WAIT 2]``: 21 cycles for
       27), so a program that the model accepts read a register before its write
     - in the cycle after a back-edge, which never issues, the wait count takes 2 more than
       what is left of a ``WAIT``, or 5 after a redirect; two registers and one counter bit
     - ``back_edge``: the cost table and four data cases at 4 and 12 lanes
   * - ``INTERPOLATE`` during an interpolation was dropped, and ``POSITION`` y in the next
       cycle changed the running one
     - ``INTERPOLATE`` and ``POSITION`` wait while an interpolation is in flight (Stalls)
     - ``interp_restart``: second starts at distances 2 to 490, ``POSITION`` y at 1, 2, 10
   * - a broadcast read (source 3) with ``relative`` set ORed the lanes' word addresses
     - source 3 ignores ``relative``; the model follows
     - ``broadcast_relative`` at 4 and 12 lanes; model test
   * - above four lanes a wrapped row read of a 12-row region put two lanes of a phase on
       one bank (design review R2-4)
     - a split read: one more issue cycle in which the lanes of phase 0 whose row is 8 or
       above read; generated only above four lanes, so the four-lane logic is unchanged
     - ``row_wrap`` at 4, 8 and 12 lanes; model tests of every delta at 4 to 12 lanes
   * - a core reset in the completion cycle of an AHB transfer could give stale data with
       OKAY or a one-cycle ERROR, because fabric registers sampled signals that
       ``core_rst_n`` cleared asynchronously
     - the fabric side learns of a core reset only through the core-in-reset flag; the
       acknowledge synchronizer and the error flag have no reset
     - a structural test on the elaborated slave (no ``fabric_clk`` register sees the
       core reset but through the flag); more reset trials in the slave's unit bench
   * - scan chain 7's lockup latch was followed by falling-edge flip-flops
     - chain 7's strip takes rising-edge flip-flops alone, the falling-edge ones beside it go
       to chain 6; the chain trace and the floorplan check refuse a falling-edge flip-flop
       after the latch
     - trace and floorplan check tests on bad netlists
   * - after a stiff start (initial covariance over 1e7 R) the gain update stopped
       committing (1 of 11 ``FLIP`` in the stiff case)
     - ``S``'s diagonal is loaded by ``S_LOAD`` = 2^-18 before the factor, and
       ``PIVOT_FLOOR`` sits at R's Gershgorin bound; no program word and 40 cycles fewer
     - the stiff case commits every update in the model and in the bench (4 and 12 lanes)

First layout of the mended RTL
------------------------------

A clone of commit f411bd1 (every RTL mend, the flow of release 1.1) was laid out and signed off
(trial T1). Its bench failed on the register-port test, whose self-halting program now takes the
model's 3,328 cycles (200 status reads no longer covered it; the bench waits 1,000 reads now).
Everything else passed but three items:

* clock report: ``core_clk`` spread 0.739 ns over the clocked sinks (limit 0.6). The
  falling-edge write registers of banks 0 and 1 came 0.25 ns later against the register mean on
  the routed tree than on the tree stage's own global routes, all behind one rib end whose tree
  nets the design's global route had sent round the ground beside the banks.
* slack: -0.053 ns at the slow corner on a half-cycle path from the register port's address
  register (``u_ahb.host_address[10]``) through ten repair inverters across the die to the
  schedule table's falling-edge address register. The ECO stage's repair had stopped at
  +0.009 ns by its own pricing, at the nominal extraction.
* electrical: a slew of 2.574 ns (limit 2.507) at a hold buffer driven by an
  ``sg13g2_nand3_1`` over a net of 988 um, its pins 295 um apart.

Two stages were added (``flow/clock_trim.tcl`` after detailed routing, ``flow/close.tcl`` after
the ECO; the floorplan note describes them). On T1's databases the trim took 8 delay cells out
and the spread fell from 0.727 to 0.508 ns; the closing repair first ended at -0.406 ns,
because its hold repair padded 102 endpoints that met hold and a legalization of the whole
design moved cells, then at +0.007 ns with hold repaired only where missed and only new and
resized cells legalized. On R24's own ECO database it ended at -0.116 ns, since with the
placement's padding a resized gate of a crossbar read path went 63 um away; without the
padding it ended at -0.003 ns (figures at 1.12 times the nominal capacitance, with no clock
reconvergence credit, so below sign-off's).

Run
---

R24 is a clone of commit 31e15ca built into an empty build folder with ``make signoff
SIGNOFF_RUN_ARGS=--record``, started at 13:54 UTC.

``make signoff`` passed every part: **SIGNOFF PASS, 28 checks passed** (lock, frozen, rebuilt,
levels, faults and record not applicable in the clone), every own check, the clock report and
the model comparison. From the sign-off report:

::

    PASS  bench        16 of 16 items passed, 217 s
    PASS  slack        42 of 42 items passed, 532 s
    PASS  electrical   19 of 19 items passed, 503 s
    PASS  clocks       16 of 16 items passed, 860 s
    PASS  lvs          11 of 11 items passed, 1867 s
    PASS  drc          3 of 3 items passed, 1940 s
    PASS  gatesim      24 of 24 items passed, 2173 s
    SIGNOFF PASS kf_observer: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

and from the stages and the clock report:

::

    clock trim: routed, registers 2.242 to 2.874 ns, SRAM pins 2.146 to 2.251 ns, spread 0.727 ns
    clock trim: 8 delay cells to take out, 0 late registers left
    clock trim: after the trim, registers 2.242 to 2.654 ns, SRAM pins 2.146 to 2.273 ns, spread 0.508 ns
    close: routed, setup slack -0.188 ns, hold slack 0.101 ns, 0 slew and 0 capacitance violations
    close: 4 delay cells in front of clock inverters
    close: after the repair, setup slack -0.003 ns, hold slack 0.101 ns, 0 slew and 0 capacitance violations
    core_clk insertion_ns 2.643 limit 3.000 aim 2.6
    core_clk spread_ns 0.500 limit 0.600 aim 0.5
    core_clk sram_lead_ns 0.212 window 0.200 0.300

.. list-table::
   :header-rows: 1

   * - figure
     - R23 (release 1.1)
     - T1
     - R24
   * - synthesized cells, final netlist instances
     - 115,224, 151,226
     - 116,827, 153,797
     - 116,827, 149,683
   * - ``core_clk`` insertion, skew over the clocked sinks, SRAM lead (slow)
     - 2.628, 0.530, 0.225 ns
     - 2.879, 0.739, 0.216 ns
     - 2.643, 0.500, 0.212 ns
   * - ``core_clk`` insertion, typical and fast
     - 1.606, 1.023 ns
     - 1.754, 1.121 ns
     - 1.612, 1.029 ns
   * - ``fabric_clk`` insertion, spread (slow)
     - 1.870, 0.362 ns
     - 2.009, 0.385 ns
     - 2.016, 0.388 ns
   * - worst clock slew at any clock pin, slow (clock report)
     - 0.384 ns (``core_clk``), 0.345 ns (``fabric_clk``)
     - 0.308, 0.263 ns
     - 0.314, 0.264 ns
   * - clock slew at the registers, typical (sign-off)
     - 82.7 ps
     - not read
     - 79.8 ps
   * - setup, func, slow / typical / fast (sign-off)
     - +0.008 / +1.062 / +1.660 ns
     - -0.053 ns (slow)
     - +0.025 / +1.162 / +1.756 ns
   * - setup, scan_shift, slow / typical / fast
     - +4.802 / +5.499 / +5.855 ns
     - not read
     - +3.798 / +5.269 / +5.758 ns
   * - hold, func, slow / typical / fast
     - +0.408 / +0.234 / +0.136 ns
     - not read
     - +0.357 / +0.201 / +0.114 ns
   * - hold, scan_shift, slow / typical / fast
     - +0.341 / +0.200 / +0.108 ns
     - worst +0.110 ns
     - +0.332 / +0.186 / +0.095 ns
   * - router violations, antenna nets, DRC markers (590 rules), LVS faults
     - 0, 0, 0, 0
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - static drop, VDD and VSS
     - 0.114, 0.102 %
     - not read
     - 0.091, 0.107 %
   * - hold buffers, share of cell area
     - 2,583, 0.805 %
     - 2,296, 0.735 %
     - 2,285, 0.741 %
   * - power, typical, workload
     - 118.4 mW
     - not read
     - 118.1 mW
   * - bench: update, sample, latency cycles (four lanes)
     - 7,126, 7,382, 266
     - bench failed on the register-port test
     - 7,086, 7,342, 266
   * - coverage, lines and branches; mutants caught, all and control
     - 100 %, 99.8 %; 28 of 30, 18 of 20
     - not read
     - 99.9 %, 99.7 %; 28 of 30, 17 of 20
   * - timing models, worst difference model less sign-off, slow / typical / fast
     - +0.004 / +0.003 / +0.002 ns
     - not run
     - +0.007 / +0.004 / +0.002 ns
   * - crossbar's longest route (place report)
     - 2,108 um
     - not run
     - 2,330 um, slack 3.15 ns

Mutant survivors
----------------

The control mutants caught fell from 18 to 17 of 20. Sign-off's mutant check alone, rerun on
the same tree after R24 (503 s), gave the same draw and the same five survivors. Each was read
for a test from the specification, and each is equivalent at the ports as the specification
defines them, so no test was added:

* 10, bank 0's capture register also loads after a write: the SRAM output changes only on a
  read, so after any read the capture already holds it. They differ only after power-up or a
  core reset between a read's SRAM edge and its capture edge, and nothing uses a capture
  without a read of its own first.
* 24, ``u_seq.stage`` never reset: in the mutated netlist only ``stage[1].host`` loses its
  reset. Its reader ``stage[2].host`` keeps its own, and during a core reset ``host_valid`` is
  low, so the five or more core edges of the shortest reset load 0 into it.
* 99, the schedule macro's read enable held at 1: a schedule-window write then reads the
  merged word through. The sequencer fetches nothing while the window is open, and a start
  fetches word 0 afresh. Only ``ahb_hrdata`` after a write differs, which the interface does
  not define.
* 108, map 0's enable held at 1 for host accesses: macro 0 then reads its interpolator address
  in idle cycles, but the interpolator uses only captures taken two cycles after its own
  reads. A trial with the mutant applied by hand, a map write during a run and the bus idle
  through the interpolation gave all 120 results exact. Only ``ahb_hrdata`` after a map 0
  write differs.
* 109, ``u_interp.coordinate_y`` never reset: a stale ``uy`` is written at the first datapath
  edges after a reset, and every interpolation writes ``uy`` for sensor 0 before its first use.
  A trial with the mutant applied by hand and a core reset in five rounds gave all 120
  results exact.

The arguments for 10 and 99 rest on the SRAM's behavioural model holding its output during a
write; the macro's datasheet was not read. The R11 record gives the same arguments for the
survivors of its draw (its 109 is 108 here).

The coverage misses two lines of the FMA (``rtl/kf_fma.sv`` 370 and 371) and one branch of the
top level (``rtl/kf_observer.sv`` 50).

DRC with the kit's extra rules
------------------------------

``make drc-extra-rules`` in R24's clone, after the whole sign-off, ran ``signoff run
signoff/kf_observer_extra_rules.toml --only drc`` on R24's GDS from 14:47 to 16:42 UTC, with
the CI run beside it for its first 20 minutes. It passed, with no marker:

::

    PASS  drc          3 of 3 items passed, 6901 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
            note: density was not checked
    deck: ran 862 KLayout rules; markers in .../signoff/extra_rules/drc

What was not run
----------------

* The scan_shift mode has no timing model, as before.
* The flow's own worst setup at 1.12 times the nominal capacitance carries no clock
  reconvergence credit and read 0.03 ns (R24) and 0.12 ns (T1) below sign-off's worst setup;
  the closing repair aims at it, so it errs to the safe side. Path by path it was not compared.
