# Bluetail-EQ

Bluetail-EQ is the adaptive receive equalizer of a plastic-fiber home-network
PHY. It takes two 8-bit ADC samples per symbol at an 80 MHz symbol clock and
returns one decision per clock (an 8-bit soft value, a 4-bit level and block
flags) through a 12-tap fractionally spaced FFE, an 8-tap decision-feedback
equalizer with a speculative first tap, an LMS trainer that reruns over the
captured S2 pilot, and a per-block SNR estimator that picks one of eight modes.
It is one flat level, `bluetail_eq`, on sky130_fd_sc_hd with the fab's
restricted cell list and six OpenRAM macros.

![routed layout](runs/eco-4.png)

*Main's layout, the routed design after the ECO stage of run `clean-33`
(`runs/eco-4.rst`): the six SRAMs (grey) in their two rows, flops coloured by
unit (FFE red, DFE orange, trainer blue, correlator green, SNR magenta, control
cyan, link yellow) and other cells light grey. Release 1.1's picture is
`runs/recovery-2.png` and release 1.0's `runs/release-1.0.png`.*

## Status

| release | commit | RTL | release run | record | sign-off |
|---|---|---|---|---|---|
| 1.2 (the clock trunk) | not released | 3f4d627 | none yet | `runs/trunk-1.rst`, `runs/trunk-2.rst`, `runs/mend-1.rst`, `runs/eco-4.rst` | main's layout `clean-33`: SIGNOFF FAIL on `electrical` (16 clock pins over the slew limit, now open in `tb/pending`) and `rebuilt` (the views, committed since), `sdc` open on a tool row |
| 1.1 (power and area recovery) | 4f63bf8 | c9e8b35 | `clean-16` | `runs/release-1.1.rst` | SIGNOFF PASS, 32 checks, without the release bars |
| 1.0 | b833f4b | 203f982 | `clean-13` | `runs/release-1.0.rst` | SIGNOFF PASS, 32 checks, with the release bars |

Releases are named by commit (`git checkout b833f4b` for release 1.0).

**Release 1.2 is in progress on main and is not signed off.** Its flow builds
the whole of `sym_clk`'s tree in its own scripts (a port buffer, a `clkinv_16`
root and two branches, 16 `clkbuf_16` taps, SRAM gates at the leaf level and a
stage balance by sizing, `runs/trunk-1.rst`), and ABC maps with a fixed delay
target (`doc/area.rst`). Main also carries three RTL mends and the SRAMs'
check derate (`runs/mend-1.rst`): the reload of the held DFE taps across a
swap, `GAIN` after a timing slip and at lock, and resets across the link's
crossing, which each half now takes in its own clock only.

Main's layout is `clean-33`. Its flow stages are those of `make signoff` from
a clean clone of e6fca3a, and its ECO stage and every later step ran from
a0bd70c in the same build. The flow's inputs are the same in both commits,
and the routed database before the ECO stage was byte for byte that of
`clean-32`, a clean clone of 9b29467. The ECO stage passed with two antenna
buffers, and every project check passed, the targets check with five rows
open. The sign-off command gave 28 checks passing, with `electrical` and
`rebuilt` failing and `sdc` open. `rebuilt` failed on the old views, and after
the run's views were committed, `signoff run --only rebuilt` passed.
`electrical` fails on 16 clock pins at ss, up to 0.5249 ns against the 0.5 ns
slew limit, all but two on the net of one `clkbuf_16` tap whose 13 loads
spread over 359 by 658 um. The ECO stage sizes no clock buffer, and the miss
stands open in `tb/pending`, unmended. `sdc` stays open on a row whose reason
starts with 'tool:'. Its `derate` items read the early `-cell_check` factor
of 0.90 on the SRAMs as easing their checks, but every SRAM hold value is
negative (-0.056 ns). So OpenSTA's hold check gets 5.6 ps harder with 0.90
and would get easier with 1.10, and the check still read it so in version
1.6d. `make check-sram-derate` stands in for it. Five release-1.2 targets are
open in `tb/pending` (table below).

