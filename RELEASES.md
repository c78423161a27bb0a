# Releases of loure-tical

## 1. Releases

Each release is the commit named below. The repository marks releases in
this list only; it carries no git tag. A release is signed off when
`signoff run --release` ends `SIGNOFF PASS` on each of its revisions.

| Release | Commit | Logic (`ID`) | Revisions | Signed off by | Verdicts |
|---|---|---|---|---|---|
| 1.0 | 28a49b6 | 0x4C540100 | base `loure_tical` (`cor_*` on the east edge); ECO `loure_tical_eco` (`cor_*` on the north edge, I/O ECO on the routed base) | run 14, `make signoff` from a clean clone of 28a49b6 (runs/14_release_signoff.rst); `--release` on runs 12 and 13 | base: `SIGNOFF PASS loure_tical: 29 passed` (run 14), `--release` 30 passed (run 12's database); ECO: `SIGNOFF PASS loure_tical_eco: 30 passed` (run 14), `--release` 31 passed (run 13's database) |
| 1.1 | f5eb4ec | 0x4C540101 | base `loure_tical` (functional ECO on 1.0's routed base); north `loure_tical_eco` (I/O ECO on the 1.1 base) | run 22 (runs/22_release_1_1.rst): the ECO stages of commit f5eb4ec run as separate targets and stage calls on run 21's first routing, not from a clean clone | base: `SIGNOFF PASS loure_tical: 30 passed` (`--record`), `--release` `SIGNOFF PASS loure_tical: 31 passed`; north: `SIGNOFF PASS loure_tical_eco: 30 passed` (`--record`), `--release` `SIGNOFF PASS loure_tical_eco: 31 passed` |
| 1.1.1 | 7ca68a2 | 0x4C540101 | the 1.1 logic and netlist, with the layout that `make signoff` builds at 7ca68a2: base `loure_tical` (functional ECO on 1.0's routed base), north `loure_tical_eco` (I/O ECO on that base) | run 28 (runs/28_clean_signoff.rst): `make signoff SIGNOFF_FLAGS=--record` from a clean clone of 5cd9a76, whose flow files equal that commit's; then `--release` on each database | base: `SIGNOFF PASS loure_tical: 30 passed` (`--record`), `--release` `SIGNOFF PASS loure_tical: 31 passed`; north: `SIGNOFF PASS loure_tical_eco: 30 passed` (`--record`), `--release` `SIGNOFF PASS loure_tical_eco: 31 passed` |
| 1.2 | cc85be4 | 0x4C540101 | the 1.1 logic with the mended control port, through the whole flow again on 1.0's floorplan with 1,560 spare cells in 120 islands: base `loure_tical` (`cor_*` on the east edge), north `loure_tical_eco` (I/O ECO on that base) | run 33 (runs/33_release_1_2.rst): `make signoff SIGNOFF_FLAGS=--record` from a clean clone of 34dbea1, whose build inputs equal cc85be4's; then `--release` on each database from a checkout of cc85be4 | base: `SIGNOFF PASS loure_tical: 28 passed` (`--record`), `--release` `SIGNOFF PASS loure_tical: 30 passed`; north: `SIGNOFF PASS loure_tical_eco: 29 passed` (`--record`), `--release` `SIGNOFF PASS loure_tical_eco: 31 passed` |

Release 1.0 databases, as built by run 14 and again by run 15 from a clean
clone (MD5 of 6_final.odb):

| Revision | MD5 |
|---|---|
| base | ac7bc1ae3fb9b0fa8ef41c56a3e72039 |
| ECO | e91c7ef9b789554ce8c1a74d93e2a42a |

Release 1.1 databases, as built by run 22 (MD5 of 6_final.odb):

| Revision | MD5 |
|---|---|
| base | a024d42c562770432a5e3acab26af9ad |
| north | 230f8df6384abf7352cc0dbee72d4984 |

Release 1.1.1 databases, as built by run 28 (MD5 of 6_final.odb):

| Revision | MD5 |
|---|---|
| base | 89b89e1dead31939ff45dd40ad7deeff |
| north | 88a3b75930e6a88186154c11d90251e8 |

Release 1.2 databases, as built by run 33 (MD5 of 6_final.odb):

| Revision | MD5 |
|---|---|
| base | f89e06391c651338a098f2dc77b6fe0c |
| north | 80c3cbd98fc27d580724a44ba261ef3c |

Release 1.1.1 changes no logic, netlist, constraint, pin or register:
it is release 1.1 with the layout that the flow after commit 410fda6
builds, so that one `make signoff` from a clean clone rebuilds the
released databases. Run 28's `make signoff` exited 2: three steps of the
north target (`sram-slew`, `views-eco`, `views-check-eco`) failed because
a second sign-off run, started by mistake, emptied their parasitics folder
under them; they ran again afterwards as targets on the same database
(runs/28_clean_signoff.rst, section 6). Run 29 (runs/29_clean_signoff.rst),
`make signoff` from a clean clone of commit c73d298, rebuilt both 1.1.1
databases byte-identical (the MD5s above) and exited 0 after 5 h 51 min, with
both sign-off runs ending `SIGNOFF PASS` (31 passed each, comparing with
run 28's figures) and every own check and view check passing.

Run 17's 1.1 databases (MD5 of 6_final.odb): base
be1ea1a5c469e09e6343101ab8069aa0 (signed off); north 36631dd796fcf800cf10c03fd9cc52a0 (not signed
off). They are not release 1.1.

Runs 18 to 21 (runs/18_north_budget.rst, runs/20_repair_routing.rst) led
to release 1.1 without making it: run 20's database met the north budget
but failed `electrical` (6_final.odb MD5 3a7c0d19372b9f9aca1daaeeefbca242),
and run 21 was stopped in the repair's routing. Commits after f5eb4ec up
to c6275e3 change records and documents only. Commit b5eaac0 changes the
functional ECO's first routing (the touched nets keep the global router's
guides), and commit 410fda6 routes again the nets that it leaves far out
and lets the timing repair step base gates over their slew and capacitance
limits, so the flow at b5eaac0 and later builds a 1.1 layout that differs
from release 1.1's databases above; the RTL, the netlist and the
constraints are unchanged. Run 25 (runs/24_far_nets.rst) took such a layout
to both revisions passing `signoff run` without `--record` or `--release`;
it is not a release.

The 1.0 RTL is kept in release/1.0/rtl, so that the 1.0 base can be built
again from any later commit (`make release-1.0-base`).

## 2. Release 1.0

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
  are run 14's as well. Release 1.0 is commit 28a49b6, as section 1
  records; the repository carries no git tag (an earlier README named a tag
  `v1.0` that the landed repository never held).
- Run 15 (runs/15_signoff_own_checks.rst) repeats it from a clean clone of
  commit 5a5ff80, which adds the four-state check's test-mode run and the
  ECO's wire comparison. It exited 0 with the same two verdicts, databases
  byte-identical to run 14's, and every own check passing.

signoff/pending is empty: no target stands as a listed miss.

The pictures below show the two routed 1.0 revisions.

| Base `loure_tical`, run 12 | ECO `loure_tical_eco`, run 13 |
|---|---|
| ![Routed base, run 12](runs/img/route_run12_small.png) | ![Routed ECO revision, run 13](runs/img/route_eco_run12_small.png) |

The averager row lies along the north edge (A3 stepped down to free the
north-east corner), the template row along the south edge, the history SRAM
in the logic band. In the ECO the `cor_*` pins sit at the east end of the
north edge, right of the averager row. Full-size pictures are in runs/img.

The table below gives release 1.0's figures against the specification. Figures of the base come from run 12 (clean clone of commit fd82e63, RTL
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

## 3. Release 1.1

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
  (run 17, commit ef971fc, 56 minutes). At release 1.1, `make signoff` from
  a clean clone of the final commit had not been run, and it was then
  estimated at about seven hours on this machine (runs/history.rst,
  section 2). Runs 28 and 29 ran it later (section 4).

The pictures below show the routed 1.1 revisions and the patch region.

| 1.1 base, run 22 | 1.1 north, run 22 | Patch region, run 22 |
|---|---|---|
| ![Routed 1.1 base, run 22](runs/img/route_v11_base_run22.png) | ![Routed 1.1 north revision, run 22](runs/img/route_v11_north_run22.png) | ![Patch cells highlighted, 320 um across, run 22](runs/img/patch_routed_run22.png) |

The table below gives release 1.1's figures from run 22 (runs/22_release_1_1.rst; ECO stages and sign-off at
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

The findings on release 1.0 were answered as follows:

- Releases are listed in this file with commit, content, run and verdicts;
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

## 4. Release 1.1.1

Release 1.1.1 (commit 7ca68a2) is the layout that one `make signoff` builds
from a clean clone. Its sign-off figures are run 28's
(runs/28_clean_signoff.rst, section 7), and run 29 (runs/29_clean_signoff.rst)
rebuilt both databases byte-identical. The narrative of runs 24 to 29 is in
runs/history.rst, section 1. The pictures below are drawn from run 28's
databases.

| 1.1.1 base, run 28 | 1.1.1 north, run 28 | Patch region, run 28 |
|---|---|---|
| ![Routed 1.1 base, run 28](runs/img/route_v11_base_run28.png) | ![Routed 1.1 north revision, run 28](runs/img/route_v11_north_run28.png) | ![Patch cells highlighted, 320 um across, run 28](runs/img/patch_cells_run28.png) |

### 4.1 Known fault

In releases 1.0, 1.1 and 1.1.1 a sample-domain reset can meet a control
read whose result the sample side has already handed to the acknowledge
synchronizer. The reset then clears the done flag and the abort writes 0
into the read word while `ctl_clk` may be capturing it, so the read can
return 0 (or, in silicon, a mixed or metastable word) with
`STATUS.ABORTED` clear, and the crossing waiver's premise that the word is
stable under the acknowledge does not hold. The bench test `reset_read`
shows it on the 1.1 RTL (468 of 831 reads miss with a 400 ns reset, 67 of
831 with a 24.3 ns one). The control port was mended in commit de4b3a0
for release 1.2. The 1.1.1 RTL and bench stay in release/1.1, so that
`make signoff-1.1` judges the release as it was signed off.

## 5. Release 1.2

Release 1.2 (commit cc85be4) is the 1.1 logic, `ID` 0x4C540101, with the
control port mended so that a read met by a sample-domain reset returns its
own word or 0 with `STATUS.ABORTED` set (interface specification, section
7.1; commit de4b3a0). It was taken through the whole flow again from
synthesis on release 1.0's floorplan (outline, macro places, pins, grid and
keep-outs), with 1,560 spare cells in 120 islands in its base layers, so
that a late fix can be made in metal alone (loure-tical specification,
section 13.2). Its flow is flow/config_1_2.mk; the north revision is the
I/O ECO of release 1.0 on the 1.2 base, with its `frozen` start at that
base. No functional ECO is in it.

- `make signoff SIGNOFF_FLAGS=--record` from a clean clone of commit 34dbea1
  took 1 h 37 min 13 s and exited 0 (run 33, runs/33_release_1_2.rst). The
  commits after it up to cc85be4 change documents, runs/signoff.csv and a
  figure script that no build target reads.
- Base: `SIGNOFF PASS loure_tical: 28 passed; not applicable: lock, frozen,
  rebuilt, levels, faults, record` (`--record`), then `--release` from a
  checkout of cc85be4 with the lock beside it: `SIGNOFF PASS loure_tical:
  30 passed; not applicable: frozen, rebuilt, levels, faults`.
- North: `SIGNOFF PASS loure_tical_eco: 29 passed; not applicable: lock,
  rebuilt, levels, faults, record` (`--record`), then `--release`:
  `SIGNOFF PASS loure_tical_eco: 31 passed; not applicable: rebuilt,
  levels, faults`. Its I/O ECO changed no cell; 57 port nets and 3 internal
  nets with the same pins were rerouted, no clock net.
- Own checks on both: the clock tree at every corner (3.323 / 0.533 ns at
  ss, 1.865 / 0.298 at tt, 1.246 / 0.199 at ff), the SRAM input slew (worst
  0.444 ns at ss), scan shift through all eight chains (3,822 flops; the
  240 spare flops on no chain), the floorplan check, spare reach (farthest
  flop 122.6 um from a spare of each type, limit 150), four-state, the ECO
  check and wire comparison, and the views with their check (LEF 215 items,
  Liberty 836 arcs a corner, 0 misses), each with its fault failing as it
  must.
- Figures: setup +0.792 ns at ss (base) and +0.499 ns (north, at its 6.0 ns
  `adc_*` budget), hold +0.079 ns at ff, clock-pin slew 102.8 ps at tt,
  56,936 cells placed (1,560 spares), utilisation 48.9%, wire length
  2,803,640 um, 137.5 mW for the workload at tt. Run 33, section 6,
  compares them with release 1.0's and gives the reasons where 1.2 is
  worse.
- Listed with the release (README, section 2): the flow holds 37 nets whose
  global route misses a pin (RSZ-0074) out of its slew, SRAM and hold
  repairs, so only sign-off judges them; the antennas are repaired after
  detailed routing, since the detailed-routing step's diode repair stopped
  with GRT-0183; the spares are 3.13% of the design cells at global
  placement; and `ID` does not tell the mended logic from 1.1.

| 1.2 base, run 33 | 1.2 north, run 33 |
|---|---|
| ![Routed 1.2 base, run 33](runs/img/route_v12_base_run33.png) | ![Routed 1.2 north revision, run 33](runs/img/route_v12_north_run33.png) |
