Bluetail-EQ integration
=======================

``bluetail_eq`` goes into the chip as one hard block of 2930.66 x 1487.84 um.
Samples come in on the west edge and decisions leave on the east edge, both
on ``sym_clk``, while the packet link, ``sys_clk``, the test controls and the
scan ports sit on the north edge. The south edge has no pins. The supplies
enter on met5 at the west and east edges only. Inside, six SRAMs stand in two
rows along the north and south edges, and the logic fills the band between
them (floorplan document, sections Outline and Macros).

The figures below come from the run named beside each. ``signoff-1`` is the
first full pass through ``make signoff`` on the frozen RTL (commit 265e534).
Pin and supply positions are those that ``flow/floorplan.tcl`` and
``flow/power_pins.tcl`` place, read from a floorplan rebuilt from this
commit. The flow up to placement is unchanged since ``signoff-1``, whose
targets check found every port on its planned edge and layer.

Outline
-------

The die runs from (0, 0) to (2930.66, 1487.84) um, with the origin at its lower
left corner in the LEF, the GDS and every position below. The core lies
10.12 um inside the west and east edges and 16.32 um inside the south and
north edges, from (10.12, 16.32) to (2920.54, 1471.52). The margins are not
empty, since the tie-offs of the SRAMs' port 1 pins are routed in them.

The block routes on met1 to met5, and met5 is the top layer of the kit. The
LEF abstract is written with every used layer blocked over the whole outline
(``write_abstract_lef -bloat_occupied_layers``), so the block leaves no
routing over it to the chip. Chip signals and chip supply straps must go
around it. The positions below assume the block placed in R0. A mirrored
placement moves the pins with it.

Signal pins
-----------

Signal pins sit on the die edge at a pitch of 10 um in bus order. The pin
placer snaps each pin to a routing track, so neighbours end up 9.5 to 10.2 um
apart. Pins on the west and east edges are 0.9 x 0.3 um on met3, and pins on
the north edge 0.14 x 0.9 um on met2. The table gives the pins in order from
the first to the last, with the centres of the first and the last.

.. list-table::
   :header-rows: 1

   * - interface
     - edge, layer
     - pins, in order
     - centres (um)
   * - receive
     - west, met3
     - ``sym_rst_n``, ``sym_clk``, ``rx_valid``, ``rx_sample0[0]`` to
       ``rx_sample0[7]``, ``rx_sample1[0]`` to ``rx_sample1[7]``
     - y = 668.78 (``sym_rst_n``) to 848.98, south to north
   * - decisions
     - east, met3
     - ``dec_valid``, ``dec_soft[0]`` to ``dec_soft[7]``, ``dec_level[0]`` to
       ``dec_level[3]``, ``dec_flags[0]`` to ``dec_flags[5]``
     - y = 668.78 (``dec_valid``) to 848.98, south to north
   * - scan chains 0 to 2, system clock, test controls, packet link, scan
       chain 7
     - north, met2, west of the reference SRAM
     - ``scan_in[0]``, ``scan_out[0]``, ``scan_in[1]``, ``scan_out[1]``,
       ``scan_in[2]``, ``scan_out[2]``, ``sys_clk``, ``sys_rst_n``,
       ``test_mode``, ``scan_en``, ``cfg_in_valid``, ``cfg_in_ready``,
       ``cfg_in_data[0]`` to ``cfg_in_data[15]``, ``cfg_out_valid``,
       ``cfg_out_ready``, ``cfg_out_data[0]`` to ``cfg_out_data[15]``,
       ``scan_in[7]``, ``scan_out[7]``
     - x = 197.11 (``scan_in[0]``) to 667.23, west to east
   * - scan chains 3 to 6
     - north, met2, east of the snapshot SRAM
     - ``scan_in[3]``, ``scan_out[3]`` to ``scan_in[6]``, ``scan_out[6]``
     - x = 2463.99 (``scan_in[3]``) to 2533.91, west to east

