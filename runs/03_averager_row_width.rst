Run 03: averager row against the synthesized core
=================================================

1. Run
------

This was the first floorplan of the real RTL at ``TAPS`` = 6. The macro
script stopped before the tap step.

2. Tool output
--------------

The script reported the free corner::

   [INFO IFP-0101] Core BBox: ( 15.180 10.880 ) ( 3058.540 2037.280 ) um
   [INFO IFP-0104] Effective utilization:                0.461
   [ERROR FLW-0903] The north-east corner is 131.0 um wide, under 160 um.

3. Diagnosis
------------

Synthesis gave 0.374 mm2 of cells against the 0.47 mm2 that the plan assumed,
so the core at 46% is 3043 um wide instead of about 3100 um. Four averager
macros with three 60 um channels take 2912 um, which leaves 131 um of north
edge. The 57 corrected-sample pins need 157 um at 2.76 um pitch. The core
width is set by the utilization target, so only the row can change.

4. Fix
------

The macro script keeps the planned row where it fits. Where it does not, A3
steps down by one channel (60 um, on the 6.9 um grid). A0 to A2 stay on the
north edge, and the north edge above A3 joins the free corner. A3 stays in MX,
keeps its own 25 um strip under a keep-out, and its channel to A2 keeps its
soft keep-out. The rules of the plan hold: read pins face the logic, every
channel is at least 60 um, every strip stays, and the corner stays free.

5. Result
---------

The table below compares the two floorplans.

=============================  ==========  ==========
Figure                         Planned     Stepped
=============================  ==========  ==========
Averager macros on the edge    4           3
Free north edge, um            131.0       874.1
North strip, um                28.6        28.6
Strip above A3, um             28.6        90.7
Floorplan utilization          46.1%       46.1%
=============================  ==========  ==========

The change moves one macro from the floorplan of the plan, so the plan's
floorplan section must show A3 stepped down.
