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

RESULTS_PLACEHOLDER
