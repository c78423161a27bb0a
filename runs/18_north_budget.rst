Runs 18 and 19: the north revision's budget in the timing repair, and make signoff from a clean clone
======================================================================================================

1. What changed
---------------

Run 17 signed off the 1.1 base, but its north revision missed setup at ss
by 1.004 ns from ``adc_frame`` into ``SWAP_COUNT``: the north revision's
budget for ``adc_*`` is 6.0 ns where the base's is 4.8 ns, and the timing
repair of the functional ECO had worked against the base's constraints
only. The north revision is the I/O ECO on the repaired base and changes
only the ``cor_*`` nets, so the paths from ``adc_*`` have the same wires in
both revisions and can be repaired once, in the base.

``make func-timing`` (eco/func_eco.tcl, commit e42db2b) now does, after the
base repair of run 17:

1. SRAM inputs that sizing their drivers left over 0.45 ns get a buffer
   each, ``sram11_buf_N``, which drives that pin alone.
2. It reads the north revision's constraints (eco/func.sdc) with the same
   extracted parasitics, excludes the paths to ``cor_*`` (whose wires the I/O
   ECO changes, and which its own sign-off judges), sizes cells on the paths
   from ``adc_*`` (``repair_timing -setup -setup_margin 0.15 -sequence
   sizeup``), and steps the patch's gates one size at a time on the worst
   path from ``adc_*`` until it has 0.1 ns.
3. It reads the base's constraints again and reports both corners.

The changed cells are then legalized with every other cell locked, and only
their nets are routed again, as in run 17.

2. Run 18: the first try, cut off
---------------------------------

Run 18 ran ``make func-timing`` on run 17's first routed database and its
sign-off parasitics, with the buffers of step 1 put at the SRAM pins. Its
logs were lost when the machine was replaced; the figures below are those
read from its log while it ran. Up to the SRAM driver sizing it repeated
run 17 (+0.065 ns). Seven SRAM inputs were buffered
(``u_averager/u_mem0`` ``din0[9]``, ``din0[11]``, ``din0[12]``,
``addr0[5]``, ``addr0[6]``; ``u_averager/u_mem1`` ``din0[12]``;
``u_template/u_mem2`` ``din0[28]`` at 0.623 ns). Against the north
constraints the worst path from ``adc_*`` read -1.081 ns (sign-off had
-1.004 ns), +0.054 ns after sizing 16 cells, and +0.155 ns at
``swap_count_q[12]`` after stepping 6 patch gates; hold from ``adc_*`` at ff
was +0.272 ns. Against the base's constraints afterwards, setup was +0.115 ns
and hold +0.078 ns. The repair changed 70 cells; global routing of their 61
nets had no overflow, and 157 nets went to the detailed router.

Detailed placement moved one cell 203.6 um: a buffer placed at a pin on the
top edge of ``u_averager/u_mem0``, where the 26 um strip between the macro
and the core edge is full of antenna diodes. The detailed router then went
2,459, 1,294, 1,237, 785, 664, 554, 520, 485, 458 and 429 violations in its
first ten iterations, about 1.5 minutes each, falling some 6% an iteration,
where run 17's timing routing had reached 0 in ten. The machine was replaced
during its eleventh iteration.

