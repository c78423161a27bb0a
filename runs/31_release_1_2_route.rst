Run 31: mended control port, spare reach and 1.2 routing
===========================================================

1. Run
------

Run 31 took the RTL of commit de4b3a0 (the 1.1 logic with the control port
mended) through the release 1.2 flow from synthesis, on a machine whose
build folders were empty, with FLOW_CORES = 8. It fixed the spare reach miss
of run 30 at detailed placement and then met global-route overflow at the
SRAM pin faces, which took four trials to understand. The flow's own
reports are quoted below; sign-off figures, where there are any, are in
section 6.

2. Control port
---------------

A sample-domain reset could meet a read whose result the sample side had
already handed to the acknowledge synchronizer. The reset cleared
``done_q`` while the request was high, and the abort, not masked by the
reset, wrote 0 into ``result_q`` while ``ctl_clk`` might be capturing it.
The read then returned 0 (in silicon possibly a mixed or metastable word)
with ``STATUS.ABORTED`` clear. In the mended port ``done_q`` is held through
the reset until the request falls, and the abort waits for the reset to end,
so ``result_q`` changes only while ``done_q`` is 0.

The bench test ``reset_read`` sweeps the fall of ``smp_rst_n`` in 3 ns steps
from the launching ``ctl_clk`` edge to the acknowledge, at 16 ``smp_clk``
phases and at reset lengths of 24.3 ns and 400 ns. The watch
tb/ctl_result_watch.sv, bound into the control port by
scripts/bench_assert.sh, asserts that ``result_q`` holds while ``done_q`` or
either acknowledge synchronizer stage is 1.

==========================  ================  ================================
Reads of ``ID``             Mended port       Port before de4b3a0
==========================  ================  ================================
400 ns reset                831, 0 misses     468 misses (0 with ABORTED clear)
24.3 ns reset               831, 0 misses     67 misses
Read word watch             never fired       ``result_changed_under_ack``
==========================  ================  ================================

Of each 831 reads on the mended port, 735 returned the word and 96 returned
0 with ``ABORTED`` set at the next ``STATUS`` read. ``make
bench-assert-fault-reset`` applies tests/faults/ctl_done_cleared_by_reset.patch
and fails as it must. The sign-off bench allows 12 runs, so the test shares
the run of ``reset_smp`` through a comma-separated ``+test`` list.

3. Spare reach
--------------

Run 30's miss (517.5 um at an A3 capture register that detailed placement
had moved 432 um) came from the improvement pass in flow/spare_fix.tcl,
which ran without the stock displacement bound. With
``-max_displacement $::env(DPO_MAX_DISPLACEMENT)`` (5 1) the largest move of
a capture register from global to detailed placement is 17.7 um, and the
spare reach check passes on the detailed placement::

    PASS  reach nand3_1                 104 spares, farthest flop  123.4 um (limit 150)
    SPARE PASS

The picture shows the 104 islands (green) and their 150 um reach over the
detailed placement, drawn by scripts/place_image.py --spares.

.. image:: img/spares_v12_run31.png
   :width: 900

The SRAM pin slot step now looks rows up by their bottom edge, which took it
from 161 s to 15.5 s with a byte-identical database (MD5 a914c395...).

4. Global-route overflow
------------------------

The flow's first global routing reached no overflow after 21 rounds, but the
incremental routing after the post-route repair stopped with GRT-0232. Every
trial that followed left overflow in the same places: the gcells that
straddle the template SRAMs' pin faces (y 469.2 to 476.1 um, capacity 0 or 1
and usage 1 or 2, on ``dout`` nets and SRAM inputs) and the corners of the
history and template SRAMs by the central channel. The table lists the
trials on the tree's database.

=====================================================  ==========================
Trial                                                  Overflow left
=====================================================  ==========================
Release 1.0's adjustments, 8 threads (the flow)        0, then GRT-0232 after the
                                                       post-route repair
met1 0.40, met2 0.30                                   26 after 30 rounds
Unbounded improvement, SRAM pin cells held             47 after 30 rounds
Routability-driven global placement                    45 after 30 rounds
100 rounds, unbounded improvement placement            11
CUGR                                                   33,848
met2 and met4 at 0, 4 threads                          0 in 16 and 20 rounds on
                                                       two placements
met2 and met4 at 0, 8 threads (the flow)               29 after 30 rounds
Grid origin moved by 0.8 um                            no change
=====================================================  ==========================

Whether a trial converges is chance. The model keeps none or one vertical
track in a gcell at a pin face, and a pin there must leave through it or
detour along the face, so the rounds trade the same few tracks between
neighbouring pins. The flow of release 1.2 therefore lets global routing
finish with overflow (``-allow_congestion``) and leaves the pin faces to the
detailed router, which sees each pin's real access. This breaks the rule of
starting detailed routing only without overflow, and it is recorded here for
that reason.

