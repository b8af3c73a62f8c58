Newberga-KF specification
=========================

Newberga-KF is one of the two Kalman observers of the wafer-stage motion-control SoC.
Every 50 us (one 20 kHz servo sample, 7,750 cycles of the 155 MHz core clock) it takes
six force commands and 12 position-sensor readings, corrects its 24-state modal estimate
and streams the estimate to the position controller. Behind that it rebuilds the
position-dependent output matrix and runs the covariance and gain update for the next
sample. The block is one flat level, ``kf_observer``, on IHP SG13G2 with the approved
cell list.

This document is the plan of record. What is seen at the ports and registers is given in
the interface specification, and the review findings are in the design review table.

Filter
------

The model has 12 modes (six rigid-body, six flexible) with two states each, so state
``2m`` is the position of mode ``m`` and state ``2m+1`` its velocity. State 0 is the stage
position along x and state 2 along y.

For sample ``n`` with commands ``u`` (6 values) and readings ``y`` (12 values):

* prediction: ``x⁻ = A x + B u``
* predicted readings: ``ŷ = H x⁻ = HAx + G u`` with ``HAx = H A x`` and ``G = H B``
  formed in the previous background update
* innovation: ``e = y − ŷ``
* correction: ``x⁺ = x⁻ + K e``

The background update that follows sample ``n`` prepares sample ``n+1``:

* the interpolator rebuilds the flexible entries of ``H`` from the corrected position
* ``P⁻ = A P A' + Q``, symmetrized
* ``M = P⁻ H'``, ``S = H M + R``
* each diagonal entry of ``S`` is raised by ``S_LOAD`` times itself; ``S_LOAD`` (2^-18, 64
  units of FP32 rounding) covers the rounding of ``S`` and of its factor, which exceeds ``R``
  once ``P⁻`` is over about 1e7 times ``R``
* ``S = C C'`` (Cholesky), ``W = M C⁻ᵀ`` (forward substitution), ``K = W C⁻¹`` (back
  substitution)
* ``P = P⁻ − W W'``, which equals ``P⁻ − K M'``; each lane forms the upper half of its
  rows (the relative columns 0 to 12) and copies the rest from the rows that formed
  them, so ``P`` is exactly symmetric, and ``P⁻`` is symmetrized the same way
* each diagonal entry of ``P`` is raised to at least ``DIAG_FLOOR``
* ``HAx = H A x⁺`` and ``G = H B`` with the new ``H``

``A`` is block diagonal with 12 blocks of 2x2, and ``Q`` is block diagonal with the same
blocks. ``B`` is 24x6. ``H`` is 12x24 with non-zero entries only in the position
columns, so it is held compressed as ``h`` (12x12): ``H[s][2m] = h[s][m]``. Columns 0 to
5 of ``h`` are the rigid-body entries, loaded by software, and columns 6 to 11 are the
flexible entries, rebuilt by the interpolator every sample. ``R`` is 12x12.

Commit rules
~~~~~~~~~~~~

State, ``K`` and ``P`` are committed only from clean results. A result is clean when no
input it depends on and no operation that formed it gave a NaN or an infinity.

* A non-finite command makes the sample use the last clean command vector instead, and
  the sample is flagged.
* If ``x⁻`` is not finite, the state keeps its previous value, and that value is sent
  as the estimate, flagged.
* If a reading or any correction result is not finite, ``x⁻`` becomes the state and is
  sent as the estimate, flagged.
* Otherwise ``x⁺`` becomes the state and is sent, unflagged.
* The background update writes ``P`` and ``K`` into the spare copies. Only if every
  result of the update is finite are the copies swapped, so a failed update leaves the
  last clean ``K`` and ``P`` in use.
* A Cholesky pivot below ``PIVOT_FLOOR`` (a positive programmed value) is replaced by
  ``PIVOT_FLOOR`` and flagged. Software sets ``PIVOT_FLOOR`` to a lower bound of the
  smallest eigenvalue of ``R``, for example the least ``R[i][i] − Σ |R[i][k]|`` over ``k ≠ i``,
  which no pivot of ``S`` is below; with the loading of ``S`` a pivot is clamped only when
  ``R`` or ``P`` is not positive definite.

