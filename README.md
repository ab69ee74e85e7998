<!-- ---------------------------------------------------------------------
  README.md
  Bintan-DSSS despreader and correlator pool
---------------------------------------------------------------------- -->
# Bintan-DSSS

Bintan-DSSS is the 32-channel O-QPSK DSSS despreader and correlator pool
of a Wi-SUN field-area-network concentrator. It takes every hopping
channel from the channelizer on one AXI4-Stream and derotates and
differentially detects the samples in two despreader pipes. Four
correlator lanes search every 32-chip window of both sample phases of
every channel against the 16 IEEE 802.15.4 chip sequences, and the
decided symbols of each acquired frame are sent to the MAC buffer. The
design is one flat IHP SG13G2 block, `bintan`, closed at 120 MHz on the
core clock and 50 MHz on the fabric clock, with six SRAMs and its
configuration and status registers on AHB-Lite. Releases 1.0, 1.1,
2.0, 2.4, 2.5, 2.6, 2.7 and 2.8 are signed off in both modes at the slow and
fast corners, and releases 2.1, 2.2 and 2.3 are not, because the
mutation check stays open on a tool row (section 3). Release 2.8, the
latest, is release 2.7, with its self-test of the six SRAMs, spare
cells and metal-programmable `ID`, with one more erratum fixed: a frame
whose first chip came within about two samples of the end of another
sender's preamble that started no frame could be lost, its first
preamble symbols taken by the earlier acquisition. It is signed off:
its release run on the release commit `ae01ef1` ended in SIGNOFF PASS
at the release bars (run 072).

<img src="doc/bintan_edge_layout.png" alt="Routed layout of bintan, release 2.8" width="400">

The figures below come from release 2.8's design commit `64d2d07` (runs 067 to 069, and 072 for the kit's extra DRC rules and the release run's mutation check) and release 1.0's design commit `ad978a9` (run 014).

## 1. Targets and Results

The targets of the specification and the results of release 1.0, the
first signed-off release, and of release 2.8, the latest, are given in
the following table. Every figure names the run that made it. The table
of runs is `runs/README.rst`, and the sign-off's own figures are in
`runs/signoff.csv`.

