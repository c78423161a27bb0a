Run 14: make signoff of both revisions from a clean clone
=========================================================

1. Run
------

``make signoff`` from a clean clone of commit 28a49b6, with build/ linked to
an empty folder and an empty HOME, on 8 flow threads (ECO stage on 4). The
target built the base to GDS, ran ``signoff run signoff/loure_tical.toml``
and the own checks, wrote and checked the base's views, and then ran
``signoff-eco``: the ECO stage on the base it had just built, ``signoff run
signoff/loure_tical_eco.toml``, the ECO's own checks and its views. It
started at 14:00 UTC; the base's GDS was written at 14:59.

2. Base
-------

The base's routed database (6_final.odb) is byte-identical to run 12's, and
of the 92 figures of its sign-off report, all but the bench's run time are
equal to run 12's. The sign-off run ended::

   SIGNOFF PASS loure_tical: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``record`` passed against runs/signoff.csv. ``lock`` is not applicable in a
clone, which has no reference copy of the limits beside it. The own checks
passed and each fault input failed as it must::

   SCAN PASS
   scan-shift-fault: the check failed on the deliberate bad input, as it must
   CLOCK PASS ss_100C_1v60 sinks 3757 (SRAM pins 18) insertion 3.355 ns (limit 3.5) skew 0.532 ns (limit 0.6)
   CLOCK PASS tt_025C_1v80 sinks 3757 (SRAM pins 18) insertion 1.881 ns (limit 3.5) skew 0.301 ns (limit 0.6)
   CLOCK PASS ff_n40C_1v95 sinks 3757 (SRAM pins 18) insertion 1.237 ns (limit 3.5) skew 0.185 ns (limit 0.6)
   clock-tree-fault: the check failed on the deliberate bad input, as it must
   fourstate-fault: the check failed on the deliberate bad input, as it must
   check_floorplan: 0 misses
   fill-map-fault: the map failed on the deliberate bad input, as it must
   VIEWS PASS lef: 215 compared, 0 misses
   VIEWS PASS liberty ss_100C_1v60: 836 compared, 0 misses
   VIEWS PASS liberty tt_025C_1v80: 836 compared, 0 misses
   VIEWS PASS liberty ff_n40C_1v95: 836 compared, 0 misses
   views-check-fault: the check failed on the deliberate bad input, as it must

(The floorplan check's fault run, on settings that break the targets, ends
with 2 misses, as it must.)

3. ECO revision
---------------

The ECO stage on the base it had just built wrote a 6_final.odb
byte-identical to run 13's, and its stage log reads as run 13's (57 pins
moved, 0 cells added, moved or resized, 0 router violations). Of the 98
figures of its sign-off report, all but the bench's run time are equal to
run 13's. The sign-off run ended::

   SIGNOFF PASS loure_tical_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

with ``frozen``, ``goals`` (``eco_cells_changed`` 0) and ``record`` among the
passed checks. The ECO's own checks passed::

   ECO CHECK PASS
   eco-check-fault: the check failed on the deliberate bad input, as it must
   CLOCK PASS ss_100C_1v60 sinks 3757 (SRAM pins 18) insertion 3.360 ns (limit 3.5) skew 0.534 ns (limit 0.6)
   CLOCK PASS tt_025C_1v80 sinks 3757 (SRAM pins 18) insertion 1.883 ns (limit 3.5) skew 0.303 ns (limit 0.6)
   CLOCK PASS ff_n40C_1v95 sinks 3757 (SRAM pins 18) insertion 1.238 ns (limit 3.5) skew 0.186 ns (limit 0.6)
   SCAN PASS
   check_floorplan: 0 misses

and ``make views-eco views-check-eco`` wrote and checked the ECO's views::

   VIEWS PASS lef: 215 compared, 0 misses
   VIEWS PASS liberty ss_100C_1v60: 836 compared, 0 misses
   VIEWS PASS liberty tt_025C_1v80: 836 compared, 0 misses
   VIEWS PASS liberty ff_n40C_1v95: 836 compared, 0 misses

The target exited 0 after 158 min 33 s.

4. Result
---------

Both revisions end SIGNOFF PASS from one ``make signoff`` of a clean clone,
with the figures of runs 12 and 13, which the README quotes. Commit 28a49b6
carries the tag ``v1.0``. The release runs (``signoff run --release``) were
made on the databases of runs 12 and 13 in the working checkout, which are
byte-identical to this run's; they are not repeated here.

