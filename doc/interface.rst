Bluetail-EQ interface
=====================

This is what integration and verification see of ``bluetail_eq``: its ports,
the packet link, the registers and RAM windows behind it, and the outcome
wherever two requests meet on one register or resource. Behaviour behind these
is in ``doc/specification.rst``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``sym_clk``
     - in
     - 1
     -
     - west
     - symbol clock, 80 MHz, from the front end's clock recovery
   * - ``sym_rst_n``
     - in
     - 1
     - async
     - west
     - sym_clk domain reset, active low
   * - ``rx_valid``
     - in
     - 1
     - sym_clk
     - west
     - the pair is a real sample pair, else it is taken as zeros
   * - ``rx_sample0``
     - in
     - 8
     - sym_clk
     - west
     - earlier sample of the pair, two's complement
   * - ``rx_sample1``
     - in
     - 8
     - sym_clk
     - west
     - later sample of the pair
   * - ``dec_valid``
     - out
     - 1
     - sym_clk
     - east
     - a decision is present
   * - ``dec_soft``
     - out
     - 8
     - sym_clk
     - east
     - soft value, two transmitted levels a unit
   * - ``dec_level``
     - out
     - 4
     - sym_clk
     - east
     - level code of the decision
   * - ``dec_flags``
     - out
     - 6
     - sym_clk
     - east
     - block flags, below
   * - ``sys_clk``
     - in
     - 1
     -
     - north
     - system clock, 50 MHz, asynchronous to sym_clk
   * - ``sys_rst_n``
     - in
     - 1
     - async
     - north
     - sys_clk domain reset, active low
   * - ``cfg_in_valid``, ``cfg_in_ready``, ``cfg_in_data``
     - in, out, in
     - 1, 1, 16
     - sys_clk
     - north
     - request words
   * - ``cfg_out_valid``, ``cfg_out_ready``, ``cfg_out_data``
     - out, in, out
     - 1, 1, 16
     - sys_clk
     - north
     - response and rate-report words
   * - ``scan_en``
     - in
     - 1
     - both
     - north
     - scan shift enable, 0 in ``func``
   * - ``test_mode``
     - in
     - 1
     - static
     - north
     - bypasses reset synchronizers, deselects the SRAMs, 0 in ``func``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - both
     - north
     - scan chains 0 to 7; ``scan_out`` is 0 in the RTL until chains are stitched

When ``dec_valid`` is low, ``dec_soft``, ``dec_level`` and ``dec_flags`` are 0.
While ``cfg_out_valid`` is low, ``cfg_out_data`` holds the last word sent, or 0
after a reset.

.. list-table:: ``dec_flags``
   :header-rows: 1

   * - bit
     - name
     - meaning
   * - 0
     - block start
     - block position 0
   * - 3:1
     - segment
     - 0 guard, 1 S1, 2 S2, 3 header, 4 payload
   * - 4
     - precoded
     - payload decided with the fold
   * - 5
     - untrained
     - no swap since the last sym_clk reset

Packet link
-----------

Both directions move 16-bit words on a sys_clk rising edge with valid and ready
high. A valid word stays stable until it is taken, except that ``sym_rst_n``
clears ``cfg_in_ready``, ``cfg_out_valid`` and ``cfg_out_data`` as soon as it
falls (integration notes, section Resets). Address bits are 13:0.

