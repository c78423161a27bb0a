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

4. Sign-off
-----------

``make signoff`` then ran ``signoff run signoff/loure_tical.toml`` whole on
this database (8 threads, 25 min) and the own checks. The run passed 24
checks and failed five. The slack figures are sign-off's, with extracted
parasitics, one corner a session.

=====================  ==============  ==============  ==============
Figure                 ss_100C_1v60    tt_025C_1v80    ff_n40C_1v95
=====================  ==============  ==============  ==============
Setup, func            +1.16 ns        +3.54 ns        +4.10 ns
Hold, func             +0.40 ns        +0.19 ns        +0.078 ns
Setup, shift           +13.80 ns       +17.48 ns       +18.04 ns
Hold, shift            +0.30 ns        +0.16 ns        +0.078 ns
smp_clk insertion      3.93 ns         2.18 ns         1.46 ns
smp_clk skew           0.86 ns         0.48 ns         0.34 ns
=====================  ==============  ==============  ==============

The clock figures are from scripts/clock_tree_check.tcl on sign-off's
parasitics. The failing checks were::

   FAIL  antenna      net6545 on met1 (ratio 533.54, at most 400.00)
   FAIL  electrical   slew/func/ss_100C_1v60: 883 pins over; worst ANTENNA_843/DIODE 2.669 ns
                      capacitance/func/ss_100C_1v60: 34 pins over; worst
                      u_template/u_mem1/u_macro/dout1[14] 157 fF (at most 27.56)
   FAIL  clocks       slew/func/tt_025C_1v80: 344.61 ps (at most 150); 3352 of 3810 pins over
   FAIL  drc, lvs     gds/wires: met1 to met5 fill of the database missing from the GDS

Power from the workload was 129 mW, 112 mW of it in the SRAMs at the
specification's 8 mW each, and the static IR drop 0.06% with both rails fed
at their 73 met5 pin shapes. The scan shift passed on all eight chains, and
the four-state and floorplan checks passed.

5. Open
-------

The clock tree misses insertion and skew at the slow corner (run 09). The
antenna net and every miss of the whole sign-off run are listed in
signoff/pending. Nothing here was mended by ECO yet. The slew misses follow
from antenna repair after the last slew repair, the capacitance misses from
capture registers placed away from the SRAM outputs, and the clock slew from
the large clusters of tree attempt E.
