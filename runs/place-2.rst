place-2: placement within 5% of the period
==========================================

The flow of ``place-1`` on the RTL of commit ff759fe, which writes the DFE
term tables from the product registers. Synthesis gave 62,601 instances on
the restricted list (``flow/check_cell_list.py``); global placement took 41
minutes, resizing and detailed placement 3.5 and 3.2. Design area 2,032,328
um2, 48% utilization. Chains 0 to 6 hold 767 to 770 sym_clk flops and chain 7
the 66 sys_clk flops.

``flow/report_placed.tcl`` on ``3_place.odb`` (func, ss_100C_1v60, 5%
derates, 0.33 ns setup uncertainty, ideal clocks, placement parasitics)::

    unit     worst (ns)   total (ns)   failing
    u_ffe         0.220         0.00         0
    u_dfe         0.015         0.00         0
    u_lms        -0.120        -1.17        11
    u_corr        0.051         0.00         0
    u_snr         0.649         0.00         0
    u_ctrl        1.485         0.00         0
    u_link        5.646         0.00         0

    stage 6  u_dfe.cand_q[0][97]/D   required 11.689  arrival 11.593  slack  0.096
    stage 7  u_dfe.fb_sel[15]/D      required 11.491  arrival  8.209  slack  3.282

.. list-table::
   :header-rows: 1

   * - figure
     - place-1
     - place-2
   * - WNS (ns)
     - -0.732
     - -0.120
   * - TNS (ns)
     - -86.21
     - -1.17
   * - failing endpoints
     - 201
     - 11
   * - DFE stage 6 (ns)
     - -0.149
     - +0.096
   * - DFE stage 7 (ns)
     - +3.325
     - +3.282

The worst slack is 1% of the period, inside the 5% target. The 11 failing
endpoints are the trainer's ``u_lms.error`` register, whose value fans out to
all 20 update multipliers; Yosys merges duplicate registers, so the fanout is
left to buffering and timing repair after the clock tree. The ORFS report
also lists 9 slew and 4 capacitance violations at placement, for the repair
after the tree.

Global placement is the long step: ``repair_design`` inside the timing-driven
placer works through 66,000 nets one by one. A trial without timing-driven
placement placed in 2 minutes but spent as long in the following
``repair_design``, so the flow keeps timing-driven placement.

This run still had met5 straps of 3.2 um at 54.4 um pitch. OpenROAD's static
analysis on its placement, fed only at the strap ends and at a vectorless 482
mW (tt, input activity 0.2, the six SRAMs at 5 mW), read 5.45% on VDD and
5.05% on VSS, over the 3% budget. Straps of 6.4 um at 40.8 um read 2.66% and
2.62%, and the grid was changed to that (commit 2cfc3c5); the next run
places with it. A trial global route of the first placement had no overflow
(met1 28.8%, met2 23.7%, met3 15.0% used).

The floorplan check, extended after this run to supply pins and macro
legality, fails on this database: 472 power and ground pins of buffers that
``repair_design`` added after the grid was built are on no net (for example
``wire24874/VPWR``). The flow now applies the grid's connection rules again
before each legalization and after the tree's repair (``flow/tie_padding.tcl``,
``flow/post_cts.tcl``).

Not checked in this run: hold (ideal clocks), the shift mode's timing, and
power from the bench's workload.

.. image:: place-2.png
