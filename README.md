# loure-tical

loure-tical is the background calibrator of the four-way interleaved ADC in a
330 MS/s time-of-flight digitizer. It corrects the offset, gain and sampling
skew of each sub-ADC path on the running sample stream with a fractional-delay
FIR, and estimates those errors itself by averaging a pulser-injected
transient and running an LMS pass against a reference template. It is one flat
level, `loure_tical`, in sky130hd (sky130_fd_sc_hd) at 82.5 MHz, with nine kit
SRAMs. It is delivered in two revisions: the base `loure_tical`, with the
corrected-sample pins on the east edge, and the ECO revision
`loure_tical_eco`, with those 57 pins moved to the north edge by a scripted
ECO on the routed base.

| Base `loure_tical`, run 12 | ECO `loure_tical_eco`, run 13 |
|---|---|
| ![Routed base, run 12](runs/img/route_run12_small.png) | ![Routed ECO revision, run 13](runs/img/route_eco_run12_small.png) |

The averager row lies along the north edge (A3 stepped down to free the
north-east corner), the template row along the south edge, the history SRAM
in the logic band. In the ECO the `cor_*` pins sit at the east end of the
north edge, right of the averager row. Full-size pictures are in runs/img.

## Release 1.0

Both revisions are **signed off**.

- Base: `make signoff` from a clean clone of commit fd82e63 built it to GDS
  (run 12, runs/12_base_signoff.rst), and `signoff run
  signoff/loure_tical.toml --release` on that database ended `SIGNOFF PASS
  loure_tical: 30 passed; not applicable: frozen, rebuilt, levels, faults`.
- ECO: the ECO scripts of commit 28a49b6 on run 12's routed database (run 13,
  runs/13_eco_revision.rst); `signoff run signoff/loure_tical_eco.toml
  --record` on it ended `SIGNOFF PASS loure_tical_eco: 30 passed`, and
  `signoff run signoff/loure_tical_eco.toml --release` on it ended `SIGNOFF
  PASS loure_tical_eco: 31 passed; not applicable: rebuilt, levels, faults`.
- The project's own checks passed on both databases: scan shift through all
  eight chains, the clock tree at every corner, the floorplan and scan check,
  the ECO check (pins, order, corner, SRAMs) and the views check (LEF and
  pin order, and every Liberty arc against flat timing at each corner), each
  seen to fail on its deliberate bad input; the four-state reset check runs
  on the RTL, which both revisions share.
- Run 14 (runs/14_release_signoff.rst) is `make signoff` from a clean clone
  of commit 28a49b6, which builds and judges both revisions in one command.
  It ended `SIGNOFF PASS loure_tical: 29 passed` and `SIGNOFF PASS
  loure_tical_eco: 30 passed` (`lock` is not applicable in a clone), with
  every own check passing. Its two databases are byte-identical to those of
  runs 12 and 13, and its sign-off figures equal theirs, so the figures below
  are run 14's as well. Release 1.0 is commit 28a49b6, as RELEASES.md
  records; the repository carries no git tag (an earlier README named a tag
  `v1.0` that the landed repository never held).
- Run 15 (runs/15_signoff_own_checks.rst) repeats it from a clean clone of
  commit 5a5ff80, which adds the four-state check's test-mode run and the
  ECO's wire comparison. It exited 0 with the same two verdicts, databases
  byte-identical to run 14's, and every own check passing.

signoff/pending is empty: no target stands as a listed miss.

## Release 1.1 (in progress, not signed off)

Logic revision 1.1 adds the read-only register `SWAP_COUNT` (0x0008), which
counts the coefficient swaps performed, and sets `ID` to 0x4C540101
(doc/interface.rst, sections 3.4 and 5.3; commit 59046b4). It reaches the
layout as a functional ECO on release 1.0's routed base (doc/specification.rst,
section 13.1), and the north revision of 1.1 is the I/O ECO on that. What
stands, at the commit that records run 16:

