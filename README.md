# loure-tical

loure-tical is the background calibrator of the four-way interleaved ADC in a
330 MS/s time-of-flight digitizer. It corrects the offset, gain and sampling
skew of each sub-ADC path with a fractional-delay FIR, and it estimates those
errors itself by averaging a pulser-injected transient and running an LMS pass
against a reference template. The block is one flat level, `loure_tical`, in
sky130hd at 82.5 MHz with nine kit SRAMs. It comes in two revisions, the base
with the 57 corrected-sample pins (`cor_*`) on the east edge, and the north
revision `loure_tical_eco`, in which an I/O ECO on the routed base moves them
to the north edge.

<img src="runs/img/route_v12_base_run33.png" width="440" alt="Routed 1.2 base, run 33">

*Routed 1.2 base, run 33.* The averager SRAMs lie along the north edge, the
template SRAMs along the south edge and the history SRAM in the logic band.

## 1. Targets and results

The table gives the limits of signoff/loure_tical.limits.toml and
signoff/loure_tical_eco.limits.toml against the figures of release 1.2
(commit cc85be4), the newest release, from run 33: `make signoff
SIGNOFF_FLAGS=--record` from a clean clone of commit 34dbea1, whose build
inputs equal cc85be4's, then `signoff run --release` on each database
(runs/33_release_1_2.rst). Release 1.1.1's column is run 28's (commit
7ca68a2). Sign-off figures come from `signoff run` with extracted
parasitics, 5% OCV and a 10% derate on the SRAMs, whose typical-only
Liberty makes slacks through them estimates.

| Target | Limit | 1.2 base | 1.2 north | 1.1.1 base |
|---|---|---|---|---|
| Setup, func, `smp_clk` 12.121 ns, `ctl_clk` 50 ns | slack at least 0 | +0.792 ns at ss | +0.499 ns at ss | +0.148 ns at ss |
| Hold, func | slack at least 0 | +0.079 ns at ff | +0.079 ns at ff | +0.077 ns at ff |
| Scan shift, 40 ns | slack at least 0 | met in sign-off, all eight chains shift | met in sign-off, all eight chains shift | met, all eight chains shift |
| Die area | at most 6.121e6 um2 | 6.120e6 um2 | 6.120e6 um2 | 6.120e6 um2 |
| `smp_clk` insertion / skew at ss | 3.5 / 0.6 ns | 3.323 / 0.533 ns | 3.323 / 0.533 ns | 3.370 / 0.523 ns |
| Clock-pin slew at tt | 150 ps | 102.8 ps | 102.8 ps | 144.9 ps |
| SRAM input slew | 0.5 ns | 0.444 ns at ss | 0.444 ns at ss | 0.436 ns at ss |
| Static IR drop | 3% per rail | 0.063% | 0.063% | 0.063% |
| Spare cells | about 2%, at most 3% without a stated reason | 1,560 in 120 islands: 2.82% of the routed base's 55,385 design cells, 3.13% at global placement (specification, section 13.2); farthest flop 122.6 um from a spare of each type (limit 150) | the base's spares, reach the same | none |
| Power, workload at tt | about 112 mW (estimate) | 137.5 mW | 137.5 mW | 136.9 mW |
| Bench: samples per cycle, latency, pass | at least 4; at most 7 and 2,200 cycles | 4, 7, 2,096 | the same RTL | 4, 7, 2,096 |
| Sign-off verdict | SIGNOFF PASS | `--release` PASS, 30 passed | `--release` PASS, 31 passed | `--release` PASS, 31 passed |

RELEASES.md gives every release's databases, verdicts and figures, and
runs/history.rst the runs behind them and the repository's layout.

## 2. Closed and open

Closed:
- Releases 1.0 (commit 28a49b6), 1.1 (f5eb4ec), 1.1.1 (7ca68a2) and 1.2
  (cc85be4), each revision signed off with `--release` (RELEASES.md).
- No listed miss of sign-off, since signoff/pending is empty.
- `make signoff` from a clean clone of 34dbea1 built both 1.2 revisions and
  signed them off in 1 h 37 min 13 s (run 33): `SIGNOFF PASS loure_tical:
  28 passed` and `SIGNOFF PASS loure_tical_eco: 29 passed` with
  `--record`, and every own check and view check passed, the SRAM input
  slew among them (worst 0.444 ns at ss, with the pin buffers of commit
  dd5de95). `--release` on the same databases, with the lock compared,
  ended `SIGNOFF PASS loure_tical: 30 passed` and `SIGNOFF PASS
  loure_tical_eco: 31 passed`. The commits after 34dbea1 change documents,
  the recorded figures that `--record` writes, and a figure script that no
  target reads.
- The run 31 misses came from global routes that the detailed-routing
  step's reroutes took round the congested central cluster; placement
  density 0.35 and the antenna repair moved to the routed repair removed
  them (runs/32_release_1_2_signoff.rst, sections 2 to 4).
- CI (`.ci/run` with an empty HOME) from a clean clone of cc85be4 passed in
  11 min 58 s (run 33, section 8).
- `make release-1.0-check` from a clean clone of cc85be4 rebuilt release
  1.0's base byte-identical in 44 min 57 s (run 33, section 9). The later
  commits change documents only.
