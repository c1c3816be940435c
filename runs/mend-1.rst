mend-1: three RTL mends and the SRAM check derate (clean-22)
===========================================================

Three faults of the RTL and one eased constraint were mended together and laid
out once. ``clean-22`` is ``make signoff`` from a clean clone of 3f4d627, the
commit with all three RTL mends, beside the project at the default thread
counts (flow 6, sign-off 8).

The mends
---------

**Reload of the held DFE taps across a swap** (93d9e7e). The reload sends
the live ``b_1`` to ``b_8`` on the narrow path, one a clock, to the shadows
and the trainer's accumulators, and it may run through a swap point. In the
swap cycle the swap copied the old shadow into the live tap while the reload
wrote the old live value into that shadow and accumulator, so the tap sent in
that cycle differed between the live set (which the host reads after
``STATUS`` bit 13) and the value that the next hand-over of the hold carried.
A write landing k clocks before a swap point (k = 2 to 9) hits tap k - 1.
``eq_ctrl`` now raises ``coef_rd_forward`` in a reload cycle that is also a
swap cycle, and ``eq_dfe`` then reads each DFE tap from its shadow, the value
the live tap takes at that edge. The reload keeps its eight clocks, so
``STATUS`` bit 13 still rises within ten clocks of the write.

**GAIN after a late slip and at lock** (8bac2a5). ``GAIN`` was taken whenever
the newest pair was tagged S1 symbol 127, which a window match or a search
hit also gives the pair that it moves to position 143. After a late slip the
match took again from one sample, and every lock took the locking pair alone,
so ``GAIN`` read 0 for that block. The take now comes from the counted
position 143 only, and a match clears the sum and leaves ``GAIN`` as it was.

**Resets across the link's crossing** (c1db1d0, 3f4d627). Each half of the
crossing took the other domain's reset through ``eq_reset_sync``, asserted at
once, so ``sys_rst_n`` cleared the link's ``sym_clk`` half in mid-cycle under
the register file's ``pending`` and ``issued``, which it does not reset. Now
no ``sym_clk`` flop takes ``sys_rst_n``. The parser's live level crosses to
``sym_clk`` through ``eq_sync`` and is echoed back. While it is low the
``sym_clk`` half takes no request, acknowledges one that it has not taken
without making it, and makes no rate report. The toggles keep their state
through a ``sys_clk`` reset, and the sys_clk side drops reports. The first
version kept ``cfg_in_ready`` low until a request left open by the reset had
been acknowledged, which took up to 840 cycles behind a reference RAM access
and failed the locked testbench's 400-cycle probe
(``probe read not taken within 400 cycles after a reset``, ``sys_reset``).
3f4d627 lets the parser take the next packet once the echo has been low and
holds its toggle flip in the new state ``IN_ISSUE`` until the old
acknowledge is back. ``sym_rst_n`` still clears the ``sys_clk`` half at once,
and the integration notes say that the three ``cfg`` outputs may then change
at any moment of ``sys_clk``. A review of the new scheme from the documents
alone gave five findings, rows 23 to 27 of the design review.

**SRAM check derate** (d55ae3e). The SDC derated the SRAMs' arcs by 10% but
not their setup and hold checks. ``set_timing_derate -early 0.90`` and
``-late 1.10`` with ``-cell_check`` are added.

Tests
-----

Each mend has a test in the bench's cases (``model/cases.py``) that fails on
the RTL before it. On the RTL of d8c9cd6 with the new cases and model:

.. list-table::
   :header-rows: 1

   * - run
     - first failing line before the mend
   * - ``slip``
     - ``read of 0020 from line 19615: expected 0000, got 0039`` (``GAIN``)
   * - ``fade``
     - ``read of 0020 from line 19618: expected 0039, got 0000``
   * - ``backpressure``
     - ``read of 004c from line 79429: expected 011b, got 0000`` (``b_1``)
   * - ``dfe_isi``
     - ``read of 004d from line 97581: expected 006c, got 0065`` (``b_2``)
   * - ``registers``
     - ``read of 004e from line 98881`` (``b_3``), ``004f`` at line 195261
   * - ``abandon``
     - ``read of 0050 from line 114897: expected 0001, got 0002`` (``b_5``)
   * - ``workload``
     - ``read of 0051 from line 679677: expected 0000, got fffe`` (``b_6``)
   * - ``s1_threshold``
     - ``read of 0053 from line 115797: expected 0002, got fffe`` (``b_8``)

