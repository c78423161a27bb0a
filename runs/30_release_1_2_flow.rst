Run 30: release 1.2 through the flow with spare cells
====================================================

1. Run
------

Run 30 takes the 1.1 RTL through the whole flow again (variant ``v12``,
``make final-1.2``) on release 1.0's outline, core, macro places, pins,
power grid and keep-outs, with the spare-cell stage of the loure-tical
specification, section 13.2. It ran in the working checkout on 8 threads,
from commit 546c02b onward, and each trial below restarted the flow from the
stage that its change touched. All times are UTC on 2026-12-26 and 27.

The floorplan is pinned by ``DIE_AREA`` and ``CORE_AREA`` to release 1.0's
(3,029.865 x 2,019.91 um, core 15.18, 10.88 to 3,014.84, 2,007.36 um). The
floorplan log gives the same 734 rows of 6,521 sites as release 1.0's, and
the floorplan check passes on the placed database with 0 misses (46.10% of
5.989 mm2 for the 1.1 netlist, pins, macros, strips and channels as
before). Two more changes against release 1.0's flow serve both revisions:
the flow constraints (constraints/flow_1_2.sdc) close ``adc_*`` at the north
revision's 6.0 ns, and the SRAM inputs are repaired to 0.5 ns after the
tree, 25% under the limit with placement parasitics, by the procedure that
the functional ECO of release 1.1.1 used on its routed database.

2. Trials
---------

Each trial was stopped where it failed, and the fix went into the next. The
table gives the trials in order.

=====  =============================  ==========================================  ==========================================
Trial  Stage reached                  Finding                                     Fix
=====  =============================  ==========================================  ==========================================
a      global placement               The new checks failed on the placed         Every input of a spare is tied, clock
                                      database: 200 spare flop clock pins open    pins included, and the supplies are
                                      (typed CLOCK, not SIGNAL) and 4,400 spare   connected before the gates are marked
                                      supply pins open (global_connect skips      dont_touch.
                                      dont_touch instances).
b      detailed placement (3_5)       The improvement pass left two design tie    ``ENABLE_DPO`` = 0, and the hook runs the
                                      cells one site apart, inside their          improvement pass followed by a second
                                      padding, and the stock step stopped         legalization (flow/spare_fix.tcl).
                                      (DPL-0033).
c      detailed placement (3_5)       ``FIXED`` is no placement status of the     The spares are set ``FIRM``.
                                      database API.
d      global routing (5_1)           11 overflows, on rows at the SRAM pin       Island centres kept 30 um from the
                                      edges. The hot pass had put islands on      SRAMs.
                                      the capture-register rows.
e      global routing (5_1)           17 overflows at the same edges.             Section 3.
f      global routing (5_1)           The route allowed to go on with the         Taken back. Every later session that
                                      overflows (``-allow_congestion`` on every   estimates global-route parasitics would
                                      global route) stopped after antenna         meet the same, so the cause was removed
                                      repair with EST-0005.                       instead (section 3).
g      running                        Section 4.
=====  =============================  ==========================================  ==========================================

3. Cause of the overflows
-------------------------

Release 1.0's flow routes the same floorplan with no overflow, and the
overflows of trials d and e lay only in the cells along the SRAM pin edges
(``capacity:0 usage:1`` on met2 at the top edge of the template SRAMs, y
469.2 um, and at the history SRAM), on ``dout`` nets. Global routing alone
was run on trial e's clock-tree database in scratch sessions, with no other
change:

============================================  ================================
Spares in the database                        Global routing
============================================  ================================
all 1,443 (111 islands)                       22 overflow cells reported
none                                          no congestion reported
all but the 51 islands within 40 um of an     no congestion reported
SRAM (663 cells removed)
============================================  ================================

The islands near the SRAMs take routing that the ``dout`` nets need to leave
the pin edge, so island centres now keep 60 um from every SRAM (cells at
least 46 um away). To keep the count near 2% with the islands further out,
the cover radius went from 100 to 110 um and the hot pass from 80 to
100 um.

4. Trial g
----------

Trial g restarted at global placement at 02:42 with the 60 um clearance.
The spare stage placed 91 islands from the flop density and 13 more in the
likely-change regions: 1,352 spare cells, 2.71% of the 49,878 design cells
at that point. On the placed database the CI checks pass: the spare reach
check (worst nand2_1, 122.3 um, limit 150), its fault (xor2_1 removed near
the core centre, 210.4 um, fails as it must), the floorplan check (0
misses, chains of 533 and 534 flops and 86 in ``ctl_clk``), the CI
constraint check in all three modes (208 spare flop clock pins set apart, no design
finding), and its fault (a design flop with its clock removed fails, 209
unclocked pins).

The picture shows the islands (green, with the diamond of their 150 um
reach) over the placed design, drawn by scripts/place_image.py --spares.

.. image:: img/spares_v12_run30.png