Numbers
~~~~~~~

IEEE-754 binary32, round to nearest even, with one rounding per fused multiply-add
``d = ±(a × b) + c``.

* A subnormal input is read as a zero of the same sign. A result whose magnitude,
  rounded to 24 significant bits with an unbounded exponent, is below 2^-126 becomes a
  zero of its sign.
* Overflow gives an infinity of the result's sign.
* Every NaN result is 0x7FC00000.
* The product's sign is ``sign(a) xor sign(b) xor neg``, also for a zero product. An
  exact zero sum of operands of opposite sign is +0, and (−0) + (−0) = −0.
* Division (reciprocal) and square root are correctly rounded, with the same flushing.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - contents
   * - sample input
     - ``kf_sample_in``
     - strobe, 64-bit valid/ready word buffer of nine words, non-finite checks
   * - interpolator
     - ``kf_interp``
     - grid index and fraction, bilinear interpolation on one FMA pipeline, three map
       macros, 72-entry result buffer
   * - FMA lane (``LANES`` copies)
     - ``kf_lane``
     - 32x32 register file with four read ports (three for the FMA, one for STORE) and two
       write ports, 64-bit operand
       register, fused multiply-add ``kf_fma`` (five stages), store data register
   * - covariance banks (8)
     - ``kf_bank``
     - SRAM wrapper, falling-edge input registers, read capture register, write source
       select, port clock gate
   * - bank-to-lane crossbar
     - ``kf_xbar``
     - one-hot AND-OR select of a 64-bit word for each lane and for the broadcast bus
   * - divide and square root
     - ``kf_divsqrt``
     - radix-4 digit recurrence shared for reciprocal and square root
   * - sequencer
     - ``kf_seq``
     - schedule table macro, program counter, loop counters, address generator, stalls,
       status counters, register file of the AHB port
   * - register port
     - ``kf_ahb``
     - AHB-Lite slave on the fabric clock, four-phase handshake into the core clock
   * - estimate output
     - ``kf_est_out``
     - 24-value buffer and stream control

``LANES`` is the sizing parameter, 4 to 12. The trial synthesis gave 173,282 logic cells at eight lanes and 107,136 at four, about 16,500 a lane, so the default is 4, the value nearest the planned 100,000.

Memories and data layout
------------------------

Every memory is a single-port IHP macro behind a wrapper (``kf_sram_256x64``,
``kf_sram_256x48``). The wrapper ties ``A_DLY`` to 1 and the BIST inputs off, gates
``A_CLK`` through a ``kf_clock_gate`` enabled by the access, registers address, data,
mask, enable and write on the falling edge next to the pins, and the owner registers
``A_DOUT`` on the next rising edge. The mask is driven per 32-bit half.

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - use
   * - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 8
     - banks 0 to 7, matrices and vectors, two FP32 values a word
   * - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 3
     - mode-shape maps, map ``2k`` in bits 31:0 and map ``2k+1`` in bits 63:32 of
       macro ``k``, word address = ``16 × gy + gx``
   * - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 1
     - schedule table, one instruction a word

Row ``q`` of every matrix lives in bank ``q mod 8``. Element ``e`` of row ``q`` of region
``g`` is at word ``base(g) + (q div 8) × stride(g) + (e div 2)``, in the low half
(bits 31:0) for even ``e`` and the high half for odd ``e``. The regions are fixed:

