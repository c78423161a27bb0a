Run 22: the committed functional ECO stages to sign-off, release 1.1
====================================================================

1. Run
------

Run 22 takes the functional ECO's committed stages from run 21's first
routing to both 1.1 revisions signed off. Run 21 (runs/20_repair_routing.rst,
section 4) had routed the patch, run its antenna rounds and the sign-off
extraction with the stage of commit 6346cf0, and was stopped in the timing
repair's routing. Run 22 starts from its database after the antenna rounds
(5_2_route_untimed.odb, MD5 052646a8abef692bba86c4744a24925d; its first
routing, 5_2_drt.odb, is run 19's, MD5 1457ec4082eff6cf3c40b5a42eae9b71)
and that extraction. Every step ran on this session's machine, one stage
call or one target at a time; ``make signoff`` from a clean clone was not
run.

============================  ================================================  ===============
Step                          Command and commit                                Time (UTC)
============================  ================================================  ===============
Guides along the wires        eco/wire_guides.py (commit 418e52d)               00:12-00:13
Round 1: repair and routing   the timing stage, as ``make func-timing``         00:21-01:11
                              runs its first session (commit 418e52d)
Round 1: antenna rounds       the stage resumed from 5_2_timing_drt.odb,        01:16-01:22
                              as its second session (commit b8e2fb2)
Fill and GDS                  ``make func-gds``                                 01:22-01:28
Electrical probe              ``signoff run ... --only electrical``             01:28-01:31
Round 1 sign-off              ``signoff run ... --release`` (stopped            01:31-01:58
                              after ``lvs``)
Round 2: extraction           ``make func-extract-2`` (commit f5eb4ec)          01:44-01:48
Round 2: repair and routing   ``make func-timing-2``                            01:48-01:54
Fill and GDS                  ``make func-gds``                                 01:54-01:59
Sign-off, base                ``make signoff-base SIGNOFF_FLAGS=--record``      01:59-02:55
Release run, base             ``signoff run signoff/loure_tical.toml``          01:59-02:34
                              ``--release``
I/O ECO and its sign-off      ``make signoff-eco SIGNOFF_FLAGS=--record``       01:59-02:19
                              (stopped in its sign-off run, section 6),
                              then ``make -o eco signoff-eco ...``              02:34-03:27
Release run, north            ``signoff run signoff/loure_tical_eco.toml``      02:34-03:09
                              ``--release``
============================  ================================================  ===============

The round-1 sessions ran the stage's script with the environment that
``make func-timing`` gives it, by hand, with the results in a folder of
their own; round 2 and the steps after it ran as make targets in a clone of
the named commit whose build/ held the earlier results. The first session
ran the script of commit 418e52d, which went on into the antenna rounds in
the same session; it was stopped there by mistake, after it had written
5_2_timing_drt.odb, and commit b8e2fb2 makes the antenna rounds a second
session resumed from that database, which is how they then ran. Commit
f5eb4ec's changes to the first round (the margins as settings, at the same
values, and SRAM buffer names that skip names in use) leave it as it ran,
by reading of the change; the first round was not run again at f5eb4ec.

2. Guides of the first routing
------------------------------

The first routing guides each of the patch's nets that the global router
sent far round the crowded region by its pins' box on every routing layer.
After routing, 32 nets still had such boxes, the largest 365,524 um2 (800
by 460 um). Run 21's repair routing had spent over 33 minutes on one
thread in one guide-tile iteration on them. The global router does not give
them new guides: it routes again only nets whose pins moved, so marking
these nets changed nothing (a trial in this session: 0 nets rerouted, 32
boxes left). eco/wire_guides.py therefore replaces each box by guides 10 um
around the net's routed wires and pins, before the repair, and the stage
stops if a box is left (seen to stop on run 21's database, with 32 nets,
and eco/wire_guides.py seen to fail on a database with none):

::

   GUIDES 32 boxed nets given guides along their wires; largest guide 365524 um2 before, 6011 um2 after
   FUNC FAIL 32 nets with box guides, first net4966: run eco/wire_guides.py first
   GUIDES no net with box guides found

3. Round 1: repair and routing
------------------------------

