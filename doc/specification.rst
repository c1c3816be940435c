Bluetail-EQ specification
=========================

Bluetail-EQ is the adaptive receive equalizer of a plastic-fiber home-network
PHY. It sits between the front end's ADC and the payload decoder. Two 8-bit
samples arrive per symbol (T/2 spacing) at an 80 MHz symbol clock, and every
symbol leaves as an 8-bit soft value, a 4-bit level and block flags, one symbol
per clock in every mode. The block is one flat level, ``bluetail_eq``, built on
sky130_fd_sc_hd with the fab's restricted cell list and six SRAM macros.

This document is the specification that the RTL, the reference model in
``model/`` and the testbench are written from. Ports, registers and packets are
in ``doc/interface.rst``. Floorplan, power grid and the derived sizes are in
``doc/floorplan.rst``, and the cell list and its area cost in ``doc/area.rst``.

Line format
-----------

The line signal follows the transmit block of "Transmission scheme for GEPOF"
(sections "Transmission scheme - pilot sequences", "Transmission scheme -
physical header" and "Transmission scheme - data payload"). We run it at 80 MBd
instead of the reference's 325 MBd. Nothing else in the format changes.

A block is 28 periods of ``160 + P`` symbols. Each period starts with a chunk of
160 symbols (16 zero guard symbols, 128 chunk symbols, 16 zero guard symbols)
and ends with a payload sub-block of ``P`` symbols. ``P`` is register
``PAYLOAD_LEN``, whose reset value 7904 is the reference's eight code words of
988 symbols. The block then has 225,792 symbols (2.82 ms).

.. list-table::
   :header-rows: 1

   * - period ``c``
     - chunk
     - content
   * - 0
     - S1
     - 128 2-PAM pilot symbols
   * - 1, 3, ..., 27
     - PHS0 to PHS13
     - 128 header symbols each, chunk ``(c - 1)/2``
   * - 2, 4, ..., 26
     - S2_0 to S2_12
     - S2 symbols ``128k`` to ``128k + 127``, ``k = c/2 - 1``

The block position ``pos`` of a symbol counts from 0 at the first guard symbol
of S1. With ``u = 160 + P``, period ``c = pos / u`` and offset ``o = pos % u``.
Offsets below 160 are the chunk (guard for ``o < 16`` and ``o >= 144``, chunk
symbol ``o - 16`` otherwise). Offsets from 160 on are payload symbol ``o - 160``
of sub-block ``c``.

Pilot sequence
~~~~~~~~~~~~~~

Both pilots come from the maximum-length generator of "Transmission scheme for
GEPOF", section "Transmission scheme - pilot S1 generation": the polynomial
``1 + x^22 + x^25``, started from ``0x0AC2B4B`` at every block. We fix its bit
order as a Fibonacci register ``s[24:0]``. Each step computes
``b = s[24] ^ s[21]``, then ``s = {s[23:0], b}``, and ``b`` is the output bit.
The first 40 output bits after the seed are
``1110011010111000100010100110100110111110``.

* S1 symbol ``i`` (0 to 127) is ``+255`` for output bit ``b_i = 1`` and ``-255``
  for ``b_i = 0``.
* S2 symbol ``i`` (0 to 1663) takes the byte ``v_i`` of bits ``b_8i`` (most
  significant) to ``b_8i+7`` of the same sequence and is ``2 v_i - 255``, an odd
  value from -255 to 255 (section "Transmission scheme - pilot S2 generation").

S1 and S2 each restart the sequence from the seed, so the first S2 byte is
made of the same bits as the first eight S1 symbols.

Header and payload
~~~~~~~~~~~~~~~~~~

Header symbols are 2-PAM at ``+255`` or ``-255``. The reference sends each coded
bit as a pair ``(-x, +x)`` (section "Transmission scheme - physical header
modulation"). The equalizer decides every header symbol on its own and does not
decode the header.

Payload symbols are M-PAM with ``M`` of 2, 4, 8 or 16 set by the mode. Level
code ``j`` (0 to ``M - 1``) stands for the value ``(2j - M + 1) s`` with
``s = 256 / M``, so 16-PAM spans ``-240`` to ``+240`` as in section
"Transmission scheme - data payload THP & scaling". With precoding on, the far
end's Tomlinson-Harashima precoder folds the transmitted value into
``[-256, 256)``, so the receiver sees the symbol plus a multiple of 512.

Modes
~~~~~

The SNR estimator picks one of eight modes for the far end to use, and the
host sets the mode of each block over the link (see SNR estimator and mode
choice). The mode sets the payload constellation. The code rate matters to the decoder only.
Throughput is ``80 MBd x log2(M) x rate x 0.9802``, where 0.9802 is the payload
share of a reference-format block (``28 x 7904 / 225792``).

.. list-table::
   :header-rows: 1

   * - mode
     - constellation
     - code rate
     - bits per symbol
     - payload rate (Mb/s)
   * - 0
     - 2-PAM
     - 1/2
     - 0.5
     - 39.2
   * - 1
     - 2-PAM
     - 5/6
     - 0.833
     - 65.3
   * - 2
     - 4-PAM
     - 2/3
     - 1.333
     - 104.5
   * - 3
     - 4-PAM
     - 5/6
     - 1.667
     - 130.7
   * - 4
     - 8-PAM
     - 3/4
     - 2.25
     - 176.4
   * - 5
     - 8-PAM
     - 5/6
     - 2.5
     - 196.0
   * - 6
     - 16-PAM
     - 3/4
     - 3.0
     - 235.2
   * - 7
     - 16-PAM
     - 0.845
     - 3.38
     - 265.0

Datapath
--------

Number formats
~~~~~~~~~~~~~~

Samples are 8-bit two's complement. A channel of unity gain gives samples of
about half the transmitted value, because the ADC's full scale is the
transmitted full scale.

* FFE coefficients ``c_k`` (``k = 0`` to ``FFE_TAPS - 1``) are 12-bit two's
  complement with 8 fractional bits (-8 to +8).
* DFE coefficients ``b_i`` (``i = 1`` to 8) are 12-bit two's complement with 10
  fractional bits (-2 to +2).
* The equalizer output ``Y`` is a signed value in units of 1/16 of a
  transmitted level, so an ideal S1 symbol gives ``Y = +/-4080``. ``Y`` never
  overflows 22 bits.

The reset coefficient set has ``c_2 = c_3 = 128`` and every other coefficient
at 0. Until the first swap after a reset, decisions carry the untrained flag.

Delay line and FFE
~~~~~~~~~~~~~~~~~~

The west port register holds the newest pair, ``x_0 = rx_sample0`` and
``x_1 = rx_sample1``, taken as 0 when ``rx_valid`` is low. A low ``rx_valid``
does nothing else, and every symbol with a block position leaves with
``dec_valid`` high. The port register is the head of a
delay line of ``FFE_TAPS`` samples, in which ``x_2p`` and ``x_2p+1`` are the
pair taken ``p`` cycles earlier. The cursor is pair 1 (``x_2``, ``x_3``), one
symbol behind the newest pair, and the symbol being equalized is the cursor
pair's symbol. A block position, when locked, belongs to a pair from the cycle
in which the pair is newest.

The FFE output is ``F = (sum of c_k x_k) >>> 3``, where ``>>>`` is an arithmetic
shift (floor). The sum is exact, so ``F`` has 4 fractional bits.

DFE
~~~

The DFE subtracts one term per tap from the FFE output::

    Y_m = F_m - sum over i = 1..8 of T(b_i, a_(m - i))
    T(b, a) = (b x a) >>> 6

``a_n`` is the feedback value of symbol ``n``:

.. list-table::
   :header-rows: 1

   * - symbol ``n``
     - feedback ``a_n``
   * - guard, or no block position (not locked)
     - 0
   * - S1 or S2
     - the known pilot value from the local pilot generator
   * - header
     - the decided level, ``+255`` or ``-255``
   * - payload, precoding off
     - the decided level ``(2j - M + 1) s``
   * - payload, precoding on
     - 0

Decisions
~~~~~~~~~

The slicer depends on the segment of symbol ``m``. ``Y`` is the value above.

* Payload, precoding off: ``j = clamp(floor((Y + 4096) / (32 s)), 0, M - 1)``,
  and the soft value comes from ``Y``.
* Payload, precoding on: ``Yf = ((Y + 4096) mod 8192) - 4096``, which folds
  ``Y`` modulo 512 levels into ``[-4096, 4096)``. Then
  ``j = floor((Yf + 4096) / (32 s))``, and the soft value comes from ``Yf``.
* S1 and header: ``j = 1`` for ``Y >= 0`` and 0 otherwise. The decided header
  level is ``+255`` for ``j = 1``.
* S2 and guard: ``j = 0``.

The soft value is ``clamp(V >>> 5, -128, 127)`` with ``V = Y`` or ``Yf``, so a
soft unit is two transmitted levels.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - register contents
   * - 1
     - west port register, the newest pair
   * - 2
     - the delay line, with the cursor pair one symbol behind
   * - 3
     - FFE tap products ``c_k x_k``
   * - 4
     - adder tree, ``FFE_TAPS`` products to ``FFE_TAPS / 4`` sums
   * - 5
     - ``F`` minus the terms of taps 4 to 8
   * - 6
     - tap-3 and tap-2 terms subtracted, then 17 first-tap candidates, each
       added in a low and a high half with the carry between them kept apart
   * - 7
     - the carry, fold, slice and feedback of every candidate, then the
       decision select and the table read (the loop register)
   * - 8
     - east port register

A pair sampled at the west pins at rising edge ``t`` leaves as its decision on
the east pins right after edge ``t + 7``, and a receiving register takes it at
edge ``t + 8``. We call that a latency of 8 cycles. It is the same in every
mode, for every constellation, for the fold and the known-symbol path, and
across coefficient swaps, because the stages never change.

DFE loops
~~~~~~~~~

Taps 3 to 8 are in transposed form. When decision ``a_n`` is made, the term
``T(b_i, a_n)`` joins a chain of partial sums that reaches stage 5 of symbol
``n + i``. The tap-3 term is the exception. It is read from its table like
the terms of taps 1 and 2, and joins in stage 6 rather than stage 5 from a
register that holds it one more cycle, so that every input of the stage-5 sum
comes from the FFE's side of the die and the die is crossed in stage 6, which
has time to spare. A decided level is one of at most 16 values, so taps 1
to 3 read the terms of decided symbols from tables of ``T(b_i, level)``, which their
multipliers rebuild from the live coefficients after every swap and mode
change. Taps 4 to 8 multiply the decided level a cycle later, since their
partial sums have a cycle to spare. The terms of known symbols are formed
several cycles ahead from the local pilot generator, by the same multipliers.

Stage 6 holds the first loop. The term ``T(b_2, a_(m-2))``, read from its
table as decision ``a_(m-2)`` was registered, and the tap-3 term enter a
carry-save add with the stage-5 value that all candidates share, and a second
one with the 16 first-tap offsets ``-T(b_1, level)`` and the known-symbol
offset. Each of the 17 candidates is then added in two halves side by side,
and the carry from bit 10 into bit 11 is registered beside them. The
saturation flag comes from the stage-5 value with the tap-3 term added in
full. Stage 7 holds the second loop. Each registered candidate gets its carry,
fold and slice, and its level is decoded into the feedback that it would give
(the next candidate select, the table entry of taps 2 and 3 and the negated
level for taps 4 to 8). All of that depends on registers only. Decision
``a_(m-1)`` then selects one of the 17 results, and the table read of taps 2
and 3 follows into the decision register. Doing the carry, fold and slice in
stage 7 rather than in the candidate adders moves about 3 ns out of stage 6,
and doing them ahead of the select keeps them off the loop.

At ss_100C_1v60 with the clock's 0.33 ns setup uncertainty, a flop's 0.45 ns
clock-to-output and 0.15 ns setup, each loop has about 11.6 ns of logic. We
budget stage 6 at 8 ns (two carry-save adds and a 12-bit carry chain) and
stage 7 at 9 ns (the increment, range flag, fold, clamp and level decode of a
candidate, a 17:1 select of 57 bits and the table read of taps 2 and 3). With
all of that behind the select, synthesis at zero wire gave 10.2 ns for
stage 7, and close-2 missed by 0.34 ns after routing, which is why it now
runs ahead of it.

Coefficient hand-over and swap
------------------------------

Coefficients reach the datapath one per clock, as an index and a 12-bit
value, into shadow registers beside each tap. Index ``k`` below
``FFE_TAPS`` is ``c_k``, and index ``FFE_TAPS + i - 1`` is ``b_i``. A source
owns the shadows while it writes all ``FFE_TAPS + 8`` coefficients. The set is
then complete and a swap is armed.

The swap point of a block is the cycle in which the pair at block position 8
is the newest. At the clock edge that ends it, as that pair enters the cursor,
the following happen in this order:

1. ``BLOCK_NUMBER`` increments.
2. A pending ``PRECODE`` request whose block equals ``BLOCK_NUMBER`` sets the
   precoding state and clears its arm bit.
3. A pending ``MODE_SET`` request whose block equals ``BLOCK_NUMBER`` sets the
   block's mode and clears its arm bit.
4. An armed swap copies all shadows into the live set and clears the untrained
   flag.

A symbol is equalized with the set, mode, precoding state and untrained flag
present during the cycle in which it is the cursor, so position 8 is the first
symbol of the block to get the new ones. Block positions 0 to 15 are guard, so the terms formed from the
previous block's decisions all belong to symbols before the swap point, and
the new set applies exactly from position 8 on.

Sources
~~~~~~~

* The trainer's hand-over, after its epochs.
* A rollback, after a fade.

A rollback owns the shadows from its verdict until its swap. It overwrites an
armed hand-over that has not been swapped. A hand-over already under way at
the verdict finishes first and is then overwritten. The trainer's run ends at
the verdict and sends nothing (see Run timing), so no set trained on the faded
block's pilot follows the restored one.

Snapshots
~~~~~~~~~

The snapshot RAM has ten slots of 16 words. Slot ``s`` (0 to 7) holds the last
good set of mode ``s``, and slots 8 and 9 are the staging slots. Coefficient
``k`` of a set lies in word ``16 s + k / 2``, bits 11:0 for even ``k`` and 27:16
for odd ``k``. The other bits are written as 0.

A hand-over can finish in the block after the one whose pilot it was trained
on, before that block's verdict (with a short ``PAYLOAD_LEN``, a run of eight
epochs outlasts the rest of its block). The set that the verdict judges is
then still live while the next set waits, so each needs a staging slot of its
own. Two flags describe the live set: staging-live (it came from a hand-over
and has not been stored yet) and its staging slot.

1. Every hand-over also writes its set to the staging slot that does not hold
   the live set, 9 when the live set's slot is 8 and 8 otherwise. After a
   reset the live set's slot is 8, so the first hand-over writes slot 9.
2. A swap of a hand-over set sets the staging-live flag and makes the slot
   that the set was written to the live set's slot. A rollback swap clears the
   flag.
3. At a good verdict with the staging-live flag set, the live set's staging
   slot is copied to the slot of the block's mode, that slot's valid bit is
   set, and the flag is cleared. The valid bits are flops, cleared by a
   sym_clk reset.
4. At a fade verdict with rollback enabled, the set of the current mode's slot
   is sent if that slot is valid, else the set of the next lower mode's slot if
   valid. With neither valid, the current set is kept, nothing is sent, and
   the run on the faded block goes on as with rollback off.
   While the DFE taps are held for precoding, only slots stored during the
   hold count as valid here (see Precoding and the DFE taps).

Precoding and the DFE taps
~~~~~~~~~~~~~~~~~~~~~~~~~~

With precoding on, payload feedback is 0, so the live FFE must leave exactly the
postcursors that the far end's precoder cancels with its taps. The far end
learns its taps from the host, which reads ``COEF`` over the link, so the DFE
taps must not change between that read and the end of precoding. We call this
the hold. It starts when a link write arms ``PRECODE`` with state 1 while
precoding is off, and it ends when a swap point turns precoding off, or when a
link write to ``PRECODE`` leaves precoding off and nothing armed to turn it on.

* As the hold starts, in the cycle that the write lands, the trainer's
  running epoch is abandoned and its run ends without a hand-over, since it
  adapted other taps. ``ABANDONED`` does not count it.
* The live taps ``b_1`` to ``b_8`` are then sent on the narrow path, one a
  clock, to the shadows and to the trainer's accumulators. This reload waits
  while a hand-over is under way or a rollback owns the shadows, and it sends
  the taps that are live when it runs, so after a rollback the held taps are
  the restored ones. A swap during the reload does not delay it. The tap sent
  in the swap cycle is taken from its shadow, which is its live value from
  that edge on, so the held set keeps the taps sent before the swap and takes
  the armed set's values for the rest. ``STATUS`` bit 13 rises when the
  reload is done, at most ten clocks after the write when the shadows are
  free.
* A hand-over set that is armed when the reload starts keeps its FFE taps and
  gets the held ones, also when its swap comes before the reload ends. Its
  swap clears the staging-live flag and leaves the live set's slot as it was,
  because its staging slot holds other taps, so it is never stored as a last
  good set.
* A run due while the reload runs does not start.
* A second arming write during the hold does not restart it. When the hold
  ends before its reload has started, the reload is cancelled. A reload under
  way finishes, and bit 13 stays low.
* During the hold the trainer treats every DFE tap as frozen, whatever
  ``FREEZE_HI`` says, so each hand-over carries the held taps and only the FFE
  adapts against them.
* The valid bit of each snapshot slot has a held twin, cleared as the hold
  starts and set with the valid bit while the hold lasts. During the hold a
  rollback uses only slots whose held bit is set, which carry the held taps.
  The held bits keep their values after the hold and count only during one.

The host's order is therefore: arm ``PRECODE`` with state 1 and a block number
far enough ahead, wait for the reload (``STATUS`` bit 13), read ``b_1`` to
``b_8`` from ``COEF``, and give them to the far end for that block.

Block timing and the correlator
-------------------------------

The correlator compares the sign bits of each sampling phase with the 128 S1
bits. For the newest pair ``n`` and phase ``p``, ``h_p(i)`` is 1 when sample
``p`` of pair ``n - i`` is zero or positive. The metric is::

    metric_p(n) = 2 x (number of i in 0..127 with h_p(i) = b_(127 - i)) - 128

A match is ``max(metric_0, metric_1) >= CORR_THRESH`` (reset 96). After a
reset the history holds zero samples, so every ``h_p(i)`` starts at 1.

Search
  While not locked, the first pair with a match is taken as S1 symbol 127,
  that is block position 143. The phase with the larger metric is picked
  (phase 0 on a tie). ``PAYLOAD_LEN`` is loaded, the miss count,
  ``BLOCK_NUMBER`` and the SNR accumulator are cleared, and the block is locked.

Tracking
  Each following pair takes the next position, and the position wraps to 0
  after ``28 (160 + P)`` symbols. ``PAYLOAD_LEN`` is loaded again at the wrap,
  so a length written over the link takes effect at the next S1, never
  mid-block. A window opens at position 139 and closes after position 147.
  The first match in the window moves the matching pair to position 143,
  closes the window and clears the miss count, which follows a timing slip of
  up to four symbols either way. A window that closes without a match counts a
  miss (``S1_MISSES`` also counts it).

Loss
  When the miss count reaches ``MISS_LIMIT`` (reset 3) at a window close, the
  block is unlocked: training stops, ``dec_valid`` drops from the next pair on,
  and the search starts again.

While locked, the gain accumulator adds the magnitude of the picked phase's
cursor sample over block positions 16 to 143. When a pair takes position 143 as
the next position, ``GAIN`` takes the sum divided by 128 and the accumulator
clears, so each value of ``GAIN`` is the mean of the 128 samples at positions
16 to 143 of one block. A match that moves its pair to position 143 from
another position, in the window after a slip or at lock, takes nothing. The
accumulator clears and ``GAIN`` keeps its value. After a reset ``GAIN``
therefore reads 0 until the first block after lock has reached position 143,
and after a later lock it keeps its last value until then.

The correlator is clock-gated when locked, outside the 144 cycles that end
with the window, since its history must hold 128 fresh pairs when the window
opens.

Capture and reference
---------------------

While locked, the capture writer stores the cursor pairs at offsets 8 to 151 of
each S2 chunk, eight guard symbols on each side of the 128 S2 symbols. Entry
``e = 144 k + o - 8`` of S2 chunk ``k`` goes to capture RAM ``2p`` at address
``e`` for ``e < 1024``, and to RAM ``2p + 1`` at address ``e - 1024`` above,
for phase ``p``. A block's capture is complete when all 1872 entries of each
phase were written while locked.

After a sym_clk reset the reference builder writes the 1664 S2 bytes ``v_i``
into the reference RAM, four to a word with ``v_4w`` in bits 7:0 of word ``w``,
one word a clock (416 clocks). Link accesses to the reference RAM wait until the
builder has finished, and no run starts before then, so a reference loaded
right after a reset is never mixed with the default one. A reference loaded
over the link is overwritten by the next sym_clk reset.

Trainer
-------

The trainer runs a replica of the FFE and DFE over the captured S2 and adapts
its own coefficients by delayed LMS. Its feedback is the reference, never a
decision.

Run timing
~~~~~~~~~~

Let ``t0`` be the cycle in which entry 1871 of a block is captured. A run
starts at ``t0 + 1`` if the capture is complete, ``CONTROL.train`` is set,
``TRAIN_EPOCHS`` is at least 1 and the reference RAM is built. Epoch ``e``
(from 0) ends at ``t0 + 1924 (e + 1)``: each of the 13 chunks takes 148 clocks,
144 reads and 4 to drain. Step sizes and freezes are read as each epoch
starts.

A block's verdict comes two clocks after the run on its capture has started,
so a rollback verdict ends that run and nothing trained on the faded pilot is
kept or sent. Training resumes with the next block's capture. Every run ends at
the next block's first S2 capture at the latest, before that block's verdict,
so a rollback never meets a finished run that waits for the shadows.

A run ends after ``TRAIN_EPOCHS`` epochs, or earlier:

* A capture write (the next block's S2_0) abandons the running epoch, which
  ``ABANDONED`` counts.
* A loss of lock abandons the running epoch and sends nothing.
* A rollback verdict abandons the running epoch and sends nothing.
* The start of the precoding hold abandons the running epoch and sends
  nothing, and a finished run that waits for the shadows is dropped.

Each epoch works on a copy of the accumulators that is kept only when the
epoch ends, so an abandoned epoch leaves no trace. After a run that kept at
least one epoch and was not ended by a loss of lock, a rollback or the start
of the hold, the
trainer hands over its set, one coefficient a clock. As a rollback's
coefficients or the held taps pass on the narrow path, the trainer loads them
into its accumulators.

Epoch
~~~~~

The accumulators are 24 bits, the coefficient being the top 12 bits
(``acc >>> 12``). At reset they hold the reset set shifted left by 12. Chunks
are taken in order ``k = 0`` to 12. For each, the replica delay line starts at
zero and is fed entries 0 to 143 of both phases, one pair a clock. When entry
``9 + i`` is newest, the cursor is S2 symbol ``i`` of the chunk (0 to 127).

For S2 symbol ``i`` of chunk ``k`` with reference values ``a`` (``a_n = 0`` for
``n < 0`` within the chunk)::

    Y   = (sum of c_k x_k) >>> 3 - sum over i' = 1..8 of T(b_i', a_(i - i'))
    e   = clamp(Y - 16 a_i, -2048, 2047)
    acc(c_k)  -= (e x x_k) >>> MU_FFE       unless frozen
    acc(b_i') += (e x a_(i - i')) >>> MU_DFE  unless frozen

with saturation of each accumulator to 24 bits. The coefficients used for
symbol ``i`` include the updates of every earlier chunk and of symbols up to
``i - 4`` of this chunk, and no others (an update delay of 4 symbols).

SNR estimator and mode choice
-----------------------------

While locked, every S2 symbol adds ``e^2`` to the error accumulator, where
``e = clamp(Y - 16 a, -2048, 2047)`` from the live equalizer's ``Y`` and the
pilot value ``a``. The accumulator clears at position 0 and at lock. At the
last S2 symbol of S2_12 the block gets its verdict, with
``EP = min(sum >> 14, 65535)``:

* The candidate mode is the largest ``m`` from 1 to 7 with
  ``EP <= MODE_THRESH[m]``, else 0.
* The block fades when ``EP > FADE_THRESH``.
* The verdict is good when it does not fade and ``EP <= MODE_THRESH[cur]``
  for the block's mode ``cur``.
* The next mode is the forced one when ``CONTROL.force`` is set. Otherwise a
  lower candidate is taken at once, a higher one raises the mode by one only
  after ``HYSTERESIS`` verdicts in a row have had a higher candidate, and
  otherwise the next mode is the block's mode. Lower, equal and higher are
  against the block's mode. A lower or equal candidate, a rise and
  ``CONTROL.force`` clear the count.
* Every verdict sends a rate report (``doc/interface.rst``).

The next mode is a request to the far end and never changes the slicer by
itself. The far end learns it only after the rate report has crossed the
link and the return fiber, so the blocks in between still arrive in the old
mode. The host therefore names the block from which the far end sends the new
mode and writes it, with the mode, to ``MODE_SET``, as it does for precoding. The
register holds one request, so the host must not write it again before the
named block, or the pending change is lost.
Step 3 of the swap then sets the block's mode, which the slicer, the verdict
and the snapshots use. With ``CONTROL.force`` set, the forced mode is also
only requested.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - func
     - shift
     - drives
   * - ``sym_clk``
     - west edge
     - 12.5 ns (80 MHz)
     - 50 ns
     - datapath, trainer, registers, all six SRAMs
   * - ``sys_clk``
     - north edge
     - 20 ns (50 MHz)
     - 50 ns
     - packet link only

The two clocks are asynchronous. Setup uncertainty is 0.33 ns and hold
uncertainty 0.05 ns in both modes. Setup is signed off at ss_100C_1v60 and hold
at ss_100C_1v60 and ff_n40C_1v95, with 5% early and late derates on cells and
nets and 10% on the SRAMs' arcs and on their setup and hold checks, since they
have typical views only.

Port budgets count from the mean clock arrival at the registers. A sample
arrives 5.0 ns after the sym_clk edge and goes straight into the west port
register, which leaves 12.5 - 5.0 - 0.33 = 7.2 ns for the input buffer, the
wire across the 10 um margin and the flop's setup. A decision leaves the east
port register, so its 8.1 ns (12.5 - 4.4) cover only clock-to-output, the
output buffer and the wire. The packet link has 20 - 10 - 0.33 = 9.7 ns each
way, and its inputs also end in registers. Scan ports get 20 ns of the 50 ns
shift period, and 40% of the functional period in func.

``sym_rst_n`` and ``sys_rst_n`` are asserted asynchronously and released by a
two-flop ``eq_reset_sync`` in each clock whose flops they clear. The
synchronizer's output rises after the second rising edge that follows the
reset pin's rise, so registers first load new values at the third.

* A sym_clk reset returns the whole sym_clk domain to its power-up state: the
  register file, block timing, trainer, snapshot valid bits, the link's
  sym_clk half. RAM contents stay, and the reference builder then refills the
  reference RAM. It also clears the whole sys_clk half of the link, through a
  synchronizer on sys_clk.
* A sys_clk reset clears only the link's packet parser and sender. The
  datapath and the register file run on, and no sym_clk flop takes
  ``sys_rst_n``.
* The link's toggles and their synchronizers on sys_clk take only the
  sym_clk reset, so a sys_clk reset never takes back a toggle that the far
  side may have seen.
* ``cfg_in_ready`` is low while either domain is in reset. ``dec_valid`` is low
  while sym_clk is in reset and until S1 is found.

The only crossing is in ``eq_link``. Requests (address, data, write flag) go to
sym_clk as held words with a toggle handshake through ``eq_sync``, and read
data comes back the same way. The rate report has its own held register. The
parser's live level also crosses to sym_clk through ``eq_sync``, and that copy
is echoed back to sys_clk. Each crossing is bounded by ``set_max_delay 12.5``
with the hold check removed.

The sym_clk half decides in its own clock what a sys_clk reset does to a
request. While the live level it sees is low, it takes no request, and it
acknowledges a request that it has not yet taken without making it, so that
request is dropped whole. A request taken earlier completes with intact data,
because the register file copied the held words when it took them. The
parser's held words load whenever a word is presented and no request is open,
taken or not, so the request toggle alone decides whether a last word taken at
the moment of the reset makes a request, and a flip always comes with its own
words. A request left open by the reset has been copied or dropped by the time
the echo of the live level has been low, so from then on the held words may
take the next packet, whose toggle flip waits until the old request has been
acknowledged.

Rate reports cross the other way, so the sys_clk side drops them. The
sym_clk half makes no report while it sees the link down, and on sys_clk the
report acknowledge follows the report toggle until the parser's live level
rises again. The live level rises only after its echo has been low at two
sys_clk edges, by which time every report toggle flipped before the sym_clk
half saw the reset has crossed. The parser and the sender wait for the echo
to be high again. The outcomes for the host are listed in the interface
document (section Requests that meet).

``func`` has ``scan_en`` and ``test_mode`` at 0. ``shift`` has both at 1 and
20 MHz on both clock ports. Every flop is a mux-scan flop on one of eight
chains, 0 to 6 on sym_clk and 7 on sys_clk, stitched by location after
placement. ``test_mode`` bypasses the reset synchronizers and holds the SRAMs
deselected. The clock gates are ``eq_clock_gate`` (sdlclkp) with the test
enable on ``scan_en``.

Memories
--------

All six macros are clocked by sym_clk and use port 0 only. Port 1 is tied
inactive in the wrapper. Read data follows the falling edge, so each wrapper
registers ``dout0`` straight into a flop at the next rising edge and a read
returns one clock after its address.

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - contents
   * - ``u_capture_ram0`` to ``u_capture_ram3``
     - sky130_sram_1kbyte_1rw1r_8x1024_8
     - captured S2 samples, rams 0 and 1 phase 0, rams 2 and 3 phase 1
   * - ``u_reference_ram``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - S2 reference bytes, 416 words
   * - ``u_snapshot_ram``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - snapshot slots 0 to 9, 16 words each

Capture has priority on the capture RAMs, then the trainer, then the link. On
the reference RAM the builder comes first, then the trainer, then the link. On
the snapshot RAM a rollback comes first, then the verdict copy, then the
hand-over, then the link. A waiting link access completes when the RAM is free.

Sizing
------

``FFE_TAPS`` (12, 16 or 20, a multiple of 4) sets the live FFE, the trainer's
replica and the coefficient store. It never changes throughput or latency. The
plan estimated 37,000 cells at 16 taps, but trial synthesis on the restricted
list gives 65,002 cells at 12 taps, 74,683 at 16 and 83,458 at 20 (``trial-3``,
commit 380801a with the RTL of 203f982, in the cell list and area document,
section FFE_TAPS), about 2,300 cells a tap. We therefore set ``FFE_TAPS`` to
12, the setting nearest the estimate, and the planned size is the 65,002 cells
of trial synthesis at 12 taps. The sign-off limits carry 74,000 cells, twice
the estimate, and the size check allows up to 1.5 times that, 111,000
synthesized cells, which every setting meets. It is a bound, not the planned
size, so it does not decide ``FFE_TAPS``. The clock gates of
release 1.1 (RTL of c9e8b35) take the synthesized netlist to 65,336 cells in
the sign-off's count (``clean-16``), and with ABC's fixed mapping target
(2e13324, area document) the same RTL synthesizes to 63,586 cells
(``clean-18``), which is the planned size from release 1.2 on. The 16- and 20-tap trials were not synthesized again. The multipliers, the
17 slicer candidates and the trainer's double accumulators make up most of the
difference from the plan.
