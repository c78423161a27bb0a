Run 20: the routing of the functional ECO's timing repair
=========================================================

1. Starting point
-----------------

Runs 18 and 19 left the timing repair of commit e42db2b unrouted: its
trial on run 19's first routing held 16 faults for six iterations, and the
stage stops on any router fault. Run 20 starts from run 19's first detailed
routing of the patch (5_2_drt.odb, MD5 1457ec4082eff6cf3c40b5a42eae9b71,
byte-identical to run 17's), which the stage reproduces from a clean clone,
and takes it through the changed stages below. Every step was run by hand,
one target or one stage call at a time, on this session's machine; no
``make signoff`` from a clean clone was run.

2. What changed
---------------

Commit 229b2cd:

- The antenna rounds run once, after the timing repair. Before, the first
  routing was followed by up to three rounds, each a detailed routing of
  the whole die (one took over 80 minutes in run 19), and the repair then
  rerouted nets and needed rounds of its own.
- A routing pass after the first stops at 25 iterations
  (``FUNC_ROUTE_ITERATIONS``); the nets named in its leftover faults lose
  their wires and are routed again from new guides, up to three passes.
- In CI, the five checks on the placed database run side by side.

3. Routing the repair: tries on the same start
----------------------------------------------

Each try ran the timing stage (``FUNC_RESUME``, as ``make func-timing``
does) from the same database: run 19's first routing taken through the
stage's new ending (no antenna rounds; 181 of the 188 non-default-rule
wires put back, 7 rerouted), whose GDS and sign-off parasitics
(``make func-gds``, ``make func-extract``) the repair read. Against the
base's constraints the repair took the worst setup from -2.143 ns to
+0.115 ns at ss; against the north revision's, the paths from ``adc_*``
from -1.037 ns to +0.147 ns (18 cells sized, 6 patch gates stepped); hold
stayed +0.078 ns at ff. It changed 69 cells, 7 of them SRAM input buffers
(``sram11_buf_0`` to ``_6``, each within 12.2 um of its driver), and 155
nets went to the detailed router.

=====  =============================================  ==============================================
Try    Guides of the repaired nets                    Detailed routing of the repair
=====  =============================================  ==============================================
A      pins' box on every layer where the global      2,192 ... 84 after 11 iterations, then over
       router's guide left it (2 nets), 6 threads     45 minutes in the 12th (a guide-tile
                                                      iteration) on one thread; stopped
B      as A, without the SRAM buffers                 2,074 ... 98, then 54 minutes in the 12th,
       (``FUNC_SRAM_BUFFERS=0``), 6 threads           which left 2, and 5 in the 13th, 0; its antenna
                                                      round 1 reached a guide-tile iteration,
                                                      which had run 16 minutes when B was stopped
C      the global router's guides, 8 threads          2,180 ... 79 after 11 iterations, 14 minutes
                                                      in the 12th, 0 after the 16th (46 minutes);
                                                      three antenna rounds with 0 faults each
=====  =============================================  ==============================================

A debugger on try A showed the one busy thread in
``FlexDR::guideTilesFlow``, in the maze search of a single worker. A
guide-tile iteration routes each net in a fault inside its guides, and the
ECO's nets carry the boxes that the stage gave them before the first
routing, up to 800 by 460 um on five layers (``u_template/net7485``), so one
such net makes one very large search. A fourth try (D) replaced those boxes
by guides 10 um around the routed wires before the repair; its optimization
iterations ran slower than C's (7 to 8 minutes each at 130 to 180 faults)
and it was stopped in the 13th iteration, before its guide-tile iterations,
so whether it helps was not learned.

Commit 09f7473 makes try C the stage: the repair and the antenna rounds no
longer replace guides by boxes, and the timing stage runs on 8 threads
(``FUNC_TIMING_CORES``), the count of try C. Try C ran the stage of commit
229b2cd with the two box calls given empty lists, which commit 09f7473 then
removed with their log lines, so its database is that of commit 09f7473's
stage.
The first routing still uses boxes, which it needs (runs 16 and 17), and
its 22 iterations took 153 minutes in run 19.

