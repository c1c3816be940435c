Runs
====

One line a run of the flow. WNS and TNS are setup at ss_100C_1v60 in func
with 5% derates and 0.33 ns uncertainty, from the stage's own report; hold is
the worst hold slack at the fast corner. A dash means the stage does not give
the figure yet (ideal clocks before the tree, no global route before routing).
For a run that reached GDS the timing figures are the sign-off command's, with
its own extraction, and DRC is the kit's deck as the command runs it.
The records below explain the runs that decided something. Until release
1.0 the pending list was ``signoff/pending``. Since the benches of ``tb/``
were locked after it, the list is ``tb/pending``.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2, util.)
   * - ``place-1``
     - 3790354
     - detailed placement
     - -0.732
     - -86.21
     - -
     - -
     - -
     - 2,070,540 (49%)
   * - ``place-2``
     - ff759fe
     - detailed placement
     - -0.120
     - -1.17
     - -
     - -
     - -
     - 2,032,328 (48%)
   * - ``place-3``
     - ff759fe
     - detailed placement
     - -0.120
     - -1.17
     - -
     - -
     - -
     - 2,032,328 (48%)
   * - ``cts-1``
     - ff759fe
     - global route (repair unfinished)
     - -0.505
     - -35.9
     - +0.051
     - 0
     - -
     - -

   * - ``route-1``
     - ff759fe
     - GDS (``cts-1`` continued, no repair after global route)
     - -0.226
     - -3.16
     - met
     - 0
     - 0
     - 2,062,380 (49%)

   * - ``signoff-1``
     - 265e534
     - GDS and a whole sign-off run (``make signoff``, clean checkout)
     - -0.023
     - -0.057
     - -0.003
     - 0
     - 0
     - 2,068,126 (49%)
   * - ``cts-2`` (six trees)
     - 86fa2bc
     - clock tree and its repair
     - -0.126 to +0.026
     - -
     - 77 to 107 hold buffers
     - -
     - -
     - -
   * - ``close-1``
     - 2a1e6d5
     - GDS, ECO stage and a whole sign-off run (development run)
     - -1.844
     - -175.5
     - +0.052
     - 0
     - 0
     - 2,097,758 (50%)
   * - ``close-2``
     - f782097
     - detailed route (sign-off's timing checks only, before the ECO)
     - -0.336
     - -2.757
     - +0.046
     - 0
     - 0
     - -
   * - ``close-3`` (``dev3``)
     - 534631b
     - detailed route, ECO stage (sign-off's timing, electrical, clock and antenna checks)
     - -0.086 routed, met after the ECO
     - -0.263 routed
     - +0.011 routed
     - 0
     - 0
     - 2,070,131 (49%) at global route
   * - ``close-3`` (``dev4``)
     - b8c7583
     - GDS (sign-off's timing, electrical, clock and antenna checks)
     - met
     - 0
     - met
     - 0
     - 0
     - 2,091,558 (49%)
   * - ``trial-2``
     - b8c7583
     - trial synthesis only (``flow/area_trials.sh``)
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``close-4`` (``dev6``)
     - b8c7583
     - GDS, ECO stage (dev5's global placement, four threads)
     - +0.009 routed
     - 0
     - +0.029 routed, +0.064 after the ECO
     - 0
     - 0
     - -
   * - ``close-4`` (``clean-5``)
     - 203f982 (flow 3cd5dd0)
     - GDS and a whole sign-off run (``make signoff``, clean clone beside the project)
     - +0.149
     - 0
     - +0.047
     - 0
     - 0
     - 2,081,710 (49.2%)
   * - ``close-4`` (``c5r``)
     - 203f982 (flow 035000b)
     - ECO stage on ``clean-5``'s routed database, views and a whole sign-off run
     - +0.153
     - 0
     - +0.049
     - 0
     - 0
     - -
   * - ``repeat-1`` (``clean-6``, ``clean-7``)
     - 203f982 (flow c8ac2cf, 2661cae)
     - global route, stopped: placement not ``clean-5``'s
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``close-5`` (``clean-8``, ``clean-8b``)
     - 203f982 (flow bf674da)
     - routed and extracted, equal in both runs; ECO stage failed on one antenna net
     - +0.012
     - 0
     - +0.028
     - 0
     - 0
     - 2,081,151 (49%)
   * - ``close-5`` (``c8r``)
     - 203f982 (flow f403e3d)
     - ECO stage with the antenna buffer on ``clean-8``'s routed database, views and a whole sign-off run
     - +0.009
     - 0
     - +0.049
     - 0
     - 0
     - -
   * - ``close-6`` (``clean-9``, ECO of b981c8a)
     - 203f982 (flow b981c8a)
     - ECO stage, views and a whole sign-off run on the layout of ``clean-8``
     - -0.012
     - -0.015
     - +0.049
     - 0
     - 0
     - 745,515 (49%)
   * - ``close-6`` (``clean-10b``)
     - 203f982 (flow 90b61b1)
     - two-round ECO stage with an in-session extraction, views, sign-off run stopped in ``drc``
     - +0.041
     - 0
     - +0.068
     - 0
     - (router: 766 met3 min-area)
     - -
   * - ``close-6`` (``clean-10c``)
     - 203f982 (flow 1ba1d9e)
     - ``make signoff`` complete, SIGNOFF PASS
     - +0.041
     - 0
     - +0.068
     - 0
     - 0
     - 745,560 (49%)
   * - ``close-7`` (``clean-12``)
     - 203f982 (flow 9bdc570)
     - ``make signoff`` from a clean clone, complete, SIGNOFF PASS
     - +0.041
     - 0
     - +0.068
     - 0
     - 0
     - 745,560 (49%)
   * - ``release-1.0`` (``clean-13``)
     - 203f982 (flow b833f4b)
     - ``make signoff RELEASE=1`` from a clean clone, complete, SIGNOFF PASS
       with the release bars
     - +0.041
     - 0
     - +0.068
     - 0
     - 0
     - 745,560 (49%)
   * - ``dev1`` (``recovery-1``)
     - c9e8b35 (flow of 464efae)
     - routed, ECO stage, whole sign-off command, SIGNOFF FAIL (clock-pin
       slew at tt, faults, record, views)
     - +0.067
     - 0
     - +0.055
     - 0
     - 0
     - 729,661 (48%)
   * - ``clean-15`` (``recovery-2``)
     - c9e8b35 (flow 69caee9)
     - ``make signoff`` from a clean clone, complete, SIGNOFF FAIL on views,
       record and faults (answered in the next commit); four release-1.1
       targets open
     - +0.082
     - 0
     - +0.080
     - 0
     - 0
     - 730,118 (49%)
   * - ``release-1.1`` (``clean-16``)
     - c9e8b35 (flow 4f63bf8)
     - ``make signoff`` from a clean clone, complete, SIGNOFF PASS without
       the release bars (four release-1.1 targets open); layout equal to
       ``clean-15``
     - +0.082
     - 0
     - +0.080
     - 0
     - 0
     - 730,118 (49%)
   * - ``clean-17`` (``release-1.1``)
     - c9e8b35 (flow 86b64b5)
     - ``make signoff`` from a clean clone, complete, SIGNOFF PASS; all 13
       view files byte-equal to ``clean-16``'s; the documents' figures
     - +0.082
     - 0
     - +0.080
     - 0
     - 0
     - 730,118 (49%)
   * - ``trunk-1`` (``p19``)
     - c9e8b35 (flow 33e2d37)
     - clock tree step alone on a copy of the placement of 2e13324, the
       trials of ``runs/trunk-1.rst``
     - -
     - -
     - -
     - -
     - -
     - 707,766 (48%, ``clean-18``'s tree step)
   * - ``clean-18`` (``trunk-2``)
     - c9e8b35 (flow 1ecc561)
     - ``make signoff`` from a clean clone, complete, SIGNOFF FAIL on
       routing, LVS, parasitics and DRC (two trunk nets open under their
       non-default rule) and rebuilt; record open
     - +0.082
     - 0
     - +0.080
     - 0
     - 2
     - 722,928 (48%)
   * - ``clean-20`` (``trunk-2``)
     - c9e8b35 (flow 434586e)
     - ``clean-18``'s placement, clock tree stage onward; routing, LVS, DRC
       and parasitics pass before the ECO stage, one antenna net; ECO stage
       and sign-off run not finished in the session
     - -
     - -
     - -
     - 0
     - 0
     - -
   * - ``clean-22`` (``mend-1``)
     - 3f4d627 (ECO stage onward 51dda5f)
     - sign-off; 29 checks pass, ``record`` failed on its stale pending row,
       ``sdc`` open on a tool row
     - +0.056
     - 0.00
     - +0.053
     - 0
     - 0
     - 720,620
   * - ``clean-32`` (``eco-4``)
     - 3f4d627 (flow 9b29467)
     - ``make signoff`` from a clean clone; the ECO stage stopped on two
       antenna nets, and every later step failed for want of its database
     - -
     - -
     - -
     - 0
     - -
     - -
   * - ``clean-33`` (``eco-4``)
     - 3f4d627 (flow a0bd70c)
     - ``make signoff`` from a clean clone of e6fca3a, ECO stage onward
       from a0bd70c; 28 checks pass, ``electrical`` (16 clock pins over the
       slew limit) and ``rebuilt`` failed, ``sdc`` open on a tool row
     - +0.079
     - 0.00
     - +0.0797
     - 0
     - 0
     - 720,136
   * - ``trial-3``
     - 203f982
     - trial synthesis only (``flow/area_trials.sh``)
     - -
     - -
     - -
     - -
     - -
     - -

Records
-------

* ``place-1.rst``: first placement of the full design at 80 MHz; the DFE
  table writes miss by 0.73 ns and the RTL is changed.
* ``place-2.rst``: the same flow on the fixed RTL; worst slack -0.120 ns,
  inside the 5% target.
* ``place-3.rst``: the final grid and supplies connected; the floorplan check
  passes whole.
* ``cts-1.rst``: the first clock tree and global route; no overflow, hold met,
  setup -0.112 ns after the tree and -0.857 ns at global route, where the
  DFE's stage-6 loop is worst again.
* ``route-1.rst``: the trial netlist routed to GDS and judged by the sign-off
  command; slew at antenna diodes and SRAM outputs, one clock leaf, the
  crossings list and a stage-7 setup miss of 0.23 ns are what remain.
* ``signoff-1.rst``: the first full pass from a clean checkout on the frozen
  RTL; setup within 23 ps and hold within 4 ps, function, equivalence, IR,
  grid, routing and LVS pass; the misses are in the pending list.
* ``function-1.rst``: the function checks with link requests on exact
  cycles. 19 of 20 control mutants are caught and the last is shown
  equivalent, and the open case ``precode_swap`` is listed in
  the pending list.
* ``function-2.rst``: the function checks after the precoding hold fix. The
  case ``precode`` now checks a write arming precoding in the swap point that
  turns it off, the open case is gone, and coverage and mutants are as in
  ``function-1``.
* ``function-3.rst``: the function checks on the current DFE. Line coverage
  and mutant counts are as in ``function-2``, and the argument that the surviving
  ``write_build`` mutant is equivalent is written again on the current lines
  and backed by two scratch simulations.
* ``cts-2.rst``: the designed clock structure on the ``signoff-1`` netlist:
  SRAM clock pins off the tree builder's macro tree, port buffers, six sink
  clustering settings; the tool's own clustering halves the register spread.
* ``close-1.rst``: every closure fix of this round through the ECO stage and
  a whole sign-off. Hold, capacitance, clock slew, antennas and the SRAM
  clock balance now pass; setup fails on the ECO's own repeaters on the
  DFE's 2 mm stage-5 net, and the RTL's precoding compare in front of the
  hold's fan-out was found and registered.
* ``close-2.rst``: the registered compare, routed: -0.336 ns on 23 DFE
  endpoints before any ECO.
* ``eco-3.rst``: the ECO stage's view of the nets its repair makes, on
  ``close-2``'s routed database; ``repair_design`` there costs setup, and
  the stage never completed.
* ``close-3.rst``: the DFE's stage-7 feedback ahead of the select, the tap-3
  term in stage 6, the stage-5 registers held beside the FFE, SRAM clock pins
  on leaf nets, a 30% antenna margin and an ECO stage that sizes and buffers
  drivers rather than running ``repair_design``.
* ``close-4.rst``: the first clean run on the current RTL (``clean-5``),
  SIGNOFF OPEN with slew at ss on one net and no committed views; the ECO
  stage's buffer pass rerun on its routed database (``c5r``) passes slew in a
  whole sign-off run, and its views are committed; the trials of a clock-net
  split beside it.
* ``repeat-1.rst``: global placement follows the length of the process's
  environment and paths; every flow step now runs in a fixed environment,
  and two clones then place alike.
* ``close-5.rst``: two clean runs of the fixed environment, equal from
  synthesis to extraction; the ECO stage fails on a scan input's antenna
  net that three diodes don't cure, and leaves slew at ss on two nets. A
  buffer beside the pin (``c8r``) passed the antenna check but left the net
  open in sign-off's routing and LVS checks, and was reverted.
* ``close-6.rst``: the same layout in a new session (``clean-9``); the
  antenna net cured by diode reroutes from met2 up, slew by a buffer after
  every driver at its largest size, and the misses that the first round's
  estimates hid caught by an extraction in a process of its own and a second
  round; ``clean-10c``, ``make signoff`` at 1ba1d9e on flow databases built
  from a clean clone of ef7840d, ends in SIGNOFF PASS.
* ``close-7.rst``: ``make signoff`` from a clean clone of 9bdc570
  (``clean-12``) in a new session, SIGNOFF PASS with every step passing and
  every flow database equal to ``clean-10``'s; a ``--release`` run of the
  sign-off command on its build, which compares the record.
* ``release-1.0.rst``: the release run of 1.0, ``make signoff RELEASE=1``
  from a clean clone of b833f4b (``clean-13``): SIGNOFF PASS with 32 checks,
  ``record`` compared, nothing open; the hand-off views with their checksums.
* ``recovery-1.rst``: toward release 1.1, the measurements of release 1.0
  by group, unit and role, clock gates on the held register banks and the
  SRAM clocks, the leaf level of the clock tree built by location with gate
  clones, the tree-step trials, and the first routed run of the gated RTL
  (``dev1``): 61.55 mW (79.92), 8.10 mW of clock power (12.74), 729,661 um2,
  282 tree cells; it failed the 150 ps clock-pin slew at tt.
* ``recovery-2.rst``: the release-1.1 candidate, ``make signoff`` from a
  clean clone of 69caee9 (``clean-15``): 60.52 mW, 7.02 mW of clock power,
  495 tree cells, setup +0.082 ns and hold +0.080 ns met; cell area, insertion,
  skew and the SRAM clock offset open in ``tb/pending``; views and record
  renewed from it.
* ``release-1.1.rst``: the release run of 1.1, ``make signoff`` from a clean
  clone of 4f63bf8 (``clean-16``), without the release bars for the four
  targets in ``tb/pending``: all 15 steps pass, SIGNOFF PASS with 32 checks,
  ``record`` compared; the same layout as ``clean-15``; the view checksums and
  the attempts on each open target.
* ``trunk-1.rst``: toward release 1.2, the tree-step trials of a ``sym_clk``
  trunk of our own (buffer and inverter trunks, the inverter repair's clones,
  the stage balance, merged groups): 3.028 to 3.565 ns and 0.538 ns of skew
  at the tree step for the kept structure, against 3.652 to 4.336 ns and
  0.684 ns for release 1.1's.
* ``trunk-2.rst``: the first routed run of the trunk, ``make signoff`` from a
  clean clone of 1ecc561 (``clean-18``): 60.06 mW, 6.63 mW of clock power,
  446 tree cells, 722,928 um2, insertion 2.566 to 3.197 ns and skew 0.631 ns
  at ss; SIGNOFF FAIL on two trunk nets left open by their non-default
  rule, which 434586e removes; ``clean-20`` on that flow passes routing,
  LVS, DRC and parasitics before its ECO stage.
* ``mend-1.rst``: the reload across a swap, ``GAIN`` after a slip and at
  lock, the link's resets in their own clocks and the SRAMs' check derate,
  laid out in ``clean-22`` (29 checks pass, ``sdc`` open on a tool row).
* ``eco-4.rst``: the ECO stage's antenna rounds, which stopped ``make
  signoff`` from a clean clone of 9b29467 (``clean-32``) on a met5 piece
  that no number of diodes could mend; rounds without a margin and a buffer
  at a pin that violates again, and the run of the mended flow
  (``clean-33``).
* ``trial-2.rst``: the trial synthesis of the area document on the RTL
  with the stage-7 candidates completed ahead of the select; 66,164 cells at
  12 taps, the planned size until ``trial-3``.
* ``trial-3.rst``: the same trials on the Icarus-clean stage-7 select; 65,002
  cells at 12 taps, the planned size, and 74,683 and 83,458 cells at 16 and
  20 taps.

RTL since the freeze
--------------------

The RTL was frozen at 265e534, the DFE change after the first routed timing
on top of the second review's fixes, and ``signoff-1`` ran on it. Every
change since names in its commit the report, review or failing test that
called for it, and any further change must do the same. Release 1.0 carries
the RTL of 203f982 and release 1.1 that of c9e8b35.

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - called for by
   * - f9a5b97
     - the DFE keeps its own copy of the block mode's level shift
     - ``signoff-1``'s five setup misses, whose paths start at ``blk_mode``
   * - 2a1e6d5
     - the precoding hold restarts when a ``PRECODE`` write arms precoding in
       the swap point that turns it off
     - the failing bench case ``precode_swap``
   * - f782097
     - the armed-block matches of ``PRECODE`` and ``MODE_SET`` are registers
     - ``close-1``'s timing at global route
   * - 1a3e532
     - the DFE's candidates are completed and sliced ahead of the decision
       select
     - ``close-2``'s routed first-tap loop and stage-5 misses
   * - 534631b
     - the tap-3 term joins in stage 6
     - ``close-2``'s routed first-tap loop and stage-5 misses
   * - b8c7583
     - the candidates are turned into feedback ahead of the decision select
     - ``close-2``'s routed first-tap loop and stage-5 misses
   * - 203f982
     - the select is written so that Icarus elaborates it
     - ``close-3``'s failing reset simulation of the RTL
   * - c9e8b35 (release 1.1)
     - clock gates on the register banks that hold their value and on the
       SRAM clocks, and the capture RAMs selected only for the entries the
       trainer uses
     - release 1.0's power by unit (``recovery-1``)

The comment-only 9a11fed is not counted among them.
