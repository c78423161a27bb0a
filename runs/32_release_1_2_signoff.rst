Run 32: the cause of run 31's clock, hold and slew misses, and the 1.2 flow again
==================================================================================

1. Run
------

Run 32 first read run 31's routed base to find why its ``smp_clk`` tree, its
hold and two wire slews missed at sign-off. It then took the RTL of commit
de4b3a0 through the release 1.2 flow from synthesis again, in work folders of
its own under /var/cache, with FLOW_CORES = 8: trials at placement densities
0.40 and 0.35, judged at global routing, and then the chosen one to GDS. Each
flow change is in the commit named with it. Figures in sections 2 to 4 come
from the databases and logs named there, read with short OpenROAD scripts
that are not kept in the tree.

2. Why run 31's tree, hold and slews missed
-------------------------------------------

The mean clock arrival of each region root's sinks at ss, by the flow's
placement estimate on the tree's database (4_cts.odb) and by sign-off's
extracted parasitics on the routed base (6_final.odb), shows where the tree
grew. Most regions came 0.1 to 0.3 ns later once routed, which is the
estimate's usual shortfall. Five did not:

===================================  ==========  ==========  ========
Region root (sinks)                  Estimate    Routed, ss  Growth
===================================  ==========  ==========  ========
``u_estimator_u_gate_u_cell_1_3``    2.852 ns    3.753 ns    +0.901
(128)
``smp_clk_main_2_2`` (112)           2.911 ns    3.798 ns    +0.887
``u_estimator_u_gate_u_cell_1_0``    2.888 ns    3.479 ns    +0.591
(88)
``smp_clk_sram_9_leaf`` (1)          2.850 ns    3.428 ns    +0.578
``u_estimator_u_gate_u_cell_1_1``    2.906 ns    3.388 ns    +0.482
(145)
===================================  ==========  ==========  ========

``smp_clk_main_2_2`` holds the control port's flops (``u_ctl/ready_q``,
``swap_count_q``), which set the latest arrival (3.835 ns) and sign-off's
port skew miss (0.633 ns against 0.5). The routed length of each clock net
against the rectilinear spanning tree of its pins found the cause: eight nets
routed 300 to 1,340 um longer than their pins need, all of them leaving the
central cluster.

===================================================  ====  ==========  ==========
Net                                                  Pins  Spanning    Routed
                                                           tree
===================================================  ====  ==========  ==========
``u_estimator_u_gate_u_cell_1_3_net``                2     454.1 um    1,791.9 um
``u_estimator/u_history/clock_balance_113_net7480``  2     231.1 um    1,267.3 um
``u_estimator_u_gate_u_cell_1_0_net``                3     711.7 um    1,493.1 um
``clock_balance_102_net``                            2     410.1 um    1,191.0 um
``clknet_0_smp_clk_main_2_2_net``                    13    581.4 um    1,334.8 um
``u_estimator_u_gate_u_cell_1_1_net``                2     558.9 um    1,050.8 um
``clock_balance_48_net``                             2     495.6 um    970.0 um
``clock_balance_12_net``                             2     753.4 um    1,057.0 um
===================================================  ====  ==========  ==========

