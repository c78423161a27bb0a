# loure-tical

loure-tical is the background calibrator of the four-way interleaved ADC in a
330 MS/s time-of-flight digitizer. It corrects the offset, gain and sampling
skew of each sub-ADC path on the running sample stream with a fractional-delay
FIR, and estimates those errors itself by averaging a pulser-injected
transient and running an LMS pass against a reference template. It is one flat
level, `loure_tical`, in sky130hd (sky130_fd_sc_hd) at 82.5 MHz, with nine kit
SRAMs.

![Routed layout of loure_tical, run 12](runs/img/route_run12.png)

The averager row lies along the north edge (A3 stepped down to free the
north-east corner), the template row along the south edge, the history SRAM
in the logic band. The read capture registers of every SRAM stand in a line
along its read-data face.

The base revision is **signed off**: `make signoff` from a clean clone of
commit fd82e63 built it to GDS (run 12), and `signoff run --record` on that
database ended SIGNOFF PASS with the project's own checks passing. The ECO
revision (`cor_` pins moved to the north edge) is **not signed off**: its
scripts exist and were tried on the routed databases of runs 10 and 11, but
they have not run on the signed-off base.

## Targets and results

The figures below come from run 12 (runs/12_base_signoff.rst) unless another
run is named, on the RTL frozen at commit a4fc895 and the flow scripts of
commit fd82e63. Sign-off figures are from `signoff run
signoff/loure_tical.toml --record` on that run's database, with extracted
parasitics, 5% OCV and a 10% derate on the SRAMs. Slacks through the SRAMs
rest on their typical-only Liberty and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sample clock, func | 12.121 ns | +0.405 ns worst setup slack at ss_100C_1v60, +3.43 ns at tt, +4.03 ns at ff | sign-off, run 12 |
| Hold, func | 0 ns | +0.092 ns at ff_n40C_1v95, +0.21 ns at tt, +0.45 ns at ss | sign-off, run 12 |
| Scan shift, 25 MHz | 40 ns | +14.78 ns setup at ss, +0.092 ns hold at ff, removal at the reset synchronizers +0.35 ns at ff | sign-off, run 12 |
| Correction latency | at most 7 cycles | 7 cycles on every path (`FIGURE latency_cycles`) | bench, workload |
| Throughput | 4 samples per cycle | 4.0 (`FIGURE samples_per_cycle`) | bench, workload |
| Estimator pass | at most 2,200 cycles | 2,096 cycles (`FIGURE pass_cycles`) | bench, workload |
| Cells | planned 39,000, ceiling 78,000 | 48,534 after synthesis at TAPS = 4; 46,834 routed, buffers and ties aside (sign-off `size`) | sign-off, run 12 |
| Outline | 3:2, 46% at floorplan, die at most 6.121e6 um2 | 3029.9 x 2019.9 um die (6.1201e6 um2), 48.5% routed | sign-off `goals`, run 12 |
| Free north-east corner | at least 160 um | 830 um of north edge; the 57 `cor_` pins fit in 155 um of it | floorplan check, runs/08 |
| Insertion delay and skew of `smp_clk` | 3.5 ns, 0.6 ns at every corner | 3.355 / 0.532 ns at ss, 1.881 / 0.301 ns at tt, 1.237 / 0.185 ns at ff | `make clock-tree` on sign-off parasitics, run 12 |
| Clock-pin slew at tt | 150 ps | 105.2 ps, no pin over | sign-off `clocks`, run 12 |
| Slew and capacitance | Liberty limits | no pin over at any corner; SRAM `dout1` at most 23.8 fF of 27.56 fF at tt | sign-off `electrical`, run 12 |
| Antennas | kit rules | no net over, 1,590 diodes (6,747 in run 10) | sign-off `antenna`, run 12 |
| Static IR drop | 3% per rail | 0.063% VDD, 0.059% VSS, fed at the met5 pin shapes | sign-off `ir`, run 12 |
| Power, workload | about 112 mW | 136.7 mW at tt (see below) | sign-off `power`, run 12 |
| Signals on met1 to met4 | met1 to met4 | no overflow, no router or deck violation, no signal above met4 | run 12, sign-off `routing`, `drc` |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.3% of branches | sign-off `coverage`, run 12 |
| Mutants | | 29 of 30 caught, 20 of 20 in control logic | sign-off `mutants`, run 12 |
| ECO budgets (6.0 / 6.3 ns) | | tried on the placed base only: +1.61 ns at 6.3 ns | runs/08 |

Power. The power check reports 136.7 mW for the workload at tt. Of run 10's
129.2 mW, 17.4 mW was in the standard cells and 111.8 mW was charged to the
nine SRAMs. The kit Liberty charges a 512x32 macro 13.81 pJ on every edge of
`clk0` and `clk1`, selected or not (4.56 mW each at 82.5 MHz), and the
256x32 macro 9.59 pJ (3.16 mW), 39.8 mW for the nine. The check then adds the
8 mW a macro that `power.macro_mw` of the specification's limits states, 72
mW for nine. The SRAM share is therefore the sum of the Liberty figure and the
specification's allowance, and most likely counts the macro power twice. This
reading comes from the figures (57.17 mW over all instances plus 72.0 mW is
129.17 mW), not from the check's code. Run 12's rise of 7.5 mW comes from the
larger clock tree (about 640 clock cells against 150).