The two receive and decision rows face each other at the same heights, both
centred on the logic band (y = 758.88 um). The clock and reset pins are
``sym_clk`` at (0.45, 678.98), ``sym_rst_n`` at (0.45, 668.78), ``sys_clk`` at
(257.37, 1487.39) and ``sys_rst_n`` at (267.03, 1487.39). The north pins lie
where no SRAM is below, so every north pin reaches the logic without crossing
a macro.

The constraints assume a ``sky130_fd_sc_hd__buf_2`` driving every input and
30 fF on every output. A chip that drives an input more weakly or loads an
output more heavily must time that itself.

Supplies
--------

The block has one supply, VDD and VSS at 1.8 V. The SRAMs' ``vccd1`` and
``vssd1`` are joined to them inside the block. The grid's met5 straps, 6.4 um
wide at a pitch of 40.8 um for a VDD and VSS pair, run from the west to the
east die edge, and their two ends are the block's only supply pins.

.. list-table::
   :header-rows: 1

   * - net
     - pins
     - layer, size
     - centres (um)
   * - VSS
     - 72, the two ends of 36 straps
     - met5, 1.6 um deep from the edge, 6.4 um high
     - y = 24.48 to 1452.48 every 40.8, on x = 0 and x = 2930.66
   * - VDD
     - 70, the two ends of 35 straps
     - met5, 1.6 um deep from the edge, 6.4 um high
     - y = 44.88 to 1432.08 every 40.8, on x = 0 and x = 2930.66

The chip must join every one of the 142 pins, for example by carrying each strap
on beyond the edge into its own grid or into a vertical ring beside the
block. The block's drop figures assume all of them fed, from both edges.

Static drop
~~~~~~~~~~~

The specification allows a static drop of 3% of the supply on each net, from
the chip's supply to any cell. Drops add along that path, so the block's own
drop comes out of the chip's share.

.. list-table::
   :header-rows: 1

   * - net
     - block's own drop
     - left to the chip, up to the block's pins
     - run
   * - VDD
     - 0.15%
     - 2.85% (51.4 mV)
     - ``clean-17``
   * - VSS
     - 0.14%
     - 2.86% (51.5 mV)
     - ``clean-17``

The block's figures are the sign-off's static analysis of release 1.1 at the
workload's 60.5 mW (tt_025C_1v80, about 33.6 mA), with each SRAM taken at 5
mW and the supplies fed only at the edge pins. Release 1.0 drew 79.9 mW and
dropped 0.19% and 0.18%. They are estimates, since the SRAM views
are typical only (see SRAM views). The workload is one bench case. At a
higher activity the block draws more, and its own drop grows with it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - func
     - shift
     - clocks
   * - ``sym_clk``
     - west, met3
     - 12.5 ns (80 MHz)
     - 50 ns (20 MHz)
     - the datapath, trainer, registers, the six SRAMs and the clock gates
   * - ``sys_clk``
     - north, met2
     - 20 ns (50 MHz)
     - 50 ns (20 MHz)
     - the sys_clk half of the packet link only (66 flops, ``signoff-1``)

The two clocks are asynchronous. Their only crossing is inside the packet
link, where each request, acknowledge and report toggle passes two
synchronizer flops and the held words are bounded by ``set_max_delay
12.5``. The chip needs no phase relation between them and should time them
as asynchronous groups. The constraints assume a setup uncertainty of 0.33
ns and a hold uncertainty of 0.05 ns on both clocks, 5% derates on cells and
nets, and setup at ss_100C_1v60 with hold at ss_100C_1v60 and
ff_n40C_1v95.