- The control port holds the done flag and the read word through a
  sample-domain reset (commit de4b3a0). The bench test `reset_read` makes
  831 reads of `ID` at each of two reset lengths with no miss, and misses
  468 and 67 of them on the old port, where the read word watch fails too
  (`make bench-assert-fault-reset`; run 31, section 2). Releases 1.0 to
  1.1.1 keep the fault (RELEASES.md, section 4.1).
- Release 1.2's layout carries the mended control port through the whole
  flow, so it needs no functional ECO. Release 1.1.1's functional ECO
  (eco/func_eco.tcl, eco/func_patch.py and the `func-*` targets) stays in
  the tree outside release 1.2's build and CI; `make signoff-1.1` runs it,
  and run 29 ran it from a clean clone of c73d298 (exit 0, 5 h 51 min).
- The interface specification states the swap's pending flag, the end of
  WAIT, `MISSED`, the refused and combined `CTRL` writes, `ABORTED`, the
  resets and the cycles in which a `CTRL.CANCEL` takes effect as the RTL
  behaves (commits 0162502 and f555d20).
- The RTL, bench, model, unit test, gate proof and own checks, each seen to
  fail on its deliberate bad input.

Open:
- Release 1.2's flow keeps two tool stops out of its way rather than
  solving them: the detailed-routing step's diode repair stopped with
  GRT-0183 (heap underflow in maze routing), so the antennas are repaired in
  the routed repair; and there 37 nets whose global route misses a pin
  (RSZ-0074) are held out of the slew, SRAM and hold repairs, and only
  sign-off judges them. Global routing is still allowed to end with
  overflow; in runs 32 and 33 the first routing left 1 gcell over (total
  overflow 2) at an SRAM pin face, and the routing after the antenna diodes
  none.
- The spares are 3.13% of the design cells at global placement (2.82% of
  the routed base's design cells), over the 3% mark, because density 0.35
  spreads the flops that the 150 um reach must cover (specification,
  section 13.2).
- `ID` reads 0x4C540101 in release 1.2 as in 1.1, so the mended logic
  cannot be told from 1.1 by its register.
- `make signoff-1.1` (release 1.1.1's chain) was not run again after its
  sign-off configurations moved to signoff/release_1_1, took their own names
  and read the 1.1 RTL from release/1.1.
- Release 1.1.1's own items: the far-net corridors are one L per pin pair,
  not chosen by congestion; the functional ECO reroutes 1,067 nets whose
  pins did not change, 38 of them clock nets (runs 25 and 28); the second
  timing round makes up the slack that rerouting costs the first (0.113 ns
  in run 22); clock-pin slew at tt is 144.9 ps against 150 ps (run 28),
  because the functional ECO stage attaches each new flop to the nearest
  leaf net by distance alone, and it must choose by load too before it is
  used again; chain 2 takes 10 of the 17 new flops.
- The bench counts `SWAP_COUNT` only to about 43 and never wraps it, so the
  mutant draw would not catch a stuck bit above bit 5. Its swap-cycle read
  check rests on two readings that the ports cannot show. `make swap-count`
  covers the counter but drives its swap inputs directly.
- Carried over from 1.0:
  - One mutant survivor, the averager clock gate's enable stuck at 1, shown
    harmless by `make gate-proof` in functional mode only.
  - Clock margins at ss are thin, 0.177 ns of insertion and 0.067 ns of
    skew on the 1.2 base (run 33).
  - The power check counts the SRAM power about twice, and the IR drop is
    judged at that higher power.
  - The ECO pin order has not been agreed with the readout block.
  - Two uncovered points, reached only in scan shift or never, are not excluded.
  - The ss SPEF once failed to read in `make views-eco`, for a cause not found.

runs/history.rst, section 4, gives the older items in full, and the records
of runs 32 and 33 the new ones.

## 3. Tools

The machine's `signoff` command is the project's sign-off tool, and only
SIGNOFF PASS counts as signed off. The project also needs
OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in),
SymbiYosys (sby) with Yices, KLayout, Verilator 5, Icarus Verilog, Python 3
with pytest, and the sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros
under `$PDK_ROOT`.

## 4. Commands

The test command, which `.ci/run` calls:

    make ci

It runs the simulation checks and the flow to global placement, each check
with its deliberate faults. The main targets are listed below.

| Command | Result |
|---|---|
| `make signoff` | release 1.2: its base by the flow (`final-1.2`), then `signoff-base` and `signoff-eco` side by side (the north revision's I/O ECO first), exiting non-zero on any miss |
| `make signoff-1.1` | release 1.1.1: release 1.0's base, `release-1.0-check`, the functional ECO, then both revisions' sign-offs (`RELEASE=1.1`) |
| `make release-1.0-check` | release 1.0's base built from its RTL and compared byte for byte with the release |
| `make final-1.2`, `spare-reach` | release 1.2's flow to GDS, and the spare reach check (`SPARE_ODB`) |
| `SIGNOFF_FLAGS=--record` | records the figures in runs/signoff.csv |
| `make place`, `cts`, `route`, `final` | the flow's stages in build/flow |
| `make eco`, `eco-wires`, `eco-ports` | I/O ECO, its wire comparison, its port budgets |
| `make views`, `views-check` | views of both revisions and their check |
| `make path-images` | pictures of the worst setup path at ss and hold path at ff of both revisions |
| `make gate-proof`, `coverage` | clock-gate proof, coverage |
