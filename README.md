# loure-tical

loure-tical is the background calibrator of the four-way interleaved ADC in a
330 MS/s time-of-flight digitizer. It corrects the offset, gain and sampling
skew of each sub-ADC path on the running sample stream with a fractional-delay
FIR, and estimates those errors itself by averaging a pulser-injected
transient and running an LMS pass against a reference template. It is one flat
level, `loure_tical`, in sky130hd (sky130_fd_sc_hd) at 82.5 MHz, with nine kit
SRAMs.

![Placement of loure_tical at TAPS = 4, run 07](runs/img/place_taps4.png)

The averager row lies along the north edge (A3 stepped down to free the
north-east corner), the template row along the south edge, the history SRAM
in the logic band. Only placement exists so far: the design is **not signed
off**.

## Targets and results

The figures below come from the runs named, made on the RTL of commit 3359371 and the flow scripts of the commit that adds this README; slacks rest on the typical-only SRAM Liberty and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sample clock, ss_100C_1v60 | 12.121 ns | +1.83 ns worst setup slack in func at detailed placement (TNS 0), 5% OCV, 0.36 ns uncertainty, ideal clocks; +1.14 ns with the test controls free | runs/07 |
| Hold, ff_n40C_1v95 | 0 ns | +0.16 ns at placement, ideal clocks | runs/07 |
| Scan shift, 25 MHz | 40 ns | +15.82 ns setup, +0.14 ns hold at placement | runs/07 |
| Correction latency | at most 7 cycles | 7 cycles on every path (`FIGURE latency_cycles`) | bench, workload |
| Throughput | 4 samples per cycle | 4.0 (`FIGURE samples_per_cycle`) | bench, workload |
| Estimator pass | at most 2,200 cycles | 2,096 cycles (`FIGURE pass_cycles`) | bench, workload |
| Cells | planned 39,000, ceiling 78,000 | 48,543 after synthesis at TAPS = 4 | runs/05 |
| Outline | 3:2, 46% at floorplan | 3029.9 x 2019.9 um die, 46.09% | runs/05, floorplan check |
| Free north-east corner | at least 160 um | 830 um of north edge | runs/03, runs/05 |
| Insertion delay and skew | 3.5 ns, 0.6 ns | not built yet | |
| Static IR drop | 3% per rail | not run yet | |
| Signals on met1 to met4 | met1 to met4 | set in the flow; a trial global route of the placement had no overflow | runs/07 |
| ECO budgets (6.0 / 6.3 ns) | | not started | |

## What is closed and what is open

Closed:
- The interface specification, the specification, the review table and the
  integration notes (doc/).
- The RTL at full size: six units, 16 multipliers at TAPS = 4, nine SRAMs.
- The bit-exact reference model and its generated cases (model/, tests/cases/).
- The testbench: all twelve runs pass in `signoff run --only lock,design,bench`,
  and the mutant check passes (27 of 30 caught overall, 16 of 20 in control
  logic).
- Constraints in both modes, the flow through detailed placement, scan
  replacement and stitching into eight chains, and placed timing within the
  target.

Open:
- Clock tree, routing, GDS and the whole sign-off run in both modes; coverage.
- RTL freeze and the outline in the limits.
- The ECO revision.
- 123 PDN-0110 warnings (no via inserted) where met5 straps partly cover met4
  strap ends at the macro halos, unresolved.
- Surviving mutants that still want better tests: the estimator's S0 clamp
  constant (rtl/estimator.sv), the sample reset synchronizer's input
  (rtl/reset_sync.sv), the averager clock gate's enable stuck open, the
  sequencer's ACCUMULATE state code and drain counter, test_mode at an SRAM
  wrapper, and the control launch condition.
- The cancel case shows that the committed state reads back unchanged after a
  cancel, but no case runs a second pass after a cancel, because the case
  format has no control access between two stream segments.
- The chip-select assertions of the averager and estimator are compiled only
  by scripts/bench_assert.sh; the sign-off bench build leaves assertions out.
  Neither assertion has yet been seen to fail on a deliberately broken RTL.

## Tools

The project needs the machine's `signoff` command (its sign-off; only SIGNOFF
PASS is signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang
built in), Verilator 5, Icarus Verilog, Python 3 with pytest, and the sky130A
PDK with sky130_fd_sc_hd and sky130_sram_macros under `$PDK_ROOT`.

## Commands

The test command, which `.ci/run` calls:

    make ci

It checks the model's cases, runs the bench and the mutants through
`signoff`, the bench with assertions, the Icarus four-state check and its
deliberate fault, the flow through global placement with its checks on
unconstrained endpoints, unmatched constraints, macros and supplies,
`signoff run --early` on the placed database, and the floorplan check and its
deliberate fault. From a clean clone it took 13 min 53 s on this machine
(15 cores) at commit fb2491f. Other targets: `make place` (the flow through detailed
placement), `make check-floorplan`, `make coverage`, `make signoff`.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the top-level testbench |
| model/ | the reference model and the case generator |
| tests/cases/ | generated cases; tests/fourstate/ and tests/faults/ hold the own checks' inputs |
| constraints/ | SDC by mode (func, shift) and the flow's SDC |
| flow/ | ORFS configuration and hooks |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration and the specification's limits |
| runs/ | run records and pictures |
| doc/ | specification, interface specification, review, integration notes |
