Design review
=============

The plan was reviewed before design work by reviewers who had not written it
and who had only the requirements and the plan. Each finding below came with a
case that fails on the plan as first written. The plan was changed as the fix
column says, and no requirement was eased. The last column names the bench run
(``+case=NAME``) or flow run that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - With direct-form feedback, ``a(m-2)`` is only registered at the start
       of stage 6, so that stage would hold select, add, subtract, fold and
       slice for tap 2 as well as tap 1, a second loop the plan had not
       counted.
     - serious
     - Transposed feedback. Taps 3 to 8 join the FFE sum in stage 5, and in
       stage 6 ``a(m-2)`` selects the tap-2 term into one carry-save add with
       the first-tap offsets ahead of fold and slicers. Both loop paths are
       budgeted at ss_100C_1v60.
     - Placed timing at ss_100C_1v60 with both loop paths reported; bench run
       ``dfe_isi`` (strong post-cursor ISI on header and unprecoded payload).
   * - 2
     - Guards and S2 had no decision. Every PAM level is odd, so a guard zero
       was fed back as a full-scale level and hit the first symbols of every
       header chunk. S2 is 256-PAM and no 16-level slicer decides it.
     - serious
     - Feedback from known symbols: zero over guards, pilot values over S1 and
       S2 from a local pilot generator reseeded every block, with their
       products formed off the loop and entering as the seventeenth candidate.
     - Bench run ``dfe_isi`` (first header symbols after each guard at high
       ISI, S2 soft values against the model); every run compares all
       outputs.
   * - 3
     - The receiver cannot tell whether the far end precodes. At power-up the
       far end's precoder taps are zero, so a payload feedback held at zero
       left the whole post-cursor ISI in the slicer after the first swap.
     - serious
     - A ``PRECODE`` register with the block it applies from, written over the
       link. Off: decision feedback with the mode's slicer. On: zero feedback
       and the fold modulo 512 levels.
     - Bench run ``precode``.
   * - 4
     - Snapshot save stored a set before it had run, the next hand-over
       overwrote a rollback, and a mode with no saved set rolled back to
       power-up RAM contents.
     - serious
     - Every hand-over writes a staging slot, which is copied to its mode's
       slot only on a good verdict for a block that ran it. Valid bits in
       flops. A rollback owns the shadows until its swap, a fade with no valid
       slot keeps the current set, and only a complete set is swapped.
     - Bench runs ``fade`` (fade after good blocks, fade with no valid slot, a
       hand-over racing a rollback) and ``rollback`` (a fade brings back a
       saved set that differs from the live one).
   * - 5
     - No reset reached the register file or the sym_clk half of the link, so
       format lengths were unknown at power-up, and after a sys_clk reset a
       stale acknowledge could complete the first new request.
     - serious
     - sym_rst_n resets the whole sym_clk domain, RAM contents aside. Each half
       of the crossing is also reset by the other domain's reset through
       ``eq_reset_sync``.
     - Bench runs ``sym_reset`` and ``sys_reset`` (each reset alone in
       mid-traffic, an access in the first cycle after release); the
       four-state reset simulation.
   * - 6
     - An asynchronous reset cleared the held crossing data while the other
       side was taking it, and a write was applied with half its bits.
     - serious
     - The held words have no reset. A request the far side has seen
       completes intact, and one it has not seen is dropped whole.
     - Bench run ``sys_reset`` (sys_rst_n at each step of a write, then a read
       back).
   * - 7
     - Gating the correlator off after lock removed S1-miss detection, so a
       timing slip in a fade was never recovered.
     - serious
     - The correlator runs in a window around each expected S1. After
       ``MISS_LIMIT`` misses, training stops, ``dec_valid`` drops and the
       search restarts.
     - Bench run ``slip`` (two-symbol slips both ways, then loss and relock).
   * - 8
     - A shortened bench starves the trainer, because the gap after the last
       S2 chunk is about ``4P + 496`` clocks.
     - minor
     - Benches keep ``PAYLOAD_LEN`` at 512 or more.
     - Bench configuration (every run but ``workload`` uses 512).
   * - 9
     - The first block after a reset was flagged as trained.
     - minor
     - An untrained flag in ``dec_flags`` until the first swap.
     - Every bench run compares ``dec_flags``.
   * - 10
     - The latency of 8 holds only if the west port register is the newest
       pair of the delay line.
     - minor
     - Stated in the specification.
     - Latency check in every bench run; ``FIGURE latency_cycles`` in
       ``workload``.
   * - 11
     - A sym_clk reset rewrote a reference loaded over the link without any
       notice.
     - minor
     - Stated: a sym_clk reset rebuilds the reference.
     - Bench run ``sym_reset``.
   * - 12
     - A format length written mid-block broke the block counter.
     - minor
     - Lengths take effect at the next S1.
     - Bench run ``backpressure`` (``PAYLOAD_LEN`` written mid-block).
   * - 13
     - Read data and rate reports shared one held word, so backpressure lost
       one or the other.
     - minor
     - A separate rate-report register with a lost-report count, and read
       responses sent first.
     - Bench run ``backpressure`` (``cfg_out_ready`` low for over a block).
   * - 14
     - 2.75 x 1.38 mm gives 47% with the planned cells, not 46%.
     - minor
     - Outline from the restricted list's cell area at trial synthesis
       (``doc/area.rst``).
     - Floorplan target check in CI.
   * - 15
     - Port-1 tie pins lie on the macros' outer edges, flush with the core
       edge, where only the die margin can reach them.
     - minor
     - A routable die margin of at least 10 um.
     - First global route.
   * - 16
     - The trainer was undercounted, and the units add to about 40,000 cells
       at 16 taps.
     - minor
     - Count at trial synthesis and set ``FFE_TAPS``, and correct the planned
       size if the range cannot reach 37,000.
     - Trial synthesis (``doc/area.rst``).
