Runs 24 to 27: the functional ECO's first routing without box guides, and its far-routed nets
==============================================================================================

1. Why
------

``make signoff`` takes about seven hours on this machine, more than a
session holds, and the functional ECO's first detailed routing is 153
minutes of it (run 19). Run 23 (runs/23_first_routing_trial.rst) routed the
same patch without the box guides that the stage gave the far-routed patch
nets, with no fault, in 61.5 minutes. Commit b5eaac0 took that change into
the flow. Runs 24 to 27 are what followed: the clean-clone ``make signoff``
of b5eaac0, the timing of the change, its cause, and three ways of
rerouting the nets that it leaves far out. All times are UTC on
2026-12-26.

2. Run 24: ``make signoff`` of commit b5eaac0, and the timing of the change
----------------------------------------------------------------------------

``make signoff`` ran from a clean clone of b5eaac0 (under /work, with an
empty HOME and build/ a fresh folder) from 05:09. It was stopped by hand
at 06:04, in the detailed routing of release 1.0's base, once the trial
below had shown that the ECO stages of b5eaac0 cannot sign off. No figure
of it is used.

The trial took run 23's first routing (its 5_2_drt.odb, written by the same
code as b5eaac0's) and ran the rest of the stage, resumed from that
database, then ``make func-gds``, ``make func-extract`` and the first
session of ``make func-timing``, in a clone of b5eaac0 whose build/ held
release 1.0's base (MD5 ac7bc1ae3fb9b0fa8ef41c56a3e72039), the patch and run
23's results. The antenna rounds took 05:09 to 05:31 (28, 11 and 6 diodes)
and wrote 5_2_route.odb with MD5 301c5a97d111ca3290e6fa1dee1a6db6. The
timing stage read, with sign-off's parasitics of that database:

::

   FUNC routed, extracted slow setup: worst slack -5.975 ns at u_ctl/swap_count_q[11]$_SDFFE_PP0P_/D
   FUNC resized, extracted slow setup: worst slack -4.084 ns at u_ctl/swap_count_q[11]$_SDFFE_PP0P_/D
   FUNC timing repair: 0 ECO gates on the worst paths made one size stronger

The repair cannot mend a path of that kind by sizing; the trial was
stopped at 06:09 in the repair's routing. Run 22's database read -2.129 ns
at the same point, at ``u_ctl/result_q[0]``.

3. The cause: two nets sent far round
-------------------------------------

