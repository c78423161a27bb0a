# loure-tical

loure-tical is the background calibrator of the four-way interleaved ADC in a
330 MS/s time-of-flight digitizer. It corrects the offset, gain and sampling
skew of each sub-ADC path on the running sample stream with a fractional-delay
FIR, and estimates those errors itself by averaging a pulser-injected
transient and running an LMS pass against a reference template. It is one flat
level, `loure_tical`, in sky130hd (sky130_fd_sc_hd) at 82.5 MHz, with nine kit
SRAMs.

![Routed layout of loure_tical, run 10](runs/img/route_base.png)

The averager row lies along the north edge (A3 stepped down to free the
north-east corner), the template row along the south edge, the history SRAM
in the logic band. The design is routed to GDS and has had one whole sign-off
run, which is not clean: the design is **not signed off**.

## Targets and results

The figures below come from the runs named, all on the RTL frozen at commit
a4fc895. The sign-off figures are from `signoff run signoff/loure_tical.toml`
on the routed database of run 10 (flow scripts of commit 4e376f7), with
extracted parasitics, 5% OCV and a 10% derate on the SRAMs. Slacks rest on the
typical-only SRAM Liberty and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sample clock, func | 12.121 ns | +1.16 ns worst setup slack at ss_100C_1v60, +3.54 ns at tt, +4.10 ns at ff (`slack` passes) | sign-off, runs/10 |
| Hold, func | 0 ns | +0.078 ns at ff_n40C_1v95, +0.19 ns at tt, +0.40 ns at ss | sign-off |
| Scan shift, 25 MHz | 40 ns | +13.80 ns setup at ss, +0.078 ns hold at ff | sign-off |
| Correction latency | at most 7 cycles | 7 cycles on every path (`FIGURE latency_cycles`) | bench, workload |
| Throughput | 4 samples per cycle | 4.0 (`FIGURE samples_per_cycle`) | bench, workload |
| Estimator pass | at most 2,200 cycles | 2,096 cycles (`FIGURE pass_cycles`) | bench, workload |
| Cells | planned 39,000, ceiling 78,000 | 48,534 after synthesis at TAPS = 4, 57,337 placed with taps, diodes and repair | sign-off |
| Outline | 3:2, 46% at floorplan | 3029.9 x 2019.9 um die, 46.09% at floorplan, 48.1% routed | floorplan check, sign-off |
| Free north-east corner | at least 160 um | 830 um of north edge; the 57 `cor_` pins fit in 155 um of it | floorplan check, runs/08 |
| Insertion delay and skew of `smp_clk` | 3.5 ns, 0.6 ns at every corner | 3.93 / 0.86 ns at ss (**miss**), 2.18 / 0.48 ns at tt, 1.46 / 0.34 ns at ff | `make clock-tree`, runs/09 |
| Clock-pin slew at tt | 150 ps | 344.6 ps (**miss**) | sign-off `clocks` |
| Static IR drop | 3% per rail | 0.06% (1.13 mV), fed at the 73 met5 pin shapes of each rail | sign-off `ir` |
| Power, workload | about 112 mW | 129 mW, of which 112 mW SRAM | sign-off `power` |
| Signals on met1 to met4 | met1 to met4 | no overflow, no router violation, no signal above met4 | runs/10, sign-off `routing` |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.3% of branches | sign-off `coverage` |
| Mutants | | 29 of 30 caught, 19 of 20 in control logic | sign-off `mutants` |
| ECO budgets (6.0 / 6.3 ns) | | output side tried on the placed base: +1.61 ns at 6.3 ns | runs/08 |

## Sign-off state

The whole run checks the bench, gate-level simulation, coverage, mutants,
equivalence, crossings, timing in func and shift at ss_100C_1v60,
tt_025C_1v80 and ff_n40C_1v95, the layout, power, IR drop, DRC and LVS. It
passed 24 checks and failed five, each listed in signoff/pending with its
figure and cause:

| Check | Miss |
|---|---|
| antenna | one net over the met1 side-area ratio (533.5 against 400) |
| electrical | 883 pins over the 1.5 ns slew limit at ss, on nets that antenna repair loaded with diodes; 34 pins over their capacitance limit, worst an SRAM `dout1` pin at 157 fF against 27.56 fF |
| clocks | clock-pin slew of 344.6 ps at tt against 150 ps |
| drc, lvs | the metal fill of the database is missing from the GDS (streamed to the wrong layers); the deck found no other fault |

