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

<img src="runs/img/route_v11_base_run28.png" width="440" alt="Routed 1.1.1 base, run 28">

*Routed base of release 1.1.1, run 28.* The averager SRAMs lie along the north
edge, the template SRAMs along the south edge and the history SRAM in the
logic band.

## 1. Targets and results

The table gives the limits of signoff/loure_tical.limits.toml and
signoff/loure_tical_eco.limits.toml against the measured figures of the newest
release, whose commit is named in its first row. Each run has its record in
runs/ (runs/README.rst). Sign-off figures come from `signoff run` with
extracted parasitics, 5% OCV and a 10% derate on the SRAMs, whose
typical-only Liberty makes slacks through them estimates.

| Target | Limit | Base | North | Run |
|---|---|---|---|---|
| Release | listed in RELEASES.md | 1.1.1, commit 7ca68a2 | 1.1.1, commit 7ca68a2 | runs 28, 29 |
| Setup, func, `smp_clk` 12.121 ns, `ctl_clk` 50 ns | slack at least 0 | +0.148 ns at ss | +0.148 ns at ss | run 28 |
| Hold, func | slack at least 0 | +0.077 ns at ff | +0.077 ns at ff | run 28 |
| Scan shift, 40 ns | slack at least 0 | met in sign-off, all eight chains shift | the same | run 28 |
| Port budgets, `adc_*` in / `cor_*` out | base 4.8 / 4.8 ns, north 6.0 / 6.3 ns | met in sign-off | +0.191 / +0.932 ns at ss (`make eco-ports`) | run 28 |
| Die area | at most 6.121e6 um2 | 6.120e6 um2 | 6.120e6 um2 | run 28 |
| `smp_clk` insertion / skew | 3.5 / 0.6 ns | 3.370 / 0.523 ns at ss | 3.370 / 0.523 ns at ss | run 28 |
| Clock-pin slew at tt | 150 ps | 144.9 ps | met in sign-off, not read apart | run 28 |
| SRAM input slew | 0.5 ns | 0.436 ns at ss | 0.436 ns at ss | run 28 |
| Static IR drop | 3% per rail | 0.063% | met in sign-off, not read apart | run 28 |
| ECO cells changed | at most 1,618 | 589 | 0 against the base | run 28 |
| Samples per cycle, bench | at least 4 | 4 | 4 | run 28 |
| Latency, bench | at most 7 cycles | 7 | 7 | run 28 |
| Estimator pass, bench | at most 2,200 cycles | 2,096 | 2,096 | run 28 |
| Power, workload at tt | about 112 mW (estimate) | 136.9 mW | 136.9 mW | run 28 |
| Sign-off verdict | SIGNOFF PASS | PASS, 31 passed | PASS, 31 passed | runs 28, 29 |

RELEASES.md gives every release's databases, verdicts and figures, and
runs/history.rst the runs behind them and the repository's layout.

Release 1.2 takes the 1.1 logic, with the control port mended (commit
de4b3a0), through the whole flow again with 104 spare-cell islands
(loure-tical specification, section 13.2). It is in the flow (run 31) and
not yet signed off, so the table gives release 1.1.1.

## 2. Closed and open

Closed:
- Releases 1.0 (commit 28a49b6), 1.1 (f5eb4ec) and 1.1.1 (7ca68a2), each
  revision signed off with `--release` (RELEASES.md).
- No listed miss, since signoff/pending is empty.
- `make signoff` from a clean clone of c73d298 exits 0 with every own check
  and view check of both revisions passing (run 29, 5 h 51 min). It rebuilds
  release 1.0's base and both 1.1.1 databases byte-identical.
- `make release-1.0-check` from a clean clone of 21db9a1 rebuilt release
  1.0's base byte-identical (run 31, section 7). Later commits change no
  file that release 1.0's flow reads.
- The control port holds the done flag and the read word through a
  sample-domain reset (commit de4b3a0). The bench test `reset_read` makes
  831 reads of `ID` at each of two reset lengths with no miss, and misses
  468 and 67 of them on the old port, where the read word watch fails too
  (`make bench-assert-fault-reset`; run 31, section 2). Releases 1.0 to
  1.1.1 keep the fault (RELEASES.md, section 4.1).
- The interface specification states the swap's pending flag, the end of
  WAIT, `MISSED`, the refused and combined `CTRL` writes, `ABORTED` and the
  resets as the RTL behaves (commit 0162502).
- The spare reach check passes on the 1.2 detailed placement (123.4 um
  against 150 um; run 31, section 3).
