Run 28: ``make signoff`` from a clean clone, end to end
========================================================

1. Run
------

Run 28 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
commit 5cd9a76, under /work, with an empty HOME and build/ a new empty
folder under /var/cache. Commit 5cd9a76 holds the flow of commit 410fda6;
the commits after 410fda6 change records and documents only (``git diff
--stat 410fda6`` lists files under runs/, README.md, RELEASES.md and
doc/integration.rst), so every file that ``make signoff`` builds from is
the final commit's. The one such file that sign-off reads is
runs/signoff.csv, which this record's commit renews with run 28's figures;
sign-off compares with it only without ``--record``. Beside the run there
was only CI (section 9) and, after 15:36, the release runs of section 6.
All times are
UTC on 2026-12-26.

The steps and their times, read from the files and logs that each wrote
in the clone:

==============================  ==================================  =============  =======
Step                            Target                              Time (UTC)     Minutes
==============================  ==================================  =============  =======
Release 1.0's base to GDS       ``final``                           10:52-12:01    69
Byte comparison                 ``release-1.0-check``               12:01          0
1.1 synthesis and the patch     ``synth-1.1``, ``func-patch``       12:01-12:04    3
Patch global route              the stage (``func-route``)          12:04-12:07    3
First detailed routing          the stage                           12:07-13:01    54
Far nets along corridors        the stage                           13:01-13:36    35
Antenna rounds                  the stage                           13:36-13:56    21
Fill and GDS                    ``func-gds``                        13:56-14:01    5
Sign-off's extraction           ``func-extract``                    14:01-14:04    3
Round 1: repair and routing,    ``func-timing``                     14:04-14:36    32
its antenna round
Fill and GDS                    ``func-gds``                        14:36-14:40    4
Round 2                         ``func-extract-2``,                 14:40-14:52    12
                                ``func-timing-2``
Fill and GDS                    ``func-gds``                        14:52-14:57    5
Both sign-offs, own checks      ``signoff-base``, ``signoff-eco``   14:57-15:52    55
and views                       side by side
==============================  ==================================  =============  =======


2. Release 1.0's base
---------------------

The flow rebuilt release 1.0's base from release/1.0 (its 6_final.odb
written at 11:57, 65 minutes after the start, and its GDS at 12:01), and
``release-1.0-check`` printed:

::

   RELEASE 1.0 base rebuilt byte-identical (ac7bc1ae3fb9b0fa8ef41c56a3e72039)

3. The functional ECO
---------------------

The patch is the one of every earlier run: 251 gates and 17 registers
added, no gate removed, 395 nets touched, 6 of them clock nets, and a
fresh simulation of 5,249 register inputs with none differing
(func_patch.log). The stage's first detailed routing ran from 12:07 to
13:01 (54 minutes, 12 threads) to 0 violations, and its database,
5_2_drt.odb, has the MD5 of run 23's (2d867ba9246da5cfc988950b6dd6e880),
which ran the same stage code.

The far-net step found the same two nets as in run 25:

::

   FUNC first routing, far nets: 2 touched nets out of their pins' box by more than 300 um eco11_net_310 746 um out for pins 482 um apart; eco11_net_71 745 um out for pins 394 um apart
   FUNC first routing, far nets: 2 nets routed again along corridors between their pins, 0 violations

It took 35 minutes (13:01 to 13:36) on 12 threads, against 47 in run 25,
where it ran partly held to 5 cores; its database (5_2_far.odb) differs
from run 25's, which ran partly held to 5 cores with an earlier copy of
the stage. The antenna rounds added
27, 11 and 6 diodes (run 25: 27, 11 and 6) in 21 minutes and wrote
5_2_route.odb (MD5 174eeed26f9e69e5cd2314f863087cae). The stage's count
against the base: 454 cells added (268 of the patch), 0 removed, 16
moved, 30 resized; 187 non-default-rule wires put back and one,
``smp_clk_main_2_1_net``, rerouted.

4. Both timing rounds
---------------------