Try C printed::

   FUNC timing repair: 69 cells resized or added, 0 removed
   FUNC timing repair incremental route: 49 nets rerouted, overflow 0
   FUNC timing repair: detailed routing pass 1, 0 violations
   FUNC antennas: 0 nets in the base, 20 new after routing ...
   FUNC antenna round 1: 30 diodes on 20 nets, wires of 42 other nets put back ...
   FUNC antenna round 1: 0 router violations, 2 new antenna nets net7374 u_template/u_mem0/net7417
   FUNC antenna round 2: 12 diodes on 2 nets, wires of 6 other nets put back ...
   FUNC antenna round 2: 0 router violations, 1 new antenna nets u_template/u_mem0/net7417
   FUNC antenna round 3: 6 diodes on 1 nets, wires of 1 other nets put back net150
   FUNC antenna round 3: 0 router violations, 0 new antenna nets
   FUNC non-default rule nets: 187 wires put back, 1 rerouted u_averager_u_gate_u_cell_0_1_net
   FUNC cells against the base: 465 added (268 of the patch), 0 removed, 30 moved, 62 resized, of 99864

The timing stage took 72 minutes (repair 8, routing 46, antenna rounds 17).
The fill, reports and GDS (``make func-gds``) followed, giving the 1.1 base
database (6_final.odb MD5 3a7c0d19372b9f9aca1daaeeefbca242).

4. Sign-off of try C
--------------------

``make signoff-base`` and ``make signoff-eco`` (with ``SIGNOFF_FLAGS=--record``)
ran on try C's database, and ``signoff run signoff/loure_tical.toml
--release`` on the 1.1 base beside them. In the first attempt at running the
two targets side by side, as ``make signoff`` does, the north revision's
fill step started before its routed database was written (``ORD-0007
5_route.odb does not exist``): the flow's own makefile had inherited the
job server and ran its steps side by side. Commit 2bf77c5 runs it with
``-j 1``, and ``signoff-eco`` was then run alone. Both revisions failed one
check. The base's ``--record`` run ended ``SIGNOFF FAIL loure_tical (not
signed off): 28 passed; failed: electrical``, and its ``--release`` run::

   SIGNOFF FAIL loure_tical (not signed off): 29 passed; failed: electrical; not applicable: lock, rebuilt, levels, faults
   FAIL  electrical   15 of 19 items passed, 503 s
           fail slew/func/ss_100C_1v60: 11 pins over; worst eco11_cell_232/A2 1.582 ns (at most 1.5), u_estimator/u_sequencer/drain_q[1]$_SDFFE_PP0P_/SCD 1.581 ns (at most 1.5)
           fail capacitance/func/ss_100C_1v60: 2 pins over; worst u_ctl/swap_count_q[5]$_SDFFE_PP0P_/Q 108.3 fF (at most 102.5), u_estimator/_11581_/Y 75.31 fF (at most 74.17)

The north revision's ``--record`` run ended ``SIGNOFF FAIL loure_tical_eco
(not signed off): 27 passed; failed: slack, electrical``, with the same
``electrical`` lines and, as the only ``slack`` item that failed,
``nothing fails under the pending row
loure_tical_eco:slack:setup/func/ss_100C_1v60: remove the row``: the
repair closed the north budget, and the row is now removed. Its worst setup at ss is +0.123 ns
(``reg_addr[1]`` into ``result_q[12]``, inside the block), and from
``adc_frame`` into ``swap_count_q[10]`` +0.156 ns, against -1.004 ns in
run 17.

The cause of the ``electrical`` misses is the order of the stages: the 48
diodes of the antenna rounds were added after the timing repair, whose own
slew and capacitance step had not seen them. In run 17 the rounds came
before the sign-off extraction that the repair reads, and ``electrical``
passed. Commit 6346cf0 puts the rounds back there. A run of that order
(run 21) was started from the same first routing. Its first antenna round
(31 diodes on 21 nets) routed clean in 33 minutes, 29 minutes of it in one
guide-tile iteration at 52 faults, like run 19's (37 minutes); its second
round (12 diodes on 2 nets) followed, and the rounds ended with no new
antenna (459 cells added, 30 resized, 16 moved). Its fill, GDS and sign-off
extraction followed, and its timing repair, now seeing the diodes, reached
+0.039 ns setup at ss against the base's constraints, +0.151 ns from
``adc_*`` against the north revision's and +0.079 ns hold at ff, changing
70 cells. Its routing of the 160 repaired nets went 121 faults after 11
iterations, 73 after 12, and then spent over 33 minutes in the 13th, a
guide-tile iteration, on one thread: the nets of the first routing still
carry their boxes. It was stopped there with the session, so the committed
stage has not been taken to sign-off.

