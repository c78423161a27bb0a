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

## Release 1.1

Logic revision 1.1 adds the read-only register `SWAP_COUNT` (0x0008), which
counts the coefficient swaps performed, and sets `ID` to 0x4C540101
(doc/interface.rst, sections 3.4 and 5.3; commit 59046b4). It reaches the
layout as a functional ECO on release 1.0's routed base (doc/specification.rst,
section 13.1), and the north revision of 1.1 is the I/O ECO on that. Run 22
(runs/22_release_1_1.rst) took the committed ECO stages (commit f5eb4ec)
from run 21's first routing to both revisions signed off:

- 1.1 base (6_final.odb MD5 a024d42c562770432a5e3acab26af9ad): `signoff run
  signoff/loure_tical.toml --record` ended `SIGNOFF PASS loure_tical: 30
  passed; not applicable: rebuilt, levels, faults, record`, and `--release`
  on the same database `SIGNOFF PASS loure_tical: 31 passed; not
  applicable: rebuilt, levels, faults`.
- 1.1 north (6_final.odb MD5 230f8df6384abf7352cc0dbee72d4984):
  `signoff run signoff/loure_tical_eco.toml --record` ended `SIGNOFF PASS
  loure_tical_eco: 30 passed; not applicable: rebuilt, levels, faults,
  record`, and `--release` `SIGNOFF PASS loure_tical_eco: 31 passed; not
  applicable: rebuilt, levels, faults`. It meets its 6.0 ns budget for
  `adc_*` with +0.208 ns at ss and its 6.3 ns for `cor_*` with +0.931 ns
  (`make eco-ports`; run 17: -1.004 ns), and its I/O ECO changed no cell.
- Own checks on both: scan shift through all eight chains (3,822 flops), the
  clock tree at every corner (1.1 base 3.373 / 0.528 ns at ss against 1.0's
  3.355 / 0.532 ns), `sram-slew` (no SRAM input over 0.5 ns at any corner;
  worst 0.436 ns at ss, against 69 pins over and 1.237 ns in 1.0), the
  floorplan check with the chains' spread set to 10 for the ECO's
  insertions, the four-state check, the ECO check and wire comparison, and
  the views check (LEF 215 items, Liberty 836 arcs a corner, 0 misses),
  each with its fault failing as it must; `make signoff-base` and `make
  signoff-eco` each exited 0.