- The 1.1 RTL passes the bench (twelve runs, with the new SWAP_COUNT checks),
  the mutants (29 of 30 and 20 of 20) and coverage (99.68% of lines, 99.33%
  of branches), and the model's cases are regenerated for it.
- The 1.0 RTL is kept in release/1.0, and the flow's base is built from it:
  its synthesis gave run 15's 1_synth.odb byte for byte. The whole 1.0 flow
  has not been run again from release/1.0 in a clean clone.
- The functional patch (run 16): 268 cells added and none removed against
  the 1% bound of 539, with 57 repair cells on the touched nets and 115 for
  the SRAM input slew, 440 in all against 1,618. On the patch's netlist,
  sign-off's `equiv` (against the 1.1 synthesized netlist), `rtl`, `frozen`,
  `gatesim`, `size`, `structure` and `crossings` passed. The 17 new scan
  flops are in the chains (3,822 flops, `SCAN PASS`).
- Not reached: the patch's detailed routing took 22 iterations to reach 0
  violations, and its first antenna round (21 new antenna nets) was still
  routing when run 16 was recorded, so the 1.1
  base has no routed database, GDS, sign-off or views, and the 1.1 north
  revision has not been built. Release 1.1 is therefore not signed off, and
  RELEASES.md lists it as not released.

The review's findings on 1.0 are answered as follows:

- Releases are listed in RELEASES.md with commit, content, run and verdicts;
  no git tag is used.