With the flag, the first routing again ended without overflow (the same
332,650 vias as the first attempt, so the flow repeats exactly at 8
threads), and the incremental routing after the repair of 159 slew and 14
capacitance misses passed. The timing repair then met two setup misses at
the clock-gate enables (-0.169 ns at ``u_averager/u_gate/u_cell/GATE``) and
its incremental routing stopped with GRT-0232, because every
``global_route`` call, ``-end_incremental`` included, clears the flag. The
stock repair is therefore skipped for release 1.2 (SKIP_INCREMENTAL_REPAIR)
and repeated in flow/post_global_route_1_2.tcl with ``-allow_congestion`` on
each incremental routing. Release 1.0's calls are unchanged.

The hook's first version still stopped with GRT-0232, from inside
``repair_design``: the resizer reroutes each net it changes through the
global router, which keeps the flag of the last ``global_route`` call, and
that was the stock power recovery's. Both repairs now run inside incremental
sessions opened with ``-allow_congestion``. They then took 37 s and 10 s,
against 20 to 35 minutes each time one ran outside such a session. Three
more stops followed, each at the next step:

=========================================  ===================================
Stop                                       Change
=========================================  ===================================
EST-0005 after the hook's antenna repair   reports moved ahead of the diodes
EST-0005 in the slew repair before          the routes loaded by an incremental
detailed routing (new session)             session first
GRT-0183, heap underflow in maze routing,  no slew repair before detailed
in that repair's rerouting                 routing; route_eco.tcl repairs slew
                                           and capacitance on the routed
                                           database
"Global routing failed" (no routes in the  pre_detail_route_1_2.tcl opens and
detailed-routing session)                  closes an incremental session
=========================================  ===================================

The flow's report after global routing, before the antenna diodes::

    worst slack max 0.08
    worst slack min 0.11
    max slew misses 4, max capacitance misses 6

Detailed routing then stopped at once with DRT-0352 ("Input route guides
are congested"): the rerouting after the hook's antenna repair (77 diodes in
two rounds) had left 64 gcells over capacity, most by one track (capacity 16,
usage 17) around the SRAM corners by the central channel, and the detailed
router refuses such guides. The hook therefore routes the whole design again
after the diodes. That left 30 gcells over capacity (2 horizontal and 2
vertical tracks at most), and the detailed router took these guides.

5. Detailed routing
-------------------