- The patch: 268 cells added and none removed (1% bound 539). With the
  repair of the touched nets and the SRAM input slew at global route, the
  antenna diodes and both rounds of the timing repair, sign-off counts
  `eco_cells_changed` 581 against the 3% bound of 1,618 (469 cells added,
  62 resized, 54 moved, 0 removed, by the stage's count against the base).
- Timing: setup +0.150 ns at ss (1.0: +0.405 ns), hold +0.0755 ns at ff
  (1.0: +0.092 ns); the worst setup path is the `ctl_clk` address crossing
  into `result_q[0]` through the read multiplexer that the patch joins. The
  north revision meets its 6.0 ns budget for `adc_*` (run 17: -1.004 ns).
- What made it close (runs 18 to 22): a timing repair against both
  revisions' constraints with sign-off's extraction; antenna rounds ahead of
  that repair, so that its slew step sees the diodes (run 20 failed
  `electrical` without); the first routing's box guides replaced by guides
  along the routed wires, so that the repair's routing converged in 44
  minutes (run 21 was stopped after 33 minutes in one iteration); SRAM input
  buffers that drive a short wire at the pin; and a second round of the
  repair on the routed result, since rerouting the first round's nets cost
  0.113 ns (-0.089 ns at sign-off before the second round).
- The 1.0 base is rebuilt byte-identical from release/1.0 in a clean clone
  (run 17, commit ef971fc, 56 minutes). `make signoff` from a clean clone of
  the final commit has not been run: it takes about seven hours on this
  machine (below).

The flow after release 1.1 (commits b5eaac0 and 410fda6, runs 24 to 27,
runs/24_far_nets.rst) builds a new layout of the same 1.1 netlist, to
shorten `make signoff`: the functional ECO's first routing keeps the global
router's guides instead of box guides, and routes again, along corridors
between their pins, the nets that it leaves over 300 um out of their pins'
box (two nets, one of them 4,629 um long for pins 394 um apart, which had
cost -5.975 ns of setup at ss). Its timing repair also steps base gates
over their slew and capacitance limits, and the own sign-off checks that
read no parasitics run beside the sign-off runs. Run 25 took run 23's first
routing through these stages, as a chain of make targets, to both revisions
ending `signoff run` with no failed check (`SIGNOFF PASS loure_tical: 31
passed` and `SIGNOFF PASS loure_tical_eco: 31 passed`; neither run used
`--record` or `--release`): setup
+0.148 ns at ss, hold +0.077 ns at ff, `eco_cells_changed` 589, `smp_clk`
3.370 / 0.523 ns at ss, and every own check and view check passing in both
revisions (record, section 7). Those databases are not a release; release 1.1
stays the databases of run 22.

Run 28 (runs/28_clean_signoff.rst) is `make signoff` from a clean clone
of commit 5cd9a76, whose flow files equal the final commit's. It built the
same layout as run 25 by its figures (databases: base MD5
89b89e1dead31939ff45dd40ad7deeff, north 88a3b75930e6a88186154c11d90251e8),
and each revision ended `signoff run --record` and then `--release` with
SIGNOFF PASS (30 and 31 passed each). RELEASES.md lists these databases as
release 1.1.1 (commit 7ca68a2): the 1.1 logic and netlist with the layout
that one `make signoff` rebuilds. Sign-off figures of run 28 (base): setup +0.148 ns at
ss, hold +0.077 ns at ff, `eco_cells_changed` 589, `smp_clk` 3.370 / 0.523
ns at ss, clock-pin slew 144.9 ps at tt, SRAM input slew at most 0.436 ns.
`make signoff` exited 2 in that run, for three north steps that a mistaken
second sign-off run broke.

Run 29 (runs/29_clean_signoff.rst) is `make signoff` from a clean clone of
commit c73d298, left alone until it ended; the final commit differs from it
only in the `SWAP_COUNT` unit test, the two Makefile lines that add it to
`make ci`, and documents. It exited 0 after 5 h 51 min (16:56 to 22:48), with
every own check and view check of both revisions passing inside the one
command. Every database that run 28 recorded came out byte-identical, the
1.1.1 base and north revisions included, and each sign-off run, comparing
its figures with run 28's (`record`), ended `SIGNOFF PASS loure_tical: 31
passed` and `SIGNOFF PASS loure_tical_eco: 31 passed`. Its figures are run
28's.

| 1.1.1 base, run 28 | 1.1.1 north, run 28 | Patch region, run 28 |
|---|---|---|
| ![Routed 1.1 base, run 28](runs/img/route_v11_base_run28.png) | ![Routed 1.1 north revision, run 28](runs/img/route_v11_north_run28.png) | ![Patch cells highlighted, 320 um across, run 28](runs/img/patch_cells_run28.png) |

| 1.1 base, run 22 | 1.1 north, run 22 | Patch region, run 22 |
|---|---|---|
| ![Routed 1.1 base, run 22](runs/img/route_v11_base_run22.png) | ![Routed 1.1 north revision, run 22](runs/img/route_v11_north_run22.png) | ![Patch cells highlighted, 320 um across, run 22](runs/img/patch_routed_run22.png) |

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
  the ECO's repair (eco/sram_slew.tcl at global route, then the timing
  repair's driver sizing with extracted parasitics) and judged by `make
  sram-slew` in both revisions' sign-off targets, while the constraints keep
  the design-wide 1.5 ns. In the 1.1 base of run 22 no pin is over at any
  corner (worst 0.436 ns at ss, 0.277 ns at tt, 0.198 ns at ff). That
  repair's cells are counted apart from the patch's 268: 115 cells added or
  resized at global route, then in the timing repair 8 drivers resized and
  7 buffers added, each driving one pin over a short wire (runs 17 and 22).
- Clock wires: the detailed router writes back every net, and on a net with
  a non-default rule it puts the rule marker on every path, the base's
  tapered pin-access paths too; that is the source of the 188 clock nets
  that `frozen` counted as rerouted in 1.0's I/O ECO. The ECO stages hold
  those wires across detailed routing and put them back where their shapes
  are unchanged. The 1.1 north I/O ECO left every clock wire of the 1.1 base
  byte-identical (`make eco-wires`: changed 57 port nets, 0 nets with the same pins, 0 clock nets). The functional ECO cannot:
  6 leaf nets gain the new flops as sinks, and the detailed router, clearing
  the patch region, rerouted 48 more clock leaf nets whose pins did not
  change (run 22, `make func-wires`: 54 clock nets changed, 1,231 nets with
  unchanged pins rerouted), besides the changed nets; its 188
  non-default-rule wires are byte-identical.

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

Release 1.1, run 22 (runs/22_release_1_1.rst; ECO stages and sign-off at
commit f5eb4ec). The 1.1 base is the functional ECO on release 1.0's base
after both rounds of its timing repair (6_final.odb MD5
a024d42c562770432a5e3acab26af9ad); the north revision is the I/O ECO on it
(MD5 230f8df6384abf7352cc0dbee72d4984). Where a row is not listed, it is
release 1.0's or the same RTL's.

| Target | Specification | 1.1 base, run 22 | 1.1 north, run 22 |
|---|---|---|---|
| Sample clock, func, 12.121 ns | slack at least 0 | +0.150 ns setup at ss, +3.436 at tt, +4.027 at ff (sign-off) | +0.150 ns at ss, +2.843 at tt, +3.962 at ff, at the ECO budgets (sign-off) |
| Hold, func | at least 0 | +0.0755 ns at ff, +0.173 at tt, +0.448 at ss | +0.0755 ns at ff, +0.173 at tt, +0.449 at ss |
| Scan shift, 25 MHz | slack at least 0 | +14.54 ns setup at ss, +0.0755 ns hold at ff; 3,822 flops in 8 chains (longest 541) | the same chains |
| Port budgets | base 4.8 / 4.8 ns; north `adc_*` 6.0 ns in, `cor_*` 6.3 ns out | met; the worst slack lies inside the block | `adc_*` +0.208 ns, `cor_*` +0.931 ns at ss, TNS 0; hold +0.268 / +0.524 ns at ff (`make eco-ports`) |
| Functional patch | at most 1% of 53,945 (539) added, removed, moved or resized | 268 added, 0 removed | the same cells |
| ECO changes, all | at most 3% (1,618) | `eco_cells_changed` 581: 469 added (268 of the patch), 62 resized, 54 moved, 0 removed | 0 cells; 57 port nets rerouted |
| `smp_clk` insertion / skew | 3.5 / 0.6 ns at every corner | 3.373 / 0.528 ns at ss, 1.892 / 0.299 at tt, 1.242 / 0.184 at ff | the same: 3.373 / 0.528 ns at ss, 1.892 / 0.299 at tt, 1.242 / 0.184 at ff |
| Clock-pin slew at tt | 150 ps | 148.8 ps, no pin over | 148.8 ps, no pin over |
| Slew and capacitance | Liberty limits | no pin over at any corner | no pin over at any corner |
| SRAM input slew (own bound) | 0.5 ns | none over at any corner (worst 0.436 ns at ss) | the same: none over (worst 0.436 ns at ss) |
| Power, workload at tt | about 112 mW | 136.9 mW | 136.9 mW |
| Static IR drop | 3% per rail | 0.063% | 0.063% |
| Views | as for 1.0 | `make views-check-base`: LEF 215 items, Liberty 836 arcs a corner, 0 misses | `make views-check-eco`: LEF 215 items, Liberty 836 arcs a corner, 0 misses |

## What is closed and what is open

Closed:
- Release 1.0, listed in RELEASES.md.
- Release 1.1 (run 22, RELEASES.md): the 1.1 base and the 1.1 north
  revision each signed off with `--record` and `--release`, with every own
  check and view check passing, from the committed ECO stages run as
  separate targets (not from a clean `make signoff`, open below).
- SRAM input slew: no SRAM input over 0.5 ns at any corner in either 1.1
  revision (worst 0.436 ns at ss), with each buffered pin driven over a
  short wire (run 22).
- The electrical misses of run 20 (signoff/pending is empty again).
- Release 1.1.1 (run 28, RELEASES.md): both revisions of the layout that
  `make signoff` builds from a clean clone, each signed off with `--record`
  and `--release`.
- `make signoff` from a clean clone, end to end and exiting 0 (run 29,
  clean clone of c73d298): 5 h 51 min. It rebuilt release 1.0's base
  byte-identical, built both 1.1.1 revisions byte-identical to run 28's,
  ended SIGNOFF PASS for each (31 passed, `record` against run 28's
  figures), and ran every own check and view check of both to a pass.
  `signoff run --release` on those databases ended SIGNOFF PASS in run 28
  (31 passed each).
- CI under 20 minutes: 16 min 29 s from a clean clone of commit 160ced7
  (with the `SWAP_COUNT` unit test) with an empty HOME, beside run 29's
  base flow; 16 min 27 s from a clean clone of commit 5cd9a76
  with an empty HOME, beside run 28's far-net routing; 18 min 9 s from a clean clone of commit f5eb4ec
  with an empty HOME, beside run 22's sign-off runs; 16 min 53 s at commit
  229b2cd and 16 min 7 s at 8f8afc9 (run 20).
- The routing of the functional ECO's timing repair converges: 44 minutes
  with no fault in run 22, once the first routing's box guides are
  replaced by guides along the routed wires (eco/wire_guides.py); the
  guide-tile iterations that took over 33 minutes in run 21 took under a
  minute each.
- The 1.1 RTL with its bench, model, mutants and coverage; the functional
  patch's netlist proved against the 1.1 netlist and RTL (run 16), and
  sign-off's `equiv` and `rtl` on both 1.1 databases (run 22).
- Release 1.0's base rebuilt byte-identical from release/1.0 in a clean
  clone of commit ef971fc, whose functional ECO also gave run 17's first
  routed database byte for byte.
- The I/O ECO on the 1.1 base leaves every clock wire byte-identical.
- The source of the 188 clock nets that `frozen` counted as rerouted in the
  I/O ECO, and the stage change that keeps their wires.
- The base revision, signed off (run 12), and the ECO revision, signed off
  (run 13), each with its own checks and views; both again from one clean
  `make signoff` (run 14, commit 28a49b6, release 1.0 in RELEASES.md).
- The interface specification, the specification, the review table and the
  integration notes (doc/), with the figures of runs 12 and 13 for release
  1.0 and of run 22 for release 1.1 (integration notes, section 10). RTL
  freeze at commit a4fc895; the one RTL change since is release 1.1's
  interface change (commit 59046b4), and the I/O ECO changes no RTL.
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
- The timing repair's routing, with guides along the wires, ran its
  optimization iterations from the 9th to the 12th for 5 to 7 minutes each
  on one thread (run 22), slower than with the global router's guides
  (run 20, try C); the cause in the router was not found. Without the
  first routing's boxes, the whole first round took 28 minutes (run 25).
- The far-net routing of commit 410fda6 took 47 minutes in run 25, nearly
  all of it in the router's guide-tile and stubborn-tile iterations on the
  31 faults that the two corridors made in the crowded region; its
  single-thread iterations are the next step to shorten. The corridors are
  one L per pin pair, not chosen by congestion.
- The first timing round leaves the slack that rerouting changes: 0.113 ns
  was lost between the repair's estimate and sign-off in run 22, which the
  second round made up. The second round reroutes its own few nets (8 in
  run 22) after its estimate, and sign-off then read +0.150 ns against the
  estimate's +0.150 ns; there is no third check of that step inside the
  stage.
- The functional ECO's detailed router rerouted 1,231 nets whose pins did
  not change, 48 of them clock leaf nets (run 22, `make func-wires`), while
  clearing the crowded patch region; only the 188 non-default-rule nets are
  held. So "only the nets whose pins changed are rerouted" is not met. The
  flow of commit 410fda6 reroutes 1,067, 38 of them clock nets (runs 25
  and 28),
  and one of them, 22 um longer, put a base o21ai_0 over its capacitance
  limit until the repair was let step base gates.
- The clock-pin slew at tt is 148.8 ps in 1.1 and 144.9 ps in 1.1.1 (run
  28) against 150 ps (1.0: 105.2 ps), at the new flop `swap_count_q[2]`: 9 of the 17 new flops joined one
  leaf net (11 to 20 sinks), since the stage picks each flop's leaf net by
  distance alone.
- The functional ECO inserts 10 of its 17 flops into chain 2 (541 flops,
  the others 531 to 534); the floorplan check allows a spread of 10 for the
  1.1 revisions.
- The bench's check of a read in the swap cycle rests on two readings that
  the ports cannot show: that an access executing in cycle x changes the
  pending flag from x+1, and that a read and a write launched alike execute
  in the same cycle. The bench does not simulate the wrap of `SWAP_COUNT`
  from 65535 to 0 (about 65,536 swaps, three times the whole bench), and no
  bench run counts past about 43, so sign-off's mutant draw, which runs the
  bench, would not catch a counter bit above bit 5 stuck at 0. The unit
  test `make swap-count` (commit 160ced7, in `make ci`) covers the counter
  itself: it reads every bit as 1 and as 0, the wrap to 0, non-swap input
  cycles, writes of 0 and 0xFFFFFFFF, and 16 reads that race swaps, with
  the control port's execute strobe probed (9 of them executed in a swap's
  cycle and returned the count before it). It fails on a counter with bit 9
  stuck at 0 and on one that stops at 65535 (`make swap-count-fault`). It
  drives the unit's swap inputs directly, so it does not show that the
  capture unit and the sequencer raise them as the interface specification
  (section 3.4) requires; the bench does that for the counts it reaches.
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
to functional mode under reset) and its two faults, the fill map's fault,
the `SWAP_COUNT` unit test of the control port and its two faults, the flow through
global placement with its checks on unconstrained endpoints, unmatched
constraints, macros and supplies, `signoff run --early` on the placed
database, and the floorplan check and its fault. The flow lane and the
simulation lane run side by side, and the five checks on the placed
database run side by side after the flow. `.ci/run` from a clean clone of
commit 229b2cd, with an empty HOME, exited 0 in 16 min 53 s beside two
6-thread routing jobs, and from a clean clone of commit 8f8afc9 in 16 min
7 s beside run 21's routing and extraction (run 20). Before the checks ran side by side, at
dc187a2, it took 20 min 49 s beside a 12-thread routing job and 22 min 41 s
beside an 8-thread flow run on the same machine (run 19); on an earlier
machine of the same kind, 13 min 34 s to 16 min 52 s.

`make signoff` builds release 1.0's base from release/1.0 with the flow to
GDS and compares it with the release database (`release-1.0-check`), makes
the 1.1 base by the functional ECO on it (`func-eco`: `synth-1.1`,
`func-patch`, `func-route`, the flow's fill and GDS steps, `func-extract`
for sign-off's parasitics of that database, `func-timing` for the timing
repair and its routing (eco/wire_guides.py first replaces the first
routing's box guides, and the antenna rounds after the repair run in a
second session), the fill and GDS steps again, `func-extract-2` and
`func-timing-2` for the second round of the repair on the routed result,
and the fill and GDS steps once more), and then runs
`signoff-base` and `signoff-eco` side by side. `signoff-base` is `signoff run` on the 1.1 base, the own checks (`scan-shift`,
`clock-tree`, `fourstate`, `fill-map-fault`, `sram-slew` and their faults,
`func-wires`, `patch-timing`, `check-floorplan`), and the base's views with
their check and its fault. `signoff-eco` is the I/O ECO on the 1.1
base, its sign-off, the ECO check and its fault, the wire comparison
(`eco-wires`), the clock tree at each corner, the scan shift, the SRAM
slew, the floorplan check with the `cor_*` pins on the north edge, and its
views with their check. Any miss makes it exit non-zero. It has not been
run end to end in this form: runs 17, 20 and 22 ran its steps as separate
targets and stage calls (run 22: the timing stage's two sessions,
`func-gds`, `func-extract-2`, `func-timing-2`, `func-gds`, then
`signoff-base` and `signoff-eco`), and run 19, from a clean clone of
dc187a2, was ended with the session in `func-route`'s antenna rounds after
about 5 h 45 min. Run 20 found that the two sign-off targets, run side by
side, ran the flow's own steps side by side too; commit 2bf77c5 keeps
those steps in order. Release 1.0's `make signoff`, which built and judged
the two 1.0 revisions, took 2 h 39 min from a clean clone of commit 28a49b6
(run 14) and 2 h 52 min at commit 5a5ff80 (run 15); both exited 0. In run 22
the first timing round took 56 minutes (repair and routing 50, antenna
session 6), the second round with its extraction 10, each fill and GDS 5,
and each revision's sign-off target about an hour beside the other.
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
