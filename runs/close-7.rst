close-7: ``make signoff`` from a clean clone of 9bdc570
=======================================================

``close-6`` ended in SIGNOFF PASS in ``clean-10c``, a ``make signoff`` that
found the flow's databases already built from another commit with the same
flow inputs, on twelve threads. This record is the run that the closure asks
for: ``make signoff`` from a clean clone of the project's commit, beside the
project, on the default thread counts, in a new session.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what
     - commit
     - result
   * - ``clean-12``
     - ``git clone`` of the project at ``/work/clean-12`` (beside it, so
       that ``lock`` compares the locked limits), ``build`` a link to an
       empty folder, ``make signoff`` with the defaults (six flow threads,
       eight for the sign-off command)
     - 9bdc570
     - all 15 steps pass, SIGNOFF PASS, 31 checks passing; 2 h 55 min (18:31 to 21:26)
   * - ``clean-12`` release
     - in the same clone after ``make signoff``, with its tree unchanged:
       ``signoff run signoff/bluetail_eq.toml --release -D flow=base
       -D variant=base_eco --out build/signoff/release -j 8``, which compares
       ``record`` with the committed ``runs/signoff.csv``
     - 9bdc570
     - SIGNOFF PASS, 32 checks passing (``record`` 17 of 17 figures within
       its bounds of the committed file); 28 min

Repeat
------

Every database of the flow in ``clean-12``, from ``2_floorplan.odb`` through
``3_place.odb``, ``5_route.odb``, ``6_final.odb`` and ``6_final.v``, is equal
byte for byte to the one that ``clean-10`` built from a clean clone of ef7840d
in the session before (compared by MD5). The synthesized netlist differs only
in the source paths of its attributes, and the merged GDS in its time stamp.
The ECO stage repeated ``clean-10c``'s summary (round 1: 14 cells added, 10
resized, 10 slew buffers, one antenna round; round 2: 2 added, 3 resized, a
``buf_8`` after ``u_lms.pilot[15]``, no antenna round), and the six views that
``make views`` wrote were equal byte for byte to the committed ones. The
sign-off command's ``--record`` rewrote ``runs/signoff.csv`` with the same
fifteen figures, so the clone's tree stayed clean, and ``make area-record``
wrote a ``build/reports/area_record.txt`` equal byte for byte to
``clean-10c``'s, from which the tables of ``doc/area.rst`` were written.

Steps
-----

::

   PASS  flow (5911 s)
   PASS  extract (157 s)
   PASS  eco (2076 s)
   PASS  views (110 s)
   PASS  signoff-run (1611 s)
   PASS  check-cells-routed (17 s)
   PASS  check-cells-fails (1 s)
   PASS  scan-shift (144 s)
   PASS  scan-shift-fails (150 s)
   PASS  reset-sim (10 s)
   PASS  reset-sim-fails (13 s)
   PASS  clock-report (54 s)
   PASS  targets (69 s)
   PASS  targets-fails (79 s)
   PASS  area-record (66 s)
   15 passed, 0 failed

The sign-off command's verdict (``signoff-run``, with ``--record`` as
``make signoff`` ran it at 9bdc570)::

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      6 of 6 items passed
   PASS  slack        45 of 45 items passed
   PASS  electrical   19 of 19 items passed
   PASS  routing      5 of 5 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        3 of 3 items passed
   PASS  faults       9 of 9 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bluetail_eq: 31 passed; not applicable: frozen, levels, record

Figures
-------

All from the sign-off command's report of ``clean-12``, equal to
``clean-10c``'s in every digit given here.

.. list-table::
   :header-rows: 1

   * - figure
     - ``clean-12``
   * - setup at ss (func / shift)
     - +0.041 ns / +6.013 ns
   * - hold at ff / ss
     - +0.068 ns / +0.328 ns
   * - mean clock arrival at the registers
     - ``sym_clk`` 3.829 ns at ss, 1.442 ns at ff; ``sys_clk`` 1.194 ns at
       ss, 0.462 ns at ff
   * - SRAM clock pins against the mean (clock report)
     - within 0.453 ns at ss, 0.206 ns at ff
   * - synthesized cells, placed cells
     - 65,002; 75,374
   * - cell area, utilization
     - 745,560 um2, 49.1% of the 4,235,243 um2 core
   * - die
     - 2930.66 x 1487.84 um (4,360,353 um2)
   * - wire, vias
     - 2,634,128 um, 497,210; router violations 0
   * - power, workload at tt
     - 79.92 mW (SRAMs 39.82 mW, clock 12.74 mW)
   * - IR drop
     - 0.188% (3.38 mV)
   * - DRC
     - 0

The worst setup path at ss is ``clean-10c``'s (``u_dfe.cand_q[0][107]`` to
``u_dfe.term_val[3]`` through ``_098200_`` and its ``buf_8``), and the worst
hold path at ff ``u_ctrl.slot_held[6]`` to ``u_ctrl.copy_slot[2]``, as
``runs/close-6.rst`` shows them.

Hand-off views of ``clean-12``
------------------------------

``make views`` at 9bdc570 (first 16 hex digits of SHA-256, size in bytes).
The GDS, netlist and SPEF are build products and are not committed.

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256 (first 16)
     - bytes
   * - ``6_final.gds``
     - f1388ac787d07f1e
     - 128,297,464
   * - ``6_final.v``
     - 84b02e8999518199
     - 9,041,969
   * - ``6_final.spef``
     - 2d9452d1c654b49f
     - 78,389,249
   * - ``6_final.sdc``
     - 1952ef45432cb909
     - 50,317
   * - ``bluetail_eq.lef``
     - d90c44f65ce8f305
     - 29,647
   * - ``bluetail_eq_ss_100C_1v60.lib``
     - c8e56bd4c44f2f9c
     - 78,208
   * - ``bluetail_eq_tt_025C_1v80.lib``
     - 9d64274ae5d89d2d
     - 78,184
   * - ``bluetail_eq_ff_n40C_1v95.lib``
     - 33b50f368d07d94a
     - 78,183
   * - ``bluetail_eq_func.sdc``
     - 803b6f120fd7efda
     - 50,891
   * - ``bluetail_eq_shift.sdc``
     - 43650857ef48542b
     - 50,907

The release run on the same build, the sign-off command with ``--release``
and without ``--record``::

   PASS  drc          3 of 3 items passed, 1302 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       9 of 9 items passed, 258 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_symbols_per_kcycle=1000 bench_latency_cycles=8 synth_cells=65002
     die_area_um2=4.3604e+06 core_area_um2=4.2352e+06 cell_area_um2=7.4556e+05
     wire_length_um=2.6341e+06 power_mw=79.918 period_ns=12.5 setup_slack_ns=0.040929
     hold_slack_ns=0.067652 timed_endpoints=28721 exceptions=12 excepted_endpoints=6532
     max_delays_ns=12.5
   SIGNOFF PASS bluetail_eq: 32 passed; not applicable: frozen, levels

What it left
------------

``make signoff`` at 9bdc570 ran the sign-off command with ``--record``, so its
``record`` check wrote the figures rather than comparing them; the release
run above compares them. Its ``make views`` wrote neither the netlist with
supply pins nor a SPEF for each corner, which the hand-off list asks for;
b833f4b adds both, and the release run of 1.0 is made on that commit
(``runs/release-1.0.rst``).