Two flow runs overlapped in the one work folder. Run h (started 16:44)
repaired antennas in the hook (77 diodes in two rounds) and then routed the
whole design again, which left 30 gcells over capacity by one or two tracks.
While its detailed routing was loading that database, the next run (run i,
without the hook's antenna repair) was started from global routing in the
same folder. Both wrote the same log, so the log holds both, told apart by
their times. Run i was stopped in its second routing pass once the overlap
was seen, and the routed database in build/ is run h's. The hook now in the
tree is run h's.

======================================  ======================  =====================
Figure                                  Run h (kept)            Run i (stopped)
======================================  ======================  =====================
Guides at the start                     30 gcells over, taken   no overflow
                                        by the router
First routing pass                      0 violations, 1,083 s   0 violations, 1,103 s
Antenna nets after it                   217 (403 diodes)        410 (717 diodes)
End of the step                         0 violations, 0         stopped in the second
                                        antenna nets, 1,759 s   pass
Repair on the routed database           0 slew and 0            not reached
(route_eco.tcl)                         capacitance misses,
                                        519 s
======================================  ======================  =====================

The whole detailed-routing step took 29 min 19 s (release 1.0: 43 min), and
the routed wire length is 2,605,741 um before fill. The flow's own report
after fill gives setup +0.16 ns at ss with flow constraints and extracted
parasitics. The database (6_final.odb, MD5 984b9849c39629433f855b8c23c4b6cd;
6_final.gds, MD5 8ecbb940f5c94595468a8b7f31528601) was written at 17:37.

The pictures show run h's routed base (scripts/layout_image.tcl) and the
global-route congestion map of the tree's database, routed again with 100
rounds and overflow allowed (scripts/congestion_image.tcl, which ended with
overflow as well).

.. image:: img/route_v12_base_run31.png
   :width: 900

.. image:: img/congestion_v12_run31.png
   :width: 900

The congestion map shows more than the pin faces: the whole central logic
cluster, between the history SRAM and the template and averager rows, is at
80 to 100% of the derated capacity, while the logic bands east and west of
it stay near half. Global placement packs the cluster to the target density
of 0.50 although the core is 11.6% used. A lower density target, which
spreads the cluster at some cost in wire length, is the next trial, judged
at global routing before any detailed routing.

Run h's global-routing and detailed-routing logs were overwritten or
interleaved by run i, so the figures above come from the interleaved log and
the stage reports, not from a clean log. Because run h read a global-routing
database that run i then replaced, whether a clean run of the committed
flow rebuilds the same database was not checked.

6. First sign-off of the base
-----------------------------

``make signoff-base SIGNOFF_FLAGS=--record`` ran on run h's database from
17:40. Sign-off ended ``SIGNOFF FAIL loure_tical (not signed off): 26
passed; failed: slack, clocks, electrical`` at about 18:00, with ``drc`` (3
of 3) and ``lvs`` (11 of 11) passed. The figures that ``--record`` wrote
into runs/signoff.csv are not kept, since the run failed. Timing figures
are from build/1.2/signoff/loure_tical/timing (func mode, extracted
parasitics).

===================================  ==========================================
Check                                Result
===================================  ==========================================
lock, design, size, structure        passed
equiv (routed base against its       passed, 6 of 6 items
synthesized netlist)
rtl, bench, coverage, mutants,       passed
gatesim, crossings
parasitics, corners, antenna,        passed
placement, power, grid, macros, ir,
routing, constrained, sdc,
exceptions
drc, lvs                             passed
slack                                failed, 42 of 48 items
electrical                           failed, 17 of 19 items
clocks                               failed, 15 of 16 items
Own: spare reach, floorplan and      passed, and their faults failed as they
scan check                           must
Own: clock tree                      failed at ss: insertion 3.835 ns, skew
                                     1.013 ns (tt 2.144 / 0.559, ff 1.421 /
                                     0.362, limits 3.5 / 0.6)
Own: SRAM input slew                 failed: 15 of 511 pins over 0.5 ns at ss
                                     (worst 0.798 ns at
                                     ``u_averager/u_mem1/u_macro/din0[7]``),
                                     1 at tt (0.505 ns), none at ff
===================================  ==========================================

The slack misses are hold misses on scan data inputs (``SCD``), at all three
corners:

==============  ===============  ================================================
Corner          Worst hold       Endpoint (start)
==============  ===============  ================================================
ss_100C_1v60    -0.022 ns        ``u_estimator/shadow_off_data[11]`` SCD
                                 (``u_averager/fetch_addr_q[5]``)
tt_025C_1v80    -0.120 ns        the same
ff_n40C_1v95    -0.107 ns        the same, and 7 more endpoints below 0
==============  ===============  ================================================

Setup at ss is +0.365 ns, at ``u_template/u_mem2/read_data[2]`` from the
macro's ``dout1[2]`` (release 1.0: +0.405 ns). The flow loads only its slow and
fast corners, and tt, which it does not load, has the worst miss. At ss,
5 SRAM inputs are over the 0.5 ns own limit (worst 0.794 ns at
``u_averager/u_mem0/u_macro/addr0[6]``; the repair after the tree worked on
placement parasitics), and two wire buffers' inputs are over the Liberty
limit of 1.5 ns (``wire6673/A`` 1.751 ns, ``u_capture/wire6672/A``
1.519 ns), which the routed repair, on its own estimate, had passed. Which clocks item
failed was not read from the report before the session ended. The sink
arrivals in sign-off's timing tables
(build/1.2/signoff/loure_tical/timing/func/CORNER/sta.tsv, 3,827 flop clock
pins) give ``smp_clk`` insertion and skew of 3.652 / 0.920 ns at ss,
2.042 / 0.499 ns at tt and 1.353 / 0.333 ns at ff, so the tree is over the
3.5 / 0.6 ns limits at ss (release 1.0: 3.355 / 0.532 ns). The project's own
clock-tree check, which counts 3,774 sinks with the 18 SRAM clock pins,
gives 3.835 / 1.013 ns at ss. Global routing drops the non-default rule
of clock nets where it is congested (GRT-0273, six nets in the first
attempt of run 31; run h's log was lost), which lengthens and unbalances the
tree, and the skew is a likely part of the hold misses. This was not
measured. The slews and hold misses can be repaired by a scripted ECO stage
on the routed database; the tree needs a layout with less congestion.

7. Not run
----------

No ``--release`` run, north revision, comparison with release 1.0 or
worst-path picture was made in run 31. Inside ``make signoff-base``
(28 min 49 s), the views of the base passed their check (LEF 215 items,
Liberty 836 arcs at each corner, 0 misses), scan shift passed through all
eight chains, both four-state runs passed, and every fault step failed as it
must. The command exited non-zero on the sign-off verdict and on the
``clock-tree`` and ``sram-slew`` misses.

``make release-1.0-check`` from a clean clone of 21db9a1 rebuilt release
1.0's base byte-identical (ac7bc1ae3fb9b0fa8ef41c56a3e72039) in 3,772 s,
niced beside the 1.2 runs. Later commits change no file that release 1.0's
flow reads.
``make signoff-1.1`` was not run after release 1.1.1's RTL moved to
release/1.1 and its configurations took their own names.