- SRAM input slew: `make sram-slew` (scripts/sram_slew.tcl) reports the worst
  slew at every SRAM input (clocks aside) at each corner and fails over
  0.5 ns. On release 1.0's base with its sign-off parasitics, 69 of 511 pins
  are over 0.5 ns at ss (worst 1.237 ns at the history SRAM's `din0[18]`),
  25 at tt (0.753 ns) and 1 at ff (0.506 ns). An SDC cannot hold single
  macro pins: OpenSTA refuses `set_max_transition` on cells and pins
  (STA-0100) and ignores it on library cells, so the 0.5 ns bound is held by
  the ECO's repair (eco/sram_slew.tcl, 115 cells in run 16) and judged by
  `make sram-slew` in both revisions' sign-off targets, while the constraints
  keep the design-wide 1.5 ns. The repair has not yet been judged on
  extracted parasitics.
- Clock wires in the I/O ECO: the detailed router writes back every net, and
  on a net with a non-default rule it puts the rule marker on every path, the
  base's tapered pin-access paths too; that is the source of the 188 clock
  nets that `frozen` counted as rerouted. eco/eco.tcl and eco/func_eco.tcl
  now hold those wires across detailed routing and put them back where their
  shapes are unchanged. On a copy of release 1.0's base the I/O ECO then left
  all 188 clock wires byte-identical (`make eco-wires`: changed 57, same
  shapes with other rule markers 0); this was run outside `make eco`, whose
  sign-off with the change has not been run.

## Targets and results

The figures below are release 1.0's. Figures of the base come from run 12 (clean clone of commit fd82e63, RTL
frozen at commit a4fc895), those of the ECO from run 13 (commit 28a49b6 on
run 12's database). Sign-off figures are from `signoff run` with extracted
parasitics, 5% OCV and a 10% derate on the SRAMs. Slacks through the SRAMs
rest on their typical-only Liberty and are estimates.

| Target | Specification | Base, run 12 | ECO, run 13 |
|---|---|---|---|
| Sample clock, func, 12.121 ns | slack at least 0 | +0.405 ns setup at ss, +3.43 ns at tt, +4.03 ns at ff (sign-off) | +0.405 ns at ss, +3.05 ns at tt, +3.96 ns at ff, at the ECO budgets (sign-off) |
| Hold, func | at least 0 | +0.092 ns at ff, +0.21 ns at tt, +0.45 ns at ss | +0.092 ns at ff, +0.21 ns at tt, +0.45 ns at ss |
| Scan shift, 25 MHz | slack at least 0 | +14.78 ns setup at ss, +0.092 ns hold at ff | +14.78 ns setup at ss, +0.092 ns hold at ff |
| Port budgets | base 4.8 / 4.8 ns; ECO `adc_*` 6.0 ns in, `cor_*` 6.3 ns out | met: the design's worst slack, +0.405 ns, lies inside the block; at the ECO budgets `adc_*` +1.272 ns, `cor_*` +1.200 ns at ss | `adc_*` +1.270 ns, `cor_*` +0.925 ns at ss, TNS 0; hold +0.267 / +0.526 ns at ff (`make eco-ports`) |
| Correction latency | at most 7 cycles | 7 cycles on every path | same RTL (equivalence passed) |
| Throughput | 4 samples per cycle | 4.0 | same RTL |
| Estimator pass | at most 2,200 cycles | 2,096 cycles | same RTL |
| Cells | planned 39,000, ceiling 78,000 | 48,534 after synthesis; 46,834 routed, buffers and ties aside | the same: 0 added, moved or resized |
| ECO changes | at most 3% of 53,945 placed cells (1,618) | n/a | 0 cells; 188 nets rerouted (sign-off `frozen`); new shapes on the 57 port nets only (`make eco-wires`) |
| Frozen base | clock tree, logic, outline, ports | n/a | 0 changes each (sign-off `frozen`) |
| Outline | 3:2, 46% at floorplan, die at most 6.121e6 um2 | 3029.9 x 2019.9 um (6.1201e6 um2), 48.5% routed | the same |
| Free north-east corner | at least 160 um | 830 um of north edge | the 57 `cor_*` pins in 154.6 um of it, met2, 2.76 um pitch |
| `smp_clk` insertion / skew | 3.5 / 0.6 ns at every corner | 3.355 / 0.532 ns at ss, 1.881 / 0.301 at tt, 1.237 / 0.185 at ff | 3.360 / 0.534 ns at ss, 1.883 / 0.303 at tt, 1.238 / 0.186 at ff |
| Clock-pin slew at tt | 150 ps | 105.2 ps, no pin over | 105.1 ps, no pin over |
| Slew and capacitance | Liberty limits | no pin over at any corner | no pin over at any corner |
| Antennas | kit rules | no net over, 1,590 diodes | no net over, no diode added |
| Static IR drop | 3% per rail | 0.063% VDD, 0.059% VSS | 0.063% worst rail |
| Power, workload at tt | about 112 mW | 136.7 mW (see below) | 136.8 mW |
| Signals on met1 to met4, fill | met1 to met4 | no overflow, no router or deck violation; fill met1 to met4 in the GDS | the same (sign-off `routing`, `drc`, `lvs`) |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.3% of branches | same RTL |
| Mutants | | 29 of 30 caught, 20 of 20 in control logic | same RTL |
| Views | GDS, LEF, Liberty at three corners, netlist, SPEF, SDC, pin order | `make views-check-base`: LEF 215 items, Liberty 836 arcs a corner, 0 misses | `make views-check-eco`: LEF 215 items, Liberty 836 arcs a corner, 0 misses |

Power. The power check reports 136.7 mW for the workload at tt. Of it,
111.8 mW is charged to the nine SRAMs. The kit Liberty charges a 512x32
macro 13.81 pJ on every edge of `clk0` and `clk1`, selected or not (4.56 mW
each at 82.5 MHz), and the 256x32 macro 9.59 pJ (3.16 mW), 39.8 mW for the
nine. The check then adds the 8 mW a macro that `power.macro_mw` of the
specification's limits states, 72 mW for nine: `signoff help layout`
(section "power") documents that figure as added to each instance of the
macro. The SRAM share is therefore the sum of the Liberty figure and the
specification's allowance (39.8 + 72.0 = 111.8 mW). The specification takes
8 mW as an SRAM's whole power, so the report counts the SRAM power about
twice, and the static drop is judged at that higher power. The standard cells draw
the remaining 25.0 mW, 14.1 mW of it in the clock network (about 640 clock
cells).

## What is closed and what is open

Closed:
- Release 1.0, listed in RELEASES.md.
- The 1.1 RTL with its bench, model, mutants and coverage; the functional
  patch's netlist proved against the 1.1 netlist and RTL (run 16).
- The source of the 188 clock nets that `frozen` counted as rerouted in the
  I/O ECO, and the stage change that keeps their wires.
- The base revision, signed off (run 12), and the ECO revision, signed off
  (run 13), each with its own checks and views; both again from one clean
  `make signoff` (run 14, commit 28a49b6, release 1.0 in RELEASES.md).
- The interface specification, the specification, the review table and the
  integration notes (doc/), with the figures of runs 12 and 13. RTL freeze
  at commit a4fc895; the ECO changes no RTL.
- The RTL at full size: six units, 16 multipliers at TAPS = 4, nine SRAMs.
- The bit-exact reference model and its generated cases (model/, tests/cases/).
- The testbench: twelve runs, which pass on RTL and, in gate-level
  simulation, on the synthesized and the routed netlists of both revisions.
- The read capture registers of every SRAM at its `dout` pins, the far-face
  ties beside their pins, and the legalization window back to the placer's
  default (largest move 226 um).
- Fill on met1 to met4 only, streamed to the kit's fill layers.
- 123 PDN-0110 warnings cut to 4, each explained in flow/pdn.tcl.
- The chip-select assertions for write, read and log, and the gate watch,
  each seen to fail on a broken design (`make bench-assert-fault`).
- The specification's claim that the averager's clock gate adds no behaviour
  (doc/specification.rst, section 4) is proved formally by `make gate-proof`
  (sby, k-induction, 6 s), against a copy with the gate enable tied to 1.
  `make gate-proof-fault` shows it failing on two broken averagers: with a
  counterexample on one, undecided on the other, and either way a FAIL.
- `test_mode` is static: the interface specification (section 7.3) lets it
  change only while both resets are held low. The four-state check runs that
  sequence from test mode to functional mode as its second run, and fails on
  RTL whose test-mode reset bypass drives no reset (`make fourstate-fault`).
  A change outside that rule, such as one within two edges of a reset
  release, is outside the specification and is not simulated.

Open:
- Release 1.1 is not signed off. In run 16 the functional ECO's detailed
  routing reached 0 violations after 22 iterations, but its first antenna
  round was still routing when the run was recorded, and the 1.1 base's
  routed database, its sign-off,
  views and own checks, and the whole 1.1 north revision are still to come.
  The worst setup path into the patch read -0.49 ns with placement
  parasitics (the `ctl_clk` address crossing into `result_q[0]`); it has not
  been judged with extracted parasitics.
- The bench's check of a read in the swap cycle rests on two readings that
  the ports cannot show: that an access executing in cycle x changes the
  pending flag from x+1, and that a read and a write launched alike execute
  in the same cycle. The wrap of `SWAP_COUNT` from 65535 to 0 is not
  simulated (about 65,536 swaps, three times the whole bench), and no run
  counts past about 43, so a counter bit above bit 5 stuck at 0 would not be
  caught.
- The SRAM input repair to 0.5 ns is judged only on global-route estimates
  so far; on the 1.0 base, extracted slew came out up to 1.34 times that
  estimate at single pins.
- One mutant survivor in sign-off's draw, the averager clock gate's enable
  stuck at 1, which its analysis leaves undecided. The bench cannot reach
  inside the design under sign-off (`design` fails such a bench), so the gate
  watch runs only in scripts/bench_assert.sh. `make gate-proof` proves that
  this mutant changes no averager output and no used SRAM pin (above), so no
  test at the pins can catch it. The proof covers functional mode only, takes
  the sequencer's state decode into its harness, and names the averager's
  registers, so an RTL change needs it updated.
- Insertion at ss keeps 0.145 ns of margin (0.140 ns in the ECO) and skew
  0.068 ns (0.066 ns). A refinement of
  the tree scripts was tried at the tree stage only and is not in the flow.
- The power check adds the specification's 8 mW a macro to the Liberty power
  of the SRAMs, as its help documents (above), so the reported power counts
  the SRAMs about twice. The specification's 112 mW is an estimate, not a bar,
  and the drop is judged at the higher power; no tool row is raised.
- The ECO pin order has not been agreed with the readout block.
- Two uncovered points are reached only in scan shift or never; no exclusion
  is listed, since coverage passes without one.
- In one `make views-eco` on an earlier database the ss SPEF could not be
  read once and was read on a second run; the cause was not found.

## Tools

The project needs the machine's `signoff` command (its sign-off; only SIGNOFF
PASS is signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang
built in), SymbiYosys (sby) with Yices, KLayout, Verilator 5, Icarus
Verilog, Python 3 with pytest, and the sky130A PDK with sky130_fd_sc_hd and
sky130_sram_macros under `$PDK_ROOT`.

