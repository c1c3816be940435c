Design review
=============

The plan was reviewed before design work by reviewers who had not written it
and who had only the requirements and the plan. Each finding below came with a
case that fails on the plan as first written. The plan was changed as the fix
column says, and no requirement was eased. The last column names the bench run
(``+case=NAME``) or flow run that covers the finding. The later change that
resets each half of the link's crossing in its own clock was reviewed the same
way, and its findings are rows 23 to 27.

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
     - sym_rst_n resets the whole sym_clk domain, RAM contents aside, and the
       link's sys_clk half. The sym_clk half learns of a sys_clk reset from
       the parser's live level through ``eq_sync`` and decides in its own
       clock whether a request is made or dropped.
     - Bench runs ``sym_reset`` and ``sys_reset`` (each reset alone in
       mid-traffic, an access in the first cycle after release); the
       four-state reset simulation; ``make link-reset-test``.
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

Second review
-------------

A second reading of the plan against the requirements gave six more cases.
Each was turned into a directed bench case and run on the design before any
change. Where the design passed, it was left alone and only the specification
was made explicit.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 17
     - With a short ``PAYLOAD_LEN`` a hand-over lands in the block after the
       one it was trained on, before that block's verdict. The single staging
       slot then held the waiting set, and since every hand-over cleared the
       staging-live flag, no snapshot was ever stored.
     - serious
     - Two staging slots. A hand-over writes the one that does not hold the
       live set, and a good verdict copies the live set's slot.
     - Bench run ``abandon`` (``P`` = 512, eight epochs, snapshot against the
       live set); model test ``StagingTest``.
   * - 18
     - The slicer took the mode picked at the verdict from the very next
       block, while the far end learns of it only through the rate report and
       the return fiber. Blocks still sent in the old mode were sliced in the
       new one.
     - serious
     - The pick is only requested. The host sets the block's mode with
       ``MODE_SET`` at a named block, as for precoding.
     - Bench run ``registers`` (mode held until the named block); every run's
       host follows its rate reports this way; model test ``ModeSetTest``.
   * - 19
     - After a rollback, a set trained on the faded pilot could follow the
       restored one a block later.
     - none
     - The design already ended that run: the verdict comes two clocks after
       the run on the same capture starts, and a rollback verdict abandons
       it and loads the restored set into the trainer. The specification now
       says so.
     - Bench run ``rollback`` (restored set live for the next block, no
       hand-over from the faded capture).
   * - 20
     - With precoding on, a swap or a rollback could change the DFE taps that
       the far end's precoder uses, and leave the FFE mismatched.
     - serious
     - The precoding hold: from the arming write the live taps are reloaded
       into the shadows and the trainer, the trainer keeps every DFE tap
       frozen, and a rollback uses only slots stored during the hold.
     - Bench run ``precode`` (taps unchanged across a hand-over and a
       rollback with precoding on, and a write arming precoding on in the
       swap point that turns it off, which first failed and was fixed in
       ``eq_ctrl``); model tests ``HoldTest``.
   * - 21
     - A sys_clk reset while a link read waits in the sym_clk domain could
       let the next request change the held address and data.
     - none
     - Already handled: the sym_clk side copies a request when it takes it,
       and a later request waits until that access has finished.
     - Bench run ``sys_reset`` (reset during a capture-RAM read that waits
       for a chunk, then a write).
   * - 22
     - A reference written right after a sym_clk reset could be overwritten
       by the reference builder.
     - none
     - Already handled: link accesses to the reference RAM wait until the
       builder has finished, and no run starts before then.
     - Bench run ``sym_reset`` (word 400 written during the build).
   * - 23
     - The host is not told of a ``sym_rst_n`` assertion. A host between the
       two words of a write, with its data word on ``cfg_in``, sees ready
       rise after the reset and its data word is taken as a new header, so a
       later read header becomes that write's data.
     - serious
     - The integration notes require the chip's reset controller to tell the
       host of ``sym_rst_n`` in step with ``sys_clk``, and give the host's
       recovery (drop the packet, start with a header, write the
       configuration again). The link itself cannot tell it.
     - None in the bench, which is told of every reset. Stated in the
       integration notes, section Resets.
   * - 24
     - ``sym_rst_n`` drops ``cfg_out_valid`` between a response's two words
       and changes ``cfg_in_ready`` and ``cfg_out_data`` between edges, which
       the interface's packet rule did not allow.
     - minor
     - The interface's packet rule names the exception.
     - Bench run ``sym_reset``.
   * - 25
     - A verdict within about 50 ns after the host took the last word of the
       previous report is dropped and counted in ``REPORTS_LOST``, while the
       interface spoke only of a report still unsent.
     - minor
     - The interface says a report counts as unsent until the take has
       crossed back, up to four sym_clk cycles.
     - None in a committed test; stated in the interface.
   * - 26
     - A runt pulse on ``sym_rst_n`` can set the ``sym_clk`` synchronizer and
       not the ``sys_clk`` one, or the reverse, so one half of the link is
       reset alone and the last write or report is made again.
     - minor
     - The integration notes require each reset pin to stay low for at least
       one ``sym_clk`` period.
     - None (outside the stated use).
   * - 27
     - The time for ``cfg_in_ready`` to rise after a reset was given as about
       seven ``sys_clk`` edges, where 6 to 9 were measured and short pulses
       take longest.
     - minor
     - The interface gives a bound of 12 ``sys_clk`` edges.
     - None in a committed test; the review's link-level simulation
       measured 6.0 to 8.9 sys_clk periods.