With those rows the same run, repeated at commit c62ecc2, ends SIGNOFF OPEN
(25 checks passed, `record` among them). `make signoff` from a clean clone
of commit 7aa879c, with 8 flow threads, took 105 min, reached the GDS and
gave the same figures, SIGNOFF OPEN with the same five open checks, and the
same own-check results; it exits non-zero on the clock tree miss. The project's own checks, run by
`make signoff`: the scan shift through all eight chains passes (3,805 flops,
chains of 531 to 532 and 86), the four-state reset simulation passes, the
floorplan and scan check passes, and the clock tree check misses insertion and
skew at ss (row `clock-tree` in signoff/pending). Each own check was seen to
fail on its deliberate bad input.

## What is closed and what is open

Closed:
- The interface specification, the specification, the review table and the
  integration notes (doc/). RTL freeze at commit a4fc895, with the outline
  figures in doc/specification.rst, section 15.
- The RTL at full size: six units, 16 multipliers at TAPS = 4, nine SRAMs.
- The bit-exact reference model and its generated cases (model/, tests/cases/).
- The testbench: twelve runs, which pass on RTL and, in gate-level
  simulation, on the synthesized and the routed netlists.
- Constraints in both modes, scan replacement and stitching into eight chains,
  the `smp_clk` trunk and tree, routing, fill and the GDS.

Open:
- The five failing sign-off checks and the clock tree targets at ss, above.
  These are the closure work, and none was mended yet.
- `make views` writes the hand-off views of the routed block into build/views
  (GDS, abstract LEF, netlist, a Liberty model and the SPEF at each corner,
  and the SDC of both modes). They have not been checked against the block:
  no timing of the models against flat timing, and no LEF check.
- The ECO revision.
- 123 PDN-0110 warnings (no via inserted) where met5 straps partly cover met4
  strap ends at the macro halos, unresolved; the grid check passes.
- Two mutant survivors, both judged equivalent at the ports and kept in the
  draw: the averager clock gate's enable stuck at 1 (its registers hold their
  values outside the states that open the gate) and the sequencer's drain
  counter ending DRAIN after one cycle (the last averager write still lands
  before the first read of the pass). Neither has a proof.
- Two uncovered points are reached only in scan shift or never (the hold arm
  of the estimator's `started_q` and the sequencer's `default` state arm); no
  exclusion is listed, since coverage passes without one.
- The chip-select assertions are compiled only by scripts/bench_assert.sh,
  not by the sign-off bench. `gate_closed_write` is seen to fail on a broken
  averager (`make bench-assert-fault`); the read and log assertions have not
  been seen to fail.
- The read-data capture registers of the SRAMs are not placed at the `dout`
  pins as the specification asks (section 5); repair buffers sit between.
- Test-mode timing in the bench (`cor_valid` at the eighth edge) is a
  reading of the interface specification, which gives no cycle numbers there.

## Tools

The project needs the machine's `signoff` command (its sign-off; only SIGNOFF
PASS is signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang
built in), Verilator 5, Icarus Verilog, Python 3 with pytest, and the sky130A
PDK with sky130_fd_sc_hd and sky130_sram_macros under `$PDK_ROOT`.

## Commands

The test command, which `.ci/run` calls:

    make ci

It checks the model's cases, runs the bench, the mutants and coverage
through `signoff`, the bench with assertions and its deliberate fault, the
Icarus four-state check and its fault, the flow through global placement
with its checks on unconstrained endpoints, unmatched constraints, macros and
supplies, `signoff run --early` on the placed database, and the floorplan
check and its fault. From a clean clone it took 21 min 41 s on this machine
(15 cores) at commit 4e376f7, while a 12-thread routing run shared the
machine.

`make signoff` rebuilds the whole flow from a clean checkout to GDS, runs
`signoff run` whole and then the own checks (`scan-shift`, `clock-tree`,
`fourstate`, `check-floorplan` and their faults). Routing took 42 min on 12
threads, and the whole sign-off run 25 min on 8. Other targets: `make place`,
`make cts`, `make route`, `make final`, `make views`, `make coverage`.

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
