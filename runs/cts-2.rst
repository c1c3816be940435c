cts-2: the designed clock structure on the signoff-1 netlist
============================================================

We took the placement of commit 86fa2bc (the ``signoff-1`` netlist, before
the DFE's own mode copy) through the new clock hooks six times, one tree
setting a run, 3 threads each, about 3 minutes 15 seconds a run. Each run
read the same ``3_place.odb``, so the figures differ only by the tree. Clock
figures are from ``flow/clock_report.tcl`` at ss_100C_1v60 with placement
parasitics; setup and hold are the last lines of the repair in
``flow/post_cts.tcl``.

What changed against cts-1
--------------------------

* ``flow/clock_tree.tcl`` takes the six SRAM clock pins off the clock net
  before the tree is built. The tree builder no longer makes a macro tree::

      [INFO FLW-0920] Took 6 SRAM clock pins off the clock nets.
      [INFO CTS-0011]  Clock net "sym_clk_regs" for registers has 3053 sinks.

* ``flow/post_cts.tcl`` puts a ``clkbuf_16`` inside each clock pin. The
  tree builder skips a net that already has a clock buffer
  (``CTS-0105 ... already has clock buffer``, found in a first try that put
  the buffers in before the tree), so they go in after it. Each SRAM clock
  pin then gets a buffer of its own beside the pin, of the same master as
  the leaf buffer that clocks most of the macro's read registers, and
  driven from the net above that leaf::

      [INFO FLW-0922] u_snapshot_ram.u_sram clk0 on clknet_4_13__leaf_sym_clk_regs,
                      beside leaf clknet_leaf_106_sym_clk_regs of clkbuf_leaf_106_sym_clk_regs.

* ``flow/sram_pins.tcl``, before detailed placement, put the 88 read
  registers beside their ``dout0`` pins and a ``buf_4`` beside each of the
  113 SRAM inputs whose driver lay over 100 um away.

Tree settings
-------------

.. list-table::
   :header-rows: 1

   * - run
     - sink clustering
     - clusters (free tree)
     - register skew (ns)
     - input registers' offset (ns)
     - setup after repair (ns)
     - hold buffers
   * - cts2
     - 20 sinks, 60 um
     - 194
     - 1.137
     - 0.342
     - -0.018
     - 90
   * - cts3
     - the tool's search
     - 265
     - 0.625
     - 0.323
     - -0.126
     - 77
   * - cts4
     - 20 sinks, 60 um, 2 levels
     - 194
     - 1.137
     - 0.342
     - -0.018
     - 90
   * - cts5
     - 20 sinks, 60 um, unbalance 0.9
     - 194
     - 1.127
     - 0.398
     - +0.012
     - 82
   * - cts6
     - 10 sinks, 50 um
     - 337
     - 1.022
     - 0.363
     - +0.017
     - 100
   * - cts7
     - 8 sinks, 40 um
     - 426
     - 1.198
     - 0.561
     - +0.026
     - 107

The spread did not come from the leaves. Tracing the latest and earliest
free registers in cts2 showed the H-tree's fourth level at x = 1944 um
driving a leaf buffer at x = 907 um::

    u_snr.magnitude[10]/CLK 4.866 ns
      clkbuf_leaf_54_sym_clk_regs   out 4.865  at  907  886  fanout 20
      clkbuf_4_13__f_sym_clk_regs   out 4.077  at 1944  938  fanout 11
    u_dfe.pilot4[8]/CLK 3.935 ns
      clkbuf_4_11__f_sym_clk_regs   out 3.931  at 2622  690  fanout 14

The H-tree gives each branch an equal share of the clusters, and two thirds
of the registers lie in the western half of the band, so clusters of the
west are matched to branch points in the east. The tool's own search over
cluster size and diameter (cts3: 10 sinks within 50 um for the free tree, 20
within 50 um for the trainer's gated tree) halved the spread, and we keep
it. Setup after the tree repair moved by about 0.1 ns between runs, which is
within what global routing changes anyway, and the hold buffers fell from
192 (cts-1) to 77.

What is not yet known
---------------------

The SRAM pins came out 0.27 ns from the mean arrival in cts3 (0.13 to 1.13 ns
late on the macro tree of ``signoff-1``). Clock slew at the leaves and the
figures at ff were not read in these runs.