All twelve runs pass on 3f4d627. A zero-delay simulation of the whole design
cannot show the reset race, so its tests are resets of each side in each
phase of a request in ``sys_reset`` and ``sym_reset`` (which pass before and
after), a write in ``workload`` whose data word a ``sys_clk`` reset follows
before the ``sym_clk`` side takes it (dropped whole; with ``request_drop``
tied to 0 the old data lands in ``FADE_THRESH`` and block 1's report fades),
a ``BUSY`` window in ``sys_reset`` that catches a one-edge-early release of
the parser's reset (mutant 95), and ``make link-reset-test``: ``eq_link`` alone
with synchronizer models that may take one edge more, resets of either side
swept across every moment of a request at five ``sys_clk`` periods, 6,000
trials each. It passes, and fails with ``request_drop`` tied to 0 or with the
``IN_ISSUE`` wait removed. The sign-off's ``crossings`` check and the reset
``[[crossing]]`` entry judge the structure.

On the bench run of df6c993 (``make function``), lines were 99.85% and
branches 99.48% covered, mutants 29 of 30 and 18 of 20 (control) caught. The
drop path (``eq_link.sv`` 346) was first reached by the ``workload`` write
above, after which lines were 100% and only survivors 18 and 99 remained.

The layout
----------

The first pass of ``clean-22`` passed the flow (78 minutes) and the
extraction, and its ECO stage stopped on an antenna net::

    Error: eco.tcl, 430 ECO: antenna violations remain after 3 repair rounds

``net16101`` (an ``or3b_2`` ``C_N`` pin) got one diode a round, and its met4
piece ended at a side-area ratio of 14,181 against the 12,015 that its diodes
allowed. The ECO's ``repair_antennas`` had no margin, so each round mended
the net exactly and the reroute put it back over. 51dda5f gives it the 30%
margin of the global-route stage. The extraction, the ECO stage and every
later step of ``make signoff`` were then run again in ``clean-22``'s build
from 51dda5f (only ``flow/eco_antenna.tcl`` among the flow's inputs differs
from 3f4d627, and the flow stages were up to date), with ``RECORD=1``.

The ECO stage started at -0.078 ns of setup at ss (``u_ctrl.req_rdata[6]``,
the register read through the reload's new select) and 95 slew misses, and
its two rounds ended at +0.057 ns at ss and +0.081 ns of hold at ff on its
own extraction, with three antenna rounds in the first.

Its sign-off run (with ``--record``) ended::

    PASS  slack        45 of 45 items passed
    PASS  crossings    7 of 7 items passed
    PASS  faults       11 of 11 items passed
    OPEN  rebuilt      0 of 6 items passed
    OPEN  sdc          21 of 23 items passed
            fail derate/func: ... -early -cell_check: the derate helps, by 10%
    FAIL  record       0 of 1 items passed
            fail pending/*: nothing fails under the pending row bluetail_eq:record: remove the row
    SIGNOFF FAIL bluetail_eq (not signed off): 29 passed; failed: record; open: sdc, rebuilt

``record`` failed only on the pending row for the old record, since the run
wrote ``runs/signoff.csv`` anew. The row is removed, and the run's views are
committed (``make views-commit``); ``signoff run --only rebuilt`` on the same
build then passed 6 of 7 items, its one failure being the pending row for
``rebuilt``, which is removed as well. The mode SDCs of the views now carry
the ``-cell_check`` derates. Every project check of ``make signoff`` passed,
among them ``check-sram-derate`` and the targets check with five rows open.

The ``sdc`` items are a fault of the check: it reads the early
``-cell_check`` factor of 0.90 as easing the SRAMs' checks, but every hold
value in their views is negative (-0.056 ns), and OpenSTA multiplies the hold
check by the early factor. On the placed design ``report_checks`` gives a
library hold time of -0.0504 ns at ``u_capture_ram0``'s ``din0[0]`` with 0.90,
-0.0560 with 1.00 and -0.0616 with 1.10, so 0.90 is the factor that makes the
check harder. The items stand in ``tb/pending`` with reasons starting with
'tool:', and ``make check-sram-derate`` stands in (it fails on a copy with
1.10).

Figures
-------

From the sign-off command's report and ``flow/check_targets.py`` on the
build (``make targets``, clock report on the ECO stage's SPEF):

.. list-table::
   :header-rows: 1

   * - item
     - ``clean-20`` (after its ECO stage)
     - ``clean-22``
     - release-1.2 target
   * - power at tt
     - -
     - 59.93 mW
     - at most 62.0, met
   * - clock network power at tt
     - -
     - 6.61 mW
     - at most 8.0, met
   * - cell area
     - -
     - 720,620 um2
     - at most 720,000, missed
   * - clock-tree cells
     - 436
     - 440
     - at most 600, met
   * - ``sym_clk`` insertion at ss
     - 2.846 to 3.622 ns
     - 2.876 to 3.485 ns
     - at most 3.0, missed
   * - ``sym_clk`` skew at ss
     - 0.776 ns
     - 0.608 ns
     - at most 0.40, missed
   * - SRAM clock pins from the register mean, ss
     - within 0.287 ns
     - within 0.251 ns
     - within 0.30, met
   * - setup at ss, hold at ff
     - +0.141, +0.081 ns (the ECO stage's own readings)
     - +0.056037, +0.053061 ns
     - no smaller than release 1.1's +0.082468 and +0.080091, missed
   * - synthesized cells
     - 63,586
     - 63,408
     -

The worst setup path is DFE stage 6 (``u_dfe.cand_q[0][163]`` to
``u_dfe.tap2_ext[8]``) and the worst hold path the input port ``rx_sample0[6]``
to ``u_ffe.new_sample0[6]`` at ff. Not done: the clock trunk's open work of
``trunk-2`` (the west/east split of trial ``p28``, a rule on met4 and met5,
area recovery on routed parasitics), which this change left alone, and a
release run.