| release 1.2 target | release 1.0 (`clean-13`) | release 1.1 (`clean-16`) | main (`clean-33`) | target | |
|---|---|---|---|---|---|
| power at tt | 79.92 mW | 60.52 mW | 60.02 mW | at most 62.0 | met |
| clock network power at tt | 12.74 mW | 7.02 mW | 6.72 mW | at most 8.0 | met |
| cell area | 745,560 um2 | 730,118 um2 | 720,136 um2 | at most 720,000 | open |
| clock-tree cells | 1,175 | 495 | 452 | at most 600 | met |
| `sym_clk` insertion at ss | 3.558 to 4.444 ns | 3.210 to 3.903 ns | 2.953 to 3.567 ns | at most 3.0 | open |
| `sym_clk` skew at ss | 0.886 ns | 0.693 ns | 0.614 ns | at most 0.40 | open |
| SRAM clock pins from the register mean, ss | 0.453 ns | 0.353 ns | 0.284 ns | within 0.30 | met |
| setup at ss, hold at ff | +0.041, +0.068 ns | +0.082, +0.080 ns | +0.0787, +0.0797 ns | no smaller than release 1.1 | open |

Six stages lie between the west pin and a register, and the skew is made
below the trunk, where lightly loaded gates and leaves run near their
intrinsic delay at any drive. The area recovered at the tree step partly
comes back in global routing's repair. The ECO stage ends setup at
+0.081 ns on its own extraction, against +0.0787 ns on sign-off's, and hold
at ff 0.3 ps short of the 0.08 ns that it repairs to. The attempts and causes
are in `runs/trunk-1.rst`, `runs/trunk-2.rst`, `runs/mend-1.rst` and
`runs/eco-4.rst`.

**Release 1.1** is released without its release bars, with four of its
targets open, so it is not signed off under `--release`. The release run
`clean-16`, `make signoff` from a clean clone of 4f63bf8 beside the project,
passed all 15 steps and ended in SIGNOFF PASS with 32 checks (`lock`,
`record` 17 of 17, `rebuilt`, `faults` 9 of 9 among them), and `clean-17`
rebuilt its layout from a clean clone of 86b64b5 with all 13 view files
byte-equal. Its open targets and their attempts are in
`runs/release-1.1.rst`. **Release 1.0** passed the release bars, with SIGNOFF
PASS, 32 checks passing and nothing open. Both stay buildable from their own
commits.

The mutant survivor 18 (bit 7 of the S1 miss counter's held value, seen only
once it saturates at 0xFFFF) is new with the clock gates. The benches are
locked for this release, so a directed unit test outside them
(`make counter-test`, `tests/unit`) presets each event counter near 0xFFFF
and fails on that mutant. The sign-off command's `mutants` check runs only
the benches and still lists it.

The history of the design, from the RTL freeze at 265e534 and each RTL change
since to the ECO stage's two rounds, is in the run records (`runs/README.rst`,
section RTL since the freeze, and `runs/close-6.rst`).

## Targets and measured results

Release 1.1's figures are from the sign-off command of the release run
`clean-16` (c9e8b35 RTL, flow 4f63bf8), which `clean-17` (86b64b5) repeated
exactly; a row that changed from release 1.0 gives release 1.0's figure
(`clean-13`, b833f4b) beside it.

