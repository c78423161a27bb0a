Runs
====

1. Runs of the flow
-------------------

Each run that decided something has a record in this folder. Setup figures
are from the slow corner (ss_100C_1v60) and hold from the fast corner
(ff_n40C_1v95), with placement parasitics and ideal clocks. They rest on the
typical-only SRAM views, so they are estimates. Overflow is from global
routing, DRC from the final deck, and area is the placed design area with
macros and taps. For runs 32 and 33, setup, hold and area are the flow's
final report (6_finish.rpt and 6_report.log) of the clean clone's base.

The table below lists the runs.

===  ================================  ==========  =======  =======  =======  ========  =======  ============
Run  Record                            Stage       WNS ns   TNS ns   Hold ns  Overflow  DRC      Area um2
===  ================================  ==========  =======  =======  =======  ========  =======  ============
01   `<01_far_face_ties.rst>`_         3_5 failed  n/a      n/a      n/a      not run   not run  n/a
02   `<02_rows_under_keep_outs.rst>`_  3_place     n/a      n/a      n/a      not run   not run  2,700,303
03   `<03_averager_row_width.rst>`_    2_2 failed  not run  not run  not run  not run   not run  n/a
04   `<04_south_pin_groups.rst>`_      3_2 failed  not run  not run  not run  not run   not run  n/a
05   `<05_taps_from_cell_count.rst>`_  3_place     +0.77    0.00     +0.15    not run   not run  not recorded
06   `<06_reset_bound.rst>`_           3_place     -11.47   -419.29  +0.16    not run   not run  2,942,684
07   `<07_placement_taps4.rst>`_       3_place     +1.14    0.00     +0.16    0         not run  2,851,688
08   `<08_eco_pin_trial.rst>`_         eco trial   +1.61    0.00     +0.16    0         not run  2,851,703
09   `<09_clock_tree.rst>`_            4_cts       -0.16    -4.01    +0.10    not run   not run  2,857,127
10   `<10_first_route.rst>`_           6_final     -0.01    -0.03    +0.10    0         0        2,879,596
11   `<11_pins_and_antennas.rst>`_     6_final     +0.09    0.00     +0.05    0         801      2,876,144
12   `<12_base_signoff.rst>`_          6_final     +0.03    0.00     +0.09    0         0        2,902,060
13   `<13_eco_revision.rst>`_          eco final   +0.02    0.00     +0.09    0         0        2,902,060
14   `<14_release_signoff.rst>`_       both final  +0.03    0.00     +0.09    0         0        2,902,060
15   `<15_signoff_own_checks.rst>`_    both final  +0.03    0.00     +0.09    0         0        2,902,060
16   `<16_functional_eco.rst>`_        1.1 patch   -0.49    n/a      +0.50    0         not run  not recorded
17   `<17_release_1_1.rst>`_           1.1 final   +0.08    0.00     +0.08    0         0        381,366
18   `<18_north_budget.rst>`_          1.1 repair  +0.12    n/a      +0.08    0         not run  not recorded
19   `<18_north_budget.rst>`_          1.1 route   see rec  n/a      n/a      n/a       not run  not recorded
20   `<20_repair_routing.rst>`_        1.1 final   +0.12    0.00     +0.08    0         0        381,608
21   `<20_repair_routing.rst>`_        1.1 repair  +0.04    n/a      +0.08    0         not run  not recorded
22   `<22_release_1_1.rst>`_           1.1 final   +0.15    0.00     +0.08    0         0        381,631
23   `<23_first_routing_trial.rst>`_   1.1 trial   not run  n/a      n/a      0         not run  not recorded
24   `<24_far_nets.rst>`_              1.1 repair  -4.08    n/a      +0.08    0         not run  not recorded
25   `<24_far_nets.rst>`_              1.1 final   +0.15    0.00     +0.08    0         0        not recorded
26   `<24_far_nets.rst>`_              1.1 route   not run  n/a      n/a      n/a       not run  not recorded
27   `<24_far_nets.rst>`_              1.1 route   not run  n/a      n/a      n/a       not run  not recorded
28   `<28_clean_signoff.rst>`_         1.1 final   +0.15    0.00     +0.08    0         0        381,642
29   `<29_clean_signoff.rst>`_         1.1 final   +0.15    0.00     +0.08    0         0        381,642
30   `<30_release_1_2_flow.rst>`_      1.2 route   +0.11    0.00     -0.04    0         not run  not recorded
31   `<31_release_1_2_route.rst>`_     1.2 route   +0.08    0.00     +0.11    0         not run  not recorded
32   `<32_release_1_2_signoff.rst>`_   1.2 final   +0.30    0.00     +0.07    0         0        2,927,436
33   `<33_release_1_2.rst>`_           1.2 final   +0.30    0.00     +0.07    0         0        2,928,016
===  ================================  ==========  =======  =======  =======  ========  =======  ============

