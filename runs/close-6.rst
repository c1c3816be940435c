close-6: the ECO stage on ``clean-8``'s layout, in two rounds
===============================================================

``close-5`` left the ECO stage failing on the layout that the fixed flow
environment builds: one scan input's antenna net kept its ratio through three
diodes, and slew at ss stayed over the limit on two nets whose drivers are at
their largest size. This record takes that layout again in a new session, finds
the causes on it, and ends in the whole sign-off run of ``clean-10c``.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what
     - commit
     - result
   * - ``clean-9``
     - ``make finish`` and ``make extract`` from a clean clone at
       ``/work/clean-9``, 6 threads (flow 88 min)
     - 25770f1
     - the layout of ``clean-8``: the same stage figures (below)
   * - ``clean-9`` ECO (``e2``)
     - the ECO stage of b981c8a on ``clean-9``'s routed database, then
       ``make views`` and ``make signoff-run`` (8 threads)
     - b981c8a
     - SIGNOFF FAIL, 28 passed: setup at ss -0.012 ns, slew at ss on 9 pins,
       ``rebuilt`` (the checkout's views were still ``c5r``'s)
   * - ``e3``
     - as ``e2``, with the ECO's own global route from met2 up as well, on a
       copy of ``clean-9``'s build
     - (not committed)
     - ECO passed: 3 diode nets in its antenna round, none left; not taken
       further, since ``e2`` needed less
   * - ``e4``
     - the two-round ECO stage of fd8e630 on a copy of ``clean-9``'s build,
       8 threads, then ``make views``
     - fd8e630
     - ECO passed in 30 min; the views committed in 90b61b1
   * - ``clean-10``
     - ``make signoff`` from a clean clone of ef7840d, stopped after its
       ``flow`` step once ``e2`` had failed
     - ef7840d
     - every database of the flow byte for byte equal to ``clean-9``'s
   * - ``clean-10b``
     - ``make signoff`` in ``clean-10`` after ``git pull`` to 90b61b1: the
       ``flow`` step found every stage up to date (29 s) and the rest ran
       again
     - 90b61b1
     - every sign-off check that finished passed except ``routing`` (766
       met3 minimum-area violations); stopped during ``drc`` once that was
       seen, so ``drc`` and the own checks did not run
   * - ``clean-11``
     - ``make signoff`` from a clean clone of 90b61b1 at ``/work/clean-11``
     - 90b61b1
     - stopped in detailed routing, for the same reason
   * - ``clean-10c``
     - ``make signoff`` in ``clean-10`` after ``git pull`` to 1ba1d9e, with
       ``NUM_CORES=12 SIGNOFF_CORES=12``; the ``flow`` step again found every
       stage up to date (30 s)
     - 1ba1d9e
     - SIGNOFF PASS, 31 checks passing; own steps below

The layout
----------

``clean-9`` is a clone of 25770f1 made in a new session. Its flow figures are
``clean-8``'s to the last digit that ``close-5`` gives: -0.751 ns and -10.98 ns
after detailed placement, -0.388 ns and -10.18 ns after global routing with no
overflow, 0 DRC after detailed routing with one antenna net left, and on the
sign-off command's extraction +0.012 ns setup at ss, +0.028 ns hold at ff and
97 slew pins at ss. The ECO stage names the same cells as in ``close-5``. The
first conjugate-gradient residual of its global placement is 0.00160552,
not the 0.00139690 that ``repeat-1`` recorded for two trial clones of
bf674da in an earlier session, so that figure alone does not show whether a
placement repeats. ``clean-10``, cloned from ef7840d (only the ECO scripts and
views differ from 25770f1), built ``3_place.odb``, ``5_route.odb``,
``6_final.odb`` and ``6_final.v`` equal byte for byte to ``clean-9``'s.

The antenna net
---------------

The net is ``u_lms.g_dfe[7].u_tap.operand[6]``, from the flop
``u_lms.pilot[15]`` to a ``buf_4`` and the scan input of
``u_lms.g_dfe[7].u_tap.working[17]``. It is the one net that the flow's
detailed routing left with a violation after its two diode rounds, and it
already carries two diodes in ``6_final.odb``. Inside ``repair_antennas``,
global routing routes every net that gets a diode again, and with met1 among
its layers it gave this net back the same met1 run each time (543.24 of 400
in all three rounds of ``close-5``). With the signal layers set to met2-met5
for the duration of ``repair_antennas`` (b981c8a), one more diode and one
round cured it; the detailed route still reaches the pins on met1. The
sign-off command's ``antenna``, ``routing`` and ``lvs`` checks passed on
``e2``, so the net is joined.

Setup and slew after the first round
------------------------------------