## Sign-off state

The whole run checks the bench, gate-level simulation, coverage, mutants,
equivalence, crossings, timing in func and shift at ss_100C_1v60,
tt_025C_1v80 and ff_n40C_1v95, clocks, electrical rules, antennas, the
layout, power, IR drop, DRC and LVS. On run 12's database it ended:

    SIGNOFF PASS loure_tical: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

signoff/pending is empty. `lock` is not applicable in a clone without the
reference copy of the limits. The `make signoff` target's own run on the same
database ended SIGNOFF FAIL on `record` alone, because runs/signoff.csv still
held run 10's figures; the `--record` run beside it replaced them, and this
commit carries them. The own checks of `make signoff` all passed, and each was
seen to fail on its deliberate bad input: scan shift through all eight chains
(3,805 flops, chains of 531 to 532 and 86), the clock tree at every corner,
the four-state reset simulation, the floorplan and scan check, and the fill
layer map.

## What is closed and what is open

Closed:
- The base revision, signed off (run 12).
- The interface specification, the specification, the review table and the
  integration notes (doc/). RTL freeze at commit a4fc895.
- The RTL at full size: six units, 16 multipliers at TAPS = 4, nine SRAMs.
- The bit-exact reference model and its generated cases (model/, tests/cases/).
- The testbench: twelve runs, which pass on RTL and, in gate-level
  simulation, on the synthesized and the routed netlists. A drain-length case
  catches the one-cycle drain mutant.
- The read capture registers of every SRAM at its `dout` pins (placed by
  flow/sram_pins_place.tcl), the far-face ties beside their pins, and the
  legalization window back to the placer's default (largest move 226 um, a
  long-wire buffer moved off an averager macro into its strip).
- Fill on met1 to met4 only, streamed to the kit's fill layers.
- 123 PDN-0110 warnings cut to 4, each explained in flow/pdn.tcl.
- The chip-select assertions for write, read and log, and the gate watch,
  each seen to fail on a broken design (`make bench-assert-fault`).

Open:
- The ECO revision and release 1.0. eco/ holds the pin move, its constraints
  and checks, and signoff/loure_tical_eco.toml its sign-off configuration.
  They were tried on the routed databases of runs 10 and 11 only. `make
  signoff` builds only the base.
- `make views` and the view check (scripts/check_views.tcl) were tried on
  earlier databases, not on run 12's.
- doc/integration.rst still gives trial figures from the databases of runs 10
  and 11. Run 12's mean register arrivals, from sign-off's port-skew items,
  are 2.94, 1.64 and 1.09 ns for `smp_clk` and 0.76, 0.43 and 0.30 ns for
  `ctl_clk` at ss, tt and ff.
- One mutant survivor, the averager clock gate's enable stuck at 1. The bench
  cannot reach inside the design under sign-off (`design` fails such a bench),
  so the gate watch runs only in scripts/bench_assert.sh. A hand proof that
  the gate changes no port is in doc/specification.rst, section 4, and it is
  not machine-checked.
- Insertion at ss keeps 0.145 ns of margin and skew 0.068 ns. A refinement of
  the tree scripts was tried at the tree stage only.
- The power check adds the specification's 8 mW a macro to the Liberty power
  of the SRAMs (above). This is read from the figures and not raised as a
  tool fault.
- Two uncovered points are reached only in scan shift or never; no exclusion
  is listed, since coverage passes without one.
- A `test_mode` change within two edges of a reset release is neither tested
  nor documented.

## Tools

The project needs the machine's `signoff` command (its sign-off; only SIGNOFF
PASS is signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang
built in), KLayout, Verilator 5, Icarus Verilog, Python 3 with pytest, and the
sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros under `$PDK_ROOT`.

## Commands

The test command, which `.ci/run` calls:

    make ci

It checks the model's cases, runs the bench, the mutants and coverage
through `signoff`, the bench with assertions and its deliberate faults, the
Icarus four-state check and its fault, the fill map's fault, the flow through
global placement with its checks on unconstrained endpoints, unmatched
constraints, macros and supplies, `signoff run --early` on the placed
database, and the floorplan check and its fault. The flow lane and the
simulation lane run side by side. From a clean clone of commit c9b8db4, with
an empty HOME, it took 12 min 24 s on this machine (15 cores), with an ECO
routing run beside it.

`make signoff` rebuilds the whole flow from a clean checkout to GDS, runs
`signoff run` whole and then the own checks (`scan-shift`, `clock-tree`,
`fourstate`, `check-floorplan`, `fill-map-fault` and the faults). From a clean
clone of commit fd82e63 it took 1 h 44 min with 8 flow threads (run 12).
`SIGNOFF_FLAGS=--record` records the figures. Other targets: `make place`,
`make cts`, `make route`, `make final`, `make views`, `make coverage`.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the top-level testbench and the gate watch |
| model/ | the reference model and the case generator |
| tests/cases/ | generated cases; tests/fourstate/ and tests/faults/ hold the own checks' inputs |
| constraints/ | SDC by mode (func, shift) and the flow's SDC |
| flow/ | ORFS configuration and hooks |
| eco/ | the ECO revision's scripts, constraints and pin order |
| scripts/ | the project's own checks |
| signoff/ | sign-off configurations and the specification's limits |
| runs/ | run records and pictures |
| doc/ | specification, interface specification, review, integration notes |
