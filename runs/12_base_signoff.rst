Run 12: the base revision signed off
====================================

1. Run
------

``make signoff`` ran from a clean clone of commit fd82e63, with an empty build
folder and 8 flow threads, from the RTL frozen at commit a4fc895. It took 1 h
44 min: 66 min for the flow from synthesis to GDS (detailed routing 36 min),
then the whole sign-off run and the own checks. Beside it, a second
``signoff run signoff/loure_tical.toml --record`` judged the same database and
wrote runs/signoff.csv.

.. image:: img/route_run12.png

2. Changes since run 10
-----------------------

The run carries the fixes of run 11 (capture registers and ties at the SRAM
pins, nets cut at 400 um, slew repair after the diodes, fill on the kit's
layers) and three more.

* The ``smp_clk`` tree is built from the sink map (specification, section 7).
  A clkbuf_16 port buffer drives the trunk to the centre, where four clkbuf_16
  group buffers drive wires to the hubs of their quarters. Compact regions of
  about 150 registers (at most 190) each get a tree of their own, so every leaf
  buffer drives its registers directly, and each SRAM clock pin has a branch of
  its own. Balance buffers bring the earlier roots to the latest. The attempts
  that led to it are listed below.
* The repair of the routed design runs in the filler step's own session, so
  the router's patches stay in the database.
* The flow keeps the removal check at the reset synchronizers.
* Each SRAM row has a grid of its own halo, which leaves 4 PDN-0110 warnings
  of the 123 (the ends of A3's supply sides, each side still taking 14 vias).

3. Results
----------

The table below lists the sign-off figures of the ``--record`` run, which
equal those of the make target's own run.

=============================================  ============  ============
Figure                                         Run 10        Run 12
=============================================  ============  ============
Setup, func, ss_100C_1v60                      +1.162 ns     +0.405 ns
Setup, func, tt / ff                           +3.54 / +4.10 +3.43 / +4.03
Hold, func, ff_n40C_1v95                       +0.078 ns     +0.092 ns
Removal, shift, ss                             pass          +1.005 ns
Clock-pin slew at tt, worst                    344.6 ps      105.2 ps
Clock pins over 150 ps at tt                   3,352         0
``smp_clk`` insertion / skew, ss (own check)   3.93 / 0.86   3.355 / 0.532
Insertion / skew, tt                           2.18 / 0.48   1.881 / 0.301
Insertion / skew, ff                           1.46 / 0.34   1.237 / 0.185
Slew pins over 1.5 ns at ss                    883           0 (worst 1.09)
Capacitance pins over their limit              34            0
SRAM ``dout1`` load, worst, tt                 154.6 fF      23.8 fF
Antenna nets                                   1             0
Diodes                                         6,747         1,590
PDN-0110 warnings                              123           4
Largest legalization move at placement         425.4 um      226.2 um
Power, workload, tt                            129.2 mW      136.7 mW
IR drop, VDD / VSS                             0.06%         0.063% / 0.059%
Cell area (sign-off figure)                    358,194 um2   377,600 um2
DRC, LVS                                       fill missing  pass
Verdict                                        OPEN          PASS
=============================================  ============  ============

The worst setup path at ss is a control-port read (``u_ctl/reg_addr`` to
``u_ctl/result_q``). The SRAM read paths, which the typical-only SRAM view
makes estimates, have +3.43 ns at tt. The tree has about 640 clock cells
against about 150 in run 10, which is most of the 7.5 mW rise in power.

The make target's own sign-off run ended SIGNOFF FAIL on ``record`` alone,
because runs/signoff.csv still held the figures of run 10 (setup slack, power,
cell area and excepted endpoints differ by more than 2%). The ``--record`` run
on the same database ended::

   SIGNOFF PASS loure_tical: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` is not applicable in a clone, which has no reference copy of the
limits beside it. The own checks of the make target all passed, and each fault
input failed as it must: scan shift through the eight chains (3,805 flops),
the clock tree at all three corners on the sign-off parasitics, the four-state
reset simulation, the floorplan and scan check and the fill map.

Later, in the working checkout at commit 28a49b6, whose runs/signoff.csv
holds this run's figures, ``signoff run signoff/loure_tical.toml --release``
on this run's database (21 min at -j 4) ended::

   SIGNOFF PASS loure_tical: 30 passed; not applicable: frozen, rebuilt, levels, faults

with ``lock`` (the limits file against its reference copy) and ``record``
(18 figures against runs/signoff.csv) among the passed checks. The views of
this database (``make views-base views-check-base views-check-fault``) passed
the LEF and pin order check (215 items) and the Liberty check at each corner
(836 arcs), with 0 misses, and the damaged copy failed as it must.

4. Clock tree attempts
----------------------

Insertion and skew below are the own check's on placement parasitics, after
balance, on the placement of run 11. Slew is over the 3,810 register clock
pins. Run 09's five attempts share one leaf structure and count as one.

==========  ==================================================  ==============  ==============  ==================
Attempt     Change                                              ss ins / skew   tt ins / skew   Slew tt (over)
==========  ==================================================  ==============  ==============  ==================
Run 09      buf_8 root, clusters of 50 over 200 um              4.12 / 1.54     2.42 / 0.92     359 ps (3,349)
a2          own SRAM net, clusters of 20 over 80 um             3.82 / 1.43     2.24 / 0.84     356 ps (21)
b1          4 groups of 4 regions at hubs                       3.23 / 0.94     2.04 / 0.66     211 ps (35)
c2          k-means regions capped at 190, SRAM chains          3.14 / 1.17     1.91 / 0.74     151 ps (3)
c9          balance to a fixed target, gated group buffers      2.99 / 0.27     1.80 / 0.24     124 ps (0)
d4          clock-typed nets, met3/met4 model, narrower rule    3.09 / 0.34     1.80 / 0.22     99.5 ps (0)
==========  ==================================================  ==============  ==============  ==================

A clkbuf_16 as the root of the whole tree made the tree builder skip the main
tree (CTS-0105), and regions over about 200 sinks left isolated sinks on slow
upper levels. The double-spacing rule on the region nets overflowed global
routing by 11 at the SRAM data pins, so it is kept to the trunk and the upper
levels.

5. What is left
---------------

Insertion at ss keeps 0.145 ns of margin and skew 0.068 ns. Some buf_8 region
roots drive about 1,000 um of wire. The clock power of the larger tree was not
optimized. A refinement of the tree scripts (longer SRAM chain segments,
balance buffers ahead of the gates) was tried at the tree stage only and is
not in this run.
