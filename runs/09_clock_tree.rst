Run 09: smp_clk trunk and tree balance
======================================

1. Run
------

The clock tree was built on the placed database of run 07 in five attempts,
each judged at the tree with placement parasitics before routing started.
Latencies come from scripts/clock_tree_check.tcl (one corner a session, the
latest rising arrival at every smp_clk register clock pin and at the 18 SRAM
clock pins, 5% late derate) or, where marked, from ``report_clock_latency`` in
the flow session. Attempts A to D were run with 6 or 8 threads and E, which
went on to routing, with 8.

2. Attempts
-----------

A trunk of four ``clkbuf_16`` stages from the south pin to the core centre was
inserted ahead of the tree in each attempt. The attempts and their results are
listed below.

=======  ==========================================  ====================================================
Attempt  Tree                                        Result
=======  ==========================================  ====================================================
A        Stock net discovery, trunk of clkbuf_16     No main tree: the tree builder skips every net that
                                                     one of its clock buffers drives (CTS-0105)
B        Last stage buf_16, listed nets, gates as    tt 1.62 to 3.26 ns, skew 1.64 ns (report_clock_latency):
         sinks of the main tree                      each gated tree starts at a leaf of the main tree
C        As B, stock discovery with the tree         tt 2.33 to 3.53 ns, skew 1.20 ns (report_clock_latency),
         builder's delay buffers (42)                the ungated side delayed past the gated one
D        Gates and a buf_16 root at the trunk end,   ss 4.02 / 0.68 ns, tt 2.36 / 0.44 ns, ff 1.63 / 0.30 ns
         balance buffers after the tree              (insertion / skew), 36 balance buffers
E        As D with a one-buffer trunk, a buf_8       ss 4.09 / 0.94 ns, tt 2.39 / 0.52 ns, ff 1.66 / 0.34 ns,
         root and clusters of 50 sinks in 200 um     31 balance buffers
=======  ==========================================  ====================================================

Attempt D fixed the structure. The clock gates were moved beside the trunk
end, and the main tree hangs from a root buffer next to them, so that every
tree starts one cell after the trunk. Because the tree builder balances no
listed net against another, flow/post_cts.tcl then adds ``clkbuf_16`` stages
at each gate output and ``clkbuf_4`` cells in front of early SRAM clock pins
until each comes within 0.2 to 0.25 ns of the main tree's mean arrival at the
slow corner. The estimator's gated tree took six stages, because its 1,033
sinks fill three levels against the five of the main tree.

Attempt E was meant to shorten the path at the slow corner by about 0.6 ns. It
did not. The trunk lost three stages (0.9 ns), but the ``buf_8`` root is
slower than the ``buf_16`` (0.55 against 0.50 ns), and the larger clusters
made each remaining level slower (0.45 to 0.58 ns against 0.35 to 0.44 ns), so
the main tree's mean arrival stayed at 3.84 ns and the spread grew. The
earliest sink of E is the request synchronizer of the control port
(``u_ctl/u_request_sync/meta_q``, 3.15 ns at ss), on a short branch of the main
tree. Attempt E is the tree of the routed run 10.

3. Path at the slow corner
--------------------------

A main-tree register of attempt E is reached as below (ss_100C_1v60, no
derate).

=========================================  ========  ========
Stage                                      Delay ns  Time ns
=========================================  ========  ========
Port buffer ``smp_clk_port`` (clkbuf_16)   0.40      0.44
Root ``smp_clk_root`` (buf_8)              0.55      0.99
Register split ``clkbuf_regs_0_``          0.31      1.30
Levels 0 to 3                              0.39 to   3.17
                                           0.58
Leaf                                       0.49      3.66
=========================================  ========  ========

4. Open
-------

The tree misses both targets at the slow corner and meets them at the typical
and fast ones. Nothing of the closure was tried beyond attempt E. The next
attempt must cut a stage of the main tree (a faster root, smaller clusters
again, the register split folded into the root) and balance the short
branches, not lengthen the gated trees. After the tree, the flow constraints
gave -0.16 ns of setup at placement, all on ``scan_en`` and ``test_mode``
paths, which the sign-off modes hold constant.
