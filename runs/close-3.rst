close-3: the DFE loop, the stage-5 crossing, diode slew and the ECO stage
=========================================================================

``close-3`` is three development runs in stages, each in a worktree of its
own beside the project, and two runs of the new ECO stage. They answer the
misses that ``close-2`` left: 0.34 ns of setup in the DFE's first-tap loop,
slew at the antenna diodes, one clock pin, and an ECO stage whose own
repair cost setup.

.. list-table::
   :header-rows: 1

   * - variant
     - RTL and flow
     - threads
     - reached
   * - ``dev3``
     - 534631b (stage-7 slice ahead of the select, tap 3 in stage 6), flow of
       68c6587 with the branch-net fix of the tree
     - 6
     - routed; ECO stage and sign-off's timing, electrical, clock and
       antenna checks
   * - ``dev4``
     - b8c7583 (the candidate's feedback ahead of the select), stage-5
       registers held beside the FFE, read registers freed of buffers
     - 5
     - routed; sign-off's timing, electrical, clock and antenna checks
   * - ``dev5``
     - ``dev4``'s placement; SRAM clock pins on leaf nets, antenna margin 30%
     - 6 to 8
     - GDS, ECO stage, views and a whole sign-off run

The RTL
-------

``close-2``'s worst path ran from the decision select ``u_dfe.fb_sel``
through the 17:1 select, the carry into bit 11, the range flag, the slicer,
the level decode and the tap-2 and tap-3 table read into
``u_dfe.term_val``. Everything between the select and the table read
depends on registers only, so the RTL now completes, slices and decodes each
candidate beside the decision register and the select picks a finished
result (1a3e532, b8c7583). The tap-3 term register sat between the loop in
the east and the stage-5 sum in the west and missed from both sides, so the
tap-3 term now joins in stage 6 from a register one cycle later (534631b).
Each stage-7 change was compared with the one before by a one-off SAT proof
for every input with at most one select bit set, and ``make function``
passed on each (bench 16/16, lines 100%, branches 99.82%, mutants 30/30,
control 19/20). Synthesis grew from 64,063 to 66,170 cells.

A planted fault that takes the saturation flag from the stage-5 value
without the tap-3 term passes the bench. ``tests/cases/README.rst``
(``dfe_isi``) shows why it cannot change an output: the two flags differ
only where the slicer clamps either way.

Placement
---------

In ``dev3`` the loop's registers all lay together at the east end (x = 2550
to 2900 um), but the stage-5 registers went there too, 2 mm from the sum's
inputs. At the tree, with placement parasitics, the stage-5 registers had
+0.01 ns, the loop +0.05 ns and the candidates +1.80 ns. ``dev4`` holds the
stage-5 registers at (450, 630) um during global placement
(``flow/stage5_registers.tcl``).

.. list-table::
   :header-rows: 1

   * - run
     - global placement
     - setup at global route, before / after repair (ns)
     - after the diodes (ns)
     - hold (ns)
     - diodes (stock + margin round)
   * - ``dev3``
     - 26 min
     - -0.578 / -0.257
     - -0.237 (TNS -2.21)
     - +0.062
     - 600 + 3,340 at 50%
   * - ``dev4``
     - 24 min
     - -0.580 / +0.001
     - -0.064 (TNS -0.08)
     - +0.061
     - 294 + 2,355 at 50%
   * - ``dev5``
     - (``dev4``'s)
     - as ``dev4``
     - -0.017 (TNS -0.02)
     - +0.055
     - 302 + 698 at 30%

Two tries at repairing the diodes' slew right after the antenna repair at
global route failed and are not in the flow: ``repair_design`` there
stopped with ``EST-0104`` (inconsistent parasitics state), and with a 50%
slew margin on the stock repair it re-routed the grid after every repeater
and had not finished after 21 minutes.

Routed, before any ECO
----------------------

Sign-off's checks (``--only parasitics,slack,electrical,clocks,antenna``,
its own extraction) on the routed designs:

.. list-table::
   :header-rows: 1

   * - run
     - detailed route
     - setup at ss (ns)
     - hold at ff (ns)
     - slew pins over at ss / tt
     - clock pins
     - antenna
   * - ``close-2``
     - 34 min
     - -0.336 (23 endpoints)
     - +0.046
     - 477 / 0
     - 1 at 201 ps
     - pass
   * - ``dev3``
     - 34.5 min
     - -0.086 (6 endpoints)
     - +0.011
     - 634 / 7
     - pass
     - 1 net
   * - ``dev4``
     - 43 min
     - +0.098
     - +0.021
     - 271 / 0
     - pass
     - pass
   * - ``dev5``
     - 37 min
     - +0.128
     - +0.028
     - 107 / -
     - -
     - 2 nets after the flow

In ``dev3`` 406 of the slew pins were diodes, 13 were the inputs of leaf
buffers on branch nets that the SRAM clock buffers loaded (one branch
spanned x = 854 to 2157 um with 8 leaf buffers, the two macro buffers and
two diodes, 0.78 ns at ss), and the DFE's stage-5 D nets carried 11 diodes
each. ``dev5`` puts the SRAM clock pins on their leaf nets and uses a 30%
antenna margin.