The repair read run 21's sign-off extraction and, as in run 21, took the
worst setup at ss from -2.129 ns to +0.024 ns before routing (+0.151 ns from
``adc_*`` against the north revision's budgets), with hold +0.079 ns at ff.
Seven SRAM inputs stayed over 0.45 ns after driver sizing and got a
``buf_8`` each. Commit 418e52d puts each on the line from the pin to its
driver, 120 um from the pin, where run 20 had put it beside the driver.
For the four ``din0`` pins of the averager SRAMs that point lies inside the
macro, and the legalizer put the buffers in the row beside the pin edge,
14.3 to 55.8 um from the pins; the two ``addr0`` buffers of ``u_mem0``
stayed 280 and 304 um from their pins, and ``u_template/u_mem2`` ``din0[28]``
74 um. 69 cells changed, and 157 nets went to the detailed router:

::

   FUNC timing repair: sram11_buf_0 legalized at (188.1, 1989.7) um, 440.8 um from its driver, 14.6 um from the SRAM pin
   FUNC timing repair: 69 cells resized or added, 0 removed
   FUNC detailed routing: 157 nets of the timing repair, wires of 188 nets with a non-default rule held
   FUNC timing repair: detailed routing pass 1, 0 violations

The routing took 44 minutes in 19 iterations: 2,893 faults after the
first, 71 after the 12th, then four guide-tile iterations of under a
minute each (47 faults; run 21: over 33 minutes in the first), a
stubborn-tile iteration (4), one more optimization iteration and a last
guide-tile iteration (0). Its optimization iterations from the 9th to the
12th ran 5 to 7 minutes each, almost all on one thread, where try C of
run 20 took 1.5 to 4.5; a debugger on the fallback trial below showed that
thread in one worker's maze search (``FlexGridGraph::search``). That trial,
the same stage with run 20's SRAM buffers beside the drivers, ran beside
it on 8 threads and was stopped at its 14th iteration once this routing had
ended. The antenna session then found 3 new antenna nets, added 3 diodes, routed them
with 0 faults and left no new antenna; of the 188 non-default-rule wires
187 were put back and 1 rerouted (``u_averager_u_gate_u_cell_0_1_net``, as
in run 20).

Sign-off of that database (6_final.odb MD5 f3ee86458da5e9fc46c7831c94ac094a):
``electrical`` passed every item at every corner and mode (run 20's
misses are gone with the diodes ahead of the repair), so the eight pending
rows were removed (commit ed41ab9). ``make sram-slew`` with its sign-off
parasitics found no SRAM input over 0.5 ns (worst 0.436 ns at ss, 0.277 ns
at tt, 0.198 ns at ff; run 20: 4 over, worst 0.647 ns). But ``slack``
failed: ``setup/func/ss_100C_1v60: -0.088883 ns``, from ``u_ctl/reg_addr[1]``
(the ``ctl_clk`` address crossing, a 12.121 ns ``set_max_delay``) through
the read multiplexer into ``u_ctl/result_q[10]``, the endpoint that the
repair had left at +0.024 ns: rerouting the repaired nets cost 0.113 ns.
That run was stopped after ``lvs``; every other check it reached passed.
``make signoff-base`` and ``make signoff-eco`` had been started on the same
database beside it and were stopped once the miss showed.

4. Round 2: repair on the routed result
---------------------------------------

Commit f5eb4ec adds a second round, on the routed result of the first
with its own sign-off extraction (``make func-extract-2``,
``func-timing-2``), working to 0.15 ns (``FUNC_SETUP_MARGIN``,
``FUNC_SETUP_TARGET``). It resized 3 cells, routed 8 nets with 0 faults,
and found no new antenna:

::

   FUNC routed, extracted slow setup: worst slack -0.089 ns at u_ctl/result_q[10]$_DFFE_PP_/D
   FUNC repaired, extracted slow setup: worst slack 0.150 ns at u_ctl/result_q[4]$_DFFE_PP_/D
   FUNC repaired, extracted fast hold: worst slack 0.075 ns at u_ctl/u_regs/step_q[9]$_SDFF_PP0_/SCD
   FUNC timing repair: 3 cells resized or added, 0 removed
   FUNC detailed routing after the timing repair: 0 violations
   FUNC antennas: 0 nets in the base, 0 new after routing
   FUNC cells against the base: 469 added (268 of the patch), 0 removed, 54 moved, 62 resized, of 99864

The 1.1 base is its fill and GDS: 6_final.odb MD5
a024d42c562770432a5e3acab26af9ad.

5. Sign-off of the 1.1 base
---------------------------

``make signoff-base SIGNOFF_FLAGS=--record`` ended ``SIGNOFF PASS
loure_tical: 30 passed; not applicable: rebuilt, levels, faults, record``
with every own check and view check passing (``SIGNOFF TARGETS EXIT 0``),
and ``signoff run signoff/loure_tical.toml --release`` on the same
database::

   PASS  frozen       5 of 5 items passed, 475 s
           note: clock_tree: frozen.except allows 17 changes
   PASS  electrical   19 of 19 items passed, 485 s
   PASS  slack        48 of 48 items passed, 487 s
   PASS  drc          3 of 3 items passed, 2086 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=136.87 period_ns=12.121 setup_slack_ns=0.15001 hold_slack_ns=0.0755 ... eco_cells_changed=581
   SIGNOFF PASS loure_tical: 31 passed; not applicable: rebuilt, levels, faults

==================================  ==================  ==================  ==================
Figure                              Release 1.0         Run 17              Run 22
==================================  ==================  ==================  ==================
Setup at ss / tt / ff, func         +0.405 / 3.43 /     +0.081 / 3.436 /    +0.150 / 3.436 /
                                    4.03 ns             4.027 ns            4.027 ns
Hold at ff / tt / ss, func          +0.092 / 0.21 /     +0.077 / 0.175 /    +0.0755 / 0.173 /
                                    0.45 ns             0.448 ns            0.448 ns
Scan shift setup at ss / hold, ff   +14.78 / 0.092 ns   +14.54 / 0.077 ns   +14.538 / 0.0755 ns
``eco_cells_changed`` (1,618)       n/a                 544                 581
``smp_clk`` insertion / skew, ss    3.355 / 0.532 ns    3.369 / 0.522 ns    3.373 / 0.528 ns
... at tt                           1.881 / 0.301 ns    1.889 / 0.295 ns    1.892 / 0.299 ns
... at ff                           1.237 / 0.185 ns    1.240 / 0.180 ns    1.242 / 0.184 ns
Clock-pin slew at tt (150 ps)       105.2 ps            148.3 ps            148.8 ps
SRAM inputs over 0.5 ns, ss         69 (1.237 ns)       2 (0.623 ns)        0 (0.436 ns)
Power at tt, workload               136.7 mW            136.9 mW            136.9 mW
Static drop, VDD                    0.063%              0.063%              0.063%
==================================  ==================  ==================  ==================

Margins against 1.0's clock: insertion at ss is 0.018 ns later (0.127 ns
left under 3.5 ns) and skew 0.004 ns smaller (0.072 ns left under 0.6 ns).
The clock-pin slew at tt, 148.8 ps, is at the new flop
``u_ctl/swap_count_q[2]``, 1.2 ps under the limit (open, section 7).

