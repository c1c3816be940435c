eco-4: antenna rounds of the ECO stage (clean-32, clean-33)
============================================================

``make signoff`` from a clean clone of 9b29467 stopped in the ECO stage, and
with it every later step. We repeated it here as ``clean-32`` (flow threads 6,
sign-off threads 8), which stopped the same way::

    [INFO ANT-0002] Found 2 net violations.
    [INFO ANT-0001] Found 2 pin violations.
    Error: eco.tcl, 430 ECO: antenna violations remain after 3 repair rounds
    FAIL  eco (1862 s)
    5 passed, 12 failed

The later failures (views, the sign-off run, the cell, scan, reset and clock
checks, the targets and the area record) all follow from the missing
``6_final.odb`` of the ECO variant.

Cause
-----

After the first detailed route of the ECO stage, ``check_antennas`` found 4
nets. With the 30% ratio margin, ``repair_antennas`` treated 86 pins as
violations and inserted 163 diodes, and each net that gets a diode is routed
again. The rounds went from 4 violating nets to 6, 1 and 2, so the new routes
of the repaired nets made new violations as fast as the old ones were mended.

One of the last two could not be mended with diodes at all. ``net15871`` runs
680 um from ``place15872`` (a repair buffer) to its only sink,
``_083706_/C_N`` of an ``or3b_2``. The slew pass of the stage upsized the
driver, so the net was routed again, and it took 664 um of met5. The report::

    Net: net15871
      Pin:   _083706_/C_N (sky130_fd_sc_hd__or3b_2)
        Layer: met5
          Partial area ratio: 12678.10
          Required ratio: 10963.52 (Side area) (VIOLATED)

A diode raises only the ratio that the piece may have, along the layer's
diffusion table, which ends at 22.5 um2 and 11,600. With about 21 um2 of
diodes on the net already, no number of diodes brings 12,678 under the limit.
The other was a met1 piece at ``u_lms.u_clock_gate.u_gate_leaf14/SCE`` at a
ratio of 487.58 against 400, with no diode on it.

Fix
---

``flow/eco_antenna.tcl`` now repairs without a ratio margin, so only the real
violations get diodes, and a pin that violates again after a diode round gets
a ``buf_8`` beside it. The long piece then ends on the buffer's gate of
0.7425 um2 instead of the ``or3b_2``'s 0.126 um2. The stage allows four
rounds, and an antenna miss counts toward its second round. Pins still
violating after that are written to ``6_eco_antenna_left.txt``, and
``make eco`` fails only once ``6_final.odb`` exists, so the sign-off run
still reports every check (e6fca3a).

The first version of the buffer round inserted the buffers, destroyed the
wires before legalization and ran ``repair_antennas`` before the detailed
route. The ECO stage of ``clean-32`` run again from e6fca3a passed, with
two buffers after one diode round, but the sign-off run found both buffered
nets open::

    FAIL  routing      4 of 5 items passed
            fail opens: 2 of 72383 signal nets open: net15986
            (eco_antenna_buffer24432/A on li1 at 1146.550 838.935 um does not
            reach place15987/X), net15871 (...)
    FAIL  lvs          11 of 12 items passed
    FAIL  parasitics   0 of 3 items passed

A buffer round is now done like an ECO round, with the changed nets' wires
destroyed after legalization, and routed before any diode repair, and a round
gives either buffers or diodes (a0bd70c).

The run
-------

``clean-33`` is ``make signoff`` from a clean clone of e6fca3a. Its ECO stage
gave the open nets above, so the stage and every later step were run again
in the same build from a0bd70c, with ``RECORD=1``. The flow's inputs are the
same in both commits, and the routed design before the ECO stage was byte for
byte that of ``clean-32`` (``6_final.odb``, SHA-1 d4e1c95b). ``clean-22``,
from 3f4d627 with the same flow inputs, had given a different routed design in
an earlier session (its ECO stage started at -0.078 ns of setup and 95 slew
misses, against -0.017 ns and 325 here). We have not found why.

The ECO stage (1,761 s) found 4 violating nets after its first route, gave
them 34 diodes, found ``net15871`` and ``net15986`` (both ``or3b_2`` ``C_N``
pins at the end of long nets) still violating, buffered them, and ended the
round with none. Its second round ended at +0.081 ns of setup at ss on its
own extraction. The sign-off run (with ``--record``) ended::

    PASS  routing      5 of 5 items passed
    PASS  lvs          12 of 12 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  antenna      1 of 1 items passed
    PASS  slack        45 of 45 items passed
    FAIL  electrical   17 of 19 items passed
            fail slew/func/ss_100C_1v60: 16 pins over; worst
            u_lms.u_clock_gate.u_gate_leaf24/CLK 0.5249 ns (at most 0.5)
    OPEN  sdc          21 of 23 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL bluetail_eq (not signed off): 28 passed; failed: electrical, rebuilt; open: sdc

``rebuilt`` failed on the old views. After the run's views were committed,
``signoff run --only rebuilt,electrical,record`` on the same build passed
``rebuilt``, showed ``electrical`` open under its new rows in ``tb/pending``,
and could not judge ``record``, since those checks give no figure. Every other
step of ``make signoff`` passed (16 of 17), among them the targets check with
five rows open.

The ECO stage's slew passes left the 16 misses, since it sizes no clock
buffer, and its own extraction read them as well (0.52 ns). Fourteen
are on the net of ``clktap_13``, a ``clkbuf_16`` (the largest clock buffer)
whose 13 loads (11 trainer clock gates, ``clkparent_61`` and a diode) spread
over 359 by 658 um. The other two are the inputs of ``clktap_8`` and
``clktap_9``, at the limit. They are not mended in this run.

Before the sign-off run of ``clean-33``, a session on ``clean-32``'s routed
design buffered two pins with the new round and routed them, and
``signoff run --only routing`` on the result passed 5 of 5.

Figures
-------

From the sign-off command's report and ``make targets`` on the build:

.. list-table::
   :header-rows: 1

   * - item
     - ``clean-22``
     - ``clean-33``
     - release-1.2 target
   * - power at tt
     - 59.93 mW
     - 60.02 mW
     - at most 62.0, met
   * - clock network power at tt
     - 6.61 mW
     - 6.72 mW
     - at most 8.0, met
   * - cell area
     - 720,620 um2
     - 720,136 um2
     - at most 720,000, missed
   * - clock-tree cells
     - 440
     - 452
     - at most 600, met
   * - ``sym_clk`` insertion at ss
     - 2.876 to 3.485 ns
     - 2.953 to 3.567 ns
     - at most 3.0, missed
   * - ``sym_clk`` skew at ss
     - 0.608 ns
     - 0.614 ns
     - at most 0.40, missed
   * - SRAM clock pins from the register mean, ss
     - within 0.251 ns
     - within 0.284 ns
     - within 0.30, met
   * - setup at ss, hold at ff
     - +0.056037, +0.053061 ns
     - +0.07865, +0.079743 ns
     - no smaller than release 1.1's +0.082468 and +0.080091, missed

The worst setup path is ``u_corr.period[1]`` to
``u_ffe.g_shadow[10].value[5]`` at ss, and the worst hold path
``u_dfe.g_shadow[1].value[1]`` to ``u_dfe.b_live[85]`` at ff. Not done: a
fix for the clock slew misses, a full ``make signoff`` from a clean clone of
a0bd70c, and a release run.
