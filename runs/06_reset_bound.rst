Run 06: reset bound against the port budget
===========================================

1. Run
------

This was the first full placement of the real RTL at ``TAPS`` = 6, with the
flow constraints. Placement finished, and the slow-corner report at
placement was dominated by one reset port.

2. Tool output
--------------

The placement report listed the control reset first::

   worst slack max -11.47
   tns max -419.29
   ctl_rst_n (input)   u_ctl_reset/meta_q$_DFF_PP0_/D (sky130_fd_sc_hd__dfrtp_1)          -11.47
   ctl_rst_n (input)   u_ctl/ctl_rdata[18]$_DFFE_PP0P_/RESET_B (sky130_fd_sc_hd__sdfrtp_1)  -11.34

3. Diagnosis
------------

Both reset ports carry an input delay of 45% of their own clock, as every
port must. The bound on the asynchronous reset paths was one sample period
(12.121 ns) from the port, and a bound from a port counts from its input
delay. For ``ctl_rst_n`` the input delay alone is 22.5 ns, so no layout could
meet it. The register paths were not the cause.

4. Fix
------

Each reset bound is now its port's input delay plus one period of its own
clock: 17.58 ns for ``smp_rst_n`` and 72.5 ns for ``ctl_rst_n``. Hold stays
unchecked on both.

5. Result
---------

The table below gives the same placed database timed with both constraint
sets at the slow corner with placement parasitics.

=========================  ==========  ==========
Figure                     Before      After
=========================  ==========  ==========
WNS, flow constraints, ns  -11.47      +0.34
TNS, flow constraints, ns  -419.29     0.00
WNS, func mode, ns         not run     +0.57
=========================  ==========  ==========
