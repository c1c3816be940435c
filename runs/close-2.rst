close-2: the registered block match, routed, before the ECO
============================================================

``close-2`` is commit f782097 (the precoding and mode matches as registers)
with the flow of ``close-1``, in ``build/`` as variant ``dev2``, placement 6
threads, tree and routing 6. It ran beside ``close-1``'s ECO and sign-off and
reached a routed database. There was no time left in the session for its ECO
stage and a whole sign-off, so the figures below are the stock flow's and
sign-off's timing, electrical and antenna checks on the routed design.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis to detailed placement
     - 36 min
     - 111 SRAM input buffers, 88 read registers beside their pins
   * - clock tree and repair
     - 13 min
     - one delay buffer out of the free trunk (free 4.067, gated 4.173 ns); setup -0.127 ns on 3 endpoints, 41 hold buffers
   * - global route and repair
     - 16 min
     - no overflow, 19.8% used; setup -0.732 ns on 62 endpoints (TNS -21.3 ns)
   * - detailed route
     - 34 min
     - no violation, no antenna violation after the capped diode rounds

The trainer paths that limited ``close-1`` at global route are gone. The worst
path at global route is now inside the DFE, from the first-tap select
``u_dfe.fb_sel`` to the product terms of taps 4 to 8 (``u_dfe.term_val``),
about 11 ns of logic.

Sign-off's checks on the routed design (``--only
parasitics,slack,electrical,antenna,clocks`` with its own extraction, after
renaming the 116 SRAM input nets whose names were also buffer names, as in
``close-1``)::

    PASS  parasitics   3 of 3 items passed
    FAIL  slack        setup/func/ss_100C_1v60: -0.33569 ns, u_dfe.fb_sel[6]/Q to
                       u_dfe.term_val[11]/D; 23 of 11134 endpoints miss, by 2.757 ns in all
                       (hold met, +0.046 ns)
    FAIL  electrical   slew at ss: 477 pins over; worst ANTENNA_3924/DIODE 0.7063 ns
                       (capacitance met, tt and ff slew met)
    FAIL  clocks       slew at tt: 201.05 ps on u_ctrl.rollback_busy/CLK, 1 of 5484 pins
    PASS  antenna      (only its old pending row failed)

So before any ECO the current RTL is 0.34 ns short at ss on 23 DFE endpoints,
with the slew at the antenna diodes and one clock pin left. These are the
starting point of the next run, together with the two findings of
``close-1``: the stage-5 crossing and the ECO's repair after legalization.

A try at the ECO's repair on this database
------------------------------------------

The ECO stage of ``close-1`` timed the nets that its ``repair_design`` made
with no wire at all (``EST-0027 no estimated parasitics. Using wire load
models``), which is how two ``buf_2`` repeaters came to drive 186 and 162 fF.
We tried, on this run's routed database and sign-off's extraction of it,
estimating every net from placement and reading the extraction again over
it before each timing repair, so that new nets keep an estimate. The ECO read
the routed design exactly as sign-off did (-0.336 ns setup, +0.039 ns hold at
ff, 477 slew pins), and its setup repair went from -0.336 to -0.190 ns in 70
iterations, then stopped::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

so re-estimating under an open incremental global route breaks the router's
own bookkeeping.

A second try closed the incremental route after ``repair_design``
(``global_route -end_incremental``), estimated every net from the global
routes, read the extraction again over them and opened a new incremental
route for the timing repair. The setup repair then reached -0.106 ns in 41
iterations and stopped on the global routes of one net::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_087151_/Y'
      and net '_033356_' at grid (431250, 507150): found route to 2 pins, expected 3

The committed ECO stage is unchanged. Both tries show that the repair itself
can reach about -0.1 ns on this database once it sees the new nets' wires;
what is left is to give it those wires without leaving the router's state
inconsistent, for example by placement estimates for every net and no
incremental route open during the timing repair.
