Run 05: TAPS from the cell count, and placed timing
===================================================

1. Run
------

The full RTL was synthesized at ``TAPS`` = 6 and placed (runs 03 and 04),
then synthesized again at ``TAPS`` = 4 and placed through detailed placement
with the settings of commit e2df118, NUM_CORES = 8. Both runs have the scan
flops, the two clock gates, 5% OCV on cells and nets, 10% on the SRAMs and
0.36 ns of setup uncertainty in.

2. Tool output
--------------

Synthesis at ``TAPS`` = 4 (synth_stat.txt)::

       48543 2.76E+06 loure_tical
   Chip area for top module '\loure_tical': 2759921.257200

Detailed placement at ``TAPS`` = 4 (3_place_paths.rpt)::

   Setup, slow corner, placement parasitics
   worst slack max 0.77
   tns max 0.00
   Hold, fast corner
   worst slack min 0.15

3. Diagnosis
------------

At ``TAPS`` = 6 synthesis gave 63,254 cells, 62% over the planned 39,000.
The multipliers of fir_bank scale with ``TAPS`` and the rest of the block
does not, so the count falls with every tap removed, and ``TAPS`` = 4, the
lowest value the architects accept, comes nearest 39,000. It gives 48,543
cells, still 24% over the plan. The estimator (two 18 x 18 multipliers, the
48-bit sums and the tap map) and the per-path registers account for most of
the rest. The specification's ceiling of 78,000 cells holds.

The worst setup paths at placement start at ``test_mode``, which the flow's
SDC leaves free so that shift paths get hold repair. The worst path between
registers is the control-port read multiplexer (``u_ctl/reg_addr[1]`` to
``u_ctl/result_q[13]``) at +2.14 ns. The datapath stages have more margin.
No RTL change was needed for timing.

4. Fix
------

``TAPS`` is 4 in rtl/loure_tical.sv, flow/config.mk, model/gen_cases.py and
the testbench, and the cases were regenerated.

5. Result
---------

The table below compares the two runs.

===========================  ==============  ==============
Figure                       TAPS = 6        TAPS = 4
===========================  ==============  ==============
Cells after synthesis        63,254          48,543
Cells after placement        110,760         93,318
of which tap cells           45,867          43,464
Sequential cells             4,556           3,810
Utilization after placement  48%             48%
Worst setup slack, slow      not recorded    +0.77 ns
Total negative slack         not recorded    0.00 ns
Worst hold slack, fast       0.16 ns         0.15 ns
Free north edge              874 um          830 um
===========================  ==============  ==============

The worst setup slack of the ``TAPS`` = 6 placement was not recorded from a
run with the final constraints, so it is left out. The placement picture is
runs/img/place_taps4.png. Clock tree, routing and sign-off timing were not run
in this record. The floorplan check (scripts/check_floorplan.py) passed on
this placement with no misses.