Their global routes were monotone when the global-routing step wrote its
database. The guides of ``u_estimator_u_gate_u_cell_1_3_net``, for example,
were 19 boxes inside the pins' own box (1511 to 1725 um by 766 to 1021 um) in
5_1_grt.odb, and 86 boxes reaching out to 2063 by 1339 um in 5_2_route.odb.
The detailed routing followed the new guides: wiping the eight nets' wires
and routing them again on 5_2_route.odb gave the same lengths within 1.2%,
with the double-spacing rule kept or removed. The guides changed inside the
detailed-routing step, whose only global routing is the incremental session
of flow/pre_detail_route_1_2.tcl and the antenna rounds (403 diodes in run
31's run h), on a design whose central cluster read 80 to 100% in run 31's
congestion map. Which of the two rerouted these nets was not traced.

The same detours explain the other misses. The worst hold endpoint,
``u_estimator/shadow_off_data[11]`` SCD, is captured under
``u_estimator_u_gate_u_cell_1_3`` and launched from the averager, whose
regions came in early. The two wire-buffer slews over 1.5 ns are the inputs
of buffers that the routed repair added: ``net7654``, from ``wire7663`` at
(2076.7, 1074.7) to ``wire6673`` at (1564.7, 866.0), was routed 2,628.6 um
for 721 um of pin box, and ``u_capture/net7653`` 2,537.4 um for 569 um.

3. Placement density
--------------------

Release 1.0's flow packs global placement to a target density of 0.50,
although the core is mostly empty. Two trials with lower targets, each from
synthesis in its own folder, were judged at the first global routing:

==================  =======================  =============================
Target density      First global routing     Where
                    (30 rounds)
==================  =======================  =============================
0.50 (run 31)       11 to 47 gcells over     SRAM pin faces, central
                    in four placements       channel corners
0.40                9 gcells over (10        the template SRAMs' pin face
                    tracks)                  (y 469.2 to 476.1 um) and one
                                             averager face gcell
0.35                1 gcell over (total 2)   ``u_template/u_mem2``
                                             ``dout0[0]``'s gcell, capacity
                                             0, usage 1
==================  =======================  =============================

The remaining gcell is the pin-face effect of run 31, section 4. Two more
ways to move the gcell grid off the face were tried on the 0.40 tree: a
GCELLGRID written into the database with a 0.8 um offset, which the router
ignored (the same gcells in the same report), as it had ignored
``-grid_origin``. The same routing run without the constraints (so with no
clock nets on their own layers) ended without overflow, which leaves the
clock nets' met3 and met4 tracks as part of the pin-face shortage.

At 0.35 the spare reach check passes on global and detailed placement
(at most 122.6 um against 150), the floorplan check passes with 0 misses (chains of
533 and 534 flops and 86), and the tree's setup slack is +0.02 ns on the
flow's estimate (0.50: +0.08). The flow therefore takes 0.35 (commit
e249d8a).

Three more changes of that commit: the flow loads the typical corner beside
the slow and fast ones, so that its hold repairs see the corner of run 31's
worst miss; flow/pre_global_route_1_2.tcl makes every ``global_route`` call
of the step allow congestion, since the stock power-recovery session ends
without the flag and stopped on the one gcell (GRT-0116); and
flow/route_eco_1_2.tcl repairs the routed database (section 4).

The global routing of the 0.35 run then ended without overflow after the
antenna diodes, no clock net lost its rule, and two clock nets had guides
more than 250 um longer than their spanning tree, the longest
``smp_clk_main_group_3_net`` (14 pins, 528 um over).

4. Antennas and the routed repair
---------------------------------

The detailed-routing step's diode repair on the 0.35 run stopped with
GRT-0183 (heap underflow in maze routing, on ``u_averager/u_mem0/net3417``,
an averager SRAM input net that runs round the macro to its north face)
after inserting 328 diodes for 240 antenna nets. It stopped the same way
when the step's incremental session (flow/pre_detail_route_1_2.tcl, needed
only when global routing ends with overflow) was left out, and when the
repair ran in the routed repair after its incremental session. On the
freshly loaded routed database it passed, with or without
``-allow_congestion``: 240 nets to 5 in one round and 0 in the second. The
flow therefore routes only in the detailed-routing step
(SKIP_ANTENNA_REPAIR_POST_DRT) and repairs the antennas first thing in the
routed repair (commit 2d0b5f9).

