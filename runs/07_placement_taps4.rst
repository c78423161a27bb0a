Run 07: clean placement at TAPS = 4
===================================

1. Run
------

The run rebuilt the RTL at ``TAPS`` = 4 (run 05) from a clean build folder,
through synthesis, floorplan, scan replacement, stitching and placement, with
the fixes of runs 01 to 06, and then timed the placed database in each mode. Timing uses the slow corner (ss_100C_1v60) for setup
and the fast corner (ff_n40C_1v95) for hold, with 5% OCV, a 10% derate on the
SRAMs, 0.36 ns and 0.05 ns of uncertainty, placement parasitics and ideal
clocks. The SRAMs have only a typical view, so every slack is an estimate.

.. image:: img/place_taps4.png

In the picture, macros are blue, hard keep-outs red, soft keep-outs yellow,
cells grey by density, flops red and pins blue.

2. Size
-------

The figures below are from the synthesis report and the placed database.

=======================================  ==============
Figure                                   Value
=======================================  ==============
Cells after synthesis (9 SRAMs in)       48,543
Flops, scan / synchronizer first stage   3,805 / 5
Standard-cell area after synthesis       0.293 mm2
Core, die                                5.989 mm2, 3029.9 x 2019.9 um
Utilization at floorplan                 46.09%
Utilization after placement, taps in     48%
Cells after placement, taps out          49,952
Repair buffers added                     2,946
Scan chains 0 to 6 / chain 7             531 or 532 / 86 flops
=======================================  ==============

3. Timing
---------

The table below gives the worst slack of each mode.

===========================  ==========  ==========  ==========
Constraints                  WNS, ns     TNS, ns     Hold, ns
===========================  ==========  ==========  ==========
func (sign-off)              +1.83       0.00        +0.16
shift (sign-off)             +15.82      0.00        +0.14
flow (test controls free)    +1.14       0.00        +0.16
===========================  ==========  ==========  ==========

The target at placement, no worse than -0.61 ns, is met. The flow figure is
set by ``test_mode`` reaching shadow-tap enables, which is constant in
operation.

The worst endpoint of each unit in func mode is listed below.

===============  ========  =====================================================================
Unit             Slack ns  Worst path
===============  ========  =====================================================================
u_ctl            1.83      u_ctl/reg_addr[2] to u_ctl/result_q[14] (register read mux)
u_capture        2.48      adc_frame to u_capture/active_offset[0][1] enable
u_template       2.60      u_template/u_mem0/u_macro/dout1[27] to its read_data register
u_estimator      2.86      u_estimator/update_path_q[0] to candidate_gain_q[1][12]
u_averager       3.37      u_averager/u_mem0/u_macro/dout1[11] to its read_data register
output port      3.45      u_fir/cor_valid to cor_valid
u_fir            5.05      u_fir/current_q[39] to a tap multiplier product_sum register
===============  ========  =====================================================================

The 20 worst setup paths in func mode are listed below. All twenty end in
the control read result register, launched by one address bit.

======  =======================================  ======================================
Slack   Startpoint                               Endpoint
======  =======================================  ======================================
1.83    u_ctl/reg_addr[2]                        u_ctl/result_q[14]
1.84    u_ctl/reg_addr[2]                        u_ctl/result_q[13]
2.03    u_ctl/reg_addr[2]                        u_ctl/result_q[25]
2.04    u_ctl/reg_addr[2]                        u_ctl/result_q[30]
2.06    u_ctl/reg_addr[2]                        u_ctl/result_q[18]
2.07    u_ctl/reg_addr[2]                        u_ctl/result_q[22]
2.07    u_ctl/reg_addr[2]                        u_ctl/result_q[23]
2.08    u_ctl/reg_addr[2]                        u_ctl/result_q[26]
2.08    u_ctl/reg_addr[2]                        u_ctl/result_q[28]
2.08    u_ctl/reg_addr[2]                        u_ctl/result_q[21]
2.09    u_ctl/reg_addr[2]                        u_ctl/result_q[31]
2.09    u_ctl/reg_addr[2]                        u_ctl/result_q[19]
2.10    u_ctl/reg_addr[2]                        u_ctl/result_q[29]
2.10    u_ctl/reg_addr[2]                        u_ctl/result_q[16]
2.10    u_ctl/reg_addr[2]                        u_ctl/result_q[15]
2.10    u_ctl/reg_addr[2]                        u_ctl/result_q[17]
2.10    u_ctl/reg_addr[2]                        u_ctl/result_q[24]
2.10    u_ctl/reg_addr[2]                        u_ctl/result_q[20]
2.11    u_ctl/reg_addr[2]                        u_ctl/result_q[27]
2.48    adc_frame                                u_capture/active_offset[0][1]
======  =======================================  ======================================

4. Congestion and density
-------------------------

A global route of the placed database (met1 to met4, stock adjustment of 0.2)
in a scratch session gave no overflow on any layer::

   met1            908978        145389           15.99%             0 /  0 /  0
   met2            747875         91384           12.22%             0 /  0 /  0
   met3            565136         72201           12.78%             0 /  0 /  0
   met4            348436         17211            4.94%             0 /  0 /  0

The strips and channels carry no overflow, which covers finding R6 of the
design review at this stage.
The placer packs the logic to the target density of 0.5 in the west and
centre of the band, so about half the band is empty, most of it east of H.
That leaves room for the tree and repair but lengthens the nets to the east
pins. The estimate has no clock tree and no hold buffers, so it is only a
first look at routability.

5. Run time
-----------

The stage times on 8 threads are listed below.

=============================  ==========
Stage                          Time
=============================  ==========
Synthesis (Yosys)              0:43
Floorplan and scan replace     0:29
Macros, taps, grid             0:10
Global placement without pins  1:14
Pin placement                  0:04
Global placement               6:22
Repair (resize)                1:00
Detailed placement             1:19
=============================  ==========

6. Not run
----------

The clock tree, routing, antenna repair, extraction, DRC, LVS and IR drop
were not run. The early sign-off run was made with a trial configuration that
is not kept, and it passed lock, constrained, exceptions, sdc and placement.
