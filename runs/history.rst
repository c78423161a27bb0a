Run history
===========

The run records in this folder each cover one run. This file tells how the
runs after release 1.1 led to release 1.1.1, how ``make signoff`` and CI
are built and how long they took, and what was closed and open after run 29,
in full. Releases 1.0 and 1.1 are told in RELEASES.md.

1. Runs after release 1.1
-------------------------

The flow after release 1.1 (commits b5eaac0 and 410fda6, runs 24 to 27,
runs/24_far_nets.rst) builds a new layout of the same 1.1 netlist, to
shorten ``make signoff``: the functional ECO's first routing keeps the global
router's guides instead of box guides, and routes again, along corridors
between their pins, the nets that it leaves over 300 um out of their pins'
box (two nets, one of them 4,629 um long for pins 394 um apart, which had
cost -5.975 ns of setup at ss). Its timing repair also steps base gates
over their slew and capacitance limits, and the own sign-off checks that
read no parasitics run beside the sign-off runs. Run 25 took run 23's first
routing through these stages, as a chain of make targets, to both revisions
ending ``signoff run`` with no failed check (``SIGNOFF PASS loure_tical: 31
passed`` and ``SIGNOFF PASS loure_tical_eco: 31 passed``; neither run used
``--record`` or ``--release``): setup
+0.148 ns at ss, hold +0.077 ns at ff, ``eco_cells_changed`` 589, ``smp_clk``
3.370 / 0.523 ns at ss, and every own check and view check passing in both
revisions (record, section 7). Those databases are not a release; release 1.1
stays the databases of run 22.

Run 28 (runs/28_clean_signoff.rst) is ``make signoff`` from a clean clone
of commit 5cd9a76, whose flow files equal those of commit 7ca68a2 and of
commit 75d5a0a, which records run 29. It built the
same layout as run 25 by its figures (databases: base MD5
89b89e1dead31939ff45dd40ad7deeff, north 88a3b75930e6a88186154c11d90251e8),
and each revision ended ``signoff run --record`` and then ``--release`` with
SIGNOFF PASS (30 and 31 passed each). RELEASES.md lists these databases as
release 1.1.1 (commit 7ca68a2): the 1.1 logic and netlist with the layout
that one ``make signoff`` rebuilds. Sign-off figures of run 28 (base): setup +0.148 ns at
ss, hold +0.077 ns at ff, ``eco_cells_changed`` 589, ``smp_clk`` 3.370 / 0.523
ns at ss, clock-pin slew 144.9 ps at tt, SRAM input slew at most 0.436 ns.
``make signoff`` exited 2 in that run, for three north steps that a mistaken
second sign-off run broke.

Run 29 (runs/29_clean_signoff.rst) is ``make signoff`` from a clean clone of
commit c73d298, left alone until it ended. Commit 75d5a0a, which records the run,
differs from it only in the ``SWAP_COUNT`` unit test, the two Makefile lines that add it to
``make ci``, and documents. It exited 0 after 5 h 51 min (16:56 to 22:48), with
every own check and view check of both revisions passing inside the one
command. Every database that run 28 recorded came out byte-identical, the
1.1.1 base and north revisions included, and each sign-off run, comparing
its figures with run 28's (``record``), ended ``SIGNOFF PASS loure_tical: 31
passed`` and ``SIGNOFF PASS loure_tical_eco: 31 passed``. Its figures are run
28's.

2. ``make signoff``
-------------------