Each clock pin drives a ``clkbuf_16`` placed 15 um inside it, so the chip
sees one short net at each clock port.

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The figures are from ``make clock-report`` on the routed design of
``clean-17``, which rebuilt release 1.1's layout (after the ECO stage), with
the flow's SPEF, over the registers and SRAM clock pins of each clock. Its
tree is the one that the committed views describe. Release 1.0's figures
(``clean-13``) are beside it.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - insertion delay, min to max (ns)
     - mean arrival (ns)
     - skew (ns)
     - release 1.0 insertion, skew (ns)
   * - ``sym_clk``
     - ss_100C_1v60
     - 3.210 to 3.903
     - 3.585
     - 0.693
     - 3.558 to 4.444, 0.886
   * - ``sym_clk``
     - ff_n40C_1v95
     - 1.291 to 1.576
     - 1.435
     - 0.285
     - 1.422 to 1.754, 0.332
   * - ``sys_clk``
     - ss_100C_1v60
     - 1.161 to 1.208
     - 1.187
     - 0.047
     - 1.190 to 1.216, 0.027
   * - ``sys_clk``
     - ff_n40C_1v95
     - 0.471 to 0.495
     - 0.484
     - 0.025
     - 0.485 to 0.498, 0.013

Release 1.2's trunk is not released yet. Its candidate ``clean-18`` gave
2.566 to 3.197 ns at ss (skew 0.631 ns) and 1.046 to 1.262 ns at ff, with
two trunk nets open in that layout, and ``clean-20``, with them connected,
2.846 to 3.622 ns at ss after its ECO stage (``runs/trunk-2.rst``).

The port registers lie within 0.218 ns of their clock's mean arrival at ss
and within 0.069 ns at ff in this report. The sign-off command, on its own
extraction, gives 0.323 ns at ss and 0.114 ns at ff for ``sym_clk`` and 0.027
and 0.012 ns for ``sys_clk``, against the 0.5 ns (``sym_clk``) and 0.6 ns
(``sys_clk``) that it allows a block with macros. The six SRAM clock pins
arrive within 0.353 ns of the register mean at ss and 0.160 ns at ff. The
release-1.1 targets of 3.0 ns insertion, 0.40 ns skew and 0.30 ns for the
SRAM pins are not met (README, status).

Where the sym_clk pin sits
~~~~~~~~~~~~~~~~~~~~~~~~~~

``sym_clk`` enters at the middle of the west edge, beside the sample pins,
and the trunk's root sits where its two branches balance, near x = 1,200 um
in the band. The port buffer therefore drives about 1.2 mm of wire before the
root, 0.60 ns of the latest register's insertion delay at ss at the tree
step (trial ``p19`` of ``trunk-1``). A pin on the north or south edge above
or below the root would be 0.6 to 0.9 mm from it, and by the ``clkbuf_16``
table of the ss Liberty (about 1.0 ns a picofarad) and the estimate's wire
the stage would take about 0.15 ns less. That pin would cross
the SRAM rows on met5 to reach the band, and it would take the clock from a
different edge than the samples that it times. Where to put it is the chip's
choice. The port budgets below count from the registers' mean arrival, not
from the pin, so their values would stay as they are, but the mean arrival
itself would move by the same amount and the Liberty views would carry it.
The block keeps the pin on the west edge.

Port budgets
~~~~~~~~~~~~

Every port delay counts from the mean arrival of the clock edge at the
block's own registers, not from the clock pin. The chip therefore sees the
block's registers clocked one mean insertion delay after its clock reaches
the ``sym_clk`` or ``sys_clk`` pin, and its budget starts there. The Liberty
views carry this, because their arcs include the tree.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside (max)
     - outside (min)
     - left inside
   * - ``rx_valid``, ``rx_sample0``, ``rx_sample1`` in
     - ``sym_clk``
     - 5.0 ns
     - 0.0 ns
     - 7.2 ns to the west port register
   * - ``dec_*`` out
     - ``sym_clk``
     - 4.4 ns
     - 0.0 ns
     - 7.8 ns from the east port register
   * - ``cfg_in_valid``, ``cfg_in_data``, ``cfg_out_ready`` in
     - ``sys_clk``
     - 10.0 ns
     - 0.0 ns
     - 9.7 ns
   * - ``cfg_in_ready``, ``cfg_out_valid``, ``cfg_out_data`` out
     - ``sys_clk``
     - 10.0 ns
     - 0.0 ns
     - 9.7 ns
   * - ``scan_in``, ``scan_out`` 0 to 6, 7
     - ``sym_clk``, ``sys_clk``
     - 20 ns in shift, 40% of the period in func
     - 0.0 ns
     - the rest of the period