.. list-table:: ``cfg_in`` packets
   :header-rows: 1

   * - packet
     - word 0
     - word 1
   * - write
     - ``{2'b01, address}``
     - data
   * - read
     - ``{2'b10, address}``
     -

A word with 00 or 11 in bits 15:14 at the start of a packet is dropped. Only one
request is open at a time: once a write's data word or a read word is taken,
``cfg_in_ready`` stays low until the access has been made in the sym_clk domain
and, for a read, until both response words have been taken.

.. list-table:: ``cfg_out`` packets
   :header-rows: 1

   * - packet
     - word 0
     - word 1
   * - read response
     - ``{2'b10, address}``
     - data
   * - rate report
     - ``{2'b11, fade, next mode[2:0], BLOCK_NUMBER[9:0]}``
     - ``EP``

Packets never interleave. When a read response and a rate report are both
waiting as the sender goes idle, the read response goes first. Otherwise each
packet leaves once it has crossed to sys_clk and the sender is idle, so a read
that the register file answers at least eight symbol clocks before a verdict
is sent ahead of that verdict's report, and one answered eight or more clocks
after it follows the report. The register file answers a register read at the
fourth ``sym_clk`` edge after the ``sys_clk`` edge that takes its word, or at
the fifth when the two edges nearly coincide. The two crossings take different times, so a read
answered closer to a verdict can go either side of its report, and the host
tells the packets apart by bits 15:14 of their first word. A rate report is
made at every verdict and held in its own register until sent. A verdict that
finds the previous report still unsent drops the new one and counts it in
``REPORTS_LOST``. A report counts as unsent until the take of its last word has
crossed back to sym_clk, up to four sym_clk cycles after that take.

Registers
---------

Registers are in the sym_clk domain. Reads of unused addresses return 0, and
writes to them or to read-only registers are ignored. Counters saturate at
65535.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - RO
     - 0x4551
     - block identifier
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x0003
     - 0 train, 1 rollback, 2 force, 6:4 forced mode
   * - 0x02
     - ``STATUS``
     - RO
     - 0x0004
     - 0 locked, 1 phase, 2 untrained, 3 precoding, 6:4 block's mode, 7 training, 8 swap armed, 9 reference built, 12:10 next mode, 13 taps held
   * - 0x03
     - ``PAYLOAD_LEN``
     - RW
     - 7904
     - 13:0 payload sub-block length ``P``, 512 to 16383
   * - 0x04
     - ``CORR_THRESH``
     - RW
     - 96
     - 7:0 S1 match threshold, unsigned, so 129 to 255 never match
   * - 0x05
     - ``MISS_LIMIT``
     - RW
     - 3
     - 3:0 missed windows before unlock (0 acts as 1)
   * - 0x06
     - ``TRAIN_EPOCHS``
     - RW
     - 8
     - 3:0 epochs a run (0 stops training)
   * - 0x07
     - ``MU_FFE``
     - RW
     - 3
     - 3:0 FFE step, a right shift
   * - 0x08
     - ``MU_DFE``
     - RW
     - 3
     - 3:0 DFE step, a right shift
   * - 0x09
     - ``FREEZE_LO``
     - RW
     - 0
     - bit ``k`` freezes coefficient index ``k`` (0 to 15)
   * - 0x0A
     - ``FREEZE_HI``
     - RW
     - 0
     - bit ``k`` freezes coefficient index ``16 + k``
   * - 0x0B
     - ``PRECODE``
     - RW
     - 0
     - 15 arm, 14 precoding state to set, 11:0 block number
   * - 0x0C
     - ``HYSTERESIS``
     - RW
     - 2
     - 3:0 verdicts before a mode rise (0 acts as 1)
   * - 0x0D
     - ``FADE_THRESH``
     - RW
     - 40000
     - 15:0 ``EP`` above which a block fades
   * - 0x0E
     - ``MODE_SET``
     - RW
     - 0
     - 15 arm, 14:12 mode to set, 11:0 block number
   * - 0x10 to 0x17
     - ``MODE_THRESH[m]``
     - RW
     - 40000, 26000, 9000, 6600, 2400, 1650, 600, 400
     - 15:0 largest ``EP`` of mode ``m``
   * - 0x20
     - ``GAIN``
     - RO
     - 0
     - 7:0 mean magnitude of the picked phase's samples at block positions 16 to 143, taken when the count reaches 143 and kept when a match moves the position
   * - 0x21
     - ``ERROR_POWER``
     - RO
     - 0
     - ``EP`` of the last verdict
   * - 0x22
     - ``BLOCK_NUMBER``
     - RO
     - 0
     - 11:0 blocks since lock
   * - 0x23
     - ``S1_MISSES``
     - RO
     - 0
     - missed S1 windows
   * - 0x24
     - ``ABANDONED``
     - RO
     - 0
     - epochs abandoned to a capture
   * - 0x25
     - ``REPORTS_LOST``
     - RO
     - 0
     - rate reports dropped to backpressure
   * - 0x26
     - ``SLOT_VALID``
     - RO
     - 0
     - 7:0 snapshot slot valid bits, 15:8 their held twins
   * - 0x27
     - ``ROLLBACKS``
     - RO
     - 0
     - rollbacks sent
   * - 0x28
     - ``HANDOVERS``
     - RO
     - 0
     - hand-overs sent
   * - 0x40 + ``k``
     - ``COEF[k]``
     - RO
     - reset set
     - live coefficient index ``k``, sign-extended

``STATUS`` bit 7 is high from a run's start to the end of its hand-over. Its
bit 9 is high once the reference builder has finished, and bit 13 while the
DFE taps are held for precoding and their reload is done. ``MODE_SET`` and
``PRECODE`` act at a swap point (specification, sections "Coefficient
hand-over and swap" and "Precoding and the DFE taps").

RAM windows
-----------

.. list-table::
   :header-rows: 1

   * - addresses
     - RAM
     - access
     - data
   * - 0x1000 + 1024 ``r`` + ``a``
     - capture RAM ``r``, address ``a``
     - RO
     - bits 7:0
   * - 0x2000 + 2 ``w`` + ``h``
     - reference RAM word ``w``, half ``h``
     - RW
     - bits 15:0 of the word for ``h = 0``, 31:16 for ``h = 1``
   * - 0x2400 + 2 ``w`` + ``h``
     - snapshot RAM word ``w``, half ``h``
     - RO
     - as above

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - link write to a register in the cycle a unit reads it
     - the unit sees the old value in that cycle. Units read ``PAYLOAD_LEN`` at
       lock and at the block wrap, ``PRECODE`` and the mode at swap points,
       thresholds, ``CONTROL.force`` and ``HYSTERESIS`` at verdicts, step sizes
       and freezes as an epoch starts, ``CONTROL.train`` and ``TRAIN_EPOCHS``
       as a run starts, ``CONTROL.rollback`` at a fade, ``CORR_THRESH`` and
       ``MISS_LIMIT`` every cycle
   * - link write to ``PRECODE`` or ``MODE_SET`` in the cycle a swap point
       clears its arm bit
     - the written value stands
   * - start of the precoding hold while a hand-over is under way or a
       rollback owns the shadows
     - the reload of the held taps waits until the shadows are free
   * - capture write against a trainer read on a capture RAM
     - the capture is written. The trainer's epoch is abandoned
   * - link read of a capture RAM while capture or training runs
     - the read waits for the RAM and then returns the stored byte
   * - link access to the reference RAM while the builder writes it or the
       trainer reads it
     - the access waits, so a reference loaded right after a reset is never
       overwritten by the builder, and a trainer run reads one reference
       throughout
   * - link read of the snapshot RAM during a hand-over, copy or rollback
     - the read waits
   * - rollback against a hand-over
     - the rollback owns the shadows until its swap. A hand-over waits, and an
       armed hand-over set not yet swapped is replaced
   * - verdict while the last rate report is unsent
     - the new report is dropped and counted
   * - rate report and read response both waiting
     - the read response is sent first
   * - read answered within eight symbol clocks of a verdict
     - the response and that verdict's report can leave in either order
   * - request while either domain is in reset
     - not accepted, ``cfg_in_ready`` is low. After a reset it rises again
       once the sym_clk side has seen the link come back up, within 12
       sys_clk edges of the pin's rise
   * - reference RAM write right after a sym_clk reset
     - it waits for the builder, so ``cfg_in_ready`` can stay low for about
       420 clocks
   * - sys_clk reset during a request
     - the sym_clk side completes a request that it took before it saw the
       reset, with intact data, since it copied the request when it took it.
       One it had not taken is dropped whole. No response is sent. A
       request taken after the reset waits until that access has finished
   * - sym_clk reset during a request
     - the sys_clk side's request and any response are dropped, and the
       register file returns to its reset values
   * - sys_clk reset while a rate report is held or half sent
     - the report is dropped, also one still crossing. A verdict while the
       link is in reset, until the sym_clk side has seen it come back up,
       makes no report and counts none in ``REPORTS_LOST``
   * - either reset between the two words of a write
     - the sys_clk side is reset with it, so the half-taken packet is dropped
       and the first word taken after the reset starts a new packet