## Commands

The test command, which `.ci/run` calls:

    make ci

It checks the model's cases, runs the bench, the mutants and coverage
through `signoff`, the bench with assertions and its deliberate faults, the
formal proof of the averager's clock gate and its faults, the
Icarus four-state check (a functional start, and a start in test mode taken
to functional mode under reset) and its two faults, the fill map's fault, the flow through
global placement with its checks on unconstrained endpoints, unmatched
constraints, macros and supplies, `signoff run --early` on the placed
database, and the floorplan check and its fault. The flow lane and the
simulation lane run side by side. `.ci/run` from a clean clone of commit
e2ac654, with an empty HOME, took 13 min 34 s on this machine and exited 0,
with a 12-thread routing job running beside it. At commit ca28dce, with
nothing else running, it took 16 min 52 s (peak 12.5 GB).

`make signoff` builds release 1.0's base from release/1.0 with the flow to
GDS and compares it with the release database (`release-1.0-check`), makes
the 1.1 base by the functional ECO on it (`func-eco`: `synth-1.1`,
`func-patch`, `func-route`, then the flow's fill and GDS steps), runs
`signoff run` on the 1.1 base, then the own checks (`scan-shift`,
`clock-tree`, `fourstate`, `fill-map-fault`, `sram-slew` and their faults,
`check-floorplan`), the base's views with their check and its fault, and
then `signoff-eco`: the I/O ECO on the 1.1 base, its sign-off, the ECO check
and its fault, the wire comparison (`eco-wires`), the clock tree at each
corner, the scan shift, the SRAM slew, the floorplan check with the `cor_*`
pins on the north edge, and its views with their check. Any miss makes it
exit non-zero. In this form it has not been run end to end: run 16 ran its
functional ECO stages by hand and was recorded during the antenna repair. Release 1.0's
`make signoff`, which built and judged the two 1.0 revisions, took 2 h 39 min
from a clean clone of commit 28a49b6 (run 14) and 2 h 52 min at commit
5a5ff80 (run 15); both exited 0.
`SIGNOFF_FLAGS=--record` records the figures. Other targets: `make place`,
`make cts`, `make route`, `make final`, `make eco`, `make eco-wires`, `make
views`, `make views-check`, `make eco-ports`, `make gate-proof`, `make
coverage`.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the top-level testbench and the gate watch |
| model/ | the reference model and the case generator |
| tests/cases/ | generated cases; tests/fourstate/ and tests/faults/ hold the own checks' inputs |
| constraints/ | SDC by mode (func, shift) and the flow's SDC |
| flow/ | ORFS configuration and hooks |
| eco/ | the ECO revision's stage, constraints, pin order, checks |
| scripts/ | the project's own checks |
| signoff/ | sign-off configurations and the specification's limits |
| runs/ | run records and pictures |
| doc/ | specification, interface specification, review, integration notes |
