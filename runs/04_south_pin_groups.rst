Run 04: south buses as ordered pin groups
=========================================

1. Run
------

This was a clean rebuild of the real RTL at ``TAPS`` = 6 after the changes of
run 03. Pin placement stopped. The same settings had placed the pins in the
run before, from a different global placement.

2. Tool output
--------------

The pin placer could not fit one bus::

   [INFO PPL-0067] Restrict pins [ ctl_ack ctl_addr[0] ... ] to region 1451.38u-1577.72u at the BOTTOM edge.
   [ERROR PPL-0086] Pin group of size 32 was not assigned.

3. Diagnosis
------------

The gap between T1 and T2 is 191 um, and smp_clk is fixed at its middle. The
south side had five ordered groups (16, 32, 32, 8 and 8 pins) and nine single
pins. Each group must lie on one side of smp_clk in one piece, so whether they
fit depends on where the placer starts each group.

4. Fix
------

The south pins keep their region but lose their groups, so the pin placer
orders them by wire length. The west and east buses, which have more than
1000 um of edge, keep their ordered groups.

5. Result
---------

The table below compares the runs.

=======================  ==========  ==========
Figure                   Grouped     Free
=======================  ==========  ==========
South pins placed        stopped     106 of 106
South pins in the gap    no result   all
=======================  ==========  ==========
