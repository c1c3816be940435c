cts-1: first clock tree on place-3 (partial)
============================================

The base flow went on from ``place-3`` into the clock tree and global route
at 4 threads. The tree step finished (4 minutes 50 seconds); global routing was
still in its pin-access pass when this record was written, so nothing after
the tree is recorded here.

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

For the next run
----------------

* The SRAMs' clock pins sit on their own tree, so their balance with the
  registers that launch and capture their data must be reported (the plan
  asks for it) and probably set by hand.
* The correlator's early count and the trainer's error register each lose
  about 0.1 ns once the tree is in; both are register-to-register paths with
  a wide fanout and are the next RTL candidates if routing does not recover
  them.