- CI from a clean clone of b48bb09 passed in 817.7 s (13 min 38 s) with the
  flow running beside it (run 31).
- The RTL, bench, model, unit test, gate proof and own checks, each seen to
  fail on its deliberate bad input.

Open:
- Release 1.2 is not signed off. Run 31 routed its base to GDS with 0
  router violations, 0 antenna nets and no slew or capacitance miss after
  the routed repair (6_final.odb MD5 984b9849…, with the flow files of
  commit 6d00347), but two flow runs overlapped
  in one work folder, so whether a clean run of the committed flow rebuilds
  that database was not checked (run 31, section 5). Global routing is
  allowed to finish with overflow, because four trials left 11 to 47
  overflowing gcells at the SRAM pin faces, and the whole reroute after the
  antenna diodes left 30 gcells over capacity, which the detailed router took
  and resolved. The rule of starting detailed routing only without overflow
  is therefore not kept (run 31, section 4). The first sign-off of that
  base ends `SIGNOFF FAIL` (26 passed, `drc` and `lvs` among them). It fails
  `slack` (hold misses on scan data inputs, worst -0.120 ns at
  tt and -0.107 ns at ff), `electrical` (5 SRAM inputs over 0.5 ns, worst
  0.794 ns, and two wire buffers over the Liberty slew limit at ss) and
  `clocks` (the `smp_clk` tree at 3.652 / 0.920 ns at ss against 3.5 /
  0.6 ns, from sign-off's timing tables), while equivalence, the bench,
  setup (+0.365 ns at ss), the spare reach, scan shift and the views check
  pass (run 31, sections 6 and 7).
  The slews and hold misses need a scripted ECO stage on the routed
  database, and the tree a layout with less congestion. The north revision,
  `--release`, the 1.2 row of RELEASES.md, the comparison with release 1.0,
  the worst-path pictures and a `make signoff` from a clean clone timed
  against 4 hours are still to come.
- `ID` reads 0x4C540101 in release 1.2 as in 1.1, so the mended logic
  cannot be told from 1.1 by its register.
- The arbitration table of the interface specification still gives three
  `CTRL.CANCEL` outcomes that the RTL does not show. A cancel that executes
  in cycle x lets a record start in x+1 still perform the swap. After it
  `PENDING` reads 1 through x+2 while starts in x+2 and x+3 swap nothing.
  A cancel in the cycle after a swap meets `PENDING` at 1 and has no effect.
- `make signoff-1.1` (release 1.1.1's chain) was not run again after its
  sign-off configurations moved to signoff/release_1_1, took their own names
  and read the 1.1 RTL from release/1.1.
- The far-net corridors are one L per pin pair, not chosen by congestion.
  Their routing (35 minutes in run 28) and the timing repair's routing spend
  most of their time in single-thread router iterations.
- The functional ECO reroutes 1,067 nets whose pins did not change, 38 of them
  clock nets (runs 25 and 28). Only the 188 non-default-rule nets are held.
- The second timing round makes up the slack that rerouting costs the first
  (0.113 ns in run 22), with no further check inside the stage.
- Clock-pin slew at tt is 144.9 ps against 150 ps (run 28), at
  `swap_count_q[2]`. The functional ECO stage attaches each new flop to the
  nearest leaf net by distance alone, which put 9 of the 17 on one net. The
  stage must choose leaf nets by load as well as distance before it is used
  again.
- Chain 2 takes 10 of the 17 new flops (541 flops against 531 to 534), and
  the floorplan check allows a spread of 10 for the 1.1 revisions.
- The bench counts `SWAP_COUNT` only to about 43 and never wraps it, so the
  mutant draw would not catch a stuck bit above bit 5. Its swap-cycle read
  check rests on two readings that the ports cannot show. `make swap-count`
  covers the counter but drives its swap inputs directly.
- Carried over from 1.0:
  - One mutant survivor, the averager clock gate's enable stuck at 1, shown
    harmless by `make gate-proof` in functional mode only.
  - Clock margins at ss are thin, 0.130 ns of insertion and 0.077 ns of skew
    (run 28).
  - The power check counts the SRAM power about twice, and the IR drop is
    judged at that higher power.
  - The ECO pin order has not been agreed with the readout block.
  - Two uncovered points, reached only in scan shift or never, are not excluded.
  - The ss SPEF once failed to read in `make views-eco`, for a cause not found.

runs/history.rst, section 4, gives each item in full.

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
| `make gate-proof`, `coverage` | clock-gate proof, coverage |
