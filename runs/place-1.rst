place-1: first placement at 80 MHz
==================================

The first run of the whole design through detailed placement, on the
designed floorplan (core 2910.42 x 1455.20 um, six macros in two rows, scan
flops swapped in after the floorplan and eight chains stitched after global
placement). The RTL was the working tree at commit 3790354 with
``FFE_TAPS`` = 12, synthesized on the restricted list to 67,264 cells.

What the tools said
-------------------

Global placement took 44 minutes, almost all of it in the timing-driven
``repair_design`` calls (the log sat at ``Remaining 66435`` for over half an
hour). Resizing and detailed placement took four minutes each. Design area
2,070,540 um2, 49% utilization after placement. Scan chains 0 to 6 hold 765
to 767 sym_clk flops each and chain 7 the 66 sys_clk flops.

``flow/report_placed.tcl`` on ``3_place.odb`` (ideal clocks, placement
parasitics)::

    unit     worst (ns)   total (ns)   failing
    u_ffe         0.195         0.00         0
    u_dfe        -0.732       -84.95       189
    u_lms         0.150         0.00         0
    u_corr       -0.036        -0.04         1
    u_snr        -0.167        -1.23        11
    u_ctrl        1.113         0.00         0
    u_link        5.581         0.00         0

The two DFE loops::

    stage 6  u_dfe.cand_q[0][203]/D   required 11.706  arrival 11.855  slack -0.149
    stage 7  u_dfe.fb_sel[12]/D       required 11.490  arrival  8.165  slack  3.325

``signoff run --early`` on the same database passed lock, constrained,
exceptions, sdc and the tap rule (28,302 timed endpoints, 12 exceptions).

Diagnosis
---------

All 189 failing DFE endpoints are the tap-1, tap-2 and tap-3 term tables
(``u_dfe.tap1_val``). Each table entry was written straight from its 12 x 9
multiplier, and a product bit reached all 18 entries through a chain of three
``buf_12`` and an enable mux, 1.26 ns after the multiplier's last gate::

    _078186_/Y  (nand2_8)            11.15
    place16830, place16829, place16828 (buf_12)   12.24
    _108406_/Y  (mux2i_2)            12.42
    u_dfe.tap1_val[17][10]/D         slack -0.732

The stage-6 loop (-0.149 ns) and the error-power accumulator of ``u_snr``
(-0.167 ns, a 33-bit add behind the clear mux) are within the 5% target and
are left to timing repair after the clock tree.

Fix
---

The tables are now written from the product registers one cycle later
(commit "DFE tables written from the product registers"). The rebuild after a
swap ends one cycle later, still 130 cycles before the first payload decision
needs it, and every bench run passes unchanged. The next run (``place-2``) is
the same flow on that RTL.

Not checked in this run: hold (ideal clocks), routing congestion, and the
shift mode's timing.
