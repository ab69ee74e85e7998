<!-- ---------------------------------------------------------------------
  README.md
  Bintan-DSSS despreader and correlator pool
---------------------------------------------------------------------- -->
# Bintan-DSSS

Bintan-DSSS is the 32-channel O-QPSK DSSS despreader and correlator pool
of a Wi-SUN field-area-network concentrator. It takes every hopping
channel from the channelizer on one AXI4-Stream, derotates and
differentially detects the samples in two despreader pipes, searches
every 32-chip window of both sample phases of every channel against the
16 IEEE 802.15.4 chip sequences in four correlator lanes, and sends the
decided symbols of each acquired frame to the MAC buffer. It is one flat
IHP SG13G2 block, `bintan`, closed at 120 MHz and signed off (SIGNOFF
PASS) in both modes at the slow and fast corners. Release 1.1 is an ECO
of release 1.0's routed layout that fixes its frequency loop, with the
outline, pins and placement of 1.0 kept. Release 2.0 is the function of
1.1 laid out afresh in a compact outline of 1,880,502 um2, 18.4% less
die, for the concentrator's cost-reduced spin. Release 2.1 is 2.0 with clock
gating by register group, a drop-in in 2.0's outline and pins, at
22.9 mW on the workload run against 48.1 mW. Release 2.2 is 2.1 with
errata 3 and 4 fixed (a reset of one side no longer changes a snapshot
that the other clock domain may still capture), as an ECO of 2.1's
routed layout with every cell of 2.1 in its place. Neither 2.1 nor 2.2
is signed off, because the sign-off's mutation check stays open on a
tool row (below).

<img src="doc/bintan_gated_eco_layout.png" alt="Routed layout of bintan, release 2.2" width="640">