``eco11_net_71`` runs from ``eco11_cell_70/Y`` (a21oi_4, at 1,717.5 /
755.2 um) to ``u_ctl/swap_count_q[11]`` D (1,467.3 / 899.1 um): pins 394 um
apart, and 4,629 um of wire. Read from the routed database, the wire leaves
the region below the history SRAM eastwards, goes down between the third
and fourth template SRAMs to the die's south edge, runs west along it
below the template SRAMs, comes up between the first and second, and
reaches the flop from the west. The picture (drawn by scripts/net_image.tcl
from run 23's 5_2_drt.odb) shows it with ``eco11_net_310``, the other net
that the routing left 746 um out of its pins' box:

.. image:: img/far_nets_run23.png

The global router sent them that way. In its guides (5_1_patch_grt.odb),
18 two-pin patch nets have guides whose box spans 1.2 to 2.8 mm (half
perimeter) for pins 339 to 605 um apart; the detailed router brought all
but these two back near their pins, and no other touched net ended more
than 103 um out of its box. The region itself is not full: the
routed wires between 1,450 / 730 and 1,740 / 920 um fill 22% of the met1
tracks, 32% of met2, 36% of met3 and 28% of met4 (run 23's 5_2_drt.odb).

A probe of the global route alone (the stage up to 5_1_patch_grt.odb, with
``FUNC_STOP``) with the patch's layer adjustments at 0 on met1 to met4
instead of 0.20, 0.15, 0.05 and 0.05 halved the detours but did not remove
them: the widest guide boxes then spanned 1.1 to 1.3 mm (half perimeter)
for pins 298 to 364 um apart, against 2.2 to 2.8 mm at the flow's values.
A control run at the flow's values gave the same guides as run 23.

4. Run 25: the far nets routed again
------------------------------------

The stage now finds, after the first detailed routing, each touched net
whose wire leaves its pins' box by more than 300 um
(``FUNC_FAR_EXCURSION``), takes its wire off, gives it new guides and
routes it again (proc ``route_far_nets`` in eco/func_eco.tcl). Each try
below ran the stage resumed from run 23's 5_2_drt.odb on 12 threads.

==========================  ==============================================  ==========================
Try                         Guides of the two nets                           Result
==========================  ==============================================  ==========================
25a, 06:09 to 06:45         their pins' box on li1 to met4                   85, 87 and 56 faults
                            (as up to run 22)                                after iterations 0 to 2;
                                                                             the 3rd, a guide-tile
                                                                             iteration, ran 27 minutes
                                                                             on one thread to 45;
                                                                             stopped
25b, 06:45 to 07:34         a corridor 10 um each side of an L between       68, 49 and 31 faults;
                            the pins, on li1 to met4 (proc                   then 12.5, 9, 7, 11.7
                            ``corridor_guides``)                             and 5 minutes to 0 in the
                                                                             8th iteration; 47 minutes
26, 07:01 to 07:14          the same corridors, each pass cut after          31 faults after pass 1,
                            iteration 2 and the faults' nets routed          193 after pass 2;
                            again, the two nets aside                        stopped
==========================  ==============================================  ==========================

Try 25b routed both nets short (the second picture, from its
5_2_far.odb) and its antenna rounds then ended clean (27, 11 and 6
diodes), writing 5_2_route.odb with MD5 1f5719ec4c8815d28a2c45ea67494a63.
Try 25b ran held to 5 cores from 07:15 to 07:58, beside run 27, so its
minutes are an upper bound. A first start of try 26 at 06:55 cut its
passes after iteration 3 instead of 2, which is a guide-tile iteration,
and was stopped at 07:01; the code that try 26 ran is not kept.

.. image:: img/far_nets_run25.png

5. Run 27: corridors from the start
-----------------------------------

Run 27 gave the corridors of try 25b, instead of the boxes, to the nets
that the global router sent out of their pins' box, before the first
detailed routing (26 and then 36 nets, as run 19's boxes), with a local
change that is not committed, from 07:15 on 10 cores. Its faults after
iterations 0 to 9 were 6,543, 4,377, 4,417, 2,888, 1,976, 1,442, 1,226,
1,135, 1,112 and 976; run 19 with the boxes had 644 after the 10th, and
run 23 without either 199. It was stopped at 07:58. The corridors through
the crowded region cost the router as much as the boxes did.

6. Run 25 taken to sign-off
---------------------------

Try 25b's database was taken through the rest of ``make signoff``'s steps
as make targets in the same clone, one after the other. The clone's
eco/func_eco.tcl was commit 410fda6's without the step of base gates that
section 7 adds (and with older comments), and its Makefile was 410fda6's:
the own sign-off checks beside the sign-off runs were copied in at 08:44,
before the sign-off step, and its other targets are as in b5eaac0 but for
eco/wire_guides.py in ``func-timing-2``.

==========================  ===========================  =============
Step                        Target                       Time (UTC)
==========================  ===========================  =============
Far nets, antenna rounds    the stage, resumed           06:45-08:03
Fill and GDS                ``make func-gds``            08:03-08:08
Extraction                  ``make func-extract``        08:08-08:10
Round 1                     ``make func-timing``         08:10-08:38
Fill and GDS                ``make func-gds``            08:38-08:43
Round 2                     ``make func-extract-2``,     08:43-08:51
                            ``make func-timing-2``
Fill and GDS                ``make func-gds``            08:51-08:55
Both sign-offs              ``make -k -j 2 signoff-base  08:55-09:48
                            signoff-eco``
==========================  ===========================  =============

Round 1 read -2.169 ns at ss from the routed database (run 22: -2.129 ns),
and its estimate after repair was +0.157 ns; it resized or added 75 cells,
and its routing of 172 nets ended clean with no far net. Sign-off's
extraction of its result read +0.115 ns (run 22: -0.089 ns), and round 2
resized 2 cells to an estimate of +0.152 ns. The base database (6_final.odb
MD5 6c18ed8e750cf245db8a3cc539fd8575) and the north revision built on it
(MD5 748fce4436f628f35536d2da7a02691c) then ran ``signoff run`` without
``--record``. Every check passed in both but one:

::

   electrical fail slew/func/ss_100C_1v60 2 pins over; worst u_estimator/_09959_/Y 1.503 ns (at most 1.491), u_estimator/_09960_/D 1.503 ns (at most 1.5)
   electrical fail capacitance/func/ss_100C_1v60 1 pins over; worst u_estimator/_09959_/Y 27.21 fF (at most 26.56)

The same three pins failed in shift mode. ``u_estimator/_09959_`` is an
o21ai_0 of the base. Its net ``u_estimator/_03313_`` did not change its
pins, but the first routing rerouted it while it cleared the patch region,
from 79 um in the base to 101 um (release 1.1: 86 um). The repair steps
only ECO gates for slew and capacitance, so it left the gate as it was.
Sign-off's other figures for the base: setup +0.1495 ns at ss, hold
+0.0769 ns at ff, ``eco_cells_changed`` 587 (57 moved, 64 resized, 466
added), 54,411 placed cells, clock skew 0.476 ns. The own checks ran
beside the sign-off runs (commit 410fda6). The base sign-off target took
40 minutes, and the north one, with its I/O ECO, 53.

Commit 410fda6 therefore also lets the repair step base gates, registers and
cells on clock nets aside. Round 2 was run again with it on round 1's
result from 09:34: it stepped that one gate and resized or added 3 cells,
to an estimate of +0.152 ns at ss.

7. Run 25, round 2 again: both revisions pass
---------------------------------------------

With the stage of commit 410fda6, round 2 ran again on round 1's result
(09:34 to 09:41), then ``make func-gds`` (to 09:45) and ``make -k -j 2
signoff-base signoff-eco`` (from 09:45), in the same clone with eco/func_eco.tcl
and the Makefile of 410fda6 by content. The 1.1 base database (6_final.odb
MD5 67c440c7cfdfc3d4fd160e0a2a61906c) and the north revision built on it
each ended ``signoff run`` without ``--record`` or ``--release`` with no
failed check:

::

   SIGNOFF PASS loure_tical: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS loure_tical_eco: 31 passed; not applicable: rebuilt, levels, faults

The north database's 6_final.odb has MD5 a6c9b8a387a49f7392a458df7c8ac1f9;
its I/O ECO changed 57 port nets and no other wire (``eco-wires``).
``make -k -j 2 signoff-base signoff-eco`` exited 0 at 10:35:48, 50 minutes
after it started.

=========================  ==========================  ==========================
Figure (sign-off, base)    Run 25                      Run 22 (release 1.1)
=========================  ==========================  ==========================
Setup at ss                +0.1479 ns                  +0.150 ns
Hold at ff                 +0.0766 ns                  +0.0755 ns
``eco_cells_changed``      589 (58 moved, 65 resized,  581
                           466 added)
Worst capacitance at ss    25.66 fF of 26.56           no pin over
                           (u_estimator/_09838_/Y)
``smp_clk`` at ss          3.370 / 0.523 ns            3.373 / 0.528 ns
Nets with the same pins    1,067, 38 of them clock     1,231, 48 of them clock
rerouted (``func-wires``)  nets                        nets
=========================  ==========================  ==========================

The own checks all passed in both revisions: scan shift, the clock tree at
every corner (3.370 / 0.523 ns at ss in both), ``sram-slew`` at every
corner, the floorplan check, the ECO check and wire comparisons, the
four-state check and the patch timing (+0.148 ns into the patch at ss) on
the base, and the views check (LEF 215 items, Liberty 836 arcs a corner, 0
misses) on each, every fault check failing on its bad input as it must. These are trial figures: the
databases came from run 23's first routing and a chain of targets, not
from one ``make signoff``; neither revision was signed off with
``--record`` or ``--release``, and they are not a release.

.. image:: img/route_v11_base_run25.png

8. What ``make signoff`` should take now
----------------------------------------

From the step times above and of runs 19 and 23, with the flow of commit
410fda6: the rebuild of 1.0's base 56 to 76 minutes (runs 17 and 19); the
1.1 synthesis and the patch about 5; the patch's global route about 4 and
its first detailed routing 61.5 (run 23); the far nets 47 and the antenna
rounds 22 to 29 (run 25, on 5 to 12 cores); both timing rounds with their
fills and extractions 52; both sign-offs with their own checks 48 to 50 (run 25).
That is 4.6 to 5.5 hours, against about seven before, so a clean-clone
``make signoff`` fits a session only if it starts at the session's start.
It has not been run.