.. list-table::
   :header-rows: 1

   * - id
     - region
     - base
     - stride
     - rows
     - elements
   * - 0
     - ``P_LIVE``
     - 0 or 36
     - 12
     - 24
     - ``P[q][0..23]``, the covariance in use
   * - 1
     - ``P_SPARE``
     - 36 or 0
     - 12
     - 24
     - the other copy: ``P⁻``, then the new ``P`` in place
   * - 2
     - ``WORK``
     - 72
     - 12
     - 24
     - rows 0 to 11: ``S``, then ``C[i][j] r_j`` below the diagonal (0 to 11),
       ``h[s][0..11]`` (12 to 23); row ``12 + j``: ``r_j = 1/C[j][j]`` (``j``)
   * - 3
     - ``K_LIVE``
     - 108 or 126
     - 6
     - 24
     - ``K[q][0..11]``, the gain in use
   * - 4
     - ``K_SPARE``
     - 126 or 108
     - 6
     - 24
     - the other copy: the factor's pivots and their square roots, then the new ``K``
   * - 5
     - ``MW``
     - 144
     - 6
     - 24
     - ``M``, then ``W`` in place
   * - 6
     - ``SC``
     - 162
     - 6
     - 12
     - not used by the program
   * - 7
     - ``RN``
     - 174
     - 6
     - 12
     - ``R``
   * - 8
     - ``HS``
     - 186
     - 8
     - 12
     - per sensor: ``h[s][0..5]`` (0 to 5), ``G[s][0..5]`` (6 to 11), ``HAx`` (12),
       ``ŷ`` (13), not used (14), ``S_LOAD`` (15)
   * - 9
     - ``AB``
     - 202
     - 4
     - 24
     - per state: ``A[q][2b]``, ``A[q][2b+1]`` with ``b = q div 2`` (0, 1),
       ``B[q][0..5]`` (2 to 7)
   * - 10
     - ``XV``
     - 214
     - 4
     - 24
     - per state: ``x`` (0), ``A[q][q]``, ``A[q][q xor 1]`` (1, 2), ``Ax`` (3),
       ``Q[q][2b]``, ``Q[q][2b+1]`` (4, 5), ``Q[q][q]``, ``Q[q][q+1]`` (6, 7)
   * - 11
     - ``UV``
     - 226
     - 4
     - 8
     - row 0: last clean command ``u[0..5]`` (0 to 5)
   * - 12
     - ``CONST``
     - 230
     - 1
     - 24
     - every row: 1.0 (0), ``DIAG_FLOOR`` (1)
   * - 13 to 15
     - reserved
     -
     -
     -
     - an access gives the same word as region 12

``FLIP`` swaps the meaning of ``P_LIVE`` and ``P_SPARE``, or of ``K_LIVE`` and
``K_SPARE``. The selectors are cleared by the core reset, so after reset ``P_LIVE`` is at
base 0 and ``K_LIVE`` at base 108. The register ``COPY_SELECT`` shows them.

Row ownership
~~~~~~~~~~~~~

Lane ``l`` owns rows ``l + LANES × s`` for slot ``s = 0, 1, ...``. In a slot the active
lanes therefore own consecutive rows, which lie in distinct banks for ``LANES ≤ 8``.
With more than eight lanes the sequencer issues every lane operation in two phases, lanes
0 to 7 first and lanes 8 and up one cycle later, so that each phase reads and writes
distinct banks. The second phase costs one issue cycle, so update cycles stop scaling
above eight lanes.

A row read (source 1) of a 12-row region wraps at row 12, so from five lanes in a phase
its source rows can include ``t`` and ``t + 8``, which share a bank (at eight lanes with
``delta`` 6, rows 6 to 11, 0 and 1). The sequencer then issues it as a split read, in one
more cycle after its phases: the lanes of phase 0 whose source row is 8 or above read in
that extra cycle, and the other lanes in their phase's cycle. A split read takes two issue
cycles from five to eight lanes and three above eight; four lanes never split.

Sequencer and instruction set
-----------------------------

The sequencer steps through the schedule table from address 0 after ``CTRL.RUN`` is
written with 1. It issues at most one instruction a cycle. Lane operations go to every
lane in the same cycle (SIMD), and each lane applies them to the row it owns in the
addressed slot.

Pipeline
~~~~~~~~