Trial g then ran on through the tree and global routing. The table gives
the flow's own reports at each stage (flow constraints, ss for setup and ff
for hold), beside release 1.0's base at the same stages (run 29's rebuild).

================================  ==================  ==================
Figure                            Run 30, trial g     Release 1.0 base
================================  ==================  ==================
Setup after the tree, placement   +0.05 ns            -0.60 ns
parasitics
Hold after the tree               +0.10 ns            not read
SRAM inputs over 0.375 ns after   181, repaired by    not repaired
the tree (placement parasitics)   239 cells
Global-route overflow             0                   0
Setup after global routing        +0.11 ns            +0.01 ns
Hold after global routing and     -0.04 ns (TNS       +0.10 ns
antenna repair                    -0.08 ns)
Slew / capacitance misses after   52 / 21             5 / 5
antenna repair
Global-routing step               35.5 min            11.6 min
================================  ==================  ==================

Global routing still needed its extra rounds to reach no overflow, which,
with the antenna repair of 1,475 diodes and 285 jumpers, made the step three
times as long as release 1.0's. The slew and capacitance misses are left to
the repair ahead of detailed routing (pre_detail_route.tcl), which read 21
and 12 in its own session and 0 of each after it. The hold miss of 0.04 ns at ff rests on global-route
parasitics after the diodes. Whether it remains with extracted parasitics is
for the sign-off run to show; if it does, it must be repaired on the routed
database by a scripted stage, as the functional ECO of release 1.1.1 does.
Detailed routing started at 03:39. Its first pass went from 31,258
violations to 0 in 12 iterations by 04:23 (release 1.0's: 29,907 to 0 in
9). The antenna check then found 67 nets over the ratio, which took 157
diodes, and the second pass went from 3,387 to 0 in 9 iterations by 04:36.
Six nets were still over the ratio, which took 26 diodes, and the third
pass reached 0 by 04:45. Two nets were then still over the ratio, and a
fourth pass routed them. The routing step took about 75 minutes, against
release 1.0's 43, most of the difference in the antenna rounds. The
router's last antenna check still reports 1 net over the ratio. The repair
on the routed wires (route_eco.tcl) found 0 slew and 0 capacitance misses,
and fill ran by 05:00. The final report was still running when this record
was written, and trial g was not signed off.

The spare reach check on the filled database (6_1_fill.odb, 1,352 spares,
2.45% of 55,231 design cells) fails:

::

   FAIL  reach sdfrtp_1   208 spares, farthest flop  517.5 um (limit 150) at u_averager/u_mem3/read_data\[1\]$_DFF_P_
   FAIL  reach mux2_2     104 spares, farthest flop  528.5 um (limit 150) at u_averager/u_mem3/read_data\[1\]$_DFF_P_
   SPARE FAIL

Every type fails at the same flop. That capture register of the averager
SRAM in the north-east corner (A3) lay FIRM at its slot at the SRAM pins
at global placement, (2,396.6, 1,494.6) um, where the islands reached it.
Detailed placement then moved it 432 um, to (2,391.5, 1,927.1) um, above
the macro, where no island lies. The check on the placed database cannot
see such a move. Both the move, which also lengthens that ``dout`` net, and
the reach are open: the islands must be placed from the legalized flops,
or the capture registers kept at their slots through legalization.

5. Other runs
-------------

``make release-1.0-check`` from a clean clone of commit 546c02b (empty HOME
and build folder) rebuilt release 1.0's base byte-identical
(``RELEASE 1.0 base rebuilt byte-identical
(ac7bc1ae3fb9b0fa8ef41c56a3e72039)``) in 94 minutes, beside the trials
above, so the hooks that release 1.2 adds to shared flow files
(post_cts.tcl) leave release 1.0's flow unchanged. The later commits change
only release 1.2's own flow files (flow/config_1_2.mk, flow/spare_*.tcl),
documents and records, which release 1.0's flow does not read.

CI (``.ci/run`` from a clean clone of 546c02b, empty HOME) exited 0 in
1,261 s, with trial a's flow running beside it. That is over the 20 minutes
that CI should stay under. CI from a clean clone of 9450b9c, whose flow and
check files are the final commit's, exited 0 in 1,521 s (25 min 21 s) with
trial g's detailed routing on 8 threads beside it. CI has not been timed on
an otherwise idle machine since the flow lane moved to release 1.2 (run 29's
CI, on the 1.0 flow lane and idle, took 16 min 29 s), so whether it stays
under 20 minutes is still open.

6. Not run
----------

``make signoff`` of release 1.2 (both revisions, sign-off, own checks and
views), ``signoff run --release`` and the north revision's I/O ECO were not
run in this run, so release 1.2 is not signed off and has no row in
RELEASES.md. ``make signoff-1.1`` was not run; its chain is release
1.1.1's, with sign-off configurations moved to signoff/release_1_1, and its
``record`` check compares with runs/signoff.csv, which holds 1.1.1's
figures until release 1.2 is recorded.