| Item | Target | 1.0 (run 014) | 2.8 (runs 067 to 069) |
|---|---|---|---|
| Core clock `clk` | 120 MHz at slow, 1.08 V, 125 C, 5% OCV, 250 ps | setup slack +0.816 ns (run 014) | setup slack +0.677 ns, from the self-test controller's element register to collar 1's record clock gate; outputs +0.933 ns, core reset recovery +3.87 ns (run 069) |
| Hold, both corners | 50 ps uncertainty | +0.072 ns worst, fast (run 014) | +0.064 ns worst, fast (run 069) |
| Fabric clock `hclk` | 50 MHz, asynchronous, 600 ps | met, crossings bounded and listed (run 014) | met, insertion 1.094 ns, 303 crossings listed (run 069) |
| Scan shift | 20 MHz, eight chains, clock gating | chains of 780 and 781 flops flushed (run 014) | chains of 874 and 875 flops flushed, self-test flops on them, spare flops on none (run 069) |
| Port budgets | streams 3.3 / 4.2 ns, AHB 9 ns | met, port skew 148 ps (run 014) | met, port skew of `clk` 484 ps in `func` against 500 ps, 591 ps in `shift` against 1,500 ps (run 069) |
| Clock tree | recorded | skew 0.226 ns, insertion 2.558 ns (run 014) | skew 0.887 ns, insertion 2.731 ns (run 069) |
| Frequency loop | every frame from amplitude 50 to 127, 40 kHz, sigma 6 | 9.0% of frames lost at full scale (run 013) | none lost of 1,800 frames of 127 bytes from amplitude 50 to 127, 40 kHz and 500 ppm of either sign, sigma 0 to 6, nor of 3,000 short frames alone drawn over the whole range, 400 pairs of opposite offset, 1,200 frames 0 to 1,600 samples after a transmission of the opposite offset that started no frame, 2,400 frames at short gaps after such a transmission, nor of 10,000 frames at the opposite offset 0 to 2 samples after one, of which 2.7's model lost 9; the frames of the case `edge_preamble`, which 2.7 loses, received (runs 067, 069) |
| Throughput | 64 windows/us, no overrun | 64.00 windows/us, 0 overruns (run 014) | 64.00 windows/us, 0 overruns (run 069) |
| Decision latency | at most 12 cycles without contention | 11 cycles, `make latency` on the RTL (run 014) | 11 cycles (run 069) |
| Outline | 1.0: fixed die 1,792.32 x 1,285.20 um, 56% starting utilization. From 2.0: at most 1,900,000 um2, 1.4:1, 70% within one point | 56.01% starting, 59.0% placed (run 014) | 2.0's die of 1,620.48 x 1,160.46 um and pins, 77.79% placed (runs 068, 069) |
| Cells | planned 42,000 for four lanes (size check allows 1.5 times, 63,000) | 42,431 synthesized (run 014) | 41,605 synthesized; 52,467 placed with 1,200 spare cells (run 069) |
| SRAMs | 4 x 512x32, 2 x 256x64 | 505,241 um2 of macros (run 014) | unchanged, 2.0's places; self-test of all six, its fault table met (run 069) |
| Static IR drop | 3% per rail | 0.138%, 1.66 mV (run 014) | 0.155%, 1.86 mV (run 069) |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | met (run 014) | met (run 069) |
| Global routing | no overflow at the adjusted capacity | no overflow (run 014) | not met: after the repairs the router's incremental route leaves one gcell edge one track over, with free tracks, and the project's map counts 10 gcells over by one or two tracks on Metal5; the first route ends without overflow, and detailed route is clean (run 068) |
| DRC, LVS, antennas | clean | clean (run 014), kit's extra rules clean (run 018) | clean (run 069), kit's extra rules clean (run 072) |
| Coverage | 90% lines and branches | 99.9% lines, 99.3% branches (run 014) | 99.3% lines, 99.0% branches (run 069) |
| Mutants | 85% of 30, 70% of 20 in control | 90%, 90% (run 014) | 86.7%, 80% by the own bench (run 069); 86.7%, 85% in the release run, with a case added for the survivor (run 072) |
| Power | recorded, and from 2.1 at most 40.0 mW on the workload run | 47.1 mW on the workload run (run 014) | 23.91 mW on the workload run (run 069) |
| Register file | placed area and longest read-port net | 151,417 um2, 738 um (run 014) | 150,820 um2, 697 um, in its region (run 068) |

## 2. Releases

The releases are listed in the following table. `make signoff` rebuilds
every one of them from a clean checkout. What each release changed, its
figures, errata and open items are given in the
[Release Notes](doc/release_notes.rst), one section per release.

| Release | Commit | Configuration | Verdict | Runs |
|---|---|---|---|---|
| 1.0 | `e41f59d`, design `ad978a9` | `signoff/bintan.toml` | signed off, SIGNOFF PASS | 014 to 016 |
| 1.1 | `9f1bb04`, design `396f308` | `signoff/bintan_eco.toml` | signed off, SIGNOFF PASS | 018 to 020 |
| 2.0 | `c9ad4b6`, design `41a3f33` | `signoff/bintan_compact.toml` | signed off, SIGNOFF PASS | 022 to 024 |
| 2.1 | `b742158`, design `fcc28af` | `signoff/bintan_gated.toml` | not signed off, SIGNOFF OPEN on a tool row, SIGNOFF FAIL at the release bars | 026 to 029, 035, 039 |
| 2.2 | `ce0ecb0` | `signoff/bintan_gated_eco.toml` | not signed off, SIGNOFF OPEN on a tool row, SIGNOFF FAIL at the release bars | 037 to 039 |
| 2.3 | `7b0fa35`, design `1004e16` | `signoff/bintan_spares.toml` | not signed off, SIGNOFF OPEN on a tool row, SIGNOFF FAIL at the release bars | 040 to 044 |
| 2.4 | `bc95cba`, design `713c993` | `signoff/bintan_mbist.toml` | signed off, SIGNOFF PASS, also at the release bars | 045 to 048 |
| 2.5 | `8286471`, design `54138f7` | `signoff/bintan_errata.toml` | signed off, SIGNOFF PASS, also at the release bars | 049 to 052 |
| 2.6 | `d16a225`, design `2c9aad4` | `signoff/bintan_freq.toml` | signed off, SIGNOFF PASS, also at the release bars | 056 to 059 |
| 2.7 | `86665c6`, design `5eadc2b` | `signoff/bintan_gap.toml` | signed off, SIGNOFF PASS, also at the release bars | 061 to 066 |
| 2.8 | `ae01ef1`, design `64d2d07` | `signoff/bintan_edge.toml` | signed off, SIGNOFF PASS, also at the release bars | 067 to 072 |