After the diodes the slew repair stopped at its start with RSZ-0074 ("Failed
to build tree from global routes ... found route to 1 pins, expected 2") on
``u_averager/u_mem3/net3447``, also after a new global routing of the whole
design. The routed repair now runs each repair again with such a net held,
and names it in the log (FLW-0976): 37 nets were held, among them the port
nets ``ctl_wdata[1]`` and ``adc_data[43]``. Their wires stay as routed, and
sign-off judges them with the rest.

flow/route_eco_1_2.tcl, on the 0.35 run's routed database, on global-route
parasitics (section 5 gives sign-off's extracted figures):

=================================  ===================  ===================
Figure                             Before the repairs   After
=================================  ===================  ===================
Antenna nets                       240                  0 (2 rounds, 353
                                                        diodes)
Slew / capacitance misses          3 / 11               0 / 0
SRAM inputs over 0.5 ns            14                   0
Worst setup                        +0.056 ns            +0.056 ns
Worst hold, slow / typical / fast  +0.538 / +0.188 /    +0.538 / +0.216 /
                                   +0.078 ns            +0.100 ns
Cells added or resized             ..                   109, of them 54 for
                                                        the SRAM inputs and
                                                        2 hold buffers
=================================  ===================  ===================

The stage took 16 min 57 s at 8 threads. On run 31's routed database an
earlier form of the stage (repairs first, then the antenna rounds) gave 0
slew and capacitance misses and hold of +0.101 ns or more at the three
corners; on the 0.35 run that order stopped with GRT-0183.

5. The routed base
------------------

The 0.35 run's detailed routing took 12 min 36 s and ended with 0
violations, and the routed repair 16 min 57 s (section 4). Its database
(6_final.odb MD5 24f827c5c091d4cbc5a6754d02b44c42, 6_final.gds MD5
ba3de7a9ed2d680bdc8ba5fe174bd38a) is the flow of commit 2d0b5f9. The
flow's own report after fill, with flow constraints and extracted
parasitics, gives setup +0.30 ns at ss and a design area of 2,927,436 um2
(49%).

The pictures show the spare islands (green, with their 150 um reach) over
the detailed placement (scripts/place_image.py --spares) and the routed
base (scripts/layout_image.tcl). The logic spreads further along the middle
band than run 31's (run 31, section 5).

.. image:: img/spares_v12_run32.png
   :width: 900

.. image:: img/route_v12_base_run32.png
   :width: 900

6. Sign-off of that base
------------------------

``make signoff-base signoff-eco`` ran on that database from 21:14, niced,
beside the clean clone of section 8, without ``--record``. The base's
sign-off ended ``SIGNOFF FAIL`` on the ``record`` item alone, which compares
the figures with the recorded ones in runs/signoff.csv, still release
1.1.1's for this name (cell area, setup, wire length and excepted endpoints
differ, and 1.1.1's ``eco_cells_changed`` is not measured for a flow-built
base). Every other item passed, 29 of the 34 with four not applicable
(``frozen``, ``rebuilt``, ``levels``, ``faults``): ``slack``, ``clocks`` and
``electrical`` among them, and ``drc``, ``lvs``, ``antenna``, ``equiv``,
``routing``, ``power`` and ``ir``. The north revision's sign-off was stopped
at 21:43, since the clean clone signs it off; its I/O ECO had passed its
check (``ECO CHECK PASS``, 57 pins moved, 0 cells changed).

==============================  =========================================
Figure (sign-off, func)         1.2 base
==============================  =========================================
Setup, ss / tt / ff             +0.793 / +2.993 / +3.788 ns
Hold, ss / tt / ff              +0.478 / +0.175 / +0.079 ns
Worst setup path at ss          ``u_ctl/reg_addr[0]`` to
                                ``u_ctl/result_q[14]`` (a ``ctl_clk`` to
                                ``smp_clk`` path under its bound)
Worst hold path                 ``u_averager/missed[2]`` to
                                ``u_ctl/u_regs/error_q[2]`` SCD
Port skew, ``smp_clk``, ss      0.235 ns (limit 0.5)
Clock-pin slew at tt            102.8 ps (limit 150)
Slew, worst pin at ss           0.486 ns, ``u_template/u_mem0/u_macro``
                                ``addr0[2]`` (limit 1.5)
Power, workload at tt           137.5 mW, of it 111.8 mW in the SRAMs
Static IR drop                  0.063% VDD, 0.059% VSS
Cells placed / area             56,854 / 402,973 um2, utilisation 48.9%
Wire length                     2,803,122 um, 367,767 vias
==============================  =========================================

The project's own checks on the same parasitics:

========================  ======================================================
Check                     Result
========================  ======================================================
Clock tree, ss            PASS, insertion 3.323 ns, skew 0.533 ns (limits 3.5 /
                          0.6), latest ``u_averager/u_mem2/u_macro`` clk0
Clock tree, tt            PASS, 1.865 / 0.298 ns
Clock tree, ff            PASS, 1.246 / 0.199 ns
SRAM input slew, ss       FAIL, 1 of 511 pins over 0.5 ns:
                          ``u_averager/u_mem0/u_macro`` ``din0[10]`` at 0.530 ns
SRAM input slew, tt / ff  PASS, worst 0.325 / 0.228 ns at the same pin
========================  ======================================================

The pin's net runs from ``wire8396`` (a buffer that the routed repair placed
at the macro's south-west corner, 18.4, 1549.0 um) up the macro's west side
to its north face, 653 um, with eleven antenna diodes at the pin. The
repair's global-route estimate had put every SRAM input under 0.5 ns, at its
25% margin.

7. The SRAM input miss
----------------------

A second try on a copy of the routed database (commit daca944) took the
routed repair's SRAM inputs 40% under the limit instead of 25%. The repair
then worked on 184 inputs over 0.3 ns, and its incremental routing stopped
once with ODB-0269 (unable to open a congestion report whose file name came
out garbled), so the call lost its report and the stage ran again. Its
database (6_final.odb MD5 27a88f30b6db5d518a603e7f58f9ba67) left another
pin over the limit at ss, ``u_averager/u_mem0/u_macro`` ``din0[3]`` at
0.532 ns, with the same pattern: the repair's buffer ``wire8432`` at the
macro's south-west corner (29.4, 1554.5 um) drives 613 um round the macro's
west side, in the die margin, to its north face, with eleven antenna diodes
at the pin. Its clock tree passed at every corner (3.327 / 0.536 ns at ss).
The repair's estimate does not see these wires as the extraction does, and
a larger margin moves the miss rather than removing it. The change was
reverted (commit 3754a8f), so the flow in the tree is the one that the clean
clone rebuilt, and the miss stays listed. A fix would place the buffer at
the pin's end of such a net, or keep these nets out of the die margin.

A third try, again on a copy of the routed database (0.35 run, 25% margin),
added a buffer (``sky130_fd_sc_hd__buf_4``) 6 um out from the macro face
beside each SRAM input whose net's driver lay more than 400 um away, after
the repairs and before the detailed routing of the changed nets: 75 inputs.
The routed repair then changed 184 cells, left 12 antenna nets after its
detailed routing and 0 after one round, and gave the same figures on its
estimate as without the buffers. With extraction from ``signoff run --only
parasitics`` on its database (6_final.odb MD5
d379a26d581de302fb018b29cdb947ab), the SRAM input slew check passed at
every corner (worst 0.445 ns at ss, at ``u_averager/u_mem0/u_macro``
``addr0[7]``; 0.275 ns at tt, 0.196 ns at ff), and the clock tree check
gave the same figures as the base of section 6 at every corner. This is the
flow at the final commit (section 12).

8. ``make signoff`` from a clean clone of 2d0b5f9
-------------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran from a fresh clone of commit
2d0b5f9 (empty build folders, FLOW_CORES = 8) from 21:02:20 to 22:47:16,
1 h 44 min 55 s (release 1.0: 2 h 50 min; release 1.1.1: 5 h 51 min), with
other runs of this record beside it. It exited 2, on the SRAM input slew
own check of each revision (section 6) and nothing else.

- The base database is byte-identical to the work folder's (6_final.odb MD5
  24f827c5c091d4cbc5a6754d02b44c42; 5_2_route.odb was identical too). Its
  GDS has MD5 f1839945adf366ba21675e69cd54e617 (the work folder's
  ba3de7a9...; the stream carries its write time).
