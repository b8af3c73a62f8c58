Newberga-KF interface
=====================

The block has a sample input on its west edge, an estimate stream on its east edge, and
an AHB-Lite register port, clocks, resets and test ports on its north edge. Everything
but the register port runs on ``core_clk``. The register port runs on ``fabric_clk``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - clock
     - description
   * - ``core_clk``
     - in
     -
     - core clock, 155 MHz
   * - ``fabric_clk``
     - in
     -
     - AHB clock, 100 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - async
     - core reset, active low
   * - ``smp_strobe``
     - in
     - ``core_clk``
     - start of a sample
   * - ``smp_valid``, ``smp_data[63:0]``
     - in
     - ``core_clk``
     - sample word
   * - ``smp_ready``
     - out
     - ``core_clk``
     - the block takes a word or strobe
   * - ``est_valid``, ``est_last``, ``est_error``, ``est_data[63:0]``
     - out
     - ``core_clk``
     - estimate stream
   * - ``ahb_hresetn``
     - in
     - ``fabric_clk``
     - AHB bus reset, active low
   * - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``,
       ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``, ``ahb_hmastlock``,
       ``ahb_hready``, ``ahb_hwdata[31:0]``
     - in
     - ``fabric_clk``
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     - ``fabric_clk``
     - AHB-Lite slave outputs
   * - ``scan_en``, ``test_mode``, ``scan_in[7:0]``
     - in
     - scan
     - scan controls and chain inputs, 0 in functional use
   * - ``scan_out[7:0]``
     - out
     - scan
     - chain outputs, gated by ``scan_en`` so they are 0 in functional use

Sample input
------------

A sample is a strobe followed by nine 64-bit words: three command words and six reading
words. Word ``k`` carries value ``2k`` in bits 31:0 and value ``2k+1`` in bits 63:32.
Values 0 to 5 are the force commands ``u[0..5]`` and values 6 to 17 the readings
``y[0..11]``.

* ``smp_ready`` is high while the core is out of reset and the sequencer runs. It is
  low during a core reset and from the second cycle after the ``HALT`` issues, or after
  the ``WAIT_STROBE`` at which ``CTRL.RUN`` = 0 stops the sequencer.
* A strobe is seen when ``smp_strobe`` and ``smp_ready`` are both high in a cycle. It is
  accepted if the sequencer waits for it (``STATUS.WAITING``). An accepted strobe empties
  the word buffer, and the next accepted word is word 0 of the sample. A word accepted in
  the same cycle as the strobe is already word 0. An accepted strobe seen in cycle ``c``
  starts the sample in cycle ``c + 1``, and the instruction after ``WAIT_STROBE`` issues
  in cycle ``c + 2`` at the earliest.
* A strobe that is seen but not accepted is an overrun. It is ignored, increments
  ``OVERRUN_COUNT`` and sets ``STATUS.OVERRUN``.
* A word is accepted when ``smp_valid`` and ``smp_ready`` are high. Words 0 to 8 after
  an accepted strobe are stored. Any other accepted word (before the first strobe, or a
  tenth word) is discarded and counted in ``EXTRA_WORD_COUNT``.
* Missing words stall the filter until they arrive. A strobe that comes meanwhile is an
  overrun.
* A NaN or infinity among the commands sets the sample's ``U_BAD`` flag, and among the
  readings its ``Y_BAD`` flag.

Estimate stream
---------------

Each sample gives 12 words on 12 consecutive cycles with ``est_valid`` high and
``est_last`` high on the twelfth. Word ``w`` carries state ``2w`` in bits 31:0 and state
``2w+1`` in bits 63:32. ``est_error`` is the same on all 12 words and is set when the
words are not the corrected estimate (see the commit rules in the specification). There
is no ready, since the receiver takes a word every cycle. While ``est_valid`` is low,
``est_last``, ``est_error`` and ``est_data`` are 0.

Register port
-------------

The port is an AHB-Lite slave. Only 32-bit transfers (``ahb_hsize`` = 2) at word-aligned
addresses are supported, and any other size gets an ERROR response. ``ahb_hburst``,
``ahb_hprot`` and ``ahb_hmastlock`` are ignored, so a burst is served as a series of
single transfers. IDLE and BUSY transfers get a zero-wait OKAY. Every access to the
block goes to the core clock domain and back, so a transfer has wait states; a read
returns the data of the addressed register or word at the moment the core performs it.