Every instruction that touches a bank uses the bank port in exactly the sixth cycle after
its issue cycle, so two instructions can never collide on a port. Timing from issue cycle
``t``:

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - ``t``
     - issue; the address generator forms per-lane rows and words
   * - ``t+4``
     - a STORE reads its register
   * - ``t+6``
     - bank port used (read or write)
   * - ``t+7``
     - read data in the bank's capture register
   * - ``t+8``
     - operand register of each lane and of each control destination loaded (lane stage);
       FMA operands read; LOAD writes its register at the end of this cycle; control
       actions that take the operand happen
   * - ``t+13``
     - FMA result, written to its register at the end of this cycle

The program must keep these distances, counted in issue cycles. Above eight lanes a
distance counts from the issue cycle of the lane's own phase, one cycle later for lanes 8
and up, and in a split read from the cycle in which the lane reads (Row ownership). The
reference model rejects a program that breaks one:

.. list-table::
   :header-rows: 1

   * - producer
     - consumer
     - minimum distance
   * - FMA or MAX writing register ``r``
     - FMA or MAX reading ``r`` as a, b or c, or a LOAD writing ``r``
     - 6
   * - FMA or MAX writing ``r``
     - STORE of ``r``
     - 10
   * - LOAD writing ``r``
     - FMA or MAX reading ``r``
     - 1
   * - LOAD writing ``r``
     - STORE of ``r``
     - 5
   * - STORE or BWRITE to a word
     - read of that word
     - 1
   * - FMA or MAX
     - ``SKIP`` on ``LANE_BAD``
     - 15
   * - FMA or MAX
     - ``CLEAR_FLAGS``
     - 15
   * - ``DS``
     - ``SKIP`` on ``DS_BAD``
     - 30
   * - ``DS``
     - ``CLEAR_FLAGS``
     - 30
   * - ``OUT_SEND``
     - ``OUT_VALUE``
     - 12

An FMA and a LOAD may write the same cycle only to different registers. Stalls only delay issue, so they never shorten a distance.

Formats
~~~~~~~

An instruction is 48 bits. Bits 47:46 give its kind: 0 control, 1 FMA, 2 LOAD, 3 STORE.

Lane operation (kinds 1 to 3):

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 45:43
     - ``slot``
     - slot 0 to 6, or 7 for every lane with row = lane index
   * - 42:40
     - ``source``
     - operand source, table below
   * - 39:36
     - ``region``
     - region id
   * - 35:31
     - ``element``
     - element 0 to 31
   * - 30
     - ``relative``
     - element is ``(row + element) mod 24`` of the lane's own row (not for source 3)
   * - 29:25
     - ``delta``
     - row offset or absolute row, by ``source``
   * - 24:20
     - ``ra``
     - register a (STORE: the register stored)
   * - 19:15
     - ``rb``
     - register b
   * - 14:10
     - ``rd``
     - destination register, also c when ``mode`` says so
   * - 9:7
     - ``mode``
     - FMA operand mode, table below
   * - 6
     - ``neg``
     - negate the product
   * - 5
     - ``low``
     - lane active only if its row is below 12
   * - 4:0
     -
     - zero

A lane is active for the operation if its row ``r = lane + LANES × slot`` is below the
region's row count (24 or 12, or 8 for ``UV``), and below 12 when ``low`` is set. With
``slot = 7`` every lane is active and its row is its lane index. An inactive lane does
nothing, and sets no flag.

Operand sources (the lane's 64-bit operand word ``X``, of which ``element`` bit 0
picks the half):

.. list-table::
   :header-rows: 1

   * - source
     - name
     - word read
   * - 0
     - none
     - no read; ``X`` is undefined
   * - 1
     - row
     - row ``(r + delta) mod rows`` of the region, the lane's own bank when ``delta`` is 0
   * - 2
     - partner
     - row ``r xor 1`` of the region
   * - 3
     - broadcast
     - row ``delta`` of the region, one word sent to every lane
   * - 4
     - sample
     - value ``element`` of the current sample: commands 0 to 5, readings 6 to 17. A
       program reads the sample source only after its run's first ``WAIT_STROBE``.
   * - 5
     - divide
     - the divide unit's last result, in both halves
   * - 6
     - interpolator
     - result ``6 × delta + element`` (sensor ``delta``, flexible mode ``element``)
   * - 7
     - reserved
     - the operand reads as +0.0