``e2`` dropped the 0.3 ns of driver slack that the buffer pass had asked for,
so the ``o31ai_4`` ``_098200_`` (0.026 ns) and the ``nand3b_4`` ``_098537_``
(0.2997 ns) got a ``buf_8`` each. Ten buffers went in; their logged slack at
the driver moved by -0.096 to +0.199 ns at the estimate, and the setup repair
after them ended at +0.009 ns. The sign-off run of ``e2`` then found:

::

   FAIL  slack   setup/func/ss_100C_1v60: -0.012072 ns, u_dfe.cand_q[0][107]$_DFF_P_/Q to
                 u_dfe.term_val[3]$_DFF_PN0_/D; 2 of 11164 endpoints miss
   FAIL  electrical  slew/func/ss_100C_1v60: 9 pins over; worst ANTENNA_1109/DIODE 0.5066 ns

The setup path runs through the new buffer::

     9.1762    0.3239    0.1120    9.3932 ^ _098200_/Y (sky130_fd_sc_hd__o31ai_4)
    22.1971    0.0792    0.2979    9.6912 ^ eco_slew_buffer25691/X (sky130_fd_sc_hd__buf_8)

and the slew pins are the antenna net above (its flop driver, the ``buf_4``,
the scan input and three diodes, 0.5066 ns after its reroute from met2 up)
and the ``nor2_4`` net ``_044503_`` (0.5008 ns). Both were seen by the repair
only as placement estimates or not at all, since the diode came after it.

The fix (fd8e630): the stage extracts its routed result in the session with
the kit's OpenRCX rules (max at ss, min at ff) and, if any setup, hold, slew
or capacitance miss is left, repairs again on that extraction and routes
again, two rounds at most; the setup repair asks for 0.02 ns beyond zero.
On ``e4`` the in-session extraction after round one read the misses that the
sign-off command had found:

.. list-table::
   :header-rows: 1

   * - figure
     - ``e2``, sign-off command
     - ``e4`` round 1, in-session extraction
     - ``e4`` round 2, in-session extraction
   * - setup at ss (ns)
     - -0.012
     - -0.010
     - +0.043
   * - hold at ff (ns)
     - +0.049
     - +0.049
     - +0.068
   * - slew pins over at ss
     - 9, worst -0.0066 ns
     - 9, worst -0.0066 ns
     - 0

Round two upsized one driver, put a ``buf_8`` after ``u_lms.pilot[15]``
(0.620 ns of slack before, 0.821 after at its estimate), resized two cells in
the setup repair and added one hold buffer; it needed no antenna round. The
stage took 30 minutes on eight threads, against 19 for one round.

``clean-10b`` and the router's patches
--------------------------------------

``clean-10b`` is ``make signoff`` run again in ``clean-10`` after
``git pull`` to 90b61b1, which changed only the ECO scripts and the committed
views. Its ``flow`` step found every ORFS stage up to date (29 s), so its
databases up to ``6_final`` of the flow are those built at ef7840d, equal to
``clean-9``'s. Its ECO stage repeated ``e4`` (the same figures in every line
of the stage's summary, on six threads against eight), and its six views were
equal byte for byte to the committed ones. The sign-off command then passed
``lock``, ``rebuilt`` (6 of 6), ``slack`` (45 of 45), ``electrical`` (19 of
19), ``antenna``, ``lvs``, ``ir``, ``gatesim``, ``mutants`` and the rest that
had finished, and failed one:

::

   FAIL  routing      4 of 5 items passed
         fail rules/Min_Area/met3: 766 in .../signoff/full/routing/violations.txt:
         _000106_ at 1312.277 966.620 um, _000188_ at 2100.923 697.340 um, ...
         note: no wire has a patch: extract_parasitics drops them, so write the
         database and the DEF before it

The ECO stage of fd8e630 ran ``extract_parasitics`` on its own database after
each round, and that drops the router's patches, the small metal pieces
that detailed routing adds to meet the minimum area. Round two rerouted only
the 323 nets it changed, so the written result had lost the patches of every
other net. 1ba1d9e writes a copy of the database after each round and
extracts it in a child process for each corner, so that the stage's own
database keeps its patches. The run was stopped during ``drc``.

``clean-10c``
-------------