The time left inside is the period less the outside delay and the 0.33 ns
setup uncertainty. For example, if the chip's ``sym_clk`` reaches the block's
pin at time 0 and the block's mean insertion delay is ``D``, a sample must be
at the west pins by ``D + 5.0`` ns and must not change before ``D``, and a
decision is valid at the east pins from ``D + 7.8`` ns at the latest until the
next edge reaches the block's registers at ``D + 12.5`` ns. The chip's own
launch and capture registers on these paths should be clocked near ``D`` to
make use of the budgets.

Release 1.1 holds the 19 registers that drive ``dec_*`` beside the east pins
(floorplan document, section Placement), so a decision's clock-to-pin delay
is the register's clock-to-output and about 50 um of wire. In release 1.0
they lay 1.2 to 2.0 mm from the pins, and the delay took much of the 7.8 ns
that the 4.4 ns output delay leaves inside. The delay below is counted from
the clock pin that the output delays count from (the register nearest the
mean arrival), read by ``make output-report`` (``flow/output_timing.tcl``) on
the final database with the sign-off's parasitics and the ``func``
constraints. Release 1.0's figures came from a query on ``clean-13`` that was
not kept, so only its slack columns compare exactly.

.. list-table::
   :header-rows: 1

   * - corner
     - release
     - clock to pin, late (ns)
     - clock to pin, early (ns)
     - worst output slack (ns)
     - run
   * - ss_100C_1v60
     - 1.1
     - 0.90 to 1.38
     - 0.78 to 1.17
     - 6.39 setup, 0.73 hold
     - ``clean-17``
   * - ff_n40C_1v95
     - 1.1
     - 0.31 to 0.45
     - 0.28 to 0.40
     - 7.32 setup, 0.23 hold
     - ``clean-17``
   * - ss_100C_1v60
     - 1.0
     - 3.34 to 4.52
     - 
     - 3.28 setup
     - ``clean-13``
   * - ff_n40C_1v95
     - 1.0
     - 1.11 to 1.50
     - 
     - 0.92 hold
     - ``clean-13``

The slowest decision output is ``dec_flags[5]`` at both corners. The chip
sees a decision change no earlier than 0.28 ns after the block's mean clock
arrival at ff, so its capture registers on ``dec_*`` should be clocked no
later than that, less its own hold time.

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer (``eq_reset_sync``) in each clock whose flops they
clear. The chip may therefore assert and release them at any time, but each
pin must stay low for at least one ``sym_clk`` period (12.5 ns). A shorter
pulse can set some of the synchronizers that the pin reaches and not others,
and then one half of the link is reset without the other. A
synchronizer's output rises after the second rising edge of its clock that
follows the pin's rise, so the registers first load new values at the third
edge. Each reset pin is bounded by ``set_max_delay 12.5`` to its
synchronizers (in test mode to every register) and has no hold or removal
check.

.. list-table::
   :header-rows: 1

   * - reset
     - pin
     - resets
     - keeps
   * - ``sym_rst_n``
     - west, met3
     - the whole ``sym_clk`` domain to its power-up state: register file,
       block timing, trainer, snapshot valid bits and the link's ``sym_clk``
       half. It also resets the whole ``sys_clk`` half of the link, through
       synchronizers on ``sys_clk``
     - the RAM contents, except that the reference builder refills the
       reference RAM, which takes 416 clocks
   * - ``sys_rst_n``
     - north, met2
     - the link's packet parser and sender
     - the datapath and the register file, which run on, and the link's
       toggles with their synchronizers