``make signoff`` builds release 1.0's base from release/1.0 with the flow to
GDS and compares it with the release database (``release-1.0-check``), makes
the 1.1 base by the functional ECO on it (``func-eco``: ``synth-1.1``,
``func-patch``, ``func-route``, the flow's fill and GDS steps, ``func-extract``
for sign-off's parasitics of that database, ``func-timing`` for the timing
repair and its routing (eco/wire_guides.py first replaces the first
routing's box guides, and the antenna rounds after the repair run in a
second session), the fill and GDS steps again, ``func-extract-2`` and
``func-timing-2`` for the second round of the repair on the routed result,
and the fill and GDS steps once more), and then runs
``signoff-base`` and ``signoff-eco`` side by side. ``signoff-base`` is ``signoff run`` on the 1.1 base, the own checks (``scan-shift``,
``clock-tree``, ``fourstate``, ``fill-map-fault``, ``sram-slew`` and their faults,
``func-wires``, ``patch-timing``, ``check-floorplan``), and the base's views with
their check and its fault. ``signoff-eco`` is the I/O ECO on the 1.1
base, its sign-off, the ECO check and its fault, the wire comparison
(``eco-wires``), the clock tree at each corner, the scan shift, the SRAM
slew, the floorplan check with the ``cor_*`` pins on the north edge, and its
views with their check. Any miss makes it exit non-zero. Up to release 1.1
it had not been run end to end in this form: runs 17, 20 and 22 ran its steps as separate
targets and stage calls (run 22: the timing stage's two sessions,
``func-gds``, ``func-extract-2``, ``func-timing-2``, ``func-gds``, then
``signoff-base`` and ``signoff-eco``), and run 19, from a clean clone of
dc187a2, was ended with the session in ``func-route``'s antenna rounds after
about 5 h 45 min. Run 20 found that the two sign-off targets, run side by
side, ran the flow's own steps side by side too; commit 2bf77c5 keeps
those steps in order. Release 1.0's ``make signoff``, which built and judged
the two 1.0 revisions, took 2 h 39 min from a clean clone of commit 28a49b6
(run 14) and 2 h 52 min at commit 5a5ff80 (run 15); both exited 0. In run 22
the first timing round took 56 minutes (repair and routing 50, antenna
session 6), the second round with its extraction 10, each fill and GDS 5,
and each revision's sign-off target about an hour beside the other.
Run 28 was the first to run it end to end from a clean clone (5 hours,
exit 2 for the three north steps of section 1), and run 29 the first to
exit 0 (5 h 51 min). ``SIGNOFF_FLAGS=--record`` records the figures. Other targets: ``make place``,
``make cts``, ``make route``, ``make final``, ``make eco``, ``make eco-wires``, ``make
views``, ``make views-check``, ``make eco-ports``, ``make gate-proof``, ``make
coverage``.

3. CI
-----

``make ci`` checks the model's cases, runs the bench, the mutants and coverage
through ``signoff``, the bench with assertions and its deliberate faults, the
formal proof of the averager's clock gate and its faults, the
Icarus four-state check (a functional start, and a start in test mode taken
to functional mode under reset) and its two faults, the fill map's fault,
the ``SWAP_COUNT`` unit test of the control port and its two faults, the flow through
global placement with its checks on unconstrained endpoints, unmatched
constraints, macros and supplies, ``signoff run --early`` on the placed
database, and the floorplan check and its fault. The flow lane and the
simulation lane run side by side, and the five checks on the placed
database run side by side after the flow. ``.ci/run`` from a clean clone of
commit 229b2cd, with an empty HOME, exited 0 in 16 min 53 s beside two
6-thread routing jobs, and from a clean clone of commit 8f8afc9 in 16 min
7 s beside run 21's routing and extraction (run 20). Before the checks ran side by side, at
dc187a2, it took 20 min 49 s beside a 12-thread routing job and 22 min 41 s
beside an 8-thread flow run on the same machine (run 19); on an earlier
machine of the same kind, 13 min 34 s to 16 min 52 s.

Later clean-clone CI runs, each with an empty HOME, are listed in the
table below.

=========  ==============  ======================================
Commit     Time            Beside
=========  ==============  ======================================
160ced7    16 min 29 s     run 29's base flow (``SWAP_COUNT`` unit
                           test included)
5cd9a76    16 min 27 s     run 28's far-net routing
f5eb4ec    18 min 9 s      run 22's sign-off runs
=========  ==============  ======================================

4. Closed and open after run 29
------------------------------

README.md lists these items in short. The lists below give them in full as
they stood after run 29 (commit 75d5a0a).