Runs 01 and 02 placed a development netlist with the real ports and SRAMs,
which is not kept. It joins the clock domains directly, so its slack is not
given. Run 06 is the RTL at ``TAPS`` = 6, and runs 05 and 07 are at
``TAPS`` = 4. The slack figures use the flow constraints, which leave the test
controls free. In func mode run 07 reaches +1.83 ns, and run 06 +0.57 ns once
the reset bound was mended. The overflow of run 07 is from a global route of
the placed database in a separate session. The DRC figure of run 10 is the
router's own count; the deck's result is in the sign-off run (README).
The DRC figure of run 11 is the sign-off deck's (met3 minimum area and met2
width), and its area is from placement.
Run 12 is the clean-clone ``make signoff`` of the base revision, and its
sign-off figures are in its record and in runs/signoff.csv. Its area is from
the final report. Run 13 is the ECO revision on run 12's routed
database; its timing is from the final report of the ECO's flow steps, at the
ECO budgets, and its area is run 12's, since no cell changed. Its sign-off
figures are in its record and in the ``loure_tical_eco`` rows of
runs/signoff.csv. Run 14 is ``make signoff`` of both revisions from a
clean clone of commit 28a49b6; its base and ECO databases are byte-identical
to those of runs 12 and 13, and its row gives the base's figures. Run 15
repeats run 14 from commit 5a5ff80 with two more own checks; its databases
and figures are run 14's. Run 16 is the functional ECO of revision 1.1 on
run 15's base; its slacks are into the patch only, with placement parasitics
after the second global route, and its antenna repair was still routing
when it was recorded. Run 17 takes that ECO to the 1.1 base signed off; its slacks are
sign-off's (extracted) for the 1.1 base, and its area is sign-off's cell
area (standard cells only, unlike the earlier rows). Its north revision
misses setup at ss by 1.004 ns (record, section 4).
Run 18 is the timing repair of commit e42db2b's first form on run 17's
databases; its slacks are the stage's own, with sign-off's parasitics of
run 17 and before the repair's routing, which was cut off. Run 19 is
``make signoff`` from a clean clone of commit dc187a2, ended in the
functional ECO's antenna rounds; its record gives the steps it reached and
a trial of the new repair on its first routing, whose slacks rest on
OpenROAD's own extraction.
Run 20 takes the repair of commit 09f7473 through routing on run 19's
first routing; its figures are sign-off's for the 1.1 base of its try C,
which failed ``electrical`` at ss in both revisions (record, section 4).
Run 21 is the stage of commit 6346cf0 on the same first routing; its
slacks are the stage's own before the repair's routing, which was stopped.
Run 22 takes the committed stages from run 21's antenna rounds to both 1.1
revisions signed off; its figures are sign-off's for the 1.1 base (release
1.1, RELEASES.md), and its area is sign-off's cell area.
Run 23 is a trial of the functional ECO's first routing without box
guides, with a local change that is not committed; it was not timed.
Run 24 is a clean-clone ``make signoff`` of commit b5eaac0, stopped in the
1.0 base's routing; its row gives the stage's own slack with sign-off's
parasitics after the first round's resizing, on run 23's first routing.
Run 25 routes run 23's far nets again and takes the result to sign-off;
its row gives sign-off's figures of its second sign-off, which both
revisions passed without ``--record`` (the first failed ``electrical``,
record sections 6 and 7). Runs 26 and 27 are routing trials that were
stopped; their fault counts are in the record. Run 28 is ``make signoff``
from a clean clone of commit 5cd9a76 (release 1.1.1); its row gives
sign-off's figures of the 1.1 base, and its area is sign-off's cell area.
Run 29 is ``make signoff`` again from a clean clone of commit c73d298,
which exited 0; its databases are byte-identical to run 28's, so its row
repeats run 28's figures.
Run 30 takes release 1.2 (the 1.1 RTL with spare islands) through the whole
flow in trials; its row gives the flow's own report after global routing
and antenna repair of its trial g (flow constraints, global-route
parasitics), which was in detailed routing when it was recorded.
Run 32's row gives the flow's report after global routing (flow
constraints, global-route parasitics) of the 0.35 density run, whose first
global routing left 1 gcell over and whose routing after the antenna diodes
none; its DRC is sign-off's deck and its area the final report's.

2. Commands
-----------

The flow runs from the repository root with 8 threads (``FLOW_CORES``).
Run 10 routed with ``FLOW_CORES=12``, and the router's results differ with
the thread count.

===============================  ====================================================
Command                          Result
===============================  ====================================================
``make place``                   synthesis, floorplan and placement in build/flow
``make cts``, ``route``,         clock tree, routing, fill and GDS
``final``
``make signoff``                 the whole flow, ``signoff run`` and the own checks
``make ci-flow``                 flow to global placement and its checks
``make check-floorplan``         placed design against the floorplan and scan targets
``make clock-tree``              smp_clk insertion and skew at each corner
``make scan-shift``              shift through every chain of the routed netlist
===============================  ====================================================

The placement picture of a run is drawn by
``openroad -exit -no_init -python scripts/place_image.py --odb ODB --png PNG``,
the routed one by scripts/layout_image.tcl and the congestion map by
scripts/congestion_image.tcl (both ``openroad -gui -exit`` with
``QT_QPA_PLATFORM=offscreen``).