`make signoff` runs the releases in chains side by side, two at a time
by default, 2.6's chain waiting for 2.5's layout, 2.7's for 2.6's and
2.8's for 2.7's. From a clean checkout of `ccf7753`, whose stage inputs
of 2.8 are those of its release commit, `make edge-all` rebuilt 2.8's
layout at the Makefile's 4 threads with DEFs and netlist byte-identical
to run 068's at 8 threads, in 3 min 33 s (run 070); its sign-off and
the other chains were not run from that commit. On the new machine of
runs 067 to 072, `make freq-all gap-all` rebuilt 2.6's and 2.7's
layouts from the committed files, 2.7's with the figures of run 062;
their sign-offs were not run again. From a clean checkout of 2.7's
release commit, `make gap-all` rebuilt 2.7's layout with byte-identical
DEFs in 3 min 20 s (run 066). From a clean checkout
of 2.6's release commit, its chain alone rebuilt 2.5's and 2.6's layouts
with byte-identical DEFs and ended in SIGNOFF PASS with every own check
passing, in 57 minutes (run 060); the other chains were not run from
that commit. From a clean checkout of 2.5's release commit, in three
chains, 1.0, 1.1, 2.0, 2.4 and 2.5 ended in SIGNOFF PASS and 2.1 to 2.3
in SIGNOFF OPEN on their tool rows, with 2.5's DEF byte-identical (run
053); 2.4's own snapshot-hold check failed there on a make macro that
2.5's include shared, renamed in `b177260`, and the hand-off was not
run. From a clean checkout of 2.4's release commit it rebuilt
all seven releases in 2 h 10 min, followed by `make handoff` (run 048),
against 3 h 52 min for six releases one after the other in run 044.

The kit's extra DRC rules ran clean on 2.3's layout in its release run
042, and the congestion map of run 040 boxes 33 overflows, the gcells
that the incremental route's report lists, which hold the 42 edges that
the router's summary counts.

Release 2.5 is a fresh layout of 2.4's fixes by 2.4's stages, since its
39 new flops exceed what the spare islands near the scheduler hold.
Release 2.6 is a fresh layout of 2.5's sources with its patch by 2.5's
stages: its two flops and about ten cells would fit the spare islands,
but the project has no script that maps logic onto spare cells, so the
chip takes 2.6's base layers too. Release 2.7 is a fresh layout of
2.6's sources with its patch by 2.6's stages, for the same reason: its
eighteen flops and about 170 cells would fit the islands, and the chip
takes 2.7's base layers too. Release 2.8 is a fresh layout of 2.7's
sources with its patch by 2.7's stages, for the same reason: it adds no
flop and about thirty cells. No ECO or metal-change script was written
for any of the four, so none stands outside the build (specification
sections 19.4, 20.3, 21.3 and 22.3).

Release 2.2 was first released at commit `13d2b40` (runs 033 to 035).
It was replaced by `ce0ecb0` after the project's formal model found a
handshake slip after a core reset (run 036).

## 3. Pending Items

A release with an open row in `signoff/pending` is not signed off. Only
SIGNOFF PASS from the `signoff` command counts as signed off, and
SIGNOFF OPEN does not. Every row of `signoff/pending` is given with its
figure, bar and reason in the following table. No other row is pending,
and 1.0, 1.1, 2.0, 2.4, 2.5, 2.6, 2.7 and 2.8 have none. The three rows
were tried again with `signoff` 1.6d in run 071: 2.2's and 2.3's stayed
open with the survivors that their reasons name, and 2.1's passed on
the added bench, as in runs 035 and 048, while 2.1's own bench stayed
at 25 of 30, so its row stays for the release bars. Releases 2.3, 2.4,
2.5, 2.7 and 2.8 also miss the target of no global-route overflow at
the adjusted capacity (42, 2, 1, 3 and 1 edges, one track each, with
free tracks and a clean detailed route), and for
2.6 it is not shown met: the router reported no overflow, but its log
gives no final figure after a reroute, and the project's congestion map
counts 7 gcells one or two tracks over (run 057). These and the weak
items of each release are listed in the release notes.