Closed:

- Release 1.0, listed in RELEASES.md.
- Release 1.1 (run 22, RELEASES.md): the 1.1 base and the 1.1 north
  revision each signed off with ``--record`` and ``--release``, with every own
  check and view check passing, from the committed ECO stages run as
  separate targets (not from a clean ``make signoff``, which runs 28 and
  29 ran later).
- SRAM input slew: no SRAM input over 0.5 ns at any corner in either 1.1
  revision (worst 0.436 ns at ss), with each buffered pin driven over a
  short wire (run 22).
- The electrical misses of run 20 (signoff/pending is empty again).
- Release 1.1.1 (run 28, RELEASES.md): both revisions of the layout that
  ``make signoff`` builds from a clean clone, each signed off with ``--record``
  and ``--release``.
- ``make signoff`` from a clean clone, end to end and exiting 0 (run 29,
  clean clone of c73d298): 5 h 51 min. It rebuilt release 1.0's base
  byte-identical, built both 1.1.1 revisions byte-identical to run 28's,
  ended SIGNOFF PASS for each (31 passed, ``record`` against run 28's
  figures), and ran every own check and view check of both to a pass.
  ``signoff run --release`` on those databases ended SIGNOFF PASS in run 28
  (31 passed each).
- CI under 20 minutes: 16 min 29 s from a clean clone of commit 160ced7
  (with the ``SWAP_COUNT`` unit test) with an empty HOME, beside run 29's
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
  sign-off's ``equiv`` and ``rtl`` on both 1.1 databases (run 22).
- Release 1.0's base rebuilt byte-identical from release/1.0 in a clean
  clone of commit ef971fc, whose functional ECO also gave run 17's first
  routed database byte for byte.
- The I/O ECO on the 1.1 base leaves every clock wire byte-identical.
- The source of the 188 clock nets that ``frozen`` counted as rerouted in the
  I/O ECO, and the stage change that keeps their wires.
- The base revision, signed off (run 12), and the ECO revision, signed off
  (run 13), each with its own checks and views; both again from one clean
  ``make signoff`` (run 14, commit 28a49b6, release 1.0 in RELEASES.md).
- The interface specification, the specification, the review table and the
  integration notes (doc/), with the figures of runs 12 and 13 for release
  1.0 and of run 22 for release 1.1 (integration notes, section 10). RTL
  freeze at commit a4fc895; the one RTL change since is release 1.1's
  interface change (commit 59046b4), and the I/O ECO changes no RTL.
- The RTL at full size: six units, 16 multipliers at TAPS = 4, nine SRAMs.
- The bit-exact reference model and its generated cases (model/, tests/cases/).
- The testbench: twelve runs, which pass on RTL and, in gate-level
  simulation, on the synthesized and the routed netlists of both revisions.
- The read capture registers of every SRAM at its ``dout`` pins, the far-face
  ties beside their pins, and the legalization window back to the placer's
  default (largest move 226 um).
- Fill on met1 to met4 only, streamed to the kit's fill layers.
- 123 PDN-0110 warnings cut to 4, each explained in flow/pdn.tcl.
- The chip-select assertions for write, read and log, and the gate watch,
  each seen to fail on a broken design (``make bench-assert-fault``).
- The specification's claim that the averager's clock gate adds no behaviour
  (doc/specification.rst, section 4) is proved formally by ``make gate-proof``
  (sby, k-induction, 6 s), against a copy with the gate enable tied to 1.
  ``make gate-proof-fault`` shows it failing on two broken averagers: with a
  counterexample on one, undecided on the other, and either way a FAIL.
- ``test_mode`` is static: the interface specification (section 7.3) lets it
  change only while both resets are held low. The four-state check runs that
  sequence from test mode to functional mode as its second run, and fails on
  RTL whose test-mode reset bypass drives no reset (``make fourstate-fault``).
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
  not change, 48 of them clock leaf nets (run 22, ``make func-wires``), while
  clearing the crowded patch region; only the 188 non-default-rule nets are
  held. So "only the nets whose pins changed are rerouted" is not met. The
  flow of commit 410fda6 reroutes 1,067, 38 of them clock nets (runs 25
  and 28),
  and one of them, 22 um longer, put a base o21ai_0 over its capacitance
  limit until the repair was let step base gates.