``clean-10c`` is ``make signoff`` in ``clean-10`` once more, after
``git pull`` to 1ba1d9e, with ``NUM_CORES=12 SIGNOFF_CORES=12`` in its
environment (the defaults are 6 and 8). Its ``flow`` step found the ORFS
stages up to date (its ``extract`` step, through the ``finish`` target,
merged the flow's GDS once more), and the later steps ran at 1ba1d9e. The ECO stage repeated ``e4`` in
every figure of its summary (27 min on twelve threads), its views were equal
to the committed ones, and the sign-off command (42 min on twelve threads)
ended::

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      6 of 6 items passed
   PASS  slack        45 of 45 items passed
   PASS  electrical   19 of 19 items passed
   PASS  routing      5 of 5 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   PASS  faults       9 of 9 items passed
   SIGNOFF PASS bluetail_eq: 31 passed; not applicable: frozen, levels, record

``record`` is not applicable in a run with ``--record``, which wrote
``runs/signoff.csv`` from this run.

.. list-table::
   :header-rows: 1

   * - figure
     - ``clean-10c``
   * - setup at ss (func)
     - +0.041 ns, ``u_dfe.cand_q[0][107]`` to ``u_dfe.term_val[3]``, through
       ``_098200_`` (o31ai_4) and its ``buf_8``
   * - setup at ss (shift)
     - +6.013 ns
   * - hold at ff
     - +0.068 ns, ``u_ctrl.slot_held[6]`` to ``u_ctrl.copy_slot[2]``
   * - hold at ss
     - +0.328 ns
   * - port registers against the mean clock arrival
     - ``sym_clk`` 0.257 ns at ss (mean 3.829 ns), 0.088 ns at ff (mean
       1.442 ns); ``sys_clk`` 0.015 ns at ss
   * - clock slew at tt
     - 141.5 ps at worst (limit 150)
   * - cell area, cells
     - 745,560 um2, 75,374 placed cells, 49.1% of the core
   * - wire, vias
     - 2,634,128 um, 497,210
   * - power, workload at tt
     - 79.92 mW (SRAMs 39.82 mW)
   * - IR drop
     - 0.188% VDD, 0.179% VSS
   * - DRC
     - 0

The worst setup path at ss, as the sign-off command reports it::

     9.1762  0.3239  0.1120   9.3956 ^ _098200_/Y (sky130_fd_sc_hd__o31ai_4)
    22.1971  0.0792  0.2979   9.6935 ^ eco_slew_buffer25691/X (sky130_fd_sc_hd__buf_8)
    16.3241  0.1201  0.1342   9.8278 v _098201_/Y (sky130_fd_sc_hd__nand2_4)
                             15.1773   data arrival time
                             15.2183   data required time
                              0.0409   slack (MET)

The project's own steps of ``make signoff``:

::

   PASS  flow (30 s)
   PASS  extract (169 s)
   PASS  eco (1644 s)
   PASS  views (148 s)
   PASS  signoff-run (2515 s)
   PASS  check-cells-routed (28 s)
   PASS  check-cells-fails (1 s)
   PASS  scan-shift (268 s)
   PASS  scan-shift-fails (226 s)
   PASS  reset-sim (16 s)
   PASS  reset-sim-fails (20 s)
   PASS  clock-report (73 s)
   PASS  targets (89 s)
   PASS  targets-fails (80 s)
   PASS  area-record (81 s)
   15 passed, 0 failed

``make clock-report`` on the final design (flow SPEF): ``sym_clk`` reaches
its 5,433 registers in 3.558 to 4.444 ns at ss (skew 0.886 ns) and 1.422 to
1.754 ns at ff (0.332 ns); its port registers lie within 0.100 ns of the mean
at ss, and the six SRAM clock pins within 0.453 ns at ss and 0.206 ns at ff;
``sys_clk`` spreads 0.027 ns at ss. The area record equals, line for line,
the one that ``make area-record`` wrote on ``e4``'s copy
(``doc/area.rst``). The layout picture is ``close-6.png``.

What is open
------------

* No ``make signoff`` from a clean clone of a commit with the current ECO
  stage has run to its end: ``clean-11`` (a clean clone of 90b61b1) was
  stopped in detailed routing once ``clean-10b`` had shown the patch loss,
  and ``clean-10c`` reused flow databases built at ef7840d. The flow's
  inputs are the same at both commits and ``clean-9`` and ``clean-10``
  built them equal, but the release run of 1.0 must be a whole
  ``make signoff`` from a clean clone of the release commit.
* ``clean-10c`` ran on twelve threads, not the six and eight of
  ``make signoff``'s defaults. ``e4`` (eight threads) and ``clean-10b`` (six)
  gave the same ECO figures and views as ``clean-10c``, but the defaults have
  not run the sign-off command on this layout.
* The worst setup path (+0.041 ns) runs through the ECO's ``buf_8`` after
  the ``o31ai_4`` ``_098200_``, which costs 0.30 ns there; the second round's
  resizing won the margin back. A load-side fix (a smaller load on that net)
  was not tried.
* Every round of the ECO stage reroutes all nets to asynchronous reset and
  set pins (about 300), as the stage has done since ``close-3``, which is
  most of a round's detailed-routing time.