No ``sym_clk`` flop takes ``sys_rst_n``. The ``sym_clk`` half of the link
learns of a ``sys_clk`` reset from the parser's live level, which crosses
through ``eq_sync``. It then takes no new request and makes no rate report,
while a request that it has already taken completes. The toggles keep their
state through a ``sys_clk`` reset, so the reset never takes back a request
that the ``sym_clk`` side may have seen.

Either reset clears ``cfg_in_ready``, ``cfg_out_valid`` and ``cfg_out_data``
as soon as its pin falls. For ``sys_rst_n`` this is the host's own reset, but
``sym_rst_n`` can fall while the host runs, so these three outputs may change
at any moment of ``sys_clk`` while ``sym_rst_n`` is asserted. The reset is
not delayed to a ``sys_clk`` edge, because the link must never accept a word
while the ``sym_clk`` side behind it is in reset. The host therefore needs to
be told of a ``sym_rst_n`` assertion in step with ``sys_clk``, by the chip's
reset controller that drives the pin. It must then count a word that was on
the link in that cycle as lost, drop a packet in progress in either direction,
start again with a header, and write its configuration again, because the
register file is back at its reset values. Without that notice a host that
was between the two words of a write sends its data word as a new header.

``cfg_in_ready`` stays low while either domain is in reset, and ``dec_valid``
while ``sym_clk`` is in reset and until the first S1 is found. A reference
RAM write right after a ``sym_clk`` reset waits for the builder, so
``cfg_in_ready`` can stay low for about 420 clocks. How requests meet a reset
of either side is in the interface document (section Requests that meet).

Test mode
---------

In functional use the chip holds ``scan_en`` and ``test_mode`` low. For scan
both go high, and both clocks run at 20 MHz (50 ns). ``test_mode`` bypasses
the reset synchronizers, so the reset pins reach every flop directly, and
holds the SRAMs deselected. ``scan_en`` opens every clock gate and switches
every flop to its scan input. Both reset pins must be held high
while the chains shift.

Every flop is a mux-scan flop on one of eight chains. The ``sym_clk`` flops
are cut into seven strips of equal count from west to east (chains 0 to 6),
and the ``sys_clk`` flops form chain 7. No chain mixes clocks or edges, so no
lockup latch is needed.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops (``signoff-1``)
     - ``scan_in`` centre, x (um)
     - ``scan_out`` centre, x (um)
   * - 0
     - ``sym_clk``
     - 773 to 775
     - 197.11
     - 207.23
   * - 1
     - ``sym_clk``
     - 773 to 775
     - 217.35
     - 227.01
   * - 2
     - ``sym_clk``
     - 773 to 775
     - 237.13
     - 247.25
   * - 3
     - ``sym_clk``
     - 773 to 775
     - 2463.99
     - 2474.11
   * - 4
     - ``sym_clk``
     - 773 to 775
     - 2483.77
     - 2493.89
   * - 5
     - ``sym_clk``
     - 773 to 775
     - 2504.01
     - 2514.13
   * - 6
     - ``sym_clk``
     - 773 to 775
     - 2523.79
     - 2533.91
   * - 7
     - ``sys_clk``
     - 66
     - 657.11
     - 667.23

``signoff-1`` recorded the range of chains 0 to 6 and not each length.
``flow/scan_shift.py`` prints each chain's length and polarity when it runs
on a netlist. A full load of the longest chain takes 775 shift cycles, about
39 us at 20 MHz.

The constraints time two modes, ``func`` and ``shift``. A capture cycle, with
``scan_en`` low and ``test_mode`` high, is not a timed mode, and neither is the
switch of ``scan_en`` between shift and capture. In ``signoff-1`` both modes
were timed and the scan shift passed through all eight chains in the
gate-level simulation of the final netlist.

SRAM views
----------

