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

![Routed layout of bintan](doc/bintan_layout.png)

## Targets and results

The figures come from the whole sign-off run 009 on commit `f0f1e3b`
(run record `runs/009_signoff_timing_loop.rst`), repeated to the same
figures by `make signoff` from a clean checkout of commit `3b97a1e`
(run 010).
The table of runs is `runs/README.rst`; sign-off's own figures are in
`runs/signoff.csv`.

| Target | Specification | Measured |
|---|---|---|
| Core clock `clk` | 120 MHz at slow, 1.08 V, 125 C, 5% OCV, 250 ps | setup slack +0.814 ns (func, slow) |
| Hold, both corners | 50 ps uncertainty | +0.061 ns worst (shift, fast); +0.092 ns (func, fast) |
| Fabric clock `hclk` | 50 MHz, asynchronous, 600 ps | met; crossings bounded and listed |
| Scan shift | 20 MHz, eight chains, clock gating | met; chains of 780 and 781 flops flushed on the netlist |
| Port budgets | streams 3.3 / 4.2 ns, AHB 9 ns | met from the mean clock arrival; port skew 69 ps |
| Throughput | 64 windows/us, no overrun | 64.00 windows/us, 0 overruns (workload run) |
| Decision latency | at most 12 cycles without contention | 11 cycles on every contention-free window (`make latency`, RTL) |
| Outline | 1.4:1, 56% starting utilization | 1,792.32 x 1,285.20 um die, 56.01% (59.1% placed) |
| Cells | planned 42,000 for four lanes (size check allows 1.5 times, 63,000) | 42,431 synthesized, four lanes |
| SRAMs | 4 x 512x32, 2 x 256x64 | 505,241 um2 of macros |
| Static IR drop | 3% per rail | 0.055% (0.66 mV), static, at the chip's strap crossings |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | met (routing check) |
| DRC, LVS, antennas | clean | clean (kit's extra DRC rules not run, see below) |
| Coverage | 90% lines and branches | 99.9% lines, 99.3% branches |
| Mutants | 26 of 30, 14 of 20 in control | 90%, 85% |
| Power | recorded | 47.8 mW on the workload run |
| Register file | placed area and longest read-port net | 151,617 um2 of cells; 1,175 um (tracking port) |

## Status

The block is signed off: the whole sign-off run 009 ended in SIGNOFF
PASS at both corners in the modes `func` and `shift`, with four lanes and
56% starting utilization as frozen, and the project's own checks passed on
the same layout (scan shift, four-state reset, utilization and floorplan,
register-file metrics) and on the RTL (decision latency). The RTL is
frozen (specification section 13).
The block is flat, so its sign-off timing is flat timing. No check is pending.

Skipped or open, with reasons:

- The kit's extra DRC rules and the density rules were not run
  (`decks.extra_rules = false`, which the sign-off command allows over
  10,000 cells and applies at a release too).
- The drop analysis is static, with the chip's TopMetal2 straps taken as
  10 um wide on a 150 um pitch. The chip owner's share of the 3% adds.
- The frequency loop's gain grows with signal power; at high amplitude and
  the default gain exponent the estimate stands 10 to 35% off the true
  offset (run 005).
- Surviving mutants with no port-visible effect: the sync-word address of
  the decision state (both save and load move), the dispatcher's
  windows-done pulse of pipe 1, and two unused state codes. Two survive
  that a port could see but no bench run reaches yet: the configuration
  latch step of pipe 1 (visible only when a snapshot lands in a two-cycle
  window) and pipe 1's queue write enable (visible only when all 16 odd
  channels queue at once).
- The register file's tracking read-port net is 1,175 um long, across
  the block to the decision unit and the scheduler; it meets timing.
- The requirements' estimate of 32,000 cells could not be met with the
  sizing parameter in range: three lanes (38,853 cells) overran (run 001),
  so four lanes were frozen and the planned size is 42,000 cells.

## Building and testing

The project needs the machine's sign-off command `signoff`, its
synthesis, layout, simulation and equivalence tools (named, with their
versions and the step each runs, in [tools/README.rst](tools/README.rst)),
OpenROAD, KLayout, Verilator, Python 3 with NumPy, and the IHP SG13G2 kit
in `$PDK_ROOT`. `build/` may be a link to a folder elsewhere.

| Command | What it does |
|---|---|
| `make test` | the CI test command: unit benches and their fault cases, sign-off of the design, bench, coverage and mutants, the flow through placement with its checks, the four-state reset simulation, the equivalence proof of the placed netlist and the early sign-off |
| `make all` | synthesis to the routed ECO database, GDS and hand-off views |
| `make signoff` | everything from a clean checkout, the whole sign-off run and the project's own checks |
| `make cases` | regenerates the bench cases from the reference model |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/`, `tests/` | testbenches, generated cases, fault patches |
| `model/` | bit-exact reference model and case generator |
| `constraints/` | SDC for the modes `func` and `shift`, and the layout's |
| `flow/` | one Tcl script per layout stage, settings by stage |
| `scripts/` | the project's own checks and the flow's scripts in Python and shell |
| `tools/` | tool commands, synthesis script and tool notes |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, microarchitecture, integration, review |
| `runs/` | the table of runs and a record of each run that decided something |