- The clock-pin slew at tt is 148.8 ps in 1.1 and 144.9 ps in 1.1.1 (run
  28) against 150 ps (1.0: 105.2 ps), at the new flop ``swap_count_q[2]``: 9 of the 17 new flops joined one
  leaf net (11 to 20 sinks), since the stage picks each flop's leaf net by
  distance alone.
- The functional ECO inserts 10 of its 17 flops into chain 2 (541 flops,
  the others 531 to 534); the floorplan check allows a spread of 10 for the
  1.1 revisions.
- The bench's check of a read in the swap cycle rests on two readings that
  the ports cannot show: that an access executing in cycle x changes the
  pending flag from x+1, and that a read and a write launched alike execute
  in the same cycle. The bench does not simulate the wrap of ``SWAP_COUNT``
  from 65535 to 0 (about 65,536 swaps, three times the whole bench), and no
  bench run counts past about 43, so sign-off's mutant draw, which runs the
  bench, would not catch a counter bit above bit 5 stuck at 0. The unit
  test ``make swap-count`` (commit 160ced7, in ``make ci``) covers the counter
  itself: it reads every bit as 1 and as 0, the wrap to 0, non-swap input
  cycles, writes of 0 and 0xFFFFFFFF, and 16 reads that race swaps, with
  the control port's execute strobe probed (9 of them executed in a swap's
  cycle and returned the count before it). It fails on a counter with bit 9
  stuck at 0 and on one that stops at 65535 (``make swap-count-fault``). It
  drives the unit's swap inputs directly, so it does not show that the
  capture unit and the sequencer raise them as the interface specification
  (section 3.4) requires; the bench does that for the counts it reaches.
- One mutant survivor in sign-off's draw, the averager clock gate's enable
  stuck at 1, which its analysis leaves undecided. The bench cannot reach
  inside the design under sign-off (``design`` fails such a bench), so the gate
  watch runs only in scripts/bench_assert.sh. ``make gate-proof`` proves that
  this mutant changes no averager output and no used SRAM pin (above), so no
  test at the pins can catch it. The proof covers functional mode only, takes
  the sequencer's state decode into its harness, and names the averager's
  registers, so an RTL change needs it updated.
- Insertion at ss keeps 0.145 ns of margin (0.140 ns in the ECO) and skew
  0.068 ns (0.066 ns). A refinement of
  the tree scripts was tried at the tree stage only and is not in the flow.
- The power check adds the specification's 8 mW a macro to the Liberty power
  of the SRAMs, as its help documents (RELEASES.md,
  section 2), so the reported power counts
  the SRAMs about twice. The specification's 112 mW is an estimate, not a bar,
  and the drop is judged at the higher power; no tool row is raised.
- The ECO pin order has not been agreed with the readout block.
- Two uncovered points are reached only in scan shift or never; no exclusion
  is listed, since coverage passes without one.
- In one ``make views-eco`` on an earlier database the ss SPEF could not be
  read once and was read on a second run; the cause was not found.

5. Layout of the repository
---------------------------

The folders of the repository are listed below.

=============  =================================================================
Folder         Content
=============  =================================================================
rtl/           SystemVerilog, one module per file
tb/            the top-level testbench and the gate watch
model/         the reference model and the case generator
tests/cases/   generated cases; tests/fourstate/ and tests/faults/ hold the
               own checks' inputs
constraints/   SDC by mode (func, shift) and the flow's SDC
flow/          ORFS configuration and hooks
eco/           the ECO revision's stage, constraints, pin order, checks
scripts/       the project's own checks
signoff/       sign-off configurations and the specification's limits
runs/          run records and pictures
doc/           specification, interface specification, review, integration
               notes
=============  =================================================================
