Bluetail-EQ cell list and area
==============================

``bluetail_eq`` is built from a restricted part of sky130_fd_sc_hd that the fab
approved after yield data from earlier lots. The list keeps no logic cell below
drive 2, so the block needs more cell area than on the full library, and we
size the outline from trial synthesis on the list.

Restricted cell list
--------------------

``flow/cell_list.py`` derives the list at build time from the installed PDK
(the typical Liberty, the cell LEF and the transistor netlist of
sky130_fd_sc_hd) and writes it to ``build/cell_list/``:

.. list-table::
   :header-rows: 1

   * - file
     - use
   * - ``allowed.txt``
     - every cell that may appear in a netlist or layout
   * - ``dont_use.txt``
     - the removed Liberty cells, for ``DONT_USE_CELLS`` (ORFS) and ``-dont_use`` (Yosys, ABC)
   * - ``dont_use.tcl``
     - the same as a ``set_dont_use`` command for OpenROAD hooks
   * - ``lib/*.lib``
     - copies of the typical, slow and fast Liberty with ``dont_use`` set on every removed cell
   * - ``cell_list.rpt``
     - the cells removed by each rule and the cells kept

The flow's stages after synthesis read the marked Liberty copies, because some
of ORFS's repair steps (the timing repair in the floorplan step and after
placement) never call ``set_dont_use``. The list then binds synthesis, repair,
clock tree synthesis, hold fixing and ECOs alike.

Rules
~~~~~

A cell is removed by the first rule that matches it. Flops, the tie cell,
taps, fill, decap and delay cells are exempt from the drive rule only.

.. list-table::
   :header-rows: 1

   * - rule
     - removed
     - cells
   * - excluded by the ORFS platform
     - 36
     - ``probe*``, every ``lpflow_*``
   * - four-high series stack
     - 66
     - ``nand4*``, ``nor4*``, ``and4*``, ``or4*``, ``a2111*``, ``o2111*``, ``a41*``, ``o41*``, ``sedfx*``
   * - three-input XOR or XNOR
     - 6
     - ``xor3``, ``xnor3``
   * - four-input mux
     - 3
     - ``mux4``
   * - latch other than a clock gate
     - 17
     - ``dlx*``, ``dlr*``
   * - drive 0 or 1
     - 76
     - every ``_0`` and ``_1`` logic cell, ``fa_1``, ``ha_1``, ``fah*``, ``buf_1``, ``clkbuf_1``
   * - low-power clock inverter
     - 2
     - ``clkinvlp_2``, ``clkinvlp_4``
   * - clock gate below drive 2
     - 2
     - ``dlclkp_1``, ``sdlclkp_1``

The Liberty has 428 cells and the LEF adds 9 physical-only cells (fill, taps).
208 cells are removed and 229 are kept, 220 of them with a Liberty view.

The stack rule names families, and the script checks them against the
transistor netlist. It measures the longest chain of like transistors in series
between a stage node and a rail in every cell. The chain is four long in exactly
the named families (in ``and4``, ``or4``, ``a41`` and ``o41`` it sits behind an
output inverter) and in the scan flops with enable, ``sedfxtp`` and
``sedfxbp``, which we remove as well. The script stops if a named family lacks
the stack, so a changed library can't pass unnoticed.

The low-power clock inverters carry drive numbers 2 and 4, but their pull-down
is two 0.55 um devices in series, which is weaker than the single 0.65 um device
of ``inv_1``. We count them as drive 1 or less. The delay cells kept at drive 1
are ``dlygate4sd*_1``, ``dlymetal6s*_1`` and ``clkdlybuf4s*_1``. Clock gates
are ``dlclkp`` and ``sdlclkp`` at drive 2 and 4.

Synthesis also keeps out ``edfxtp_1`` and ``edfxbp_1``. They are on the list,
but their scan twins are not, so the scan step could not replace them.

The cells ``sky130_ef_sc_hd__*`` in the platform's merged LEF are not part of
sky130_fd_sc_hd and are not on the list.

Check
~~~~~

``flow/check_cell_list.py`` reads a netlist (``.v``) or a database (``.odb``)
and fails on any instance whose cell is neither on the list nor one of the
three SRAM macros. It is run on every stage's output. The test case in
``tests/cases/cell_list`` has a clean netlist and one with four off-list cells
(``nand4_2``, ``xor3_2``, ``dlxtp_1``, ``inv_1``). The check must pass the
first and fail the second on exactly those four::

    make -f flow/cell_list.mk cell-list-test

Synthesis settings
------------------

Synthesis is the ORFS script on Yosys with ``read_slang``, flat, set by
``flow/synth.mk``. The stock adder map uses ``fa_1`` and ``ha_1``, which are
off the list, so ``ADDER_MAP_FILE`` is empty and adders are left to ABC. We
compared the remaining choices on the full top at ``FFE_TAPS`` = 12 with the
restricted list, last in ``trial-3`` (commit 380801a, RTL of 203f982). Timing
is the worst setup slack at ss_100C_1v60 with the functional constraints and no
wires, after ``repair_design`` and then after ``repair_timing`` with a 1.5 ns
margin (``flow/trial_timing.tcl``).

.. list-table::
   :header-rows: 1

   * - settings
     - cells
     - cell area (um2)
     - slack after repair_design (ns)
     - slack after repair_timing (ns)
   * - ``ABC_AREA`` = 1
     - 65,002
     - 608,527
     - -0.55
     - 1.35
   * - ``ABC_AREA`` = 1, ``SYNTH_ARGS`` = ``-noabc``
     - 80,335
     - 721,812
     - 1.33
     - 2.05

We use ``ABC_AREA`` = 1 (its script maps for delay) with ``SYNTH_ARGS`` empty.
``-noabc`` bought 0.7 ns for 19% more cell area and 24% more cells. It is the
fallback if the placed design misses setup in the DFE or the trainer. Note
that the ``ABC_AREA`` = 1 netlist misses by 0.55 ns after ``repair_design``
alone (worst at ``u_dfe.prod_val``), and ``repair_timing`` brings it to
+1.35 ns with 115 buffers and 136 resized cells, short of the 1.5 ns margin
it was asked for.

Earlier trials on ``eq_dfe`` and ``eq_ffe`` alone (``FFE_TAPS`` = 16, on
earlier RTL and not repeated since) showed the other choices. ABC's speed
script (``ABC_AREA`` = 0) left the DFE 8.5 ns short after ``repair_design``. A scratch adder map onto ``fa_2`` and ``ha_2``
cut the cells by 30 to 45% but left the DFE 8.7 ns short and the FFE 4.5 ns,
where ``ABC_AREA`` = 1 met the period in both.

Flop names keep their register (``u_dfe.stage5_q[3]$_DFF_P_``), which the
equivalence check and the constraints rely on.

ABC's mapping target
~~~~~~~~~~~~~~~~~~~~

The flow's area script maps with ``map -B 0.9`` and no delay target, and the
``-D`` that Yosys passes only fills a placeholder that this script lacks. ABC
then takes the delay of the deepest cone in the whole flat design as the
required time of every output, and maps every near-critical cone to it. That
cone is the trainer's error sum (``u_lms.error``), whose depth after ABC's
rewriting moves with changes elsewhere in the RTL. Release 1.1's clock gates
left its RTL alone, yet the required time that ABC derives, which it prints
when the map step is run with ``-v`` on the design that Yosys hands it, was
7,443.55 for release 1.1 against 7,892.24 for release 1.0, 5.7% tighter. The trainer's unchanged multiplier and adder trees were
then mapped to ``nand2`` and ``nand3`` trees in place of ``or2``, ``a31o`` and
``a22o``, about 12,000 um2 more, which hid the gating's own saving.

``flow/synth_map.tcl`` therefore gives the final mapping pass a copy of the
area script with the target fixed at release 1.0's 7,892.24 (ABC's units, on
the typical Liberty; ``ABC_MAP_TARGET`` in ``flow/synth.mk``). Every other
ABC call of the flow is unchanged. The cells and cell area by unit come from
``flow/cell_compare.py`` on the synthesized netlists of b833f4b, 4f63bf8 and
2e13324 (``make synth`` on each)::

    python3 flow/cell_compare.py BEFORE/1_2_yosys.v AFTER/1_2_yosys.v \
      --liberty build/cell_list/lib/sky130_fd_sc_hd__tt_025C_1v80.lib build/flow/sram_views/*.lib --by unit

.. list-table::
   :header-rows: 1

   * - unit
     - release 1.0 (um2)
     - release 1.1 (um2)
     - release 1.1's RTL, fixed target (um2)
   * - ``u_lms``
     - 316,360
     - 321,502
     - 312,084
   * - ``u_dfe``
     - 136,131
     - 135,880
     - 134,426
   * - ``u_ffe``
     - 72,608
     - 69,955
     - 69,676
   * - ``u_ctrl``
     - 30,566
     - 27,625
     - 27,629
   * - ``u_corr``
     - 27,853
     - 27,992
     - 28,007
   * - ``u_snr``
     - 15,779
     - 15,341
     - 15,321
   * - ``u_link``, SRAM wrappers, resets
     - 9,232
     - 8,772
     - 8,771
   * - all (cells)
     - 608,527 (65,002)
     - 607,067 (65,336)
     - 595,914 (63,586)

With the target fixed, the gated RTL is 12,613 um2 smaller than release 1.0
at synthesis, and 10,643 um2 smaller than release 1.1 after placement (the
design area of ``3_place.odb``, 2,039,169 against ``clean-17``'s 2,049,812
um2). The trial timing of ``flow/trial_timing.tcl`` (above) read +0.003 ns
after ``repair_design`` and +1.500 ns after ``repair_timing`` on this netlist,
against +0.256 and +1.503 ns for release 1.1's. If a later RTL's deepest cone
needs more than the target, ABC prints "Cannot meet the target required
times" in the synthesis log and maps at its own best delay.

Trial synthesis
---------------

Both trials use the settings above at ``FFE_TAPS`` = 12 and are from
``trial-3``, like the unit table below. The full library is the kit's with only
the platform's exclusions. Cell areas are the typical Liberty's, without taps,
and cell counts include buffers and ties but not the six macros.

.. list-table::
   :header-rows: 1

   * - netlist
     - full library cells
     - full library area (um2)
     - restricted list cells
     - restricted list area (um2)
     - area change
   * - flat
     - 67,908
     - 446,655
     - 65,002
     - 608,527
     - +36.2%

The list costs area because every logic cell is at drive 2 or more. It saves
cells where ABC needed buffers on the full library (2,595 buffers and ties
against 1,531).

For the cost by unit we ran the same steps with the units kept as hierarchy
(``flow/synth_units.tcl``). Optimization then stops at the unit boundaries, so
the totals are 5 to 12% above the flat netlist's.

.. list-table::
   :header-rows: 1

   * - unit
     - full library cells
     - full library area (um2)
     - restricted list cells
     - restricted list area (um2)
     - area change
   * - ``u_lms``
     - 38,544
     - 227,737
     - 37,554
     - 328,666
     - +44%
   * - ``u_dfe``
     - 15,998
     - 109,131
     - 16,771
     - 152,982
     - +40%
   * - ``u_ffe``
     - 9,472
     - 59,795
     - 9,127
     - 84,222
     - +41%
   * - ``u_ctrl``
     - 3,775
     - 29,491
     - 3,437
     - 36,600
     - +24%
   * - ``u_corr``
     - 3,370
     - 24,501
     - 3,489
     - 33,252
     - +36%
   * - ``u_snr``
     - 1,920
     - 12,462
     - 1,838
     - 16,547
     - +33%
   * - ``u_link``
     - 335
     - 4,471
     - 450
     - 5,318
     - +19%
   * - SRAM wrappers (6)
     - 126
     - 2,034
     - 126
     - 2,094
     - +3%
   * - reset synchronizers (3) and top
     - 26
     - 266
     - 35
     - 358
     - +35%
   * - total
     - 73,566
     - 469,888
     - 72,827
     - 660,038
     - +40%

FFE_TAPS
--------

``FFE_TAPS`` was to be set to come nearest 37,000 cells. Every legal value is
far above that, and 12 comes nearest, so ``FFE_TAPS`` is 12. A tap costs about
2,300 cells across the live FFE, the trainer's replica and the coefficient
store, about twice the estimate.

The planned size is therefore 65,002 cells, the flat trial synthesis at
``FFE_TAPS`` = 12 in ``trial-3`` (65,008 with the six SRAMs, as Yosys counts
them). The table below is from that run as well. The specification's limits
carry 74,000 cells, twice the 37,000 estimate. The sign-off's size check
compares the synthesized netlist with 1.5 times that figure, 111,000 cells,
which the 16- and 20-tap trials meet as well (74,683 and 83,458 cells). The
bound does not decide ``FFE_TAPS``, which is 12 because that setting comes
nearest the estimate. With the clock gates of release
1.1 (RTL of c9e8b35) the synthesized netlist has 65,336 cells (sign-off's
count in ``clean-16``), and with ABC's fixed mapping target (above) 63,586
cells (``clean-18``), the planned size from release 1.2 on. The
trials at 16 and 20 taps were not repeated on that RTL.

.. list-table::
   :header-rows: 1

   * - ``FFE_TAPS``
     - cells
     - of which buffers and ties
     - flops
     - cell area (um2)
   * - 12
     - 65,002
     - 1,531
     - 5,499
     - 608,527
   * - 16
     - 74,683
     - 1,772
     - 6,080
     - 695,825
   * - 20
     - 83,458
     - 2,009
     - 6,660
     - 776,899

Outline
-------

The core is a 2:1 rectangle, long axis west to east, with the cells, taps and
macros at 46% of it. With the taps at 1.67% of the row area (one
``tapvpwrvgnd_1`` per 27.6 um of row, as ``flow/tapcell.tcl`` places them), a
cell area ``C`` and the macro area ``M``, the core area ``A`` follows from::

    C + 0.0167 (A - M) + M = 0.46 A
    A = (C + 0.9833 M) / 0.4433

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - cell area ``C`` at ``FFE_TAPS`` = 12 (``trial-3``)
     - 608,527 um2
   * - macro area ``M`` (four 1024x8, one 512x32, one 256x32)
     - 1,288,344 um2
   * - core area ``A``
     - 4.23 mm2
   * - core, snapped to 535 rows and the site
     - 2,910.4 x 1,455.2 um

The tap area then comes to about 49,200 um2. The floorplan document (section
Outline) sized the core again on an earlier trial netlist and row by row
against the global router's grid, which gave 535 rows, 2910.42 x 1455.20 um.
That is the core of the final figures below. With the cell area of
``trial-3`` the formula gives the same core, at 45.9% at the start, so the
core stays.

Trial runs
----------

The trial figures above are from ``trial-3``, run from commit 380801a on the
RTL of 203f982. ``trial-2`` ran the same scripts from commit d7cdb49 on the
RTL of b8c7583, and the figures before it came from RTL no later than 0161652
(``trial-1``, which has no run record). The runs were made as follows:

* The cell list and its counts come from ``make -f flow/cell_list.mk
  cell-list``, which writes ``build/cell_list/cell_list.rpt``.
* The trial synthesis by unit and by ``FFE_TAPS``, and the ``-noabc`` trial,
  come from ``flow/area_trials.sh``, which writes
  ``build/synth/trials/area_trials.txt``.
* The timing of the two settings comes from ``openroad -exit
  flow/trial_timing.tcl`` with ``NETLIST`` set to the trials' ``list_t12`` or
  ``list_noabc_t12`` netlist, ``VIEWS=build/synth/trials/sram_views`` and
  ``MARGIN=1.5``. The trial script writes only the SRAM Liberty copies
  there, so the LEF copies must be made first with the design
  configuration's own rule (the ORFS make with ``DESIGN_CONFIG`` and
  ``WORK_HOME=build/synth/trials`` and the three ``sram_views/*.lef`` files
  as targets).

The unit trials on ``eq_dfe`` and ``eq_ffe`` alone ran on earlier RTL with
scratch scripts and are not repeatable from the repository, so ``trial-2``
and ``trial-3`` did not repeat them. Rerun ``flow/area_trials.sh`` whenever the RTL changes
the size by more than a few percent, and correct the outline with it.

Final figures
-------------

These figures are of release 1.1, the design whose views are committed:
``clean-17`` (``make signoff`` from a clean clone of 86b64b5, RTL of c9e8b35;
``runs/release-1.1.rst``), which rebuilt the layout of the release run
``clean-16`` with byte-equal views. ``make area-record`` ran as its last
step, and ``flow/area_tables.py`` wrote the tables below from that run's
databases, read again with ``flow/area_record.tcl`` of 9b65983, which
counts the leaf level of ``flow/clock_tree.tcl`` as clock
tree from the clock tree stage on. Cells are the standard cells with the
antenna diodes, without taps, fill, decap and the six SRAMs. The cell area
is the sum of the cells' outlines. Utilization is the cell, tap and macro
area over the core. The die is 2930.66 x 1487.84 um and the core 2910.42 x
1455.20 um. Release 1.0 (``clean-13``, ``runs/release-1.0.rst``) had 65,002
cells and 608,527 um2 at synthesis and 75,374 cells and 745,560 um2 routed.

.. generated by flow/area_tables.py from the run's build/reports/area_record.txt

Outline and utilization:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die area
     - 4,360,353 um2
   * - core area
     - 4,235,243 um2
   * - macros (six SRAMs)
     - 1,288,344 um2
   * - taps
     - 37,992 cells, 47,536 um2
   * - utilization at the floorplan (scan flops and ties added)
     - 46.7%
   * - utilization, routed after the ECO stage
     - 48.8%
   * - fill and decap cells, routed
     - 300,566 cells, 2,083,834 um2

By stage:

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - cell area (um2)
     - utilization
   * - synthesis
     - 65,336
     - 607,067
     - -
   * - floorplan (taps, scan flops, ties)
     - 65,428
     - 642,276
     - 46.7%
   * - placement and its repair
     - 73,224
     - 713,932
     - 48.4%
   * - clock tree and its repair
     - 73,784
     - 725,341
     - 48.7%
   * - global route, repair and diodes
     - 74,947
     - 729,580
     - 48.8%
   * - detailed route
     - 75,042
     - 729,817
     - 48.8%
   * - post-route ECO stage (final)
     - 75,067
     - 730,118
     - 48.8%

Cells added by each stage:

.. list-table::
   :header-rows: 1

   * - stage
     - buffers
     - hold cells
     - clock tree cells
     - ties
     - antenna diodes
     - other
     - synthesized cells
   * - floorplan (taps, scan flops, ties)
     - 0
     - 0
     - 0
     - +94
     - 0
     - 0
     - -2
   * - placement and its repair
     - +9186
     - 0
     - 0
     - -8
     - 0
     - 0
     - -1382
   * - clock tree and its repair
     - 0
     - +18
     - +542
     - 0
     - 0
     - 0
     - 0
   * - global route, repair and diodes
     - +93
     - 0
     - 0
     - 0
     - +1070
     - 0
     - 0
   * - detailed route
     - 0
     - 0
     - 0
     - 0
     - +95
     - 0
     - 0
   * - post-route ECO stage (final)
     - +2
     - +22
     - 0
     - 0
     - +1
     - 0
     - 0

By unit:

.. list-table::
   :header-rows: 1

   * - unit
     - synthesis cells
     - synthesis area (um2)
     - placed cells
     - placed area (um2)
     - routed cells
     - routed area (um2)
   * - ``u_lms``
     - 36,804
     - 321,502
     - 35,916
     - 335,983
     - 35,916
     - 336,115
   * - ``u_dfe``
     - 14,079
     - 135,880
     - 13,809
     - 147,929
     - 13,809
     - 148,117
   * - ``u_ffe``
     - 7,069
     - 69,955
     - 6,960
     - 74,697
     - 6,960
     - 74,748
   * - ``u_ctrl``
     - 2,327
     - 27,625
     - 2,267
     - 31,811
     - 2,267
     - 31,902
   * - ``u_corr``
     - 2,676
     - 27,992
     - 2,669
     - 31,082
     - 2,669
     - 31,095
   * - ``u_snr``
     - 1,660
     - 15,341
     - 1,634
     - 16,465
     - 1,634
     - 16,473
   * - ``u_link``
     - 273
     - 4,023
     - 267
     - 5,015
     - 267
     - 5,021
   * - SRAM wrappers (6)
     - 431
     - 4,518
     - 422
     - 5,704
     - 422
     - 5,778
   * - reset synchronizers (3) and top
     - 17
     - 231
     - 8
     - 221
     - 8
     - 221
   * - added by the flow
     - 0
     - 0
     - 9,272
     - 65,025
     - 11,115
     - 80,647
   * - total
     - 65,336
     - 607,067
     - 73,224
     - 713,932
     - 75,067
     - 730,118

In the table of added cells, a clock tree cell drives a clock net or is one
of the tree builder's load cells, a hold cell is named by the hold repair,
and a buffer is any other buffer, inverter or delay cell that the flow added;
the last column is the change in the cells that synthesis wrote, and a
negative figure counts cells that a stage removed. In the table by unit,
registers, clock gates and SRAM wrappers keep their unit in their names, a
gate of the flat netlist is counted in the unit that most of its loads
belong to, found from the registers backwards, and a gate that drives only
ports belongs to the top. Resizing moves a unit's area from stage to stage,
and the cells that synthesis left as buffers leave the units at placement.

The routed cell area is 20.3% above synthesis. The scan flops and ties add
35,209 um2 at the floorplan. Placement's repair takes out the 1,382 buffers
that synthesis left and adds 9,186 (64,702 um2 in all), and with resizing the
placed area is 71,656 um2 above the floorplan's. Placement buffers below gives
the nets that take them. The clock tree adds 10,983 um2 in 542 cells (the
495 tree cells of Clock tree below and 47 gate clones), its repair 18 hold
cells, global routing 93 buffers and 1,070 antenna diodes (2,678 um2), and
detailed routing 95 diodes. The ECO stage adds 2 buffers, 22 hold cells and
1 diode.

Every gate reached a register, a macro or a port in every stage.

Placement buffers
~~~~~~~~~~~~~~~~~

``flow/buffer_report.tcl`` counts the buffers of a database by the name that
their step gives them and traces each repair buffer back to the net that it
serves. The tables are of release 1.1 (``clean-17``, the same layout as the
release run ``clean-16``), with release 1.0 (``clean-13``) beside them.

.. list-table::
   :header-rows: 1

   * - database
     - buffers
     - buffer area (um2)
     - cell area (um2)
     - release 1.0 buffers
   * - ``1_synth``
     - 1,382
     - 7,262
     - 607,067
     - 1,529
   * - ``3_2_place_iop``
     - 1,382
     - 7,262
     - 642,276
     - 1,529
   * - ``3_3_place_gp``
     - 8,888
     - 61,519
     - 709,962
     - 9,049
   * - ``3_4_place_resized``
     - 9,118
     - 64,224
     - 713,454
     - 9,300
   * - ``3_place``
     - 9,186
     - 64,702
     - 713,932
     - 9,353

Global placement takes out all of synthesis's buffers before it starts, and
the database that it writes (``3_3_place_gp``) is already after its
timing-driven repair. The state before repair is therefore ``3_2_place_iop``,
and none of the placed design's buffers come from synthesis. Of the 9,186,
8,807 carry the names of the timing-driven repair (61,091 um2) and 217 those
of ``repair_design`` (139 ``wire``, 65 ``load_slew`` and 13 ``max_cap``). The
other 162 are the 100 SRAM input buffers, the 46 port buffers and the 16 scan
port buffers.

The 9,024 repair buffers serve 5,045 nets of the netlist. The reset class
holds the reset ports, the synchronizers and the ``*rst_n`` nets after the
scan bypass muxes. The coefficients are the FFE's and DFE's shadow and live
registers and the trainer's working and committed accumulators, and the FFE
samples are the delay line that feeds the taps. Among the other nets, one
with more than 64 loads counts as wide and one that spans more than 1,000 um
as long. The span is the half-perimeter of the driver and its final loads.

.. list-table::
   :header-rows: 1

   * - nets
     - count
     - buffers
     - area (um2)
     - most loads
     - widest span (um)
     - most buffered net
     - release 1.0 buffers
   * - resets
     - 5
     - 312
     - 2,422
     - 3,110
     - 3,793
     - ``rst_n`` after the scan bypass mux, 303 buffers
     - 320
   * - ``scan_en``
     - 1
     - 535
     - 3,914
     - 5,590
     - 3,881
     - ``scan_en``, 535 buffers
     - 538
   * - ``test_mode``
     - 1
     - 3
     - 20
     - 6
     - 953
     - ``test_mode``, 3 buffers
     - 9
   * - FFE samples
     - 90
     - 165
     - 1,065
     - 33
     - 451
     - ``cur_sample1[5]``, 4 buffers
     - 165
   * - coefficients
     - 593
     - 787
     - 4,979
     - 17
     - 857
     - ``u_lms.committed_coef[235]``, 4 buffers
     - 807
   * - other, wide
     - 34
     - 835
     - 6,972
     - 773
     - 2,030
     - ``_031489_``, 72 buffers
     - 926
   * - other, long
     - 161
     - 836
     - 8,880
     - 62
     - 2,325
     - ``_050776_``, 16 buffers
     - 801
   * - other
     - 4,160
     - 5,551
     - 35,181
     - 62
     - 991
     - ``u_dfe.fb_value[7]``, 14 buffers
     - 5,622
   * - total
     - 5,045
     - 9,024
     - 63,432
     -
     -
     -
     - 9,188

More than half of the repair buffers' area still goes to ordinary nets of at
most 62 loads within 1 mm, which the repair buffered for their load and wire.
The reset and scan enable nets reach the whole band and take 847 buffers
(6,336 um2). No fanout limit applies (the constraints set none) and no wire
length is set, so the resizer works to its own maximum of 3,160 um.
Placement repair works to the 0.5 ns slew limit with a 20% margin (floorplan
document, section Placement). Clock gating took out most of the hold muxes
but left the repair buffers nearly as they were (9,024 against 9,188), and
the designed reset and ``scan_en`` trees that were tried in place of their
repair buffers came out 2,088 um2 larger (``runs/release-1.1.rst``, The
open targets and their attempts).

Clock tree
~~~~~~~~~~

``flow/clock_cells.tcl`` counts the cells of each clock network by role. The
clock tree database and the final one of ``clean-17`` (release 1.1) give the
same table apart from the 34 antenna diodes that routing put on clock nets,
which are not tree cells. Release 1.0 (``clean-13``) is beside it.

.. list-table::
   :header-rows: 1

   * - role
     - ``sym_clk``
     - ``sys_clk``
     - cells
     - area (um2)
     - release 1.0 cells
     - release 1.0 area (um2)
   * - port buffer
     - 1
     - 1
     - 2
     - 50.0
     - 2
     - 50.0
   * - tree builder's buffers
     - 31
     - 1
     - 32
     - 800.8
     - 68
     - 1,701.6
   * - ``clkbuf_4`` parents of free registers
     - 66
     - 0
     - 66
     - 495.5
     - 0
     - 0.0
   * - leaf buffers
     - 387
     - 8
     - 395
     - 8,578.2
     - 562
     - 14,063.5
   * - delay buffers
     - 0
     - 0
     - 0
     - 0.0
     - 19
     - 475.5
   * - dummy loads
     - 0
     - 0
     - 0
     - 0.0
     - 523
     - 6,590.1
   * - wire repair
     - 0
     - 0
     - 0
     - 0.0
     - 1
     - 25.0
   * - tree without gates
     - 485
     - 10
     - 495
     - 9,924.5
     - 1,175
     - 22,905.7
   * - clock gates (``sdlclkp``)
     - 137
     - 0
     - 137
     - 3,085.5
     - 4
     - 80.1

The 137 gates are the RTL's 90 and 47 clones that ``flow/clock_tree.tcl``
adds where a gate's leaf buffers do not fit in one group of three. The
tree has no inverters, delay buffers or dummy loads, since gated and free
registers sit at the same depth below the tree builder's tree (floorplan
document, section Clocks). The release-1.1 target counts the 495 tree cells
without the gates (at most 600).