The ECO stage
-------------

``runs/eco-3.rst`` found that the stage's ``repair_design`` cost setup and
that resized flops re-route their clock leaf. The stage now sizes up the
drivers of slew misses, buffers a driver that sizing cannot help where its
path has 0.3 ns, repairs setup by sizing only with the flops kept, and
repairs hold. On ``dev3`` (sizing only, e78db9d), with sign-off's
extraction: setup -0.086 to +0.129 ns and 634 to 246 slew pins before
routing; the stage re-routed 329 nets, needed both antenna rounds and took
51 minutes at 3 threads. Sign-off on the result: setup +0.126 ns, hold
+0.051 ns, antenna passes, slew 253 pins at ss (the stage-5 D nets with their diodes,
at their largest drivers) and 92 at tt, from the diodes that its antenna
rounds added to those nets.

On ``dev5`` the sizing-only stage (e78db9d, 8 threads) read the routed
design as sign-off did (setup +0.128 ns, hold +0.028 ns at ff, 107 slew pins)
and left 64 slew pins after one sizing pass of 7 drivers. Its first run
routed 321 nets and cleared the antennas in two rounds, and then stopped on
a Tcl parse error: the script had been replaced while the stage ran, and
OpenROAD reads its script as it goes. A script must not change under a
running stage. The buffer pass (13 buffers, 12 slew pins left before
routing, all on one clock branch net) re-routed 356 nets and left one
antenna net after its two rounds, so that run failed as the stage is meant
to. The sizing-only stage then ran again on ``dev5`` for the figures below.

``dev5`` after the ECO stage
----------------------------

The stage (e78db9d, 8 threads) sized up 7 drivers, added 4 hold buffers,
re-routed 321 nets, needed both antenna rounds and took 20 minutes. Views
(``make views``) and the sign-off command (``make signoff-run``, the
worktree beside the project, so ``lock`` was compared) then ran on it:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - setup at ss, func and shift
     - met (``slack`` passes apart from the pending row that it now
       contradicts, removed here)
   * - hold at ff
     - met
   * - clock-pin slew at tt, port registers, SRAM balance
     - met (``clocks`` passes apart from its old pending row, removed)
   * - slew at ss
     - 65 pins over 0.5 ns, worst 0.566 ns on one clock branch net
       (``clknet_5_29_0_sym_clk_regs``: its driver, seven leaf buffer inputs
       and three diodes); none at tt or ff
   * - antenna, parasitics, corners, sdc, constrained, exceptions, routing,
       macros, grid, placement, power, ir, gatesim, equiv, structure,
       crossings, size, bench, coverage, mutants, rtl, lock, design, drc,
       lvs, goals
     - pass (``levels`` N/A: no hardened block)
   * - rebuilt
     - open (no view committed yet)
   * - faults
     - 8 of 9 planted faults caught; the ninth could not be judged because
       the RTL reset simulation itself failed: Icarus could not elaborate
       b8c7583's stage-7 select (fixed after the run, see below)

The verdict was SIGNOFF FAIL: slack and clocks failed only on their
pending rows, which nothing failed under any more, faults as above,
electrical and rebuilt open. ``--record`` wrote the run's figures to
``runs/signoff.csv`` (setup +0.128 ns, hold +0.054 ns, 66,164 cells, cell
area 751,550 um2, 80.3 mW).

The Icarus failure was a bit-select of a struct field with a loop index
inside a function, and a replication by ``$bits`` with a loop variable.
The select is written plainly since, compared with 534631b's by the same
one-off SAT proof. On that commit ``make reset-sim-rtl`` passes, and the
function checks (``lock,design,bench,coverage,mutants``) pass: bench 16/16,
lines 100%, branches 99.82%, mutants 30/30, control 19/20 (survivor 102 as
before).

The clock report (``make clock-report`` on the stage's database, the
flow's own extraction):

.. list-table::
   :header-rows: 1

   * - corner
     - registers: mean, skew (ns)
     - port registers' largest offset from the mean (ns)
     - SRAM clock pin minus launching registers (ns)
   * - ss_100C_1v60
     - 3.880, 0.783
     - 0.267
     - -0.696 to +0.439
   * - ff_n40C_1v95
     - 1.550, 0.278
     - 0.111
     - -0.232 to +0.192

The SRAM read path allows the macro's clock about 4.9 ns after its read
register's (see the floorplan document, Clocks), and the inputs' hold at ff
is met at sign-off.

What is left
------------

* Slew at ss on one clock branch net and on data nets whose drivers cannot
  be sized up. The tree builder made the branch net, so its buffer distance
  is the next thing to try, judged at the tree with an ss slew report. The
  ECO's buffer pass fixed most of the data nets before routing but
  re-routed more nets, and one broke the antenna rule after two rounds.
* The ECO stage re-routes every reset net each time (about 300 of the 321
  nets here, a rule from ``close-1``'s pin-access stops), which makes its
  antenna rounds a gamble. Re-routing only the reset nets whose pins moved
  or that stopped the router before is the next change.
* The whole ``make signoff`` from a clean clone has not run on this RTL.
