Run 23: the functional ECO's first routing without box guides (trial)
=====================================================================

Run 23 is a trial, not a change of the flow. ``make signoff`` takes about
seven hours on this machine, and the functional ECO's first detailed routing
is 153 minutes of it (run 19): its optimization iterations from the 10th to
the 16th ran 8 to 24 minutes each, nearly all on one thread. The stage gives
the touched nets that the global router sends far round the crowded region
their pins' box on every routing layer (``straighten_guides`` in
eco/func_eco.tcl, 26 and then 36 nets). The trial ran ``make func-route`` at
commit 3c3f215 in a clone of its own, with one local change that is not
committed: both calls of ``straighten_guides`` left out, so that every
touched net keeps the global router's guides. It started from the same
base, patch and edits as run 19 (release 1.0's base, MD5
ac7bc1ae3fb9b0fa8ef41c56a3e72039), on 12 threads (``FUNC_CORES``), from
03:29 to after 04:49 UTC; its database was not taken further.

===============================  ======================  ======================
Figure                           Run 19 (boxes)          Run 23 (no boxes)
===============================  ======================  ======================
Faults after the 1st iteration   9,063                   5,937
Faults after the 10th            644                     199
Iterations, first routing        23                      21
First detailed routing           153 minutes             61.5 minutes
Longest iteration                24 min 28 s (12th)      10 min 33 s (10th)
Antenna round 1                  31 diodes on 21 nets,   28 diodes on 18 nets,
                                 33 minutes (run 21)     about 5 minutes
===============================  ======================  ======================

::

   FUNC trial: box guides not given
   FUNC detailed routing: 676 nets without wires, 676 touched by the ECO
   [INFO DRT-0267] cpu time = 02:35:56, elapsed time = 01:01:30, memory = 6112.56 (MB), peak = 6599.90 (MB)
   FUNC detailed routing: 0 violations
   FUNC antenna round 1: 28 diodes on 18 nets, wires of 46 other nets put back ...
   FUNC antenna round 1: 0 router violations, 2 new antenna nets net7374 u_template/u_mem0/net7417

What the trial does not show: the boxes were brought in because the global
router sends some patch nets millimetres round the region below the history
SRAM (run 16), which costs the patch's timing; the trial's routed patch was
not extracted or timed, and its timing repair was not run. eco/wire_guides.py
stops when it finds no box guide, so the timing stage would need its
``--allow-none`` on such a database. Whether the release can be rebuilt
this way within a session, and signed off, is for a later run.
