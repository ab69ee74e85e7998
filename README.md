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
outline, pins and placement of 1.0 kept.

<img src="doc/bintan_layout.png" alt="Routed layout of bintan" width="640">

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
1.1's from run 018.

| Target | Specification | Release 1.0 (run 014) | Release 1.1 (run 018) |
|---|---|---|---|
| Core clock `clk` | 120 MHz at slow, 1.08 V, 125 C, 5% OCV, 250 ps | setup slack +0.816 ns | +0.819 ns; +1.14 ns through the new logic |
| Hold, both corners | 50 ps uncertainty | +0.072 ns worst (fast) | +0.073 ns worst (fast) |
| Fabric clock `hclk` | 50 MHz, asynchronous, 600 ps | met; crossings bounded and listed | met, as 1.0 |
| Scan shift | 20 MHz, eight chains, clock gating | chains of 780 and 781 flops flushed | chains of 802 and 803 flops flushed |
| Port budgets | streams 3.3 / 4.2 ns, AHB 9 ns | met; port skew 148 ps | met; port skew 143 ps in `func`, 847 ps in `shift` |
| Frequency loop | every frame from amplitude 50 to 127, 40 kHz, sigma 6 | 9.0% of frames lost at full scale (run 013) | none lost from 40 to 127 at sigma 2, from 50 to 127 at sigma 6 (run 017) |
| Throughput | 64 windows/us, no overrun | 64.00 windows/us, 0 overruns | 64.00 windows/us, 0 overruns |
| Decision latency | at most 12 cycles without contention | 11 cycles (`make latency`, RTL) | 11 cycles |
| Outline | fixed die 1,792.32 x 1,285.20 um, 56% starting utilization | 56.01% starting, 59.0% placed | outline and pins unchanged, 60.3% placed |
| Cells | planned 42,000 for four lanes (size check allows 1.5 times, 63,000) | 42,431 synthesized | 41,519 logic cells placed; 3,632 added, 1,634 removed, none moved |
| SRAMs | 4 x 512x32, 2 x 256x64 | 505,241 um2 of macros | unchanged |
| Static IR drop | 3% per rail | 0.138% (1.66 mV) | 0.138% (1.66 mV) |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | met | met |
| Global routing | no overflow at the adjusted capacity | no overflow | no overflow in the incremental route |
| DRC, LVS, antennas | clean | clean; kit's extra rules clean (run 018) | clean; kit's extra rules clean (run 019) |
| Coverage | 90% lines and branches | 99.9% lines, 99.3% branches | 99.3% lines, 98.8% branches |
| Mutants | 85% of 30, 70% of 20 in control | 90%, 90% | 90%, 90% |
| Power | recorded | 47.1 mW on the workload run | 48.5 mW |
| Register file | placed area and longest read-port net | 151,417 um2; 738 um | unchanged |

## Status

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
- Release 1.0 has two errata, published in the integration notes
  (section 9): its frequency loop needs `FREQ_GAIN` = 11, and its timing
  views are up to 58 ps optimistic on hold and 73 ps on clock-to-output.

## Building and testing

The project needs the machine's sign-off command `signoff`, its
synthesis, layout, simulation and equivalence tools (named, with their
versions and the step each runs, in [tools/README.rst](tools/README.rst)),
OpenROAD and its timer, KLayout, Verilator, Python 3 with NumPy, and the
IHP SG13G2 kit in `$PDK_ROOT`. `build/` may be a link to a folder
elsewhere.

| Command | What it does |
|---|---|
| `make test` | the CI test command: unit benches and their fault cases, sign-off of the design, bench, coverage and mutants, the flow through placement with its checks, the four-state reset simulation, the equivalence proof of the placed netlist and the early sign-off |
| `make all` | synthesis to the routed ECO database, GDS and hand-off views |
| `make signoff` | everything from a clean checkout: release 1.0 and its ECO, release 1.1, each with its whole sign-off run and the project's own checks |
| `make release` | release 1.1 with the release bars, its own checks and hand-off package (`make release-1.0` for 1.0) |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF, plain SDC, DEF, timing reports and sign-off report of 1.0 in `build/handoff/` and of 1.1 in `build/handoff_eco/`, each with a manifest |
| `make timing` | timing reports of every mode and corner from the hand-off views |
| `make views-commit` | copies the rebuilt abstract and Liberty views into `views/` |
| `make cases` | regenerates the bench cases from the reference model |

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
| `doc/` | specification, interface, microarchitecture, integration, review, release notes |
| `runs/` | the table of runs and a record of each run that decided something |