The kit gives the three SRAMs a Liberty view at TT_1p8V_25C only. The block is
timed at ss_100C_1v60 and ff_n40C_1v95 with that view and a derate of 10% (late
1.10, early 0.90) on the SRAMs' arcs and on their setup and hold checks. Left
unchecked at ss and ff are the SRAMs' own access time, setup and hold at their
pins, and their power, which the analysis takes as 5 mW each. The flow also
drops the views' 0.04 ns transition limit on the address and mask pins, which
no driver meets, and holds those pins to the constraints' 0.5 ns, and it gives
each SRAM input an assumed gate area of 0.06 um2 for antenna repair, since the
kit's LEFs have none. DRC and LVS see the SRAMs as the kit's black boxes.

The slack of paths into and out of the SRAMs is therefore no better than
these assumptions. In ``signoff-1`` hold at the snapshot RAM's ``din0[0]``
missed by 3.5 ps at ff. In release 1.1 (``clean-16``, ``clean-17``) hold is
met everywhere, by 0.080 ns at ff at worst. We did not list the SRAM paths'
own margins there.

Hand-off views
--------------

``make views`` writes the views to ``build/views`` from the final routed
design, which is ``6_final`` of the post-route ECO variant. It does not build
that design itself and stops if ``6_final.odb`` is missing, so on a clean
checkout it runs after ``make finish``, ``make extract`` and ``make eco``, as in
``make signoff``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - committed
   * - ``bluetail_eq.lef``
     - abstract: outline, pins, and every used layer blocked
     - yes
   * - ``bluetail_eq_ss_100C_1v60.lib``
     - timing model at ss_100C_1v60
     - yes
   * - ``bluetail_eq_tt_025C_1v80.lib``
     - timing model at tt_025C_1v80
     - yes
   * - ``bluetail_eq_ff_n40C_1v95.lib``
     - timing model at ff_n40C_1v95
     - yes
   * - ``bluetail_eq_func.sdc``
     - the constraints of mode ``func`` as the sign-off reads them
     - yes
   * - ``bluetail_eq_shift.sdc``
     - the constraints of mode ``shift`` as the sign-off reads them
     - yes
   * - ``6_final.gds``
     - layout, with the SRAMs' GDS merged in
     - no
   * - ``6_final.v``
     - final netlist, with the scan chains, without supply pins and without
       the physical-only cells (taps, fill, decap, diodes), as the flow writes it
     - no
   * - ``6_final_pwr.v``
     - final netlist with supply pins: every instance, the physical-only cells
       among them, each cell's ``VPWR``, ``VGND``, ``VPB`` and ``VNB`` and each
       SRAM's ``vccd1`` and ``vssd1`` on the block's ``VDD`` and ``VSS``, for a
       chip-level LVS (``flow/write_netlist_pwr.tcl``)
     - no
   * - ``6_final.sdc``
     - the constraints as the flow ends, with ``scan_en`` and ``test_mode`` free
     - no
   * - ``6_final_ss_100C_1v60.spef``, ``6_final_tt_025C_1v80.spef``,
       ``6_final_ff_n40C_1v95.spef``
     - parasitics of each corner, extracted from the final database by OpenRCX
       with the kit's rules (max at ss, nominal at tt, min at ff), each in an
       OpenROAD process of its own (``flow/eco_extract.tcl``, which the ECO
       stage uses too)
     - no

Each timing model is written in an OpenROAD session with its corner alone,
because with several corners loaded the fast model gets the slow
clock-to-output. The typical model uses the kit's tt_025C_1v80 cells and the
SRAMs' own typical view, and the flow itself never times that corner. Each
file names its library after its corner (``bluetail_eq_ss_100C_1v60`` and so
on), and the cell is ``bluetail_eq`` in all three. The models are written
from the flow's final SDC, which leaves ``scan_en`` and ``test_mode`` free, so
the arcs cover both modes. Its ``set_driving_cell`` lines are left out of the
copy that the models read, because the tool counts the driving cell into
every arc (25 ps on the clock pins), and the chip puts its own driver on each
input.

