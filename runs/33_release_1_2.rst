Run 33: release 1.2 from a clean clone, with the SRAM pin buffers
=================================================================

1. Run
------

``make signoff SIGNOFF_FLAGS=--record`` ran from a fresh clone of commit
34dbea1 under /var/cache (empty build folders, FLOW_CORES = 8) from
00:21:00 to 01:58:14, 1 h 37 min 13 s (release 1.0: 2 h 50 min; release
1.1.1: 5 h 51 min; run 32: 1 h 44 min 55 s), with the machine otherwise idle
after 00:22. Its peak resident memory was 14.3 GB. It exited 0: both
sign-off runs ended ``SIGNOFF PASS`` and every own check, view check and
fault step passed. Commit 34dbea1's flow is that of dd5de95, which puts a
buffer beside each SRAM input whose driver is over 400 um away (run 32,
section 7). The commits after it up to the one of this record change
documents, the recorded figures in runs/signoff.csv (which ``--record``
writes and does not compare) and scripts/spare_share.py, which no target
reads.

``signoff run --release`` then ran on each database in the clone, and once
more on the same databases from a checkout at commit cc85be4 whose folder
has the specification's lock beside it (section 5).

2. Databases
------------

The flow repeated run 32's clean clone up to global routing: 3_place.odb
(0bf3e1b6...), 4_cts.odb (86a14c72...) and 5_1_grt.odb (58020834...) have
the same MD5 in both clones. From the routed repair on, the databases differ
by the pin buffers.

=========================  ==================================  ==================================
Revision                   6_final.odb MD5                     6_final.gds MD5
=========================  ==================================  ==================================
base ``loure_tical``       f89e06391c651338a098f2dc77b6fe0c    1f5a7329193a0b7fb5a030dad8832f24
north ``loure_tical_eco``  80c3cbd98fc27d580724a44ba261ef3c    1d2891c1c4616f7f44fd53e3267978e1
=========================  ==================================  ==================================

The GDS carries its write time, so only the databases are compared between
runs. The routed repair (5_3_fillcell.log) gave, on its own estimate:

::

   [INFO FLW-0975] Routed design: 3 slew and 11 capacitance misses, 14 SRAM inputs over 0.50 ns, worst setup 0.056 ns, worst hold slow 0.538, typical 0.188, fast 0.078.
   [INFO FLW-0979] 75 SRAM inputs got a buffer beside the pin (driver over 400 um away).
   [INFO FLW-0978] 37 nets held in the repairs for RSZ-0074.
   [INFO FLW-0975] After the repair: 0 slew and 0 capacitance misses, 0 SRAM inputs over 0.50 ns, worst setup 0.056 ns, worst hold slow 0.538, typical 0.216, fast 0.100.

The flow's final report (6_finish.rpt) reads worst setup slack +0.30 ns
and worst hold slack +0.07 ns, with a design area of 2,928,016 um2 (49%).

3. Sign-off with ``--record``
-----------------------------

::

   SIGNOFF PASS loure_tical: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS loure_tical_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

``lock`` is not applicable in the clone because the clone's folder has no
lock beside it; section 5 gives the runs that compared it. The north
revision's ``frozen`` item passed against the 1.2 base. ``--record`` wrote
the two revisions' rows of runs/signoff.csv, committed in cc85be4; the rows
of release 1.1.1's own names are unchanged.

==============================  ==========================  ==========================
Figure (sign-off, func)         1.2 base                    1.2 north
==============================  ==========================  ==========================
Setup, ss / tt / ff             +0.792 / +2.992 / +3.788    +0.499 / +2.833 / +3.788
                                ns                          ns
Hold, ss / tt / ff              +0.478 / +0.175 / +0.079    the same
                                ns
Worst setup path at ss          ``u_ctl/reg_addr[0]`` to    ``adc_frame`` to
                                ``u_ctl/result_q[14]``      ``u_capture/``
                                                            ``active_offset[0][1]``
                                                            DE