| Item | Figure | Bar | 2.8 (runs 067 to 069) |
|---|---|---|---|
| `bintan_spares:mutants:all` | 25 of 30 caught (83.3%), by the locked bench alone and with the added snapshot-hold bench (runs 040 to 042, 044, 053, 054, 064 and 071, `signoff` 1.6d); survivors 6, 17, 20, 28 and 31, all changing no output | 26 of 30 (85%) | tool: the mutation check's own proof of unchanged outputs stops after 20 s of CPU, which patience does not extend, and leaves undecided five mutants of the 2.3 RTL that change no output of the block, 2.2's draw in units that 2.3 leaves byte-identical to 2.2's (17 and 31 drop the reset of registers that are written before they are read, 20 lets the unreachable mode code 7 match PHR_LO, 28 is 1.0's masked mutant of specification section 12.2, and 6 captures the status snapshot on every hclk cycle of a request, which the settle chain of the status request keeps from changing the status registers), so the class stops at 25 of 30 against 26 whatever the bench; the project's own proofs stand in: on those units make gated-eco-mutant-proofs proved 6, 7 and 31, 6 under the Interface document's reset widths with the clocks at 120 and 50 MHz, 17 with scan_en low, and 20 and 28 only under stated assumptions on the neighbouring units (run 037), and make spares-mutant-proofs gave the same on 2.3's copy (run 043) |
| `bintan_gated_eco:mutants:all` | 24 of 30 caught (80.0%), by the locked bench alone and with the added snapshot-hold bench (runs 037 to 039, 053, 054, 064 and 071, `signoff` 1.6d); survivors 6, 7, 17, 20, 28 and 31, all changing no output; own proofs in runs 036 and 037 | 26 of 30 (85%) | tool: the mutation check's own proof of unchanged outputs stops after 20 s of CPU, which patience does not extend, and leaves undecided six mutants of the 2.2 RTL that change no output of the block, 2.1's draw (7, 17 and 31 drop the reset of registers that are written before they are read, 20 lets the unreachable mode code 7 match PHR_LO, 28 is 1.0's masked mutant of specification section 12.2, and 6 captures the status snapshot on every hclk cycle of a request, which changed the status registers only after the handshake slip that the settle chain of the status request now prevents), so the class cannot reach 26 of 30 whatever the bench; the project's own proofs stand in (make gated-eco-mutant-proofs: 6, 7 and 31 proved, 6 under the Interface document's reset widths with the clocks at 120 and 50 MHz, 17 proved with scan_en low, 20 and 28 only under stated assumptions on the neighbouring units; run 037) |
| `bintan_gated:mutants:all` | 24 of 30 caught (80.0%) by the locked bench in runs 026 to 029 and 25 of 30 (83.3%) with the added status-hold bench; in run 035 (`signoff` 1.6d) the check decided mutant 7, giving 25 of 30 by the locked bench, which binds at a release, and 26 of 30 with the added bench; in run 039 it left mutant 7 undecided again, 25 of 30 with the added bench; in run 048 it decided it again, giving SIGNOFF PASS with the added bench while 2.1's own bench stays at 25 of 30 (83.3%); in run 053 it left it undecided again, 25 of 30 with the added bench, SIGNOFF OPEN; in run 054 it set it aside by rule and redrew it, 26 of 30 with the added bench and 25 of 30 (83.3%) by 2.1's own bench; in run 064 it left it undecided again, 25 of 30 with the added bench and 24 of 30 (80.0%) by 2.1's own bench; in run 071 it proved it equivalent, 26 of 30 with the added bench (PASS) and 25 of 30 (83.3%) by 2.1's own bench | 26 of 30 (85%) | tool: the mutation check's own proof of unchanged outputs stops after 20 s of CPU, which patience does not extend, and leaves undecided five mutants of the 2.1 RTL that change no output of the block (7, 17 and 31 drop the reset of registers that are written before they are read, 20 lets the unreachable mode code 7 match PHR_LO, 28 is 1.0's masked mutant of specification section 12.2), so the class cannot reach 26 of 30 whatever the bench; the project's own proofs stand in (make gated-mutant-proofs: 7 and 31 proved, 17 proved with scan_en low, 20 and 28 only under stated assumptions on the neighbouring units); the sixth survivor of the locked bench, 6, does change the status registers when the core reset is asserted alone during a status capture, and the added bench status_hold_tb catches it, which the check counts except at a release (25 of 30) |

## 4. Building and Testing

The project needs the machine's sign-off command `signoff`, OpenROAD
and its timer, KLayout, Verilator, Python 3 with NumPy, and the IHP
SG13G2 kit in `$PDK_ROOT`. Synthesis, the router, the simulator and the
equivalence checker are listed with their versions and the step each
runs in [tools/README.rst](tools/README.rst). `build/` may be a link to
a folder elsewhere. The main make targets are given in the following
table.

| Command | What it does |
|---|---|
| `make test` | the CI test command (section 5) |
| `make all` | release 1.0 from synthesis to its routed ECO database, GDS and hand-off views |
| `make compact-all`, `make gated-all` | release 2.0 and release 2.1 from synthesis to the routed database, GDS and feed points |
| `make gated-eco-all` | release 2.2: its sources and synthesis, the ECO stages on 2.1's final database, GDS, frozen table and feed points |
| `make spares-all` | release 2.3: its sources and synthesis, the island stage and 2.1's stages in 2.0's outline, GDS and feed points |
| `make mbist-all` | release 2.4: its sources with the self-test patch, 2.3's synthesis script, the island stage and 2.3's stages in 2.0's outline, with 2.4's own placement, tree and ECO edits, GDS and feed points |
| `make mbist-faults` | the fault-table simulation of 2.4, a stuck bit and a coupling fault in each SRAM, and `make mbist-faults-bad`, which passes only if a wrong table entry fails it |
| `make mbist-bench-rtl` | every run of 2.4's bench copy in the simulator on the RTL (`-synth` and `-final` on the netlists), and `make mbist-enable-rule-bad`, which passes only if the enable-rule assertion fails without the block of the buffers' enables |
| `make mbist-run-power` | the power of one self-test run on 2.4's final layout |
| `make errata-all` | release 2.5: its sources with the errata patch and their cases, 2.3's synthesis script and 2.4's stages in 2.0's outline, GDS and feed points |
| `make errata-on-2.4` | each case that 2.5 adds or tightens, run on 2.4's RTL, where it must fail on its fault; `make errata-requeue` and `make errata-requeue-on-2.4` hold pipe 1's loads and toggle four channels, which must pass on 2.5 and fail on 2.4 |
| `make errata-loop-range` | the loop range study of 2.5's model over the loops' bounds, drift included, and over frame pairs of opposite offset, which fails on any frame lost, and `make errata-loop-range-bad`, which passes only if 2.4's model loses frames |
| `make freq-all` | release 2.6: its sources with the patch of 2.6 and their cases, 2.3's synthesis script and 2.5's stages in 2.0's outline, GDS and feed points |
| `make freq-on-2.5` | the cases that 2.6 adds, `lost_preamble` and `lost_delimiter`, run by 2.6's bench on 2.5's RTL, where they must fail at channel 9's frame |
| `make freq-loop-range` | the loop range study of 2.6's model, with 1,200 frames after a transmission of the opposite offset that starts no frame (`--bursts 200`), which fails on any frame lost, and `make freq-loop-range-bad`, which passes only if 2.5's model loses frames |
| `make gap-all` | release 2.7: its sources with the patch of 2.7 and their cases, 2.3's synthesis script and 2.6's stages in 2.0's outline, GDS and feed points |
| `make gap-on-2.6` | the cases that 2.7 adds, `gap_frequency` and `gap_count`, run by 2.7's bench on 2.6's RTL, where they must fail at channel 9's frame |
| `make gap-loop-range` | the loop range study of 2.7's model, adding 2,400 frames after a transmission that starts no frame at gaps under one visit, near one or two symbols and up to five symbols (`--gaps 200`), which fails on any frame lost, and `make gap-loop-range-bad`, which passes only if 2.6's model loses frames |
| `make edge-all` | release 2.8: its sources with the patch of 2.8 and their cases, 2.3's synthesis script and 2.7's stages in 2.0's outline, GDS and feed points |
| `make edge-on-2.7` | the case that 2.8 adds, `edge_preamble`, run by 2.8's bench on 2.7's RTL, where it must fail at channel 12's frame |
| `make edge-loop-range` | the loop range study of 2.8's model, adding 10,000 frames at the opposite offset 0 to 2 samples after a transmission that starts no frame (`--edges 1000`) and 3,000 frames alone drawn over the whole range (`--alone 3000`), which fails on any frame lost, and `make edge-loop-range-bad`, which passes only if 2.7's model loses frames |
| `make spares-check-plan` | the spare-plan check of 2.3's placed layout (`-final` for the final one), and `make spares-check-plan-bad`, which passes only if the check fails with island `spare_3_2` removed (`make mbist-check-plan` and its cases for 2.4) |
| `make signoff` | every release from a clean checkout, each with its whole sign-off run and the project's own checks; releases that share no layout run side by side, two at a time unless `SIGNOFF_CHAINS` says otherwise, with a log of each in `build/signoff/chains/` |
| `make release` | release 2.8 with the release bars, its own checks and hand-off package (`make release-2.7` to `make release-1.0` for the earlier releases) |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF, plain SDC, DEF, timing reports, sign-off report and manifest of each release, in `build/handoff/` (1.0), `build/handoff_eco/` (1.1), `build/handoff_compact/` (2.0), `build/handoff_gated/` (2.1), `build/handoff_gated_eco/` (2.2), `build/handoff_spares/` (2.3), `build/handoff_mbist/` (2.4), `build/handoff_errata/` (2.5), `build/handoff_freq/` (2.6), `build/handoff_gap/` (2.7) and `build/handoff_edge/` (2.8) |
| `make check-inputs-1.0` | every input of a 1.0 stage against 1.0's design commit (`make check-inputs-2.0` to `-2.7` for the inputs of 2.0 to 2.7) |
| `make gated-eco-snapshot-hold` | the snapshot-hold bench on 2.2's RTL (`-netlist` for the ECO's netlist), and `make gated-eco-on-2.1`, `-1.1` and `-1.0` on the earlier releases, where four cases fail (errata 3 and 4, listed misses) |
| `make errata-hclk-rate` | the rate bench: core resets of the minimum width stepped over two `hclk` periods after a status request's first sample, on 2.5's reset synchronizer and status crossing, where no capture may take a changing snapshot at 20 and 30 ns; `make errata-hclk-rate-bad` passes only if some do at 40 ns, and `make errata-hclk-rate-sweep` gives the figures from 20 to 40 ns; `make freq-hclk-rate`, `make gap-hclk-rate` and `make edge-hclk-rate`, with `-bad`, run it on 2.6's, 2.7's and 2.8's copies |
| `make gated-eco-slip-bad` | the `slip` case on a copy of 2.2's RTL without the settle chain, which passes only if the case fails there |
| `make gated-eco-handshake-proof` | the proof of the status crossing's `snapshot_held` under the Interface timing, and its counterexample without the settle chain (about 22 minutes) |
| `make spares-mutant-proofs`, `make gated-eco-mutant-proofs`, `make gated-mutant-proofs` | the project's own proofs that the surviving mutants of 2.3, 2.2 and 2.1 change no output |
| `make spares-reach` | the delay that a detour through an X1 spare adds at the slow corner, from which the island pitch is derived |
| `make gated-status-window` | the status-hold bench with core resets ahead of a status capture, which fails on the RTL of 1.0 to 2.1 (erratum 3, a listed miss), and `make gated-status-window-held` passes on a copy whose snapshot keeps its value through the core reset |
| `make timing` | timing reports of every mode and corner from the hand-off views |
| `make views-commit` | copies the rebuilt abstract and Liberty views into `views/` |
| `make cases` | regenerates the bench cases from the reference model |

