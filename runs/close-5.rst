close-5: two clean runs of the fixed flow environment
=====================================================

``clean-8`` and ``clean-8b`` are ``make signoff`` from two clean clones of
bf674da, started together from ``/work/clean-8`` and ``/work/clean-8b``, the
second with an extra 29-character variable in its environment. Both ran the
flow on six threads. bf674da is the first commit whose flow steps run in the
fixed environment of ``repeat-1``, and the runs were to show that two clones
build the same layout. They did, and both stopped in the same place: the ECO
stage left one antenna net and failed, so no views, sign-off run or own
checks followed (3 of 15 steps passed).

``clean-6`` (c8ac2cf) and ``clean-7`` (2661cae) were started earlier in the
same session without the fixed environment and stopped in global routing once
their placements were seen to differ from ``clean-5``'s (``repeat-1``).

Repeat
------

Every database of the flow was compared between the two runs. All are equal
byte for byte, except ``5_1_grt.odb``, where 6,762 of 87,481,070 bytes
differ. A dump of that database's instances, masters, locations, orientations,
net connections and route guides (723,207 lines) is equal in both, and
``5_2_route.odb`` and every later database are equal again, so the difference
is data that routing does not read. Sign-off's extraction of the two routed
designs gave equal SPEF files at ss and ff apart from the date line.

Stages of ``clean-8``
---------------------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - WNS (ns)
     - TNS (ns)
     - other figures
   * - synthesis
     - 1.3 min
     - -
     - -
     - 65,002 cells, as in ``clean-5``
   * - floorplan to detailed placement
     - 31 min
     - -0.75
     - -10.98
     - 251 repair buffers, 98 buffers beside SRAM inputs, 88 SRAM read registers placed
   * - clock tree and repair
     - 4.2 min
     - -
     - -
     - 21 delay buffers in the tree, 34 hold buffers
   * - global route, repair, diodes
     - 10.4 min
     - -0.39
     - -10.18
     - no overflow, 3,745,230 um of wire, 256 diodes and 320 jumpers
   * - detailed route
     - 30.4 min
     - -
     - -
     - 98 and then 2 diodes, one antenna net left for the ECO stage
   * - final report (flow extraction)
     - 3.3 min
     - 0.00
     - 0.00
     - 2,081,151 um2 with the macros, 49%
   * - extraction (sign-off's)
     - 2.5 min
     - +0.012
     - 0
     - hold +0.028 at ff, 97 slew pins at ss (worst 0.544 ns)
   * - ECO stage
     - 32 min
     - +0.012
     - 0
     - failed: one antenna net after three diode rounds

The placement of this environment is not ``clean-5``'s, and its setup
margin is far smaller: -0.75 ns after detailed placement against -0.152 in
``clean-5``, and +0.012 ns at ss on sign-off's extraction against +0.160.

ECO stage
---------

Before the antenna rounds the stage did what it was written to do: 6 drivers
one size up (97 slew pins to 77), 8 nets with a ``buf_8`` after the driver
(77 to 8), 4 hold buffers (hold at ff from +0.028 to +0.050 ns at its
estimate), 12 cells added and 6 resized in all. The 8 pins left are on two
nets::

   _098200_/Y net _041839_ driver o31ai_4  fanout 2  slack 0.026  slew 0.521
   _098537_/Y net _042176_ driver nand3b_4 fanout 4  slack 0.300  slew 0.509

Both drivers are at their largest size. ``_041839_`` runs 55 um to two loads
that sit together, on a DFE path with 0.026 ns to spare, and ``_042176_``
runs 230 um to four loads, one of them on a path with 0.2997 ns, just under
the 0.3 ns that the buffer pass asks for.

The antenna rounds then failed. Round one found two nets and gave each a
diode, and rounds two and three found the same net and gave it one more each:

::

   Net: u_lms.g_dfe\[7\].u_tap.operand\[6\]
     Pin:   u_lms.g_dfe\[7\].u_tap.working\[17\]$_DFFE_PN0P_/SCD (sky130_fd_sc_hd__sdfrtp_2)
       Layer: met1
         Partial area ratio:  543.24
         Required ratio:  400.00 (Side area) (VIOLATED)
   Error: eco.tcl, 390 ECO: antenna violations remain after 3 repair rounds

The ratio is the same after each round, so none of the three diodes joined
the met1 piece at the scan input.

Attempts on the antenna net
---------------------------

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - result
   * - 1 (c023565, reverted in fae6b46)
     - each net that a round gives a diode loses its wires and is routed again whole
     - the same net after three rounds, ratio 543.24 again
   * - 2 (branch ``antenna-buffer``, ae436f0)
     - a pin that fails again after its net got a diode gets a ``buf_2`` beside it, so that the long wire ends at a larger gate
     - see below

Both attempts ran the ECO stage alone on ``clean-8``'s routed database and
extraction (``make eco``).

What is open
------------

* The ECO stage on this placement: the antenna net above, and the slew at
  ss on the two nets above, which the stage does not repair.
* No clean run of the current flow has reached the sign-off command, so the
  figures in the README are still those of ``clean-5`` and ``c5r``.