Worst hold path at ff           ``u_averager/missed[2]``    the same
                                to ``u_ctl/u_regs/``
                                ``error_q[2]`` SCD
Port skew, ``smp_clk``, ss      0.234 ns (limit 0.5)        0.234 ns
Clock-pin slew at tt            102.8 ps (limit 150)        102.8 ps
Power, workload at tt           137.5 mW, of it 111.8 mW    137.5 mW
                                in the SRAMs
Static IR drop                  0.063%                      0.063%
Cells placed / area             56,936 / 403,553 um2,       the same; 0 cells added,
                                utilisation 48.9%           moved, removed or resized
Wire length / vias              2,803,640 um / 368,290      2,832,022 um / 368,387
DRC / router violations         0 / 0                       0 / 0
==============================  ==========================  ==========================

4. Own checks
-------------

Each on both revisions, on the parasitics of that revision's ``--record``
run:

=======================  ==============================================================
Check                    Result
=======================  ==============================================================
Clock tree               PASS at every corner, 3,774 sinks (18 SRAM clock pins):
                         insertion / skew 3.323 / 0.533 ns at ss, 1.865 / 0.298 at tt,
                         1.246 / 0.199 at ff (limits 3.5 / 0.6)
SRAM input slew          PASS at every corner, 511 pins, 0 over 0.5 ns: worst 0.444 ns
                         at ss (``u_averager/u_mem0/u_macro`` ``addr0[7]``), 0.275 at
                         tt and 0.196 at ff (``addr0[3]``)
Scan shift               PASS, all eight chains: 533, 534, 534, 533, 534, 534, 534 and
                         86 flops, 3,822 in all, every one on exactly one chain; 240
                         spare flops left out by name
Floorplan                0 misses (the north side for the north revision)
Spare reach              PASS, 1,560 spares in 120 islands, 2.82% of 55,385 design
                         cells; farthest flop 122.6 um from a ``mux2_2`` (limit 150)
Four-state               PASS, functional and test start
ECO check                PASS: 57 pins in order on met2 tracks at a 2.76 um pitch,
                         x 2859.91 to 3014.75 um; 157 other pins and the 9 SRAMs as in
                         the base
Wire comparison          53,558 signal nets, 60 changed (57 port nets, 3 internal nets
                         with the same pins), 0 clock nets changed
Views and their check    PASS: LEF 215 items, Liberty 836 arcs at each of the three
                         corners, 0 misses
=======================  ==============================================================

Every fault step (scan shift, clock tree, SRAM input slew, four-state, fill
map, spare reach, floorplan, ECO check, views) failed on its deliberate bad
input, as it must. Run 32's one miss, the SRAM input ``din0[10]`` of
``u_averager/u_mem0/u_macro`` at 0.530 ns at ss, is gone: the pin buffers
took the worst SRAM input to 0.444 ns, the figure that run 32's copy gave
(0.445 ns).

``scripts/spare_share.py`` on the routed base gives the spares' share and
the utilisation (standard cells and SRAMs over the core):

::

   SHARE spares 1560 cells 14414 um2, design 55385 cells 2856160 um2, core 5988761 um2
   SHARE spares 2.82% of the design cells
   SHARE utilisation 47.93% with the spares, 47.69% without

5. Sign-off with ``--release``
------------------------------

In the clone, each in a run of its own beside the other, on the databases
of section 2:

::

   SIGNOFF PASS loure_tical: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS loure_tical_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

The base's took 18 min 52 s (``-j 6``) and the north's 20 min 1 s (``-j
8``), from 02:18. Their ``record`` items compared 18 and 19 figures with the
rows that ``--record`` wrote, and passed.

Then from a checkout of commit cc85be4 (this record's sign-off figures in
runs/signoff.csv) in a folder that has the specification's lock beside it,
with its build folder a link to the clone's, on the same databases, from
02:38:

::

   SIGNOFF PASS loure_tical: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS loure_tical_eco: 31 passed; not applicable: rebuilt, levels, faults