For sources 1 to 3 the word is ``element div 2`` of the row. With ``relative`` set,
sources 1 and 2 take ``((r + element) mod 24) div 2`` instead, and source 3 ignores it, so
every lane gets element ``element`` of row ``delta``. For source 4 the half is ``element``
bit 0 of word ``element div 2``.

FMA modes, with ``a = reg[ra]`` and ``x`` the selected half of ``X``:

.. list-table::
   :header-rows: 1

   * - mode
     - b
     - c
   * - 0
     - ``x``
     - +0
   * - 1
     - ``x``
     - ``reg[rd]``
   * - 2
     - ``x``
     - ``reg[rb]``
   * - 3
     - ``reg[rb]``
     - +0
   * - 4
     - ``reg[rb]``
     - ``reg[rd]``
   * - 5
     - ``reg[rb]``
     - ``x``
   * - 6
     - ``x``
     - ``x``
   * - 7
     - MAX: ``reg[rd] = max(a, x)``; a NaN operand gives NaN, and the lane's clamp flag
       is set when ``x > a``
     -

The FMA result ``±(a × b) + c`` goes to ``reg[rd]``. A LOAD writes ``x`` to ``reg[rd]``.
A STORE writes ``reg[ra]`` to element ``element`` (or the relative element) of the lane's
own row ``r`` of the region. Its ``source`` must be 0 and its ``delta`` is ignored, so a
STORE can stand in a block whose passes step ``delta``. Each bank's write
port therefore selects only among the lanes that own its rows, the broadcast data of
``BWRITE`` and the AHB port. A lane's result that is NaN or infinite sets the
sticky ``LANE_BAD`` flag. A LOAD copies ``x`` unchanged and sets no flag.

Control instructions (kind 0) carry an operation code in bits 45:40. Those that read a
word use the lane format's ``region``, ``element``, ``delta`` fields as a broadcast read
of row ``delta``:

.. list-table::
   :header-rows: 1

   * - code
     - name
     - action
   * - 0
     - ``NOP``
     - one idle cycle
   * - 1
     - ``HALT``
     - stop issue; ``STATUS.HALTED`` is set once the issued instructions have written
       their results
   * - 2
     - ``WAIT_STROBE``
     - wait for an accepted strobe, then start a sample (clears ``U_BAD`` and ``Y_BAD``)
   * - 3
     - ``LOOP``
     - repeat the next body, table below
   * - 4
     - ``JUMP``
     - go to bits 7:0
   * - 5
     - ``SKIP``
     - skip the next bits 3:0 instructions when the condition in bits 11:4 holds; a
       ``LOOP`` word only with its whole body, and no ``REPEAT`` word
   * - 6
     - ``CLEAR_FLAGS``
     - clear ``LANE_BAD``, ``DS_BAD``
   * - 7
     - ``FLIP``
     - bit 0 swaps the ``P`` copies, bit 1 the ``K`` copies
   * - 8
     - ``WAIT``
     - idle for bits 7:0 plus one cycles
   * - 9
     - ``DS``
     - start the divide unit on the read word's half: bits 1:0 = 0 reciprocal, 1 square
       root with the pivot floor
   * - 10
     - ``BWRITE``
     - write a value from source 4, 5 or 6 (bits 2:0, as in the lane table, with
       ``element`` and ``delta``) to element bits 12:8 of row bits 17:13 of region bits
       21:18, using that bank's port in the sixth cycle like any other write
   * - 11
     - ``POSITION``
     - the read half becomes the interpolator's x (bit 0 = 0) or y (bit 0 = 1) position
   * - 12
     - ``INTERPOLATE``
     - start the interpolator
   * - 13
     - ``OUT_VALUE``
     - the read half becomes estimate value bits 4:0 (0 to 23), offset in ``LOOP`` and
       ``REPEAT`` by the ``delta`` offset
   * - 14
     - ``OUT_SEND``
     - send the 12 estimate words; ``est_error`` is set when the condition in bits 11:4
       holds
   * - 15
     - ``MARK``
     - bit 0: update starts, bit 1: update ends, bit 2: sample ends (status counters)
   * - 16
     - ``REPEAT``
     - repeat the next block of words, table below