Own checks (``make signoff-base``): scan shift through all eight chains
(lengths 531, 533, 541, 533, 534, 532, 532 and 86; 3,822 flops, each on
exactly one chain), the clock tree at every corner (figures above), the
four-state check in both runs, ``sram-slew`` (511 pins; worst 0.436 ns at
ss at ``u_template/u_mem1`` ``addr0[4]``, 0.277 ns at tt and 0.198 ns at ff
at ``u_averager/u_mem0`` ``din0[4]``), the floorplan check with the chains'
spread set to 10, and the views check (LEF 215 items, Liberty 836 arcs at
each corner, 0 misses), each with its fault failing as it must. ``make
patch-timing`` gives the worst paths through the new logic:

::

   PATCHTIME ss_100C_1v60 setup into the patch +0.150 ns over 50 paths, worst u_ctl/reg_addr[1]$_DFFE_PP_/Q -> u_ctl/result_q[0]$_DFFE_PP_/D
   PATCHTIME ss_100C_1v60 hold  into the patch +1.682 ns over 33 paths, worst u_ctl/swap_count_q[8]$_SDFFE_PP0P_/Q -> u_ctl/swap_count_q[8]$_SDFFE_PP0P_/D
   PATCHTIME ss_100C_1v60 setup from the new registers +4.187 ns over 49 paths, worst u_ctl/swap_count_q[5]$_SDFFE_PP0P_/Q -> u_ctl/swap_count_q[15]$_SDFFE_PP0P_/D
   PATCHTIME ff_n40C_1v95 setup into the patch +5.162 ns over 50 paths, worst adc_frame -> u_ctl/swap_count_q[6]$_SDFFE_PP0P_/D
   PATCHTIME ff_n40C_1v95 hold  into the patch +0.500 ns over 33 paths, worst u_ctl/swap_count_q[8]$_SDFFE_PP0P_/Q -> u_ctl/swap_count_q[8]$_SDFFE_PP0P_/D
   PATCHTIME ff_n40C_1v95 hold  from the new registers +0.326 ns over 49 paths, worst u_ctl/swap_count_q[9]$_SDFFE_PP0P_/Q -> u_fir/g_path[0].u_path/tree_sum_q[19]$_DFF_P_/SCD

The wire comparison with release 1.0's base (``make func-wires``)::

   WIRES compared 52387 signal nets, changed 1609 (1 port nets, 1608 internal), removed 0, added 417; same shapes with other rule markers 0
   WIRES changed nets with the same pins 1231, of them clock nets 48; clock nets changed 54