- The north revision (I/O ECO on that base): 6_final.odb MD5
  298f4c2c3ba850e2f331ffe53b1d14ad, GDS 63146b425569b886e4fdbba80a8ec1f5.
  ``ECO CHECK PASS``, 57 pins moved to x 2860.05 to 3014.61 um on met2, 0
  cells added, moved or resized; the wire comparison found 58 nets changed,
  the 57 port nets and 1 internal net with the same pins, and no clock net.
- ``SIGNOFF PASS loure_tical: 28 passed; not applicable: lock, frozen,
  rebuilt, levels, faults, record``.
- ``SIGNOFF PASS loure_tical_eco: 29 passed; not applicable: lock, rebuilt,
  levels, faults, record``. Its ``frozen`` item found 0 changes to the
  tree, logic, outline and ports of the base.
- Own checks, both revisions: clock tree PASS at every corner (the figures
  of section 6, the same for the north revision), scan shift through all
  eight chains (533, 534, 534, 533, 534, 534, 534 and 86 flops, 3,822 in
  all, 240 spare flops apart), floorplan 0 misses (north side for the north
  revision), spare reach PASS, views PASS (LEF 215 items, Liberty 836 arcs a
  corner, 0 misses), four-state PASS, and every fault step failed as it
  must. SRAM input slew FAIL at ss on both (``din0[10]``, 0.530 ns).
- ``--record`` wrote the two revisions' rows of runs/signoff.csv, which are
  committed with this record; the rows of release 1.1.1's own names are
  unchanged.

North figures from its sign-off: setup +0.499 ns at ss (``adc_frame`` to
``u_capture/active_offset[0][1]`` DE, at the north revision's 6.0 ns input
budget), hold +0.079 ns at ff, wire length 2,831,356 um, power 137.5 mW.