Release 2.2 is commit `ce0ecb0`: the 2.1 sources with the patch in
`gated_eco/`, laid out by the ECO stages of `gated_eco/flow/` on a copy
of 2.1's final database, which `make` rebuilds. It replaces 2.2's first
release commit `13d2b40`, after which the project's formal model found a
handshake slip after a core reset (run 036); 2.2 now holds its first
status request after a core reset behind a settle chain of three flops.
The ECO adds 77 cells (49 tie cells for the reset pins of the 176
snapshot registers, 20 inverters that turn ten complemented registers
true, two cells of the `ID` read, and the settle chain's three flops and
three gates) and removes two reset buffers; no cell of 2.1 moves or
changes size, and 168 nets are rerouted. Its figures come from the whole
sign-off of run 037, SIGNOFF OPEN with only the mutation check open on
its tool row. The release run 038 on the release commit gave the same
figures and SIGNOFF FAIL, since the release bars admit no open item.
`make signoff` and `make handoff` from a
clean checkout of it rebuilt all five releases to their records (run
039: 1.0, 1.1 and 2.0 SIGNOFF PASS, 2.1 and 2.2 SIGNOFF OPEN on their
tool rows, each record 17 of 17, and five hand-off packages; 2.2's and
2.1's final DEFs byte-identical to the working build). The cells that the ECO added are shown in
`doc/bintan_gated_eco_cells.png`.

Release 2.1 is commit `b742158`, with the design files of commit
`fcc28af`; its layout has the same outline and pins
(`doc/bintan_gated_layout.png`). It is the 1.1 sources with the
clock-gating patch in `gated/`, synthesized again with 1.0's synthesis settings and laid out by the
stage scripts of `flow/` with the settings, layout constraints and tree
stage in `gated/`, in 2.0's outline. Its figures come from the whole
sign-off of run 026 on the design files, SIGNOFF OPEN with only the
mutation check open; the release run 027 on the release commit gave the
same figures and SIGNOFF FAIL, since the release bars admit no open
item; `make signoff` and `make handoff` from a clean checkout of it
rebuilt all four releases to their records (run 028: 1.0, 1.1 and 2.0
SIGNOFF PASS, 2.1 SIGNOFF OPEN as in run 026, each record 17 of 17, and
four hand-off packages). The mutation check run again on the sign-off's
version 1.6d left the same item open (run 029). Release 2.0's layout has the same
outline and pins (`doc/bintan_compact_layout.png`).

Release 2.0 is commit `c9ad4b6`, with the design files of commit
`41a3f33`: the RTL of 1.1, synthesized again with 1.0's synthesis
settings and laid out by the stage scripts of `flow/` with the settings,
layout constraints and tree stage in `compact/`. Its figures come from
the whole sign-off of run 022 on the design files, SIGNOFF PASS with
nothing pending, repeated by the release run 023 on the release commit;
`make signoff` and `make handoff` from a clean checkout of it rebuild
all three releases (run 024).

<img src="doc/bintan_layout.png" alt="Routed layout of bintan, releases 1.0 and 1.1" width="640">

Release 1.1 is commit `9f1bb04`, with the design files of commit
`396f308`: the 1.0 sources with the patches in `eco/`, laid out as an
ECO of the routed 1.0 database. Its figures come from the whole sign-off
of run 018 on the design files, SIGNOFF PASS with nothing pending,
repeated by the release run 019 on the release commit and by
`make signoff` and `make handoff` from a clean checkout of it (run
020). Release 1.0 is commit `e41f59d`, with the design files of
commit `ad978a9` (runs 014 to 016); `make` still rebuilds its database.
What each release contains, the errata of 1.0 and every open item are
in [doc/release_notes.rst](doc/release_notes.rst).

<img src="doc/bintan_eco_cells.png" alt="Cells added by the ECO of release 1.1" width="640">

The second picture shows the cells that the ECO added (amber) among the
cells of 1.0, which kept their places.

## Targets and results

The table of runs is `runs/README.rst`; sign-off's own figures are in
`runs/signoff.csv`. Release 1.0's figures come from run 014, release
1.1's from run 018, release 2.0's from run 022, release 2.1's from run 026,
release 2.2's from run 037.

| Target | Specification | Release 1.0 (run 014) | Release 1.1 (run 018) | Release 2.0 (run 022) | Release 2.1 (run 026) | Release 2.2 (run 037) |
|---|---|---|---|---|---| --- |
| Core clock `clk` | 120 MHz at slow, 1.08 V, 125 C, 5% OCV, 250 ps | setup slack +0.816 ns | +0.819 ns; +1.14 ns through the new logic | +0.727 ns | +0.625 ns | +0.625 ns (0.62455, 2.1's path) |
| Hold, both corners | 50 ps uncertainty | +0.072 ns worst (fast) | +0.073 ns worst (fast) | +0.048 ns worst (fast) | +0.042 ns worst (fast) | +0.042 ns worst (fast) |
| Fabric clock `hclk` | 50 MHz, asynchronous, 600 ps | met; crossings bounded and listed | met, as 1.0 | met, as 1.0 | met, as 1.0; insertion 1.160 ns behind the bus gates | met, as 2.1; insertion 1.160 ns |
| Scan shift | 20 MHz, eight chains, clock gating | chains of 780 and 781 flops flushed | chains of 802 and 803 flops flushed | eight chains of 803 flops flushed | seven chains of 803 flops and one of 802 flushed, every gate open | 2.1's chains flushed, every gate open |
| Port budgets | streams 3.3 / 4.2 ns, AHB 9 ns | met; port skew 148 ps | met; port skew 143 ps in `func`, 847 ps in `shift` | met; port skew 234 ps in both modes | met; port skew 276 ps in both modes | met; port skew 276 ps in both modes |
| Clock tree | recorded | skew 0.226 ns, insertion 2.558 ns | skew 0.990 ns, insertion 2.582 ns | skew 0.333 ns, insertion 2.424 ns | skew 0.354 ns, insertion 2.379 ns; 217 gates, 6,276 registers behind them | 2.1's tree, one leaf with three more sinks: skew 0.354 ns, insertion 2.379 ns |
| Frequency loop | every frame from amplitude 50 to 127, 40 kHz, sigma 6 | 9.0% of frames lost at full scale (run 013) | none lost from 40 to 127 at sigma 2, from 50 to 127 at sigma 6 (run 017) | as 1.1 (same RTL) | as 1.1 (same function) | as 1.1 (same function) |
| Throughput | 64 windows/us, no overrun | 64.00 windows/us, 0 overruns | 64.00 windows/us, 0 overruns | 64.00 windows/us, 0 overruns | 64.00 windows/us, 0 overruns | 64.00 windows/us, 0 overruns |
| Decision latency | at most 12 cycles without contention | 11 cycles (`make latency`, RTL) | 11 cycles | 11 cycles (1.1's RTL) | 11 cycles | 11 cycles |
| Outline | 1.0 and 1.1: fixed die 1,792.32 x 1,285.20 um, 56% starting utilization; 2.0: at most 1,900,000 um2, 1.4:1, 70% within one point | 56.01% starting, 59.0% placed | outline and pins unchanged, 60.3% placed | die 1,620.48 x 1,160.46 um (1,880,502 um2), 70.07% starting, 73.6% placed, 64.9% cell density in the core free of macros | 2.0's die, pins and macro places (drop-in), 68.18% starting, 72.9% placed | 2.1's die, pins and placement (drop-in for 2.0 and 2.1), 72.9% placed |
| Cells | planned 42,000 for four lanes (size check allows 1.5 times, 63,000) | 42,431 synthesized | 41,519 logic cells placed; 3,632 added, 1,634 removed, none moved | 43,712 synthesized, 50,529 placed | 39,377 synthesized, 47,456 placed | ECO of 2.1: 77 added, 2 removed, none moved or resized, 168 nets rerouted |
| SRAMs | 4 x 512x32, 2 x 256x64 | 505,241 um2 of macros | unchanged | unchanged, new places | unchanged, 2.0's places | unchanged, 2.0's places |
| Static IR drop | 3% per rail | 0.138% (1.66 mV) | 0.138% (1.66 mV) | 0.192% (2.30 mV) | 0.096% (1.15 mV) | 0.096% (1.15 mV) |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | met | met | met | met | met |
| Global routing | no overflow at the adjusted capacity | no overflow | no overflow in the incremental route | no overflow (the first route had one edge, run 021) | three edges one track over in the die margin, routed clean (run 025) | no new overflow in the incremental route; 2.1's three edges stay |
| DRC, LVS, antennas | clean | clean; kit's extra rules clean (run 018) | clean; kit's extra rules clean (run 019) | clean; kit's extra rules clean (run 022) | clean; kit's extra rules clean (run 026) | clean; kit's extra rules clean (beside run 038) |
| Coverage | 90% lines and branches | 99.9% lines, 99.3% branches | 99.3% lines, 98.8% branches | 99.3% lines, 98.8% branches | 99.2% lines, 98.8% branches | 99.2% lines, 98.8% branches |
| Mutants | 85% of 30, 70% of 20 in control | 90%, 90% | 90%, 90% | 90%, 90% | 80% (open on a tool row, own proofs stand in), 85% | 80% (open on a tool row, own proofs stand in), 90% |
| Power | recorded; 2.1: at most 40.0 mW on the workload run | 47.1 mW on the workload run | 48.5 mW | 48.1 mW | 22.9 mW (goal at most 40.0 mW) | 22.9 mW (goal at most 40.0 mW) |
| Register file | placed area and longest read-port net | 151,417 um2; 738 um | unchanged | 151,192 um2; 755 um | 150,760 um2; 404 um | 150,760 um2; 404 um (unchanged) |

## Status

Release 2.2 is not signed off. The whole sign-off of its configuration
`signoff/bintan_gated_eco.toml` (run 037, on the design of the release
commit) ended in SIGNOFF OPEN: every check passed at both corners in
`func` and `shift` under 2.1's locked limits, the power goal of 40.0 mW
included (22.94 mW), with the ECO's goals (cells added, removed, moved
and resized, nets rerouted, setup within 1 ps of 2.1's and hold at
2.1's) and the `frozen` check that holds 2.1's outline, pins, pin order,
placement and clock tree, the three added clock sinks listed; only the
mutation check's 'all' class is open, 24 of 30 against 26, on the same
tool row as 2.1's. Its six survivors are 2.1's draw, and all six change
no output of the block; the check's own proof stops before it decides
them, so the class cannot reach 26 whatever the bench. The project's own
proofs stand in (`make gated-eco-mutant-proofs`: 6, 7 and 31 proved, 17
with `scan_en` low, 20 and 28 under assumptions on neighbouring units).
Mutant 6 captured a newer snapshot on `13d2b40` after the handshake
slip; with the settle chain the project's model proves it unobservable
under the Interface document's reset widths and clock rates,
near-coincident clock edges included (run 037, 98 minutes).
The snapshot-hold bench, an added bench of 2.2's configuration, passes
all six cases on 2.2's RTL and final netlist; four fail on 1.0, 1.1 and
2.1 (run 031), which shows errata 3 and 4 there, and the `slip` case
fails on `13d2b40`'s logic (`make gated-eco-slip-bad`). `make
gated-eco-handshake-proof` proves the RTL assertion `snapshot_held` of
the status crossing under the Interface timing (run 037). The project's
own checks passed on the same layout in the release run (run 038: drop-in
check against 2.0's and 2.1's layouts, scan shift, four-state reset of
RTL, synthesized and final netlist, decision latency, register-file
metrics, plain SDC, the abstract against the layout and against 2.1's
and 2.0's, views against flat timing). Every input of a 1.0, 2.0 and 2.1
stage is unchanged since its design commit, which CI checks.

Release 2.1 is not signed off. In run 039, from a clean checkout of
2.2's release commit, its whole sign-off ended in SIGNOFF OPEN as in its
record run 026, with 25 of 30 caught. In run 035 its whole sign-off at
2.2's first release commit `13d2b40` ended in SIGNOFF PASS: the configuration now
has the added status-hold bench, which catches mutant 6, and the check's
own proof of mutant 7 ended within its 20 s limit in that run, where it
had stopped at the limit in runs 026 to 029 and stopped again for 2.2's
byte-identical unit in the same run. That proof's outcome depends on
the machine's load. At the release bars only the locked bench counts,
25 of 30 for 2.1, so its pending row stays. The whole sign-off of its configuration
`signoff/bintan_gated.toml` (run 026) ended in SIGNOFF OPEN and the
release run (run 027) in SIGNOFF FAIL, since the release bars admit no
open item: every check passed at both corners in
`func` and `shift` under the locked limits of 2.1, which are 2.0's with
the power goal of 40.0 mW, and the power is 22.91 mW; only the mutation
check's 'all' class failed, 24 of 30 caught against 26. Five of its six
survivors change no output of the block, and the check's own proof,
which stops after 20 s of CPU, left them undecided, so the class cannot
reach 26 whatever the bench. That item stands in `signoff/pending` with
a reason that starts with 'tool:', and the project's own proofs (`make
gated-mutant-proofs`) stand in: 7 and 31 are proved, 17 with `scan_en`
low, 20 and 28 only under assumptions on neighbouring units. The sixth,
6, is not masked but a miss of the locked bench, which the project's
status-hold bench now catches (run 027). The project's own checks passed on the same layout and RTL (floorplan check
with the starting utilization recorded, drop-in check against 2.0's
layout, scan shift with every gate open, four-state reset with a watch
on every gate, decision latency, register-file metrics, plain SDC, the
abstract against the layout and against 2.0's abstract, views against
flat timing). Every input of a 1.0 and of a 2.0 stage is unchanged
since its design commit, which CI checks, so 1.0, 1.1 and 2.0 still
rebuild (run 028).

Pending sign-off items (`signoff/pending`), each with its figure and
reason; no other row is pending, and 1.0, 1.1 and 2.0 have none:

| Item | Figure | Bar | Reason |
|---|---|---|---|
| `bintan_gated_eco:mutants:all` | 24 of 30 caught (80.0%), by the locked bench alone and with the added snapshot-hold bench (runs 037 to 039, `signoff` 1.6d); survivors 6, 7, 17, 20, 28 and 31, all changing no output; own proofs in runs 036 and 037 | 26 of 30 (85%) | tool: the mutation check's own proof of unchanged outputs stops after 20 s of CPU, which patience does not extend, and leaves undecided six mutants of the 2.2 RTL that change no output of the block, 2.1's draw (7, 17 and 31 drop the reset of registers that are written before they are read, 20 lets the unreachable mode code 7 match PHR_LO, 28 is 1.0's masked mutant of specification section 12.2, and 6 captures the status snapshot on every hclk cycle of a request, which changed the status registers only after the handshake slip that the settle chain of the status request now prevents), so the class cannot reach 26 of 30 whatever the bench; the project's own proofs stand in (make gated-eco-mutant-proofs: 6, 7 and 31 proved, 6 under the Interface document's reset widths and clock rates, 17 proved with scan_en low, 20 and 28 only under stated assumptions on the neighbouring units; run 037) |
| `bintan_gated:mutants:all` | 24 of 30 caught (80.0%) by the locked bench in runs 026 to 029 and 25 of 30 (83.3%) with the added status-hold bench; in run 035 (`signoff` 1.6d) the check decided mutant 7, giving 25 of 30 by the locked bench, which binds at a release, and 26 of 30 with the added bench; in run 039 it left mutant 7 undecided again, 25 of 30 with the added bench | 26 of 30 (85%) | tool: the mutation check's own proof of unchanged outputs stops after 20 s of CPU, which patience does not extend, and leaves undecided five mutants of the 2.1 RTL that change no output of the block (7, 17 and 31 drop the reset of registers that are written before they are read, 20 lets the unreachable mode code 7 match PHR_LO, 28 is 1.0's masked mutant of specification section 12.2), so the class cannot reach 26 of 30 whatever the bench; the project's own proofs stand in (make gated-mutant-proofs: 7 and 31 proved, 17 proved with scan_en low, 20 and 28 only under stated assumptions on the neighbouring units); the sixth survivor of the locked bench, 6, does change the status registers when the core reset is asserted alone during a status capture, and the added bench status_hold_tb catches it, which the check counts except at a release (25 of 30) |

Open, weak or not run in 2.2, with reasons:

- Not signed off: the mutation check's 'all' class is open on its tool
  row, as above.
- Mutants 20 and 28 are proved only under stated assumptions on the
  neighbouring units, and 17 with `scan_en` low, as in 2.1.
- The settle chain's three flops are not on a scan chain, so their
  faults are not tested by scan.
- The snapshot-hold bench predicts the next capture edge from the
  spacing of the last two only to within one `hclk` cycle, so the
  positions that the `window`, `width` and `long` cases give against the
  predicted edge can lie 20 ns from the real one; the `slip` case aims
  every other trial at the edge before the predicted one (run 037).
- The ECO adds base-layer cells, since 2.1's base has no spare tie cell
  or flop: the base layers are not kept, and the specification (section
  16.6) says which cells were added and why.
- Resets shorter than the Interface document's minimum (two cycles of
  its own clock) are outside the derivation. With the settle chain the
  status crossing held through every 1 ns core reset of the bench (`make
  gated-eco-snapshot-short`), which is a margin and not a rule; without
  the chain the RTL assertion `snapshot_held` fails on them (`make
  gated-eco-snapshot-assert-bad`). Bus resets below 40 ns were not
  tried, and the bench stops checking once a snapshot taken after the
  release may arrive.
- The `slip` case fails on 2.1 (status held in 22 of 40, erratum 3;
  run 038) and was not run on 1.0 and 1.1.
- 2.1's three global-route edges in the die margin, the congestion map's
  count of Metal5 under supply shapes, the density rules, the static
  drop and the missing glitch power stand as for 2.1 below.

Open, weak or not run in 2.1, with reasons:

- Not signed off: the mutation check's 'all' class is open on its tool
  row, as above (runs 026, 027 and 028, and run 029 on the sign-off's
  version 1.6d).
- The global route leaves three gcell edges one track over in the die
  margin west of the upper pin channel, where nets from despreader pipe
  1 and the sample writer pass the buffer column; detailed routing is
  clean (run 025).
- The congestion map counts one or two Metal5 tracks fewer than the
  router under supply shapes, so it shows gcells over 1.0 that the
  router did not report (run 025).
- Skew 0.354 ns, port skew 0.276 ns, hold +0.042 ns and setup +0.625 ns
  are all slightly worse than 2.0's (0.333, 0.234, +0.048, +0.727 ns),
  and `hclk`'s insertion delay rose from 0.682 to 1.160 ns with the bus
  registers behind gates (run 026).
- The kit's density rules were not run (its extra DRC rules found
  nothing on 2.1's layout), the drop analysis is static with the chip's
  straps assumed, and the power run has no cell delays, so glitch power
  is left out.
- Mutant 6 of 2.1's draw is a miss of the locked bench: with the core
  reset asserted alone during a status capture, the status registers
  load the cleared snapshot, where the Interface document says that they
  hold the last one. While writing its test, one more case was found by
  reasoning and then shown by a run: the RTL as written (1.0 to 2.1) also
  loads the cleared snapshot when the core reset falls within about two
  `hclk` cycles before a capture edge, so a status read after a core
  reset can return zero. `make gated-status-window` fails on the RTL of
  1.0, 1.1 and 2.1, 18 of 24 such resets leaving `WINDOWS` at zero (run
  030); it is a listed miss, run by hand and not in CI, and erratum 3 of
  the integration notes (section 9.3) for every release up to 2.1. The
  configuration crossing has the mirror fault, shown at the ports by
  2.2's snapshot-hold bench (run 031): a bus reset while a configuration
  snapshot is in flight leaves the core on its reset configuration
  (erratum 4, section 9.4). Both are fixed in 2.2.
- The open items of 2.0 and 1.1 below that concern the function and the
  bench hold for 2.1, which has the same function and bench.

Release 2.0 is signed off: the whole sign-off of its configuration
`signoff/bintan_compact.toml` (run 022) ended in SIGNOFF PASS at both
corners in `func` and `shift` with nothing pending, under the locked
limits of the compact outline, which are 1.0's with the die-area goal at
1,900,000 um2; its die is 1,880,502 um2 at the first outline tried. The
project's own checks passed on the same layout and RTL (floorplan check
at 70% with 2.0's settings, scan shift, four-state reset, decision
latency, register-file metrics, plain SDC, the new abstract, views
against flat timing). Every input of a 1.0 stage is unchanged since 1.0's
design commit, which CI checks, so 1.0 and 1.1 still rebuild.

Open, weak or not run in 2.0, with reasons:

- The clock skew is 0.333 ns and the port skew 0.234 ns, above 1.0's
  0.226 and 0.148 ns: the latest registers are the sample writer's, in
  the 212 um gap between the buffer pairs that the tree reaches only
  round the SRAMs (run 022; limits 0.5 and 1.5 ns).
- Hold is +0.048 ns and setup +0.727 ns, both less than 1.1's (+0.073,
  +0.819 ns).
- Two tree buffers that stood across an SRAM from their driver were
  moved to drivers 704 and 450 um away, wires as long as the ones round
  the SRAMs that they replaced (run 021).
- The kit's density rules were not run (its extra DRC rules found
  nothing on 2.0's layout), and the drop analysis is static with the
  chip's straps assumed, as for 1.0 and 1.1.
- The open items of 1.1 below that concern the function, the bench and
  the mutants hold for 2.0, which has the same RTL and bench.

Release 1.1 is signed off: the whole sign-off of its ECO configuration
(run 018) ended in SIGNOFF PASS at both corners in `func` and `shift`
with nothing pending, under the same locked limits as 1.0, and the
project's own checks passed on the same layout and RTL (scan shift,
four-state reset, decision latency, register-file metrics, plain SDC,
views against flat timing, the 1.0 model on the 1.1 cases). The
`[frozen]` check holds the outline, the pins and their order and the
place of every cell that 1.0 kept. The RTL of 1.0 stays frozen at commit
`f0f1e3b`, and 1.1's change stands as patches in `eco/` (specification
section 13). The block is flat, so its sign-off timing is flat timing.

Open, weak or not run, with reasons:

- The clock pin of each new flop was hooked to the leaf that best
  balances its launch and capture slack, so the clock skew rose from
  0.226 to 0.990 ns and the port skew in `shift` to 0.847 ns (limit
  1.5 ns); `func` stays at 0.143 ns. The clock slew at new flops rose to
  94.6 ps (limit 150 ps), from leaves up to 386 um away (run 018).
- The ECO copies the whole fan-in cone of every differing point, 3,279
  cells for a change of a few hundred gates of RTL, because it cannot
  tell which gates of a cone are unchanged.
- The bench's dead frame is shortened to a PHR of 15 bytes with two
  sent, as a case holds at most 64 halves; the full dead frame (127
  bytes announced) was run on the model only, 400 trials (run 017).
- Mutants 19, 20, 28 and 92 of 1.1's draw survive with no port-visible
  effect, and the pipe 1 queue write-enable mutant (101) cannot be
  reached (specification section 12.2). In 1.1 the frequency never
  saturates in any case, and the power never reaches 2^19, so those
  lines of the scheduler are not covered.
- The kit's density rules were not run; its extra DRC rules found
  nothing on the 1.0 and 1.1 layouts (runs 018 and 019). The drop
  analysis is static, with the chip's TopMetal2 straps taken as 10 um
  wide on a 150 um pitch.
- The requirements' estimate of 32,000 cells could not be met with the
  sizing parameter in range: three lanes (38,853 cells) overran (run
  001), so four lanes were frozen and the planned size is 42,000 cells.
- Release 1.0 has two errata of its own, published in the integration
  notes (section 9): its frequency loop needs `FREQ_GAIN` = 11, and its
  timing views are up to 58 ps optimistic on hold and 73 ps on
  clock-to-output. Erratum 3 (section 9.3) holds for 1.0, 1.1, 2.0 and
  2.1: a core reset within about two `hclk` cycles before a status
  capture leaves the status registers at zero, where the Interface
  document says that they hold the last snapshot (run 030, a listed
  miss).

## Building and testing

The project needs the machine's sign-off command `signoff`, its
synthesis, layout, simulation and equivalence tools (named, with their
versions and the step each runs, in [tools/README.rst](tools/README.rst)),
OpenROAD and its timer, KLayout, Verilator, Python 3 with NumPy, and the
IHP SG13G2 kit in `$PDK_ROOT`. `build/` may be a link to a folder
elsewhere.

| Command | What it does |
|---|---|
| `make test` | the CI test command (below) |
| `make all` | synthesis of 1.0 to its routed ECO database, GDS and hand-off views |
| `make compact-all` | release 2.0 from synthesis to its routed database, GDS and feed points |
| `make gated-all` | release 2.1 from the gated sources through synthesis to its routed database, GDS and feed points |
| `make gated-eco-all` | release 2.2: its sources and synthesis, the ECO stages on 2.1's final database, GDS, frozen table and feed points |
| `make signoff` | everything from a clean checkout: release 1.0 and its ECO, release 1.1, release 2.0, release 2.1 and release 2.2, each with its whole sign-off run and the project's own checks |
| `make release` | release 2.2 with the release bars, its own checks and hand-off package (`make release-2.1`, `make release-2.0`, `make release-1.1` and `make release-1.0` for the earlier releases) |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF, plain SDC, DEF, timing reports and sign-off report of 1.0 in `build/handoff/`, of 1.1 in `build/handoff_eco/`, of 2.0 in `build/handoff_compact/`, of 2.1 in `build/handoff_gated/` and of 2.2 in `build/handoff_gated_eco/`, each with a manifest |
| `make check-inputs-1.0` | every input of a 1.0 stage against 1.0's design commit (`make check-inputs-2.0` and `make check-inputs-2.1` for 2.0's and 2.1's) |
| `make gated-eco-snapshot-hold` | the snapshot-hold bench on 2.2's RTL (`-netlist` for the ECO's netlist); `make gated-eco-on-2.1`, `-1.1` and `-1.0` run it on the earlier releases, where four cases fail (errata 3 and 4, listed misses) |
| `make gated-eco-slip-bad` | the snapshot-hold bench's `slip` case on a copy of 2.2's RTL without the settle chain; passes only if the case fails there |
| `make gated-eco-handshake-proof` | the project's proof of the status crossing's `snapshot_held` under the Interface timing, and its counterexample without the settle chain (about 22 minutes) |
| `make gated-eco-mutant-proofs` | the project's own proofs that 2.2's surviving mutants change no output |
| `make gated-mutant-proofs` | the project's own proofs that the six surviving mutants of 2.1 change no output |
| `make gated-status-window` | the status-hold bench with core resets ahead of a status capture; fails on the RTL (erratum 3, a listed miss), and `make gated-status-window-held` shows it passing on a copy whose snapshot keeps its value through the core reset |
| `make timing` | timing reports of every mode and corner from the hand-off views |
| `make views-commit` | copies the rebuilt abstract and Liberty views into `views/` |
| `make cases` | regenerates the bench cases from the reference model |

## Continuous integration

`.ci/run` installs what it needs and runs `make test`, which took 12
minutes for its 25 steps on commit `65037cb` from a clean clone with an
empty `HOME`, on a machine shared with the clean-checkout run 039 (the
commits after it change only documents and run records):
the unit benches and their fault cases; the checks that every input of
a 1.0, a 2.0 and a 2.1 stage equals its design commit's, each with its
bad case; the lock check of 1.0's, 1.1's, 2.0's and 2.1's
configurations; 2.2's lock, design, bench (with the snapshot-hold
bench), coverage and mutants; 2.1's flow to placement with its
constraint, floorplan, drop-in and scan checks and the moved-pin case,
as the ECO's base; four-state reset of 2.2's RTL and synthesized netlist
with the watch on every gate, and the unknown gate enable and bad reset
cases; the snapshot-hold bench on 2.2's RTL; the 1 ns core resets that
its RTL assertion must catch on the RTL without the settle chain, the
same resets held on 2.2's RTL, and the `slip` case that must fail
without the chain; the bad floorplan and bad constraint cases; the
equivalence proof of 2.1's placed netlist; and the early sign-off of its
placed database.

With release 2.2, CI's lock, design, bench, coverage and mutation runs
moved from 2.1's configuration to 2.2's, the status-hold bench of 2.1
and its fault case gave way to 2.2's snapshot-hold bench and its
assertion cases (since the settle chain, on the RTL without it), the four-state reset moved to 2.2's RTL and netlist, and
the input check of 2.1 joined those of 1.0 and 2.0. 2.1's flow to
placement, early sign-off and equivalence proof stay, since 2.2 is an
ECO of 2.1's layout; 2.2's ECO stages need 2.1's routed database and run
in `make signoff`, which rebuilds every release from a clean checkout.
2.0's checks left CI with 2.1, and 1.0's and 1.1's with 2.0, in the same
way.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/`, `tests/` | testbenches, generated cases, fault patches |
| `model/` | bit-exact reference model, case generator, loop study |
| `constraints/` | SDC for the modes `func` and `shift`, and the layout's |
| `flow/` | one Tcl script per layout stage, settings by stage, views and timing |
| `scripts/` | the project's own checks and the flow's scripts in Python and shell |
| `tools/` | tool commands, synthesis script and tool notes |
| `signoff/` | sign-off configuration, locked limits, open items |
| `views/` | committed abstract and Liberty views of release 1.0 |
| `eco/` | release 1.1: patches on the 1.0 sources, the ECO's layout scripts and make includes, its committed views |
| `compact/` | release 2.0: settings, layout constraints, tree stage, make includes, committed views, and the list of 1.0's stage inputs |
| `gated/` | release 2.1: the clock-gating patch, settings, layout constraints, tree stage, make includes, committed views, 2.0's outline and stage inputs, bench additions and the mutant proofs |
| `gated_eco/` | release 2.2: the snapshot patch, the ECO's stage scripts, edit finder and frozen table writer, make includes, snapshot-hold bench, committed views, 2.1's outline and stage inputs |
| `doc/` | specification, interface, microarchitecture, integration, review, release notes |
| `runs/` | the table of runs and a record of each run that decided something |