| target | specification | release 1.1 (`clean-16`, `clean-17`) | release 1.0 (`clean-13`), where it differs |
|---|---|---|---|
| symbol clock | 80 MHz (12.5 ns) at ss_100C_1v60, 0.33 ns setup uncertainty, 5% OCV | met in both modes, +0.082 ns at ss (sign-off's extraction, after the ECO stage), worst path the register write's decode into a trainer commit gate | +0.041 ns |
| system clock | 50 MHz (20 ns) | met in both modes | |
| hold | 50 ps uncertainty, at ss and ff | met, +0.080 ns at ff after the ECO stage | +0.068 ns |
| port budgets | rx 5.0 ns in, dec 4.4 ns out, cfg 10 ns each way, from the mean clock arrival | met (`sdc`, `constrained`, `slack` items of the ports pass); port registers within 0.323 ns (`sym_clk`) and 0.027 ns (`sys_clk`) of the mean arrival at ss; decision outputs 0.90 to 1.38 ns clock to pin at ss (`make output-report`, `clean-17`) | 0.257 and 0.015 ns; 3.34 to 4.52 ns |
| latency | at most 8 symbol clocks, same in every mode and across swaps | 8 (`bench_latency_cycles`) in every bench run, RTL and final netlist | |
| throughput | one symbol per clock | 1000 decisions per 1000 cycles (`bench_symbols_per_kcycle`), which the mode table turns into 265.0 Mb/s of payload in mode 7 | |
| modes | func and 20 MHz shift, full scan, clock gating | both modes timed; 8 chains shift through in the gate-level scan simulation of the final netlist; 90 clock gates in the RTL, 137 with the tree's clones | 4 clock gates |
| cell list | zero off-list instances at every stage | zero at every stage from synthesis to the ECO's routed database | |
| size | about 37,000 cells (estimate), `FFE_TAPS` 12 to 20 | 65,336 cells synthesized at `FFE_TAPS` = 12 (sign-off's count, without the six SRAMs); `size` passes against its bound of 111,000 synthesized cells (1.5 times the limits' 74,000, twice the estimate), which 16 and 20 taps would meet as well (74,683 and 83,458 cells in `trial-3`, 380801a, on the RTL of 203f982); `FFE_TAPS` is 12 because that setting comes nearest the estimate | 65,002 cells |
| outline | 2:1, long axis west to east, 46% starting utilization | die 2930.66 x 1487.84 um (4,360,353 um2, within the 4,365,000 goal), core 2910.42 x 1455.20 um, 46.7% at the floorplan, 48.8% routed | 49.1% routed |
| layers | met1 to met5 | met1 to met5 | |
| IR drop | within 3% per rail, each SRAM at 5 mW | 0.15% VDD, 0.14% VSS at the workload's 60.5 mW (tt), fed only at the edge pins on met5; estimates, since the SRAM views are typical only | 0.19% and 0.18% at 79.9 mW |
| DRC, LVS | the kit's decks, no marker | both pass (SRAMs as the kit's black boxes, density not checked) | |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 32 checks passing (`record` compared), in `make signoff` from a clean clone, without the release bars, which the four open release-1.1 targets bar | SIGNOFF PASS with the release bars (`make signoff RELEASE=1`) |

## Running it

The test command, which CI runs from a clean clone through `.ci/run`:

    make ci

It runs the model's own tests, the sign-off checks `lock`, `design`, `bench`,
`coverage` and `mutants`, the four-state reset simulation of the RTL, a
directed test that the control's event counters saturate and hold at 0xFFFF
(`make counter-test`, `tests/unit`), a directed test of the packet link's
resets (`make link-reset-test`, below), and, side by side, synthesis on the
restricted cell list, floorplan and placement, the cell-list check on every
netlist, `signoff run --early` on the placed database and the floorplan target
check. Each directed test is also run on a copy of the RTL with a planted bug
(`make counter-test-fails`, `make link-reset-test-fails`), where it must fail.

A zero-delay simulation of the whole design cannot show how a reset meets the
link's synchronizers, so the link test simulates `eq_link` alone in Verilator,
with models of `eq_sync` and `eq_reset_sync` whose first stage may take one
clock edge more, as a metastable flop can. Resets of `sys_clk`, `sym_clk` and
both are swept across every moment of a request, 6000 trials at each of five
`sys_clk` periods from 4.4 to 47.3 ns, with fixed seeds. Every request must
complete with its own data or be dropped whole, reads must return the right
data, the first request after each reset must be served and rate reports must
arrive whole or not at all. The planted bug is a `sym_clk` half that never
drops a request it has not taken, which then makes a stale request.

The whole sign-off, which takes hours and runs outside CI:

    make signoff

`make signoff RELEASE=1` runs the sign-off command with `--release`, under
which nothing may be open (the release run). After a change that moves the
main figures, `make signoff-record` runs the command with `--record` on the
built design and writes `runs/signoff.csv` anew, to be committed.

