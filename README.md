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
IHP SG13G2 block, `bintan`, of 42,431 cells and six SRAMs, closed at
120 MHz and signed off (SIGNOFF PASS) in both modes at the slow and fast
corners.

<img src="doc/bintan_layout.png" alt="Routed layout of bintan" width="640">

Release 1.0 is the commit tagged `v1.0`. Its figures come from the
design files of commit `ad978a9`, through the whole sign-off of run 014
and the release run 015 on the same layout, both SIGNOFF PASS with
nothing pending. The release commit adds only documents and the
recorded sign-off figures to that commit.
`make signoff` and `make handoff` from a clean checkout of the tag gave
the same figures and package (run 016). What the release contains and
every open item are in [doc/release_notes.rst](doc/release_notes.rst).

## Targets and results

The table of runs is `runs/README.rst`; sign-off's own figures are in
`runs/signoff.csv`.

| Target | Specification | Measured (run 014) |
|---|---|---|
| Core clock `clk` | 120 MHz at slow, 1.08 V, 125 C, 5% OCV, 250 ps | setup slack +0.816 ns (func, slow) |
| Hold, both corners | 50 ps uncertainty | +0.072 ns worst (func and shift, fast) |
| Fabric clock `hclk` | 50 MHz, asynchronous, 600 ps | met; crossings bounded and listed |
| Scan shift | 20 MHz, eight chains, clock gating | met; chains of 780 and 781 flops flushed on the netlist |
| Port budgets | streams 3.3 / 4.2 ns, AHB 9 ns | met from the mean clock arrival; port skew 148 ps |
| Throughput | 64 windows/us, no overrun | 64.00 windows/us, 0 overruns (workload run) |
| Decision latency | at most 12 cycles without contention | 11 cycles on every contention-free window (`make latency`, RTL) |
| Outline | fixed die 1,792.32 x 1,285.20 um, 56% starting utilization | 56.01% starting, 59.0% placed |
| Cells | planned 42,000 for four lanes (size check allows 1.5 times, 63,000) | 42,431 synthesized |
| SRAMs | 4 x 512x32, 2 x 256x64 | 505,241 um2 of macros |
| Static IR drop | 3% per rail | 0.138% (1.66 mV), static, at the chip's strap crossings |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | met (routing check) |
| Global routing | no overflow at the adjusted capacity | no overflow (69 gcell edges in run 009) |
| DRC, LVS, antennas | clean | clean (kit's extra DRC rules not run, see below) |
| Coverage | 90% lines and branches | 99.9% lines, 99.3% branches |
| Mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30), 90% (18 of 20) |
| Power | recorded | 47.1 mW on the workload run |
| Register file | placed area and longest read-port net | 151,417 um2 of cells; 738 um (lane read port) |

## Status

The block is signed off and released as 1.0. The whole sign-off of run
014 and the release run 015 ended in SIGNOFF PASS at both corners in the
modes `func` and `shift`, with nothing pending, and the project's own
checks passed on the same layout (scan shift, four-state reset,
floorplan and outline, register-file metrics, abstract, hand-off
constraints) and on the RTL (decision latency). The RTL is frozen at
commit `f0f1e3b` (specification section 13), and the outline is fixed in
the floorplan settings. The block is flat, so its sign-off timing is flat
timing.

Open, weak or not run, with reasons:

- The frequency loop overshoots at high amplitude: at full scale 9.0% of
  100-byte frames are lost within 40 kHz of carrier offset, and 1.4% at
  amplitude 124 (run 013). This is a functional defect inside the
  specified range, open in this release.
- With the samples about a quarter chip from the chip boundaries, the
  frequency loop settles 33 to 35 kHz off the true offset (10 to 14% of
  frames at random timing, run 013); no frame from amplitude 40 to 122
  was lost to it.
- Mutants 18, 19, 26 and 92 survive with no port-visible effect, and
  the pipe 1 queue write-enable mutant (101) cannot be reached, because
  a queue never holds 16 entries (specification section 12.2).
  The rising-edge-only case of design review DR-16 cannot occur; the
  nearest reachable case has a run.
- The kit's extra DRC rules and the density rules were not run
  (`decks.extra_rules = false`, which the sign-off command allows over
  10,000 cells and applies at a release too).
- The drop analysis is static, with the chip's TopMetal2 straps taken as
  10 um wide on a 150 um pitch. The chip owner's share of the 3% adds.
- The hand-off SPEF and Liberty take the sign-off corners' capacitance
  scaling of one nominal extraction; the Liberty hold arcs are up to
  45 ps optimistic against flat timing (integration notes, section 4.3).
- The requirements' estimate of 32,000 cells could not be met with the
  sizing parameter in range: three lanes (38,853 cells) overran (run
  001), so four lanes were frozen and the planned size is 42,000 cells.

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
| `make signoff` | everything from a clean checkout, the whole sign-off run and the project's own checks |
| `make release` | the same with the release bars, then the hand-off package |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF, plain SDC, DEF, timing reports and sign-off report in `build/handoff/`, with a manifest |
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
| `views/` | committed abstract and Liberty views of the block |
| `doc/` | specification, interface, microarchitecture, integration, review, release notes |
| `runs/` | the table of runs and a record of each run that decided something |