## 5. Continuous Integration

`.ci/run` installs the packages it needs, checks the machine's tools and
runs `make test`. With release 2.8, CI moved its lock, design, bench,
coverage and mutation runs, its flow through placement, its reset,
snapshot-hold and rate benches and its bench steps from 2.7 to 2.8, and
added the check of 2.7's stage inputs, the lock check of 2.7's
configuration and the new case on 2.7. Its 46 steps passed in 15.8
minutes on the release commit `ae01ef1` from a clean clone with an
empty `HOME`, on a machine that also ran 2.8's release run and the
kit's extra DRC rules. The steps are the following:

- the unit benches and their fault cases
- the checks that every input of a 1.0, 2.0, 2.1, 2.2, 2.3, 2.4, 2.5, 2.6 and 2.7 stage equals its design or release commit's, each with its bad case, and the lock check of the 1.0, 1.1, 2.0, 2.1, 2.2, 2.3, 2.4, 2.5, 2.6 and 2.7 configurations
- 2.8's lock, design, bench with the snapshot-hold bench, coverage and mutants
- 2.8's flow to placement with its constraint, floorplan, drop-in, scan and spare-plan checks, the moved-pin and removed-island cases, the equivalence proof of its placed netlist and the early sign-off of its placed database
- four-state reset of 2.8's RTL and synthesized netlist with a watch on every gate and a read of every self-test register after each reset, and the unknown gate enable, missing fail-bit reset and bad reset cases
- the snapshot-hold bench on 2.8's RTL, the 1 ns core resets, which the RTL assertion must catch without the settle chain and which 2.2's RTL must hold, and the `slip` case, which must fail without the chain
- the rate bench on 2.8's copy, which must hold the status crossing at an `hclk` period of 20 and 30 ns and catch it at 40 ns
- the bad floorplan and bad constraint cases
- 2.8's fault-table simulation and its wrong-entry case, the twelve runs of its bench copy on the RTL in the simulator, the enable-rule case, the new case on 2.7's RTL, which must fail there, and the requeue bench on 2.8