It rebuilds from the checkout through clock tree, routing, fill and GDS
(`make finish`), extracts the routed design with the sign-off command
(`make extract`), repairs it on that extraction in the post-route ECO stage
(`make eco`: repair, legalization, reroute of the changed nets and at most
four antenna rounds, in which a pin that still violates after its diodes gets
a buffer, then an extraction in the session and, if a setup, hold, slew,
capacitance or antenna miss is left, a second round on it; antenna pins left
after that are listed and fail the step once its database is written), writes the hand-off views to `build/views` (`make views`: GDS,
LEF, Liberty at ss, tt and ff, the SDC of each sign-off mode, the netlist with
and without supply pins, SPEF at ss, tt and ff),
runs `signoff run signoff/bluetail_eq.toml` in both modes at both corners,
which compares its main figures with `runs/signoff.csv` (`record`),
and then the project's own checks: the cell list on every stage's netlist
including the routed one, a scan shift through all eight chains, a four-state
reset simulation of the final netlist, the clock-tree report and the targets
that the command does not measure (`flow/check_targets.py`). Each of these own
checks is also run on a damaged copy, where it must fail. The last step,
`make area-record`, counts the cells and cell area of every stage's database
by unit and by what the flow added
(`build/reports/area_record.txt`, from which the area document's final
figures are written).

Every flow step runs in a fixed process environment: `env -i` with a fixed
set of variables, `setarch -R`, and the checkout reached through the link
`/tmp/bluetail-eq-<hash>/repo`. This build of OpenROAD places the design
differently whenever the length of the environment or of the checkout's path
changes (`runs/repeat-1.rst`), and the committed views can only match a
rebuild that repeats the layout. The thread counts are fixed too (six for
the flow, eight for the sign-off command in `make signoff`).

Other targets: `make bench`, `make bench-open` (the bench cases that still
fail, each a row of `tb/pending`), `make cases` (regenerates `tests/cases`
from the model), `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make views-commit` (copies the hand-off views of the final
design to `views/`), `make check-cells`, `make check-floorplan`,
`make report-placed` (setup slack by unit and the DFE loop paths),
`make clock-report`, `make output-report` (the decision outputs' clock-to-pin delay and slack at ss and ff), `make picture` (`PICTURE_ODB=` another database) and `make counter-test`.

Tools it needs, all used where they are installed: the `signoff` command (the
project's sign-off, which runs Verilator for the bench), OpenROAD-flow-scripts
with OpenROAD, Yosys and KLayout, Icarus Verilog for the gate-level scan and
reset simulations (with the kit's cell and SRAM models, read from the PDK at run
time), and Python 3 with NumPy for the model.

## Where things are

| path | contents |
|---|---|
| `doc/specification.rst` | the specification: line format, datapath, training, control, clocks |
| `doc/interface.rst` | ports, packets, registers, RAM windows and the outcome of meeting requests |
| `doc/floorplan.rst` | floorplan, power grid and clock structure with the derived sizes |
| `doc/area.rst` | the cell list's area cost at trial synthesis, the outline, and the final figures by stage and unit |
| `doc/integration.rst` | how chip integration places, connects, clocks and tests the block |
| `doc/design_review.rst` | the plan's review and the test or run that covers each finding |
| `rtl/` | the SystemVerilog, one module per file |
| `tb/` | the self-checking testbench |
| `model/` | the cycle-level reference model, the line-format generator and the case generator |
| `tests/cases/` | the bench cases that the model writes (generated, `python3 -m model.cases`) |
| `flow/` | cell list and its check, constraints, the ORFS configuration and its hooks |
| `signoff/` | the sign-off configuration and the locked limits |
| `runs/` | the run table and the records of runs that decided something |
| `views/` | the hand-off LEF, Liberty (ss, tt, ff) and mode SDC files, generated by `make views` and copied by `make views-commit` (from `clean-33`; release 1.1's are at 4f63bf8 and release 1.0's at b833f4b) |