The figures of the 1.1 base from try C, with sign-off's parasitics:

==================================  ======================  ======================
Figure                              Run 17                  Run 20, try C
==================================  ======================  ======================
Setup at ss, func                   +0.081 ns               +0.123 ns
Hold at ff, func                    +0.077 ns               +0.078 ns
North, ``adc_*`` at 6.0 ns, ss      -1.004 ns               +0.156 ns
``electrical``                      passed                  11 slew, 2 capacitance
                                                            pins over at ss
SRAM inputs over 0.5 ns at ss       2 (worst 0.623 ns)      4 (worst 0.647 ns)
Cells changed (bound 1,618)         544                     557
Cells added / resized / moved       410 / 57 / 28           417 / 62 / 30
``smp_clk`` insertion / skew, ss    3.369 / 0.522 ns        3.368 / 0.512 ns
Clock-pin slew, tt                  148.3 ps                148.2 ps
Power at tt                         136.9 mW                136.9 mW
==================================  ======================  ======================

The SRAM input buffers did not bring their pins under 0.5 ns: ``din0[9]`` of
``u_averager/u_mem0``, at 0.494 ns before the repair with the first
routing's wires, is at 0.647 ns with ``sram11_buf_0`` driving it from 438 um
away, and ``din0[12]`` of ``u_mem1`` went from 0.500 to 0.637 ns. Both
pins were already driven alone, by a buffer of the base's repair over a
two-pin net (779 um of wire to ``din0[9]``, 871 um to ``din0[12]``, read
from the databases). The stage then put a ``buf_8`` right after that
buffer, which left the same wire (790 and 886 um after rerouting) with a
weaker driver. A buffer at the driver of a net that feeds only the SRAM pin
cannot help; it has to cut the wire, and that was not tried.

Own checks on try C's 1.1 base (``make signoff-base``): scan shift through
all eight chains, the clock tree at every corner (ss 3.368 / 0.512 ns, tt
1.889 / 0.289 ns, ff 1.242 / 0.179 ns), the four-state check, the floorplan
check (0 misses) and the views check (LEF 215 items, Liberty 836 arcs a
corner, 0 misses) passed, each fault failing as it must; ``sram-slew``
missed as above. Worst setup into the patch at ss is +0.123 ns
(``reg_addr[1]`` into ``result_q[12]``), hold into it at ff +0.498 ns
(``make patch-timing``). The wire
comparison with release 1.0's base read ``changed 1594 (1 port nets, 1593
internal), removed 0, added 417``, ``changed nets with the same pins 1269,
of them clock nets 49``. On the north revision (``make signoff-eco``) the
ECO check and its fault, the wire comparison (``changed 57 (57 port nets,
0 internal)``, ``clock nets changed 0``), the clock tree at every corner,
scan shift, the floorplan check with the ``cor_*`` pins north and the views
check passed; ``sram-slew`` missed with the base's 4 pins. The record rows that ``--record`` wrote were not
committed, so runs/signoff.csv still holds run 17's signed-off figures.

5. What was not run
-------------------

``make signoff`` from a clean clone was not run in this session. The
stage of commit 6346cf0 (run 21) was stopped in its repair's routing.
The database of try C is not a release candidate, and ``--release`` was not
run on its north revision.

6. CI
-----

``.ci/run`` from a clean clone of commit 229b2cd with an empty HOME exited
0 in 16 min 53 s, beside two 6-thread routing jobs, and from a clean clone
of commit 8f8afc9 in 16 min 7 s, beside run 21's antenna rounds, fill and
extraction. The flow lane's five
checks on the placed database now run side by side.

Pictures: runs/img/route_v11_base_run20.png (try C's 1.1 base, routed),
runs/img/patch_cells_run20.png and runs/img/patch_routed_run20.png (the
patch region, 320 um across, without and with the wiring).