Cells and nets touched: the patch added 268 cells and removed none, and
touched 395 nets; its cells were legalized into free sites next to where
the patch put them, 3.1 um on average and 22.5 um at most; the repair of the touched nets at global route changed 57
cells and the SRAM input repair there 115, and 676 nets were routed in the
first routing (runs 17 and 19, whose first routing this run keeps). The
antenna rounds after the first routing added 49 diodes in three rounds (31
on 21 nets, 12 on 2, 6 on 1; run 21), the first timing round changed 69 cells (7 SRAM
buffers, 8 SRAM drivers resized) and 3 diodes, and the second round
resized 3. Against the base: 469 cells added (268 of them the patch's), 62
resized, 54 moved, 0 removed, of 99,864.

6. The 1.1 north revision
-------------------------

``make signoff-eco`` ran the I/O ECO (eco/eco.tcl, unchanged) on the 1.1
base, with its fill, GDS and ECO check, and was stopped during its
sign-off run, because four sign-off runs side by side were near the
machine's 47 GB (6 GB left). It was run again once the base's runs had
ended, as ``make -o eco signoff-eco SIGNOFF_FLAGS=--record``, which keeps
the I/O ECO's database, beside ``signoff run signoff/loure_tical_eco.toml
--release``. The I/O ECO::

   ECO moved 57 pins to x 2860.05 to 3014.61 um on met2
   ECO detailed routing: 57 nets without wires, 57 touched by the ECO
   ECO detailed routing: 0 violations
   ECO antennas: 0 nets in the base, 0 new after routing
   ECO non-default rule nets: 188 wires put back, 0 rerouted
   ECO cells: 0 added, 0 moved, 0 resized, of 100333

Its database (6_final.odb MD5 230f8df6384abf7352cc0dbee72d4984) ended
``SIGNOFF PASS loure_tical_eco: 30 passed; not applicable: rebuilt, levels,
faults, record`` with ``--record`` and ``SIGNOFF PASS loure_tical_eco: 31
passed; not applicable: rebuilt, levels, faults`` with ``--release``
(``frozen``: 0 changes to the clock tree, logic, outline and ports against
the 1.1 base; ``eco_cells_changed`` 0). Setup is +0.150 ns at ss (the
base's internal path), +2.843 ns at tt and +3.962 ns at ff, where the worst
path starts at ``adc_frame``; hold +0.0755 ns at ff. At the north budgets
(``make eco-ports``)::

   PORTS ss_100C_1v60 adc setup WNS +0.208 ns TNS 0.000 ns over 177 paths, worst at u_ctl/swap_count_q[6]$_SDFFE_PP0P_/D
   PORTS ss_100C_1v60 cor setup WNS +0.931 ns TNS 0.000 ns over 57 paths, worst at cor_data[2]
   PORTS ff_n40C_1v95 adc hold  WNS +0.268 ns TNS 0.000 ns over 177 paths, worst at u_capture/adc_q[35]$_DFF_P_/D
   PORTS ff_n40C_1v95 cor hold  WNS +0.524 ns TNS 0.000 ns over 57 paths, worst at cor_data[43]

Run 17's north revision missed the ``adc_*`` budget by 1.004 ns. The ECO
check and its fault passed; the wire comparison with the 1.1 base reads
``changed 57 (57 port nets, 0 internal)`` and ``changed nets with the same
pins 0, of them clock nets 0; clock nets changed 0``, so every clock wire of
the 1.1 base is byte-identical in it. The clock tree at every corner
(the base's figures), scan shift through all eight chains, ``sram-slew``
(the base's figures), the floorplan check with the ``cor_*`` pins north and
the views check (LEF 215 items, Liberty 836 arcs at each corner, 0 misses)
passed, and the target ended ``SIGNOFF ECO EXIT 0``.

7. What is open
---------------

- ``make signoff`` from a clean clone was not run; from the step times it
  takes about seven hours here (README).
- The clock-pin slew at tt, 148.8 ps against 150 ps, at the new flop
  ``u_ctl/swap_count_q[2]`` (run 17: 148.3 ps).
- The repair's routing with guides along the wires ran some optimization
  iterations on one thread for 5 to 7 minutes each; the cause in the
  router was not found.
- 1,231 nets with unchanged pins rerouted, 48 of them clock leaf nets.

Pictures: runs/img/route_v11_base_run22.png (the 1.1 base),
runs/img/route_v11_north_run22.png (the 1.1 north revision),
runs/img/patch_cells_run22.png and runs/img/patch_routed_run22.png (the
patch region, 320 um across, without and with the wiring), and
runs/img/sram_buffers_run22.png (``sram11_buf_0`` to ``_2`` highlighted in
the row beside the pin edge of ``u_averager/u_mem0``, 320 um across), each
from the database it names (scripts/layout_image.tcl and
scripts/patch_image.tcl).

8. CI
-----

``.ci/run`` from a clean clone of commit f5eb4ec with an empty HOME exited
0 in 1,089 s (18 min 9 s), beside the sign-off runs of both revisions.