Here ``lock`` passed on both (2 items for the base, 1 for the north
revision), and ``record`` compared the figures with the committed rows. The
base's took 18 min 48 s and the north's 19 min 56 s. These are release
1.2's verdicts (RELEASES.md). No item of either run was open: signoff/pending
is empty.

6. Against release 1.0
----------------------

Sign-off figures of the base revisions (1.0: run 12; 1.2: this run):

=================================  ======================  ======================
Figure                             1.0 base                1.2 base
=================================  ======================  ======================
Setup at ss / hold at ff           +0.405 / +0.092 ns      +0.792 / +0.079 ns
``smp_clk`` insertion / skew, ss   3.355 / 0.532 ns        3.323 / 0.533 ns
tt                                 1.881 / 0.301 ns        1.865 / 0.298 ns
ff                                 1.237 / 0.185 ns        1.246 / 0.199 ns
Clock-pin slew at tt               105.2 ps                102.8 ps
Scan chains                        3,805 flops in 8        3,822 flops in 8
                                   chains                  chains, longest 534
Cells placed                       53,945                  56,936, of them 1,560
                                                           spares
Utilisation, routed                48.5%                   48.9%
Wire length                        2,474,200 um            2,803,640 um
Power, workload at tt              136.7 mW                137.5 mW
=================================  ======================  ======================

Where 1.2 is worse, the reasons are those of run 32 (section 9), whose
figures these equal but for the pin buffers:

- Hold at ff is 0.013 ns lower. The worst hold path is a scan path; the
  flow's hold repairs stop at their 0.10 ns margin on estimated parasitics,
  and the extraction reads below that on both releases.
- Skew at ss is 0.001 ns and at ff 0.014 ns higher, and insertion at ff
  0.009 ns higher: the same tree design over a wider spread of sinks at
  density 0.35.
- Wire length is 13% longer and there are 2,991 more cells: density 0.35
  spreads the logic, the 1.1 logic adds 17 registers, the spares add 1,560
  cells, and the antenna repair and the 75 SRAM pin buffers add theirs.
- Power is 0.8 mW higher, from the 1.1 logic, the longer wires and the
  spares' leakage.

7. Pictures
-----------

The routed base and north revision (scripts/layout_image.tcl), then the
worst paths (``make path-images``, scripts/path_image.tcl, from the
``--record`` runs' parasitics): setup at ss and hold at ff (close-up) of the
base, then of the north revision. For the north revision's setup path the
script gives +0.623 ns against sign-off's +0.499 ns for the same endpoint,
as in run 32; for the other three it gives sign-off's slacks.

.. image:: img/route_v12_base_run33.png
   :width: 900

.. image:: img/route_v12_north_run33.png
   :width: 900

.. image:: img/path_v12_base_setup_ss_run33.png
   :width: 900

.. image:: img/path_v12_base_hold_ff_run33.png
   :width: 600

.. image:: img/path_v12_north_setup_ss_run33.png
   :width: 900

.. image:: img/path_v12_north_hold_ff_run33.png
   :width: 600

8. Continuous integration
-------------------------

``.ci/run`` with an empty HOME from a clean clone of commit cc85be4, whose
files that CI reads are those of the final commit, exited 0 in 11 min 58 s
(02:58:15 to 03:10:13), beside ``make release-1.0-check`` in a clean clone
of the same commit. The lines that read ``FAIL`` or ``MISS`` in its log
come from the fault steps, each of which ended as it must.

9. Release 1.0
--------------

``make release-1.0-check`` from a clean clone of commit cc85be4 rebuilt
release 1.0's base byte-identical in 44 min 57 s (02:58:15 to 03:43:12):

::

   RELEASE 1.0 base rebuilt byte-identical (ac7bc1ae3fb9b0fa8ef41c56a3e72039)

10. Not run
-----------

- ``make signoff-1.1`` (release 1.1.1's chain, 5 h 51 min in run 29): it
  was started at 00:21 beside ``make signoff`` and stopped a minute later,
  since it could not end within the session's time; it was not run again
  after its sign-off configurations took their own names.