Round 1 read -2.169 ns at ss from the routed database, as in run 25,
resized or added 75 cells to an estimate of +0.157 ns, and routed its 172
nets with no fault (an antenna round then added 5 diodes). Sign-off's
extraction of that result read +0.115 ns; round 2 stepped one base gate
for slew and capacitance and resized or added 3 cells, to an estimate of
+0.152 ns. The stage's count against the base after round 1: 466 cells
added (268 of the patch), 0 removed, 59 moved, 62 resized. The 1.1 base's
6_final.odb has MD5 89b89e1dead31939ff45dd40ad7deeff (run 25:
67c440c7cfdfc3d4fd160e0a2a61906c), and the north revision's
88a3b75930e6a88186154c11d90251e8.


5. Sign-off
-----------

``signoff-base`` and ``signoff-eco`` ran side by side from 14:57:35. The
two sign-off runs, with ``--record``, ended:

::

   SIGNOFF PASS loure_tical: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS loure_tical_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The base run wrote its report at 15:34; the north one started at 15:11:48,
after its I/O ECO (eco-check and eco-check-fault passing), and ended about
15:48. Both wrote their figures to runs/signoff.csv, which this record's
commit carries.

``make signoff`` itself exited 2 at 15:52:23, and not because of the
design. At about 15:48, while the north target was running its SRAM slew
check, a ``make -n signoff-eco-run SIGNOFF_FLAGS=--release`` was typed in
the clone to read the sign-off command line. make runs a recipe line that
calls ``$(MAKE)`` even under ``-n``, and that recipe is one shell line, so
it started ``signoff run signoff/loure_tical_eco.toml -D base=... -j 8
--release --out build/signoff/loure_tical_eco``, which empties that
folder first, parasitics included. The three steps of the north target
that read those parasitics then failed for want of their files:

::

   SRAM SLEW PASS ss_100C_1v60
   SRAM SLEW FAIL tt_025C_1v80: no verdict
   SRAM SLEW FAIL ff_n40C_1v95: SRAM_SLEW_SPEF not set or not found
   MISS sram-slew
   MISS views-eco
   MISS views-check-eco

The steps of both targets; every one not named above passed:

=====================================  ============================================  ============================================
Check                                  1.1 base                                      1.1 north
=====================================  ============================================  ============================================
``signoff run --record``               PASS, 30 passed                               PASS, 30 passed
Scan shift, eight chains               PASS: 531, 533, 541, 533, 534, 532, 532, 86   PASS, the same chains
                                       flops (3,822); its fault fails
Clock tree, each corner                PASS: 3.370 / 0.523 ns at ss, 1.889 / 0.295   PASS, the same figures
                                       at tt, 1.243 / 0.183 at ff; its fault fails
SRAM input slew (0.5 ns)               PASS: worst 0.436 ns at ss, 0.276 at tt,      PASS at ss (0.436 ns); tt and ff failed for
                                       0.192 at ff; its fault fails                  want of the parasitics (above); section 6
Floorplan and scan check               0 misses (chain spread 10); its fault fails   0 misses, ``cor_*`` north
ECO check, pin order                   n/a                                           ECO CHECK PASS; its fault fails
Wires against the base                 ``func-wires``: 1,468 nets changed, 417       ``eco-wires``: 57 port nets changed, 0
                                       added; 1,067 with the same pins, 38 of them   others, 0 clock nets
                                       clock nets; 44 clock nets changed
Four-state reset check                 PASS, both runs; both faults fail             (same RTL)
Fill map fault                         fails, as it must                             (same flow)
Patch timing                           setup into the patch +0.148 ns at ss, hold    n/a
                                       +0.333 ns from the new registers at ff
Views and their check                  LEF 215 items, Liberty 836 arcs a corner,     failed for want of the parasitics (above);
                                       0 misses; the check's fault fails             section 6
=====================================  ============================================  ============================================

6. After ``make signoff``
-------------------------

``signoff run --release`` on each database, in the clone, each in a run of
its own after its ``--record`` run:

::

   SIGNOFF PASS loure_tical: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS loure_tical_eco: 31 passed; not applicable: rebuilt, levels, faults

The base's ran from 15:36 to 16:11 (``-j 6``, ``--out
build/signoff/release_base``), with ``record`` comparing 19 figures and
passing. The north one is the run that the mistaken ``make -n`` started
(``-j 8``, 15:48:37 to 16:21:34); it wrote its parasitics again in
build/signoff/loure_tical_eco/parasitics. Then the three north steps that
had failed ran again as make targets in the clone, on the same database,
from 16:24: ``make sram-slew`` with the north
database, its parasitics and eco/func.sdc, then ``make views-eco`` and
``make views-check-eco``, ending at 16:37:31 (842 seconds), each exiting 0:

::

   SRAM SLEW ss_100C_1v60 pins 511 over_limit 0 worst 0.436 at u_template/u_mem1/u_macro/addr0[4]
   SRAM SLEW tt_025C_1v80 pins 511 over_limit 0 worst 0.276 at u_template/u_mem1/u_macro/addr0[4]
   SRAM SLEW ff_n40C_1v95 pins 511 over_limit 0 worst 0.192 at u_averager/u_mem0/u_macro/addr0[7]
   VIEWS PASS lef: 215 compared, 0 misses
   VIEWS PASS liberty ss_100C_1v60: 836 compared, 0 misses
   VIEWS PASS liberty tt_025C_1v80: 836 compared, 0 misses
   VIEWS PASS liberty ff_n40C_1v95: 836 compared, 0 misses

These read the parasitics that the north ``--release`` run extracted, not
the ``--record`` run's, which were gone; both runs extract the same
database with the same sign-off command.

7. Figures
----------

Sign-off's figures of run 28 equal run 25's where both were read: setup
+0.1479 ns at ss (+3.435 at tt, +4.026 at ff), hold +0.0766 ns at ff
(+0.162 at tt, +0.449 at ss), ``eco_cells_changed`` 589, power 136.87 mW
at tt, static drop 0.063%, clock-pin slew 144.9 ps at tt (limit 150; run
22: 148.8 ps), routed wire 2,533,865 um in the base and 2.5617e6 um in the
north revision. The north revision's ``eco_cells_changed`` is 0 against
the 1.1 base. ``make eco-ports`` on the north database with the parasitics
of its ``--release`` run (16:24 to 16:27) read, at ss, ``adc_*`` +0.191 ns
against its 6.0 ns budget and ``cor_*`` +0.932 ns against 6.3 ns, TNS 0;
at ff, hold +0.268 and +0.523 ns.

=========================  ==========================  ==========================
Figure                     Run 28                      Run 22 (release 1.1)
=========================  ==========================  ==========================
Setup at ss                +0.1479 ns                  +0.150 ns
Hold at ff                 +0.0766 ns                  +0.0755 ns
``eco_cells_changed``      589                         581
``smp_clk`` at ss          3.370 / 0.523 ns            3.373 / 0.528 ns
Clock-pin slew at tt       144.9 ps                    148.8 ps
SRAM input slew at ss      0.436 ns                    0.436 ns
Nets with the same pins    1,067, 38 of them clock     1,231, 48 of them clock
rerouted (``func-wires``)  nets                        nets
=========================  ==========================  ==========================

Pictures, each from the database it names (scripts/layout_image.tcl and
scripts/patch_image.tcl, on run 28's 6_final.odb of each revision): the
1.1 base and the 1.1 north revision, and the patch region 320 um across,
its 268 cells highlighted, without and with the wiring.

.. image:: img/route_v11_base_run28.png

.. image:: img/route_v11_north_run28.png

.. image:: img/patch_cells_run28.png

.. image:: img/patch_routed_run28.png

8. What this run shows and what it leaves
-----------------------------------------

- The whole of ``make signoff`` ran from a clean clone in one session:
  10:52 to 15:52, 5 hours, within the estimate of 4.6 to 5.5 hours.
- Release 1.0's base was rebuilt byte-identical, the first routing of the
  functional ECO repeated run 23's byte for byte, and both 1.1 revisions
  ended ``signoff run --record`` and ``--release`` with SIGNOFF PASS.
- Not met: ``make signoff`` did not exit 0. Three steps of the north
  target failed because a second sign-off run, started by mistake,
  emptied their parasitics folder under them (section 5). They ran again
  afterwards as separate targets (section 6), so the claim that one
  ``make signoff`` runs every own and view check of both revisions to a
  pass still needs a run without interference.

9. CI
-----

``.ci/run`` from a clean clone of commit 5cd9a76 with an empty HOME exited
0 in 987 s (16 min 27 s), from 13:10, beside the far-net routing.