2.2's ECO stages need 2.1's routed database, so they run in
`make signoff` and not in CI.

## 6. Repository

The folders of the repository are listed in the following table.

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/`, `tests/` | testbenches, generated cases, fault patches |
| `model/` | bit-exact reference model, case generator, loop study |
| `constraints/` | SDC for the modes `func` and `shift`, and the layout's |
| `flow/` | one Tcl script per layout stage, settings by stage, views and timing |
| `scripts/` | the project's own checks and the flow's scripts in Python and shell |
| `tools/` | tool commands, synthesis script and tool notes |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `views/` | committed abstract and Liberty views of release 1.0 |
| `eco/` | release 1.1: patches on the 1.0 sources, the ECO's layout scripts and make includes, committed views |
| `compact/` | release 2.0: settings, layout constraints, tree stage, make includes, committed views, the list of 1.0's stage inputs |
| `gated/` | release 2.1: clock-gating patch, settings, layout constraints, tree stage, make includes, committed views, 2.0's outline and stage inputs, bench additions, mutant proofs |
| `gated_eco/` | release 2.2: snapshot patch, the ECO's stage scripts, edit finder, frozen table writer, make includes, snapshot-hold bench, committed views, 2.1's outline and stage inputs |
| `spares/` | release 2.3: `ID` patch, settings, island and placement stages, view script, spare-plan check, make includes, committed views, 2.2's outline and stage inputs |
| `mbist/` | release 2.4: self-test patch, settings, stage wrapper, placement, tree and ECO stages, make includes, fault-table, reset and power benches, design description, committed views, 2.3's outline and stage inputs |
| `errata/` | release 2.5: errata patch, make includes, design description, requeue and rate benches, loop range study, committed views, 2.4's outline and stage inputs |
| `freq/` | release 2.6: patch of the frequency rule with its cases, make includes, design description, committed views, 2.5's outline and stage inputs |
| `gap/` | release 2.7: patch of the quiet window and the kept grid with its cases, make includes, design description, committed views, 2.6's outline and stage inputs |
| `edge/` | release 2.8: patch of the faded decision with its case, make includes, design description, committed views, 2.7's outline and stage inputs |
| `doc/` | specification, interface, microarchitecture, integration notes, design review, release notes and their pictures |
| `runs/` | the table of runs and a record of each run that decided something |
