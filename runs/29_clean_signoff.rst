Run 29: ``make signoff`` from a clean clone, exit 0
===================================================

1. Run
------

Run 29 is ``make signoff`` from a clean clone of commit c73d298, under
/work, with an empty HOME and build/ a new empty folder under /var/cache.
It ran without ``SIGNOFF_FLAGS``, so each sign-off run compared its figures
with runs/signoff.csv (run 28's) in its ``record`` check. Nothing else was
run in the clone until ``make signoff`` had ended. Beside it ran only CI
(section 7, 17:08 to 17:25) and a 2-second unit test. All times are UTC on
2026-12-26.

The final commit differs from c73d298 in files that no step of ``make
signoff`` uses (``git diff --stat c73d298``): the ``SWAP_COUNT`` unit test
(mk/unit.mk, scripts/unit_swap_count.sh, tests/unit, two patches under
tests/faults), two lines of the Makefile (the include of mk/unit.mk and the
two unit targets in ``make ci``'s simulation list), and documents and
records (README.md, RELEASES.md, doc/, runs/). The four-state fault step
copies tests/ whole into its fault copies, and reads none of the new files
there.

The steps and their times, read from the files and logs that each wrote
in the clone:

==============================  ==================================  =============  =======  ===============
Step                            Target                              Time (UTC)     Minutes  Run 28, minutes
==============================  ==================================  =============  =======  ===============
Release 1.0's base to GDS       ``final``                           16:56-18:18    82       69
Byte comparison                 ``release-1.0-check``               18:18          0        0
1.1 synthesis and the patch     ``synth-1.1``, ``func-patch``       18:18-18:21    3        3
Patch global route              the stage (``func-route``)          18:21-18:24    3        3
First detailed routing          the stage                           18:24-19:32    68       54
Far nets along corridors        the stage                           19:32-20:14    42       35
Antenna rounds                  the stage                           20:14-20:34    20       21
Fill and GDS                    ``func-gds``                        20:34-20:39    5        5
Sign-off's extraction           ``func-extract``                    20:39-20:42    3        3
Round 1: repair and routing,    ``func-timing``                     20:42-21:20    38       32
its antenna round
Fill and GDS                    ``func-gds``                        21:20-21:26    6        4
Round 2                         ``func-extract-2``,                 21:26-21:37    11       12
                                ``func-timing-2``
Fill and GDS                    ``func-gds``                        21:37-21:43    6        5
Both sign-offs, own checks      ``signoff-base``, ``signoff-eco``   21:43-22:48    65       55
and views                       side by side
Whole command                   ``make signoff``                    16:56-22:48    351      300
==============================  ==================================  =============  =======  ===============

The base's flow ran 13 minutes longer than in run 28, beside CI, and the
first detailed routing 14 minutes longer with the machine otherwise idle;
both wrote the same databases as run 28 (section 2), so the difference is
in wall time only.

2. Databases
------------

Every database that run 28 recorded came out byte-identical:

=================================  ==================================  =========
Database                           MD5, run 29                         Run 28
=================================  ==================================  =========
1.0 base, 6_final.odb              ac7bc1ae3fb9b0fa8ef41c56a3e72039    equal
First routing, 5_2_drt.odb         2d867ba9246da5cfc988950b6dd6e880    equal
Far nets, 5_2_far.odb              9cd3f85abdc5654586e261eb9584a411    equal
After the antenna rounds,          174eeed26f9e69e5cd2314f863087cae    equal
5_2_route.odb
1.1 base, 6_final.odb              89b89e1dead31939ff45dd40ad7deeff    equal
1.1 north, 6_final.odb             88a3b75930e6a88186154c11d90251e8    equal
=================================  ==================================  =========

``release-1.0-check`` printed:

::

   RELEASE 1.0 base rebuilt byte-identical (ac7bc1ae3fb9b0fa8ef41c56a3e72039)

3. Sign-off
-----------

``signoff-base`` and ``signoff-eco`` ran side by side from 21:43. Both
sign-off runs ran without ``--record``, so ``record`` compared their
figures with runs/signoff.csv (run 28's) and passed:

::

   SIGNOFF PASS loure_tical: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS loure_tical_eco: 31 passed; not applicable: rebuilt, levels, faults
   MAKE SIGNOFF EXIT 0 at Sat Dec 26 22:47:59 UTC 2026

The base run ended at 22:16; the north one started at 21:57 (its I/O ECO wrote 6_final.odb at 21:53), after
its I/O ECO (``eco-check`` and ``eco-check-fault`` passing), and ended at
22:32.

4. Own checks and views
-----------------------

Every own check and view check of both targets ran inside the one command
and passed, each fault step failing on its deliberate bad input as it
must. The lines below are from the command's log:

::

   ECO CHECK PASS
   SCAN PASS
   scan-shift-fault: the check failed on the deliberate bad input, as it must
   clock-tree-fault: the check failed on the deliberate bad input, as it must
   fourstate functional_start: PASS
   fourstate test_start: PASS
   fourstate-fault: ctl_rdata_no_reset failed the functional_start run, as it must
   fourstate-fault: test_bypass_no_reset failed the test_start run, as it must
   fill-map-fault: the map failed on the deliberate bad input, as it must
   WIRES changed nets with the same pins 1067, of them clock nets 38; clock nets changed 44
   check_floorplan: 0 misses
   SRAM SLEW ss_100C_1v60 pins 511 over_limit 0 worst 0.436 at u_template/u_mem1/u_macro/addr0[4]
   SRAM SLEW ff_n40C_1v95 pins 511 over_limit 0 worst 0.192 at u_averager/u_mem0/u_macro/addr0[7]
   sram-slew-fault: the check failed on a limit below the database's slews, as it must
   VIEWS PASS lef: 215 compared, 0 misses
   VIEWS PASS liberty ss_100C_1v60: 836 compared, 0 misses
   VIEWS PASS liberty tt_025C_1v80: 836 compared, 0 misses
   VIEWS PASS liberty ff_n40C_1v95: 836 compared, 0 misses
   views-check-fault: the check failed on the deliberate bad input, as it must
   eco-check-fault: the check failed on the deliberate bad input, as it must
   WIRES changed nets with the same pins 0, of them clock nets 0; clock nets changed 0

The log holds no ``MISS`` line. The floorplan check's fault step printed
``check_floorplan: 2 misses`` on its bad input, as it must.

The table lists the steps of both targets.

=====================================  ============================================  ============================================
Check                                  1.1 base                                      1.1 north
=====================================  ============================================  ============================================
``signoff run``                        PASS, 31 passed                               PASS, 31 passed
Scan shift, eight chains               PASS: 531, 533, 541, 533, 534, 532, 532, 86   PASS, the same chains
                                       flops (3,822); its fault fails
Clock tree, each corner                PASS: 3.370 / 0.523 ns at ss, 1.889 / 0.295   PASS, the same figures
                                       at tt, 1.243 / 0.183 at ff; its fault fails
SRAM input slew (0.5 ns)               PASS: worst 0.436 ns at ss, 0.276 at tt,      PASS, the same figures
                                       0.192 at ff; its fault fails
Floorplan and scan check               0 misses (chain spread 10); its fault fails   0 misses, ``cor_*`` north
ECO check, pin order                   n/a                                           ECO CHECK PASS; its fault fails
Wires against the base                 ``func-wires``: 1,468 nets changed, 417       ``eco-wires``: 57 port nets changed, 0
                                       added; 1,067 with the same pins, 38 of them   others, 0 clock nets
                                       clock nets; 44 clock nets changed
Four-state reset check                 PASS, both runs; both faults fail             (same RTL)
Fill map fault                         fails, as it must                             (same flow)
Patch timing                           setup into the patch +0.148 ns at ss, hold    n/a
                                       +0.333 ns from the new registers at ff
Views and their check                  LEF 215 items, Liberty 836 arcs a corner,     LEF 215 items, Liberty 836 arcs a corner,
                                       0 misses; the check's fault fails             0 misses
=====================================  ============================================  ============================================

5. Figures
----------

The sign-off figures equal run 28's, as the ``record`` check found: setup
+0.1479 ns at ss, hold +0.0766 ns at ff, ``eco_cells_changed`` 589, power
136.87 mW at tt, static drop 0.063%, clock-pin slew 144.9 ps at tt, routed
wire 2,533,865 um in the base. The databases being byte-identical to run
28's, the pictures of run 28 (runs/img/route_v11_base_run28.png,
route_v11_north_run28.png, patch_cells_run28.png, patch_routed_run28.png)
show this run's layout as well, and no new picture was drawn.

6. What this run shows and what it leaves
-----------------------------------------

- ``make signoff`` from a clean clone runs end to end and exits 0 in one
  command, with every own check and view check of both revisions passing
  inside it: 5 hours 51 minutes, 16:56 to 22:48.
- The flow is deterministic at its pinned thread counts: every database
  that run 28 recorded, from release 1.0's base to both 1.1.1 revisions,
  came out byte-identical.
- The command took 51 minutes longer than in run 28, its steps up to 14
  minutes longer each (section 1), on the
  same machine with the same thread counts; the cause was not traced.
- Not run here: ``signoff run --release`` on these databases. They are
  byte-identical to run 28's, on which ``--release`` ended SIGNOFF PASS
  (31 passed each, runs/28_clean_signoff.rst, section 6).
- The open items of the README are unchanged by this run.

7. CI
-----

``.ci/run`` from a clean clone of commit 160ced7 (the ``SWAP_COUNT`` unit
test added) with an empty HOME exited 0 in 989 s (16 min 29 s), from 17:08,
beside the base's flow. Its log shows ``swap_count: PASS`` and both unit
faults failing as they must.