While the core is in reset every transfer gets ERROR. The memory windows can be reached
only while ``STATUS.HALTED`` is set; otherwise the transfer gets ERROR and has no effect.
An unmapped address gets ERROR. ERROR is the two-cycle AHB response.

The sequencer stops on ``HALT``, or at ``WAIT_STROBE`` once ``CTRL.RUN`` is 0, and issues
nothing after that. ``STATUS.HALTED`` is set only when every instruction already issued
has written its results and no interpolation is running, so a window access never meets
a late store, FMA result or divide result, nor an interpolator read of a map. Without an
interpolation it is set in the 32nd ``core_clk`` cycle after the last issue, or in the
second cycle after the stop where that is later. ``CTRL.RUN`` written with 1 before
``STATUS.HALTED`` is set does not start the program.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - description
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``RUN``: writing 1 while halted starts the program at address 0; writing 0
       halts the sequencer when it next waits for a strobe. Reads the last value written;
       bits 31:1 read 0.
   * - 0x004
     - ``STATUS``
     - RO, W1C
     - 0x1
     - bit 0 ``HALTED``, bit 1 ``WAITING`` (at ``WAIT_STROBE``), bit 2 ``UPDATING``,
       bit 3 ``SENDING``, bit 8 ``CLAMPED`` (sticky; a square root took ``PIVOT_FLOOR``, or
       a ``MAX`` in an active lane had ``x > a``), bit 9 ``OVERRUN`` (sticky), bit 10
       ``EST_ERROR`` of the last estimate. Writing 1 to bit 8 or 9 clears it.
   * - 0x008
     - ``PC``
     - RO
     - 0
     - program counter
   * - 0x00C
     - ``LANES``
     - RO
     - ``LANES``
     - number of FMA lanes
   * - 0x010
     - ``COPY_SELECT``
     - RO
     - 0
     - bit 0: ``P_LIVE`` at base 36, bit 1: ``K_LIVE`` at base 126
   * - 0x014
     - ``LAST_UPDATE_CYCLES``
     - RO
     - 0
     - cycles from the last ``MARK`` update start to its update end; stops at 65,535, and
       bits 31:16 read 0
   * - 0x018
     - ``LAST_SAMPLE_CYCLES``
     - RO
     - 0
     - cycles from the cycle after the last accepted strobe is seen (``c + 1``) to its
       ``MARK`` sample end; stops at 65,535, and bits 31:16 read 0
   * - 0x01C
     - ``SAMPLE_COUNT``
     - RO
     - 0
     - accepted strobes; wraps at 65,536, and bits 31:16 read 0
   * - 0x020
     - ``OVERRUN_COUNT``
     - RO
     - 0
     - strobes seen but not accepted; wraps at 65,536, and bits 31:16 read 0
   * - 0x024
     - ``EXTRA_WORD_COUNT``
     - RO
     - 0
     - words accepted and discarded; wraps at 65,536, and bits 31:16 read 0
   * - 0x028
     - ``PIVOT_FLOOR``
     - RW
     - 0
     - FP32 floor of the Cholesky pivots
   * - 0x030 to 0x03C
     - ``GRID_SCALE_X``, ``GRID_SCALE_Y``, ``GRID_OFFSET_X``, ``GRID_OFFSET_Y``
     - RW
     - 0
     - FP32 position to grid conversion, written only while no interpolation runs
   * - 0x040 + 4s
     - ``SENSOR_X[s]``
     - RW
     - 0
     - FP32 sensor offset in grid units, ``s`` = 0 to 11, written only while no
       interpolation runs
   * - 0x080 + 4s
     - ``SENSOR_Y[s]``
     - RW
     - 0
     - FP32 sensor offset in grid units, written only while no interpolation runs

Memory windows
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - memory
   * - 0x1000 + 0x800 b + 8 w + 4 h
     - bank ``b`` (0 to 7), word ``w``, half ``h`` (0: bits 31:0, 1: bits 63:32)
   * - 0x5000 + 0x800 k + 8 w + 4 h
     - map macro ``k`` (0 to 2), word ``w``, half ``h``
   * - 0x6800 + 8 w + 4 h
     - schedule word ``w``: ``h`` = 0 gives bits 31:0, ``h`` = 1 bits 47:32 in bits 15:0
       (bits 31:16 are ignored on write and read as 0)

