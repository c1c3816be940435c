place-3: the final grid and connected supplies
==============================================

``place-2`` rerun from the power grid with the met5 straps of 6.4 um at 40.8
um pitch (commit 2cfc3c5) and with ``global_connect`` before each
legalization (commit 5859a25); the RTL is that of ``place-2`` (ff759fe).

Placement does not see met5, so the result is the same as ``place-2`` to the
instance: 108,555 instances, 48.0% utilization, WNS -0.120 ns, TNS -1.17 ns,
DFE stage 6 +0.096 ns and stage 7 +3.282 ns (``make report-placed``). The
extended floorplan check now passes whole::

    pass  starting utilization 46.3% (46 +- 1.5)
    pass  grid on met1, met4 and met5, met5 straps and supply pins at the west and east edges
    pass  0 supply pins off their supply nets
    pass  6 macros on the grid, inside the die, apart
    info  placed utilization 48.0%, 108555 instances
    check_floorplan: all passed

Global placement took 43 minutes (2,553 s), resizing 3.5 and detailed
placement 3.5, at 4 threads. The same flow on a clean clone at 6 threads
took 51 minutes for the whole ``place`` step.
