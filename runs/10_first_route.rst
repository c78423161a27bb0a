Run 10: first routed pass to GDS
================================

1. Run
------

The run took the tree of run 09 (attempt E) through global routing, antenna
repair, detailed routing on met1 to met4, fill and the GDS, on 12 threads,
from the RTL of the freeze commit and the flow scripts of the commit that adds
this record. The stages before the tree ran on 8 threads. Setup is from the
slow corner and hold from the fast corner of the flow's own reports, with the
flow constraints (test controls free), so these figures are the flow's and
not sign-off's.

.. image:: img/route_base.png

The picture shows signal and clock wiring without the grid and fill. The dense
vertical band at the centre is the trunk gap between T1 and T2 and the column
of logic above it.

2. Global routing
-----------------

Global routing took layer adjustments of 0.45, 0.35, 0.10 and 0.10 on met1 to
met4. The first pass left overflow, which the router's extra iterations
cleared, and the final congestion report is below::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            602993        117373           19.47%             0 /  0 /  0
   met2            597460         94571           15.83%             0 /  0 /  0
   met3            641470        110354           17.20%             0 /  0 /  0
   met4            405650         28194            6.95%             0 /  0 /  0

The congestion map below comes from scripts/congestion_image.tcl, which
routes the global-route database again in a session of its own (100
iterations, no overflow at the end). Macros show as fully used, because they
block met1 to met4. The channels between the averager macros and between the
template macros and the strips under both rows carry the far-face nets of
finding R6 without overflow. The hot areas are the two logic clusters west of
the history SRAM and the trunk gap south of them, where the control port and
the FIR meet the template row.

.. image:: img/congestion_grt.png

3. Results
----------

The figures of each stage are listed below.

==========================================  ==================  ==========
Figure                                      Value               Stage time
==========================================  ==================  ==========
Flow setup WNS / TNS after global routing   -0.10 / -2.33 ns    7 min 14 s
Flow setup WNS / TNS, final report          -0.01 / -0.03 ns
Hold WNS after global routing               +0.10 ns
Overflow after global routing               0
Antenna diodes inserted                     6,747
Router violations after detailed routing    0                   41 min 43 s
Antenna violations left                     1 net
Design area, utilization                    2,879,596 um2, 48%
Fill and GDS                                done                3 min 38 s
==========================================  ==================  ==========

Every setup miss of the flow constraints is on a path from ``scan_en`` or
``test_mode``, which the flow leaves free so that shift paths get hold
repair, and which the sign-off modes hold constant. The repair after global
routing added 283 buffers and resized 63 cells for slew and capacitance.

The net that still breaks the antenna rule is ``net6545``, into
``u_averager/u_mem3/read_data[29]``, with a met1 side-area ratio of 533.5
against 400 after five rounds of repair and rerouting.

4. Open
-------

The clock tree misses insertion and skew at the slow corner (run 09). The
antenna net and every miss of the whole sign-off run are listed in
signoff/pending. Nothing here was mended by ECO yet.