A ``SKIP`` or ``OUT_SEND`` condition is ``(flags and mask) != 0`` with mask in bits 7:4
and the flags ``U_BAD`` (bit 4), ``Y_BAD`` (5), ``LANE_BAD`` (6), ``DS_BAD`` (7), negated
when bit 11 is set. ``U_BAD`` and ``Y_BAD`` come from the sample input unit: a command or
a reading of the current sample is a NaN or an infinity. ``DS_BAD`` is set by a
non-finite divide result.

``LOOP`` runs the next ``body`` instructions (bits 25:24, plus one, so one to four)
``outer`` times (bits 31:26, plus one) and, inside, ``inner`` times (bits 39:32, plus
one), with ``j`` and ``i`` counting the passes from 0. Each body instruction's ``ra``, ``rb``, ``rd``, ``element``, ``delta`` and
``slot`` fields are offset by ``i × step_inner + j × step_outer``, with 2-bit steps
(0 = 0, 1 = +1, 2 = +2, 3 = −1) in bits 23:12 for the inner and 11:0 for the outer loop,
in the order ``ra``, ``rb``, ``rd``, ``element``, ``delta``, ``slot`` from the high bits.
Register and element offsets wrap modulo 32, ``delta`` modulo 32 and ``slot`` modulo 8.
A body holds no control instruction other than ``DS``, ``BWRITE``, ``POSITION``,
``OUT_VALUE`` and ``NOP``, and loops do not nest. The ``ra``, ``rb``, ``rd`` and ``slot``
offsets of ``LOOP`` and ``REPEAT`` apply to lane operations only; a control word takes
only the ``element`` and ``delta`` offsets (with ``BWRITE``'s destination and
``OUT_VALUE``'s index as stated), and ``LOOP`` and ``REPEAT`` words take none.

``REPEAT`` runs the next ``length`` words (bits 31:24, plus one) ``count`` times (bits
39:32, plus one), with ``b`` counting the passes from 0. In every word of the block,
``LOOP`` bodies included, the fields ``ra``, ``rb``, ``rd``, ``element``, ``delta`` and
``slot`` are offset by ``b × step``, with 2-bit steps in bits 23:12 coded and ordered as
for ``LOOP``. The offsets of an enclosing ``REPEAT``, of this one and of a ``LOOP`` add.
Bits 11:10 adjust the inner count of every ``LOOP`` in the block by ``+b`` (1) or ``−b``
(3); a ``LOOP`` whose inner count comes to zero or less is skipped with its body.
``REPEAT`` blocks nest two deep. A block ends on its last word, an inner block ends no
later than the outer one, and no ``JUMP`` or ``SKIP`` leaves a block.

In ``LOOP`` and ``REPEAT`` the destination of ``BWRITE`` moves with its source: its
destination element takes the ``element`` offset and its destination row the ``delta``
offset.

Stalls
~~~~~~

The sequencer marks a divide, an interpolation or an estimate send as in flight from the
issue of ``DS``, ``INTERPOLATE`` or ``OUT_SEND``, and the unit's own status only ends
it. The status of the sample input, the estimate output, the interpolator and the lanes
is registered in the sequencer, one cycle late, which can only lengthen a stall or delay
a flag within the distances above. A ``SKIP`` or ``OUT_SEND`` that tests ``U_BAD`` must
come after an instruction that read command word 2 has issued, and one that tests
``Y_BAD`` after one that read reading word 8, since the flags cover only the words that
have arrived.

Issue waits, and nothing in flight stops, while:

* ``WAIT_STROBE`` has no accepted strobe
* an instruction reads sample value ``v`` before word ``v div 2`` of the sample arrived
* an instruction reads the divide unit, or issues ``DS``, while a ``DS`` is in flight
  (a ``BWRITE`` of the divide result waits three cycles longer than a lane reader, because
  it takes the value two cycles before the bank access)
* an instruction reads the interpolator while an interpolation is in flight
* ``INTERPOLATE`` or ``POSITION`` is issued while an interpolation is in flight
* ``OUT_SEND`` is issued while the previous estimate is still being sent

Divide unit
~~~~~~~~~~~

``kf_divsqrt`` gives its result exactly 20 cycles after the operand arrives at the lane
stage. The reciprocal is ``1/x``. The square root takes ``max(x, PIVOT_FLOOR)``, where a
NaN stays NaN and every value below the floor (negative numbers and zeros included) is
replaced by the floor and sets ``STATUS.CLAMPED``.

Interpolator
~~~~~~~~~~~~

``POSITION`` loads ``px`` and ``py`` and ``INTERPOLATE`` starts the unit. For each sensor
``s`` in turn the unit computes, with one FMA rounding for each step:

* ``gx = px × GRID_SCALE_X + GRID_OFFSET_X``, ``gy`` likewise (formed once)
* ``ux = gx + SENSOR_X[s]``, ``uy`` likewise
* ``ux`` is clamped to [0, 15] (NaN and −0 give +0), then ``ix = min(floor(ux), 14)``
  and ``fx = ux − ix``, which is exact; ``iy`` and ``fy`` likewise
* for each map ``f`` the corners ``v00, v10, v01, v11`` at words ``16 iy + ix``,
  ``16 iy + ix + 1``, ``16 (iy+1) + ix``, ``16 (iy+1) + ix + 1``
* ``a = fx × (v10 − v00) + v00``, ``b = fx × (v11 − v01) + v01``,
  ``h[s][6+f] = fy × (b − a) + a``, where each difference is itself rounded once

The 72 results stay in the unit until the next ``INTERPOLATE``.

Schedule program
----------------

The program is generated for a given ``LANES`` by the schedule generator and loaded over
AHB. It runs one background update after ``CTRL.RUN``, then loops: wait for the strobe,
front path, estimate, background update. The generator places the ``WAIT`` words that
keep the pipeline distances, and the reference model counts the cycles below. These
counts rest on the model's cost rules, not on the RTL, so they are estimates until the
testbench measures ``LAST_UPDATE_CYCLES`` and ``LAST_SAMPLE_CYCLES``.

We solve the innovation covariance as follows:

* The factor works by columns. Pass ``j`` scales column ``j`` by ``r_j = 1/C[j][j]``,
  starts the square root of the next pivot, and updates the later columns of the sensor
  rows. From pass ``LANES - 1`` on, the rows of slot 0 are all factored, so the later
  passes leave that slot out.
* The factor keeps ``L[i][j] = C[i][j] r_j`` below the diagonal of ``WORK`` rows 0 to 11
  and ``r_j`` at element ``j`` of rows 12 to 23, so no elimination of the substitutions
  waits for a scaled value. The forward substitution eliminates on unscaled values and
  scales ``W`` by ``r_j`` at the end. The backward substitution scales ``W`` by ``r_j``
  first, and each value of ``K`` is then final once its eliminations are done.
* ``P = P⁻ − W W'`` is formed on the upper half and mirrored, so ``P`` is exactly
  symmetric.

Every element follows the same sequence of roundings at every ``LANES``, so the estimates,
the gain and the covariance are bit-identical from 4 to 12 lanes.

Cycle budget
~~~~~~~~~~~~

Counted over the last update of the workload case:

.. list-table::
   :header-rows: 1

   * - step
     - 4 lanes
     - 8 lanes
   * - ``P⁻`` with ``Q`` and ``A x``
     - 904
     - 451
   * - ``P⁻`` mirror
     - 160
     - 79
   * - flexible ``h``
     - 73
     - 73
   * - ``M = P⁻ H'``
     - 1,048
     - 523
   * - ``S = H M + R``, ``G`` and ``H A x``
     - 895
     - 596
   * - Cholesky factor
     - 1,169
     - 1,009
   * - both substitutions
     - 1,447
     - 964
   * - ``P``
     - 1,210
     - 604
   * - ``P`` mirror
     - 160
     - 79
   * - commit
     - 2
     - 2
   * - update (``MARK`` to ``MARK``)
     - 7,073
     - 4,385
   * - sample (accepted strobe to end of update)
     - 7,327
     - 4,572
   * - latency (last sample word to last estimate word)
     - 265
     - 198
   * - table words (of 256)
     - 255
     - 254

At 7 and 12 lanes the program takes 256 and 218 words, the update 4,939 and 4,913
cycles, the sample 5,141 and 5,145 cycles and the latency 213 and 243 cycles.

The sample fits the 7,750-cycle period at every lane count. The testbench measures 7,086
update cycles, 7,342 sample cycles and a latency of 266 cycles at four lanes (the
workload run of the bench), a few cycles over the model's counts. Scaled to eight lanes
the update is 3,543 cycles, within the 3,600-cycle limit. A program built for eight
lanes, however, takes 4,385 cycles, because the factor and the substitutions are bound by
the divide unit and the elimination chains rather than by the lane count, and its
latency of 198 cycles misses the 160-cycle bound. Both stay listed as open for a larger
lane count.

Assumptions
~~~~~~~~~~~

The counts assume:

* one issue a cycle, a second issue cycle for every lane operation above 8 lanes, and one
  more for a split read;
* a ``REPEAT`` or ``LOOP`` word takes one issue cycle, and a ``LOOP`` back-edge none;
* a ``REPEAT`` back-edge, a taken ``JUMP``, a taken ``SKIP`` and a skipped ``LOOP`` cost
  3 idle cycles each, a back-edge's on top of the cost of the block's last word (``WAIT n``,
  a taken ``SKIP``, a skipped ``LOOP``);
* the divide unit's result is ready 20 cycles after ``DS`` issues, and a ``BWRITE`` of it
  waits 3 cycles longer than a lane reader;
* the sample words arrive on consecutive cycles from the accepted strobe, the interpolator
  finishes within 500 cycles, and the last estimate word leaves 20 cycles after
  ``OUT_SEND``;
* no AHB access competes for a bank during the run.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - name
     - kind
     - value
   * - ``core_clk``
     - clock
     - 155 MHz (6.451 ns), setup uncertainty 0.194 ns, hold 0.05 ns
   * - ``fabric_clk``
     - clock
     - 100 MHz (10 ns), asynchronous to ``core_clk``, setup uncertainty 0.3 ns
   * - ``core_rst_n``
     - reset
     - active low, asserted asynchronously, released through ``u_core_reset_sync`` (two
       stages on ``core_clk``), bypassed in ``test_mode``
   * - ``ahb_hresetn``
     - reset
     - the AHB bus reset, released by the SoC in step with ``fabric_clk``, used directly
       by the slave
   * - ``func``
     - mode
     - both clocks at their periods, ``scan_en`` = 0, ``test_mode`` = 0
   * - ``scan_shift``
     - mode
     - both clocks at 20 MHz (50 ns), ``scan_en`` = 1, ``test_mode`` = 1

The only crossing is the AHB access into the core, by a four-phase handshake described
in the interface specification.

At the slow corner the ``core_clk`` tree is held to an insertion delay of at most 3.0 ns and
a skew of at most 0.6 ns over the clocked sinks (the registers and the 12 SRAM clock pins,
whose lead on the registers lies inside that skew), and the clock pins of the clock gates are
not skew sinks, because the clock-gating checks hold their enables. The scan lockup latch is
clocked by ``fabric_clk`` and counts among that clock's sinks.