The two mode files come from ``flow/write_mode_sdc.tcl``. It reads the final
database with its SPEF and the ss_100C_1v60 libraries, reads
``flow/constraints/bluetail_eq.sdc`` with ``SIGNOFF_MODE`` set and the clock
tree marked as built, and writes the result with ``write_sdc``. The ``func``
file holds ``scan_en`` and ``test_mode`` low by case analysis and the ``shift``
file holds them high. Their port delays carry a ``-reference_pin``, the clock
pin of the register nearest the mean clock arrival at ss. The sign-off reads
the constraints once for each corner, so at ff it may take another register
within the spread given under Clocks. The files also name the link's held
words and synchronizer stages, so they apply to the block's own netlist and
not to the abstract. For the chip they record the budgets that the block was
timed against.

The committed views, read as the chip will read them (``clean-10b``, whose
built views equal the committed ones byte for byte):

* The LEF has the 94 signal and clock pins on the edges and layers given under
  Signal pins (met3 on the west and east edges, met2 on the north edge) and
  the two supply pins. ``write_abstract_lef`` writes no antenna figures, so
  ``make views`` adds them from the final netlist (``flow/lef_antenna.py``):
  each of the 49 inputs carries the gate area that its net reaches inside the
  block (0.126 to 0.99 um2, the most on ``scan_in``), and each of the 45
  outputs the diffusion area of its driver (0.446 to 1.337 um2). No input
  has a diode inside the block, and the LEF gives no partial metal areas, so
  the chip's antenna check counts only the wire on its own side of the pin.
* At ss, ``rx_valid`` may arrive up to 1.25 ns after the ``sym_clk`` edge at
  the pin that captures it and must be held 1.92 ns after it, and
  ``dec_valid`` changes 7.11 to 7.22 ns after the edge for loads up to 18 fF.
  With the budgets counted from the mean arrival of 3.83 ns, the chip keeps
  4.92 ns on ``rx_valid`` and 4.71 ns on ``dec_valid`` before its own
  uncertainty.
* ``cfg_in_data`` needs up to 2.60 ns of setup (bit 15) and no hold against
  ``sys_clk``.
* ``scan_en`` needs up to 24.6 ns of setup before a ``sym_clk`` edge at ss,
  because it reaches all 5,499 flops. That fits the 50 ns shift period, and in
  ``func`` the pin is held by case analysis.

The two views that b833f4b adds, read once on the routed design of
``clean-12`` (which ``make views`` at b833f4b wrote in the main checkout from
a copy of its ``6_final.odb``):

* ``6_final_pwr.v`` holds every instance, the taps, fill, decap and diodes
  among them (411,900 standard cells and the six SRAMs, where ``6_final.v``
  has 74,264 standard cells), each standard cell with ``VPWR``, ``VGND``, ``VPB``
  and ``VNB`` and each of the six SRAMs with ``vccd1`` and ``vssd1``, on the
  module's ``inout`` ports ``VDD`` and ``VSS``.
* The three SPEF files have 73,878 nets each, with a total capacitance of
  470.9 pF at ss, 433.2 pF at tt and 387.9 pF at ff, the wire capacitance that
  the sign-off command's own extraction reports at each corner to the 0.1 pF
  given here.

Every view starts with a comment line saying that ``make views`` generated it
and from which stage, and that it must not be edited. ``make views-commit``
copies the LEF, the three models and the two mode files to ``views/``, and it
refuses any file whose first line names a stage other than ``6_final``. The
sign-off's rebuilt check then compares each committed view with the one just
built, and Liberty figures may differ by 1% or 0.5 ps. The committed views
are release 1.1's, from the candidate ``clean-15`` (``runs/recovery-2.rst``).
The release run ``clean-16`` and the later ``clean-17`` rebuilt all 13 view
files byte for byte, the GDS and SPEF included, since those carry a fixed
date (``runs/release-1.1.rst``). Release 1.0's views are those of its own
commit (b833f4b). The mode files name the register
nearest the mean clock arrival as the reference pin of the port delays, so any
change to the routed design changes them, and the views are committed again
after it.