A write changes only the addressed half. The SRAM contents are undefined after a core
reset, so software loads the schedule, the maps, every matrix, the state (normally zero)
and the initial covariance before it sets ``CTRL.RUN``. The program then runs one
background update before it waits for the first strobe.

Contention
~~~~~~~~~~

* AHB and the sequencer never meet on a memory, because the windows answer only while
  the sequencer is halted and its issued instructions have finished.
* Lanes, the broadcast bus and the AHB port share each bank's write port. The sequencer
  uses every bank port in the sixth cycle after issue, and issues at most one
  instruction a cycle, so two of its accesses never meet on one port.
* A register write and the sequencer's own update of a counter in the same cycle: the
  counters are read-only, so only the sequencer writes them.
* ``CTRL`` written with 0 during a sample takes effect at the next ``WAIT_STROBE``, after
  the sample and its update are complete.

Clock crossing
--------------

The AHB slave registers the address phase, then raises ``request_fabric`` with the held
address, data and direction. The core side synchronizes the request, performs the
access, places read data in ``read_data_core`` and raises ``acknowledge_core``. The slave
synchronizes the acknowledge, completes the transfer and drops the request, and the core
drops the acknowledge once it sees the request low. A new request starts only when the
previous one has dropped and the synchronized acknowledge is low, and the held fields are
stable from the request's rise until the acknowledge is seen. The request is cleared by
the core reset alone, through the fabric-clock core-in-reset flag, and the acknowledge
synchronizer has no reset but follows the acknowledge, which the core reset clears on a
``core_clk`` edge, so every request that rises is acknowledged once and an acknowledge
only ever completes its own request.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``core_rst_n``
     - 3 cycles of ``core_clk`` and 3 of ``fabric_clk`` (30 ns)
     - every core register is cleared, the sequencer halts, ``smp_ready`` and
       ``est_valid`` go low, the SRAM contents become undefined, the copy selectors
       return to 0
   * - ``ahb_hresetn``
     - 1 cycle of ``fabric_clk``
     - the slave returns to idle with ``ahb_hreadyout`` high, and a request already
       raised is still performed and acknowledged in the core. The filter keeps running.
   * - both
     - the longer of the two
     - both of the above

Core reset alone. The slave sees the core reset through a flag that follows
``core_rst_n`` through two ``fabric_clk`` flip-flops on both edges. While the flag is set
every transfer gets ERROR, and a transfer waiting for the core ends with ERROR and
withdraws its request. The flag clears two or three ``fabric_clk`` cycles after
``core_rst_n`` rises. A transfer whose address phase comes before that gets ERROR, and
one that comes later is served normally. The core's own reset synchronizer releases two
``core_clk`` cycles after ``core_rst_n`` rises, before the flag clears. A strobe in the
first cycles after the core reset is ignored, since ``smp_ready`` stays low until
software starts the sequencer.

AHB reset alone. The request, its held address, data and direction, and the acknowledge
synchronizer are not reset by ``ahb_hresetn``. A transfer whose request has risen when
the reset comes is therefore performed completely by the core, and the slave drops the
request when the acknowledge arrives and discards the result. A transfer cut before its
request rose is not performed. A transfer whose address phase comes in the first cycle
after ``ahb_hresetn`` rises is accepted, and its request starts once the handshake of
the interrupted transfer is complete. Its wait states then include the rest of that
access. This holds at any ratio of the two clocks and for any length of core access.

Both together. The core reset governs. Transfers get ERROR until the flag clears.

Measured figures
----------------

The testbench prints these figures from its workload run:

.. list-table::
   :header-rows: 1

   * - figure
     - definition
   * - ``lanes``
     - the ``LANES`` register
   * - ``update_cycles``
     - the largest ``LAST_UPDATE_CYCLES`` read after each sample of the workload; the
       counter is exact to one cycle and is read over AHB while the filter idles
   * - ``sample_cycles``
     - the largest ``LAST_SAMPLE_CYCLES`` read the same way
   * - ``latency_cycles``
     - the largest number of ``core_clk`` cycles from the cycle in which the last word of
       a sample is accepted to the cycle with ``est_last`` high