Commit e42db2b puts each buffer beside the net's driver instead, in the
logic rows, where free sites lie close by, and sizes it by the distance it
has to drive: ``sky130_fd_sc_hd__buf_8`` up to 600 um (about 0.13 pF of
wire, 0.31 ns at ss from the cell's Liberty table), ``buf_16`` beyond. The
stage logs each buffer's legalized distance to its driver and to its pin.

3. Run 19: make signoff from a clean clone of commit dc187a2
------------------------------------------------------------

Run 19 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
commit dc187a2 (build/ and HOME empty; 8 flow threads, 12 for the
functional ECO), started at 12:06 UTC. It got as far as:

==========================================  ===========  ===============================================
Step                                        Time (UTC)   Result
==========================================  ===========  ===============================================
Release 1.0 base, flow to GDS               12:06-13:18  ``RELEASE 1.0 base rebuilt byte-identical
                                                         (ac7bc1ae3fb9b0fa8ef41c56a3e72039)``
1.1 synthesis and patch                     13:18-13:24  the log lines of runs 16 and 17: 16 inputs
                                                         differ, 17 registers new, 251 gates and 17
                                                         registers added, 0 of 5,249 register inputs
                                                         differ in the second simulation
Incremental global route                    13:24-13:28  as run 17
Detailed routing of the patch               13:28-16:01  22 iterations, the counts of run 16 (9,063 ...
                                                         206, 408, 134, 85, 1, 1, 0); 5_2_drt.odb MD5
                                                         1457ec4082eff6cf3c40b5a42eae9b71, byte-identical
                                                         to run 17's
Antenna rounds                              16:01-       round 1 as in run 17 (31 diodes on 21 nets,
                                                         52 base wires put back); still routing when
                                                         the session ended
==========================================  ===========  ===============================================

The session ended with the run in its antenna rounds, so the new timing
repair, the fill and GDS, the sign-off of both 1.1 revisions and their own
checks were not reached in it. The same detailed routing took 80 minutes in
run 17 and 153 minutes here, with the same iterations; most of its
iterations ran on one thread (load average 1.0 with 12 threads asked). The
run needed 3 h 55 min to the end of that routing; run 17's remaining steps
took about 2 h 10 min on its machine, and if they slow as the routing did,
the whole ``make signoff`` takes about eight hours here, more than a
session holds.

4. A trial of the new repair on run 19's first routing
------------------------------------------------------

To try the changed stage before its turn in run 19, ``eco/func_eco.tcl`` of
commit dc187a2 was run by hand from run 19's 5_2_drt.odb (``FUNC_RESUME``,
the stage's own restart point after detailed routing), with results and
reports in a scratch folder. Sign-off's extraction needs the GDS of that
database, so the trial used OpenROAD's own extraction
(``extract_parasitics`` with the platform's rcx_patterns.rules), one file
read for both corners: its figures are estimates, and they differ from
sign-off's (-1.879 ns at first here against sign-off's -2.114 ns in run
17). The stage printed::

   FUNC routed, extracted slow setup: worst slack -1.879 ns at u_ctl/swap_count_q[9]$_SDFFE_PP0P_/D
   FUNC resized, extracted slow setup: worst slack -0.181 ns at u_ctl/swap_count_q[9]$_SDFFE_PP0P_/D
   FUNC timing repair: 13 SRAM input drivers made stronger, 7 cells
   FUNC resized for the SRAM inputs, extracted slow setup: worst slack 0.028 ns at u_ctl/swap_count_q[9]$_SDFFE_PP0P_/D
   FUNC timing repair: SRAM pin u_averager/u_mem0/u_macro/addr0[5] at 0.457 ns buffered by sram11_buf_0 (buf_8), driver wire7416 386.8 um away
   FUNC timing repair: SRAM pin u_template/u_mem2/u_macro/din0[28] at 0.595 ns buffered by sram11_buf_1 (buf_8), driver wire6818 71.1 um away
   FUNC against eco/func.sdc, from adc_*: worst slow setup slack -1.172 ns at u_ctl/swap_count_q[9]$_SDFFE_PP0P_/D
   FUNC timing repair against eco/func.sdc: resized; from adc_*: worst slow setup slack 0.186 ns at u_ctl/swap_count_q[12]$_SDFFE_PP0P_/D
   FUNC against eco/func.sdc, from adc_*: worst fast hold slack 0.303 ns at u_capture/adc_q[20]$_DFF_P_/D
   FUNC repaired, extracted slow setup: worst slack 0.154 ns at u_ctl/result_q[0]$_DFFE_PP_/D
   FUNC repaired, extracted fast hold: worst slack 0.071 ns at u_ctl/u_regs/step_q[9]$_SDFF_PP0_/SCD
   FUNC timing repair: 46 cells resized or added, 0 removed
   FUNC timing repair: sram11_buf_0 legalized at (142.6, 1557.2) um, 5.4 um from its driver, 386.7 um from the SRAM pin
   FUNC timing repair: sram11_buf_1 legalized at (1808.3, 39.4) um, 8.1 um from its driver, 73.9 um from the SRAM pin
   FUNC timing repair incremental route: 32 nets rerouted, overflow 0
   FUNC detailed routing: 101 nets of the timing repair, wires of 188 nets with a non-default rule held

With these parasitics the sizing alone closed the north budget from
``adc_*`` (+0.186 ns, no patch gate stepped), and the base's setup rose to
+0.154 ns. Both buffers were legalized within 9 um of their drivers (the
drivers are ``wire*`` buffers of the base's repair, which the driver sizing
had already taken as far as it could). The SRAM slew after routing, which
``make sram-slew`` judges on sign-off's parasitics, was not measured. The
detailed router's counts over 26 iterations were 1,436, 672, 634, 307,
289, 257, 243, 232, 222, 169, 101, 70, 31, 26, 26, 26, 19, 47, 27, 27, 16,
16, 16, 16, 16 and 45 (at 16: shorts on met2 and met3 and three met3
spacing faults), and the trial was stopped with the session. Run 18's, with
the buffers at the pins, had been 2,459, 1,294, 1,237, 785, 664, 554, 520,
485, 458 and 429 over its first ten iterations. So the buffers beside their
drivers let the router fall faster, but in this trial it did not reach 0:
the last faults sat at 16 for five iterations. Where they lie, and whether
they come from the held wires of the base (the 188 non-default-rule nets
and the wires put back), was not read. The trial also started before the
antenna rounds, where the stage starts after them, so its routing is not
the one that ``make func-timing`` would do.

5. Continuous integration
-------------------------

``.ci/run`` from a clean clone of commit dc187a2 with an empty HOME exited 0
twice: in 22 min 41 s beside run 19's 8-thread base flow, and in 20 min 49 s
beside its detailed routing. Of the 20:49, the flow lane took about 18
minutes to global placement (6 min for the placement without pins and
8 min 38 s for the timing-driven one). Both are over the 20 minutes that CI
is to stay under; earlier measurements on another machine of this kind were
14 min 51 s to 16 min 52 s. A run with nothing beside it was not made.

6. Not done
-----------

- ``make signoff`` of the final commit end to end: run 19 reached the
  antenna rounds of the functional ECO. The repaired 1.1 base and the north
  revision on it were not built or signed off with the new repair, so the
  north revision's setup item stays open in signoff/pending, and release
  1.1 stays unreleased. The figures of release 1.1 in the README remain run
  17's.
- The trial of section 4 used OpenROAD's extraction, not sign-off's, and was
  stopped in its detailed routing at 16 to 45 violations after 26
  iterations. Whether the repair's routing converges is therefore open, and
  the location of its last faults was not read.
- ``make signoff`` takes longer on this machine than a session holds. The
  patch's first detailed routing (22 iterations, mostly on one thread) is
  the largest part; making it shorter changes the patch's placement or
  routing, and so every 1.1 result after it.
