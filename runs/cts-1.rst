cts-1: first clock tree on place-3 (partial)
============================================

The base flow went on from ``place-3`` into the clock tree and global route
at 4 threads. The tree step finished (4 minutes 50 seconds). Global routing
finished its routing, and its timing repair was still running when this
record was written, so the figures after the tree are from the log.

What the tree step said
-----------------------

The tree builder put the six SRAMs on a macro tree of their own::

    [INFO CTS-0011]  Clock net "sym_clk" for macros has 10 sinks.
    [INFO CTS-0011]  Clock net "sym_clk_regs" for registers has 3012 sinks.
    [INFO CTS-0010]  Clock net "u_lms.g_dfe\[1\].u_tap.clk" has 1963 sinks.
    [INFO CTS-0010]  Clock net "u_corr.corr_clk" has 342 sinks.
    [INFO CTS-0010]  Clock net "sys_clk" has 66 sinks.

``flow/post_cts.tcl`` read the constraints again with the tree built and
repaired setup from -1.098 ns (57 endpoints) to -0.112 ns; the worst endpoints
were ``u_corr.g_phase[1].early_count[6]``, ``u_lms.error[10]`` and
``u_dfe.stage5_q[19]``. Hold repair then inserted 192 buffers and ended at
+0.051 ns with its 0.05 ns margin, the last endpoints being the reference
RAM's read data. The tree step's own report (``4_cts_final.rpt``, WNS -1.79
ns) is from before the hook and does not count.

Global route
------------

No overflow, 19.2% of the routing resources used::

    [INFO GRT-0096] Final congestion report:
    Total          1966077        377804           19.22%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 3689988 um

With global-route parasitics, setup fell to -0.857 ns on 501 endpoints, and
the worst is now the DFE's stage-6 loop (``u_dfe.cand_q[0][198]``), followed
by the trainer's update steps (``u_lms.g_dfe[7].u_tap.step``). The repair had
reached -0.505 ns after 255 iterations when the run was stopped with the
session.

For the next run
----------------

* The SRAMs' clock pins sit on their own tree, so their balance with the
  registers that launch and capture their data must be reported (the plan
  asks for it) and probably set by hand.
* The stage-6 loop lost about 0.9 ns between placement and global route,
  more than repair recovers. It is the first RTL candidate: the 17 candidate
  adders spread over a wide area, and the select of stage 7 has 3 ns to
  spare, so work can move from stage 6 into stage 7 without a new register.
* The correlator's early count and the trainer's error register each lose
  about 0.1 ns once the tree is in; both are register-to-register paths with
  a wide fanout.