The pictures show the routed north revision and the worst paths: setup at
ss and hold at ff (close-up) of the base, then of the north revision, drawn
by scripts/path_image.tcl (``make path-images``) from sign-off's
parasitics. The script reads the revision's func constraints and times
them itself; for the north revision's setup path it gives +0.624 ns against
sign-off's +0.499 ns for the same endpoint, and for the other three paths
sign-off's slacks.

.. image:: img/route_v12_north_run32.png
   :width: 900

.. image:: img/path_v12_base_setup_ss_run32.png
   :width: 900

.. image:: img/path_v12_base_hold_ff_run32.png
   :width: 600

.. image:: img/path_v12_north_setup_ss_run32.png
   :width: 900

.. image:: img/path_v12_north_hold_ff_run32.png
   :width: 600

9. Against release 1.0
----------------------

Sign-off figures of the base revisions (1.0: run 12; 1.2: this run):

=================================  ======================  ======================
Figure                             1.0 base                1.2 base
=================================  ======================  ======================
Setup at ss / hold at ff           +0.405 / +0.092 ns      +0.793 / +0.079 ns
``smp_clk`` insertion / skew, ss   3.355 / 0.532 ns        3.323 / 0.533 ns
tt                                 1.881 / 0.301 ns        1.865 / 0.298 ns
ff                                 1.237 / 0.185 ns        1.246 / 0.199 ns
Clock-pin slew at tt               105.2 ps                102.8 ps
Scan chains                        3,805 flops in 8        3,822 flops in 8
                                   chains                  chains, longest 534
Cells placed                       53,945                  56,854, of them 1,560
                                                           spares
Utilisation, routed                48.5%                   48.9%
Wire length                        2,474,200 um            2,803,122 um
Power, workload at tt              136.7 mW                137.5 mW
=================================  ======================  ======================

Where 1.2 is worse:

- Hold at ff is 0.013 ns lower. The worst hold path is a scan path
  (``u_averager/missed[2]`` to ``u_ctl/u_regs/error_q[2]`` SCD); the flow's
  hold repairs stop at their 0.10 ns margin on estimated parasitics, and the
  extraction reads below that on both releases.
- Skew at ss is 0.001 ns and at ff 0.014 ns higher, and insertion at ff
  0.009 ns higher. The tree is the same design, built over a wider spread
  of sinks at density 0.35.
- Wire length is 13% longer and there are 2,909 more cells: density 0.35
  spreads the logic (section 3), the 1.1 logic adds 17 registers and the
  spares 1,560 cells, and the antenna repair adds its diodes.
- Power is 0.8 mW higher, from the 1.1 logic, the longer wires and the
  spares' leakage.

10. Continuous integration
--------------------------

``make ci`` with an empty HOME from a clean clone of commit daca944, whose
files that CI reads are those of the final commit, passed in 12 min 48 s
(768 s) while the clean clone of section 8 and the copy of section 7 ran
beside it. The flow lane placed the 0.35 database in 11 min 36 s.

11. Release 1.0
---------------

``make release-1.0-check`` from a clean clone of commit 26e37cb rebuilt
release 1.0's base byte-identical (ac7bc1ae3fb9b0fa8ef41c56a3e72039) in
45 min 7 s. The later commits change no file that release 1.0's flow
reads.

12. The flow at the final commit
--------------------------------

Commit dd5de95 puts the third try of section 7 into the flow: the routed
repair calls ``sram_pin_buffers 400`` (eco/sram_slew.tcl) after its hold
repair. The copy of section 7 ran the same code from a file of its own
(``source`` at that point of the stage); the committed stage was not run.
On that copy's database, ``signoff run`` of the base (all checks, without
``--record``) ended ``SIGNOFF PASS loure_tical: 30 passed; not applicable:
frozen, rebuilt, levels, faults``, its ``record`` item within the recorded
figures of section 8: setup +0.792 ns at ss, hold +0.079 ns at ff, 56,936
cells placed, wire length 2,803,674 um, 137.5 mW. The north revision was
not built on it, and ``make signoff`` of the final commit was not run from a
clean clone.

13. Not run
-----------

- ``make signoff`` from a clean clone of the final commit, and the north
  revision on a base with the SRAM pin buffers.
- ``signoff run --release`` on either revision, and so no RELEASES.md row
  for 1.2.
- ``make signoff-1.1`` (release 1.1.1's chain) after its configurations
  took their own names.
