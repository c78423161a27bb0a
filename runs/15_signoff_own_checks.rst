Run 15: make signoff of both revisions with the new own checks
==============================================================

1. Run
------

``make signoff`` from a clean clone of commit 5a5ff80, with build/ linked to
an empty folder and an empty HOME, on 8 flow threads (ECO stage on 4). The
commit adds two own checks to the target of run 14: the four-state check's
second run, which starts in test mode and leaves it under reset, with its
fault, and the ECO's wire comparison with the base (``eco-wires``). The flow
scripts and the RTL are those of run 14. The run started at 17:14 UTC, wrote
the base's GDS at 18:27 and the ECO's at 19:24, and exited 0 after 2 h 52 min
19 s (peak 13.6 GB). It shared the machine with a formal-proof job of up to 4
threads for its first hour, and its times are not comparable with run 14's.

2. Results
----------

Both routed databases (6_final.odb) are byte-identical to those of run 14,
and so to runs 12 and 13. Of the sign-off figures, only the bench's run time
(``rtl_simulation_s``) differs from run 14's, in both revisions. The sign-off
runs ended::

   SIGNOFF PASS loure_tical: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS loure_tical_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

with ``record`` passing in each (18 and 19 items). ``lock`` is not
applicable in a clone. The new own checks printed::

   fourstate functional_start: PASS
   fourstate test_start: PASS
   fourstate-fault: ctl_rdata_no_reset failed the functional_start run, as it must
   fourstate-fault: test_bypass_no_reset failed the test_start run, as it must
   WIRES compared 52387 signal nets, changed 57 (57 port nets, 0 internal), removed 0, added 0; same shapes with other rule markers 188

Every other own check and view check gave run 14's lines: scan shift through
all eight chains (3,805 flops), the clock tree at every corner (base 3.355 /
0.532 ns at ss, ECO 3.360 / 0.534 ns), the floorplan check (0 misses, with
the ``cor_*`` pins north in the ECO), the ECO check, the fill map's fault,
and in each revision the LEF (215 items) and Liberty (836 arcs a corner)
checks with 0 misses. Each fault input failed as it must.

3. Not run
----------

The gate proof (``make gate-proof``) came in a later commit and runs in CI,
not in ``make signoff``; it reads only the RTL. ``signoff run --release``
was not repeated, since the databases are those of the release runs.
