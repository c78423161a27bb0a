Run 13: ECO revision on the signed-off base
===========================================

1. Run
------

The ECO revision ``loure_tical_eco`` moves the 57 corrected-sample pins
(``cor_valid``, ``cor_data[55:0]``) from the east edge to the north-east
corner of the north edge (loure-tical specification, section 13). This run
took the routed database of run 12, the signed-off base (clean clone of
commit fd82e63), copied to build/eco/r12base, and ran the ECO scripts of
commit 28a49b6 on it. The scripts were first tried on the databases of runs
10 and 11 (section 4).

eco/eco.tcl reads the base's 6_final.odb with the ECO constraints
(eco/func.sdc: input delay of ``adc_*`` 6.0 ns, output delay of ``cor_*``
6.3 ns, every other constraint from constraints/func.sdc). It removes the
metal fill and the filler cells and finds the free corner from the macros and
keep-outs. The pins are laid on met2 tracks at a 2.76 um pitch from the east
end of the corner, in the order of eco/pin_order.txt (``cor_valid`` at the
east end, then ``cor_data[0]`` to ``cor_data[55]`` westward). Each port net
loses its wire and is routed again incrementally. ``repair_design`` then
runs with every other net held and clock cells excluded, changed cells would
be legalized with every other cell locked, and ``detailed_route`` routes the
nets that have no wire. The stage then compares ``check_antennas`` with the
base. The flow's own steps (``do-5_3_fillcell`` to ``do-6_report`` and
``do-gds`` with ``FLOW_VARIANT=eco``) place the filler cells, fill met1 to
met4 and stream the GDS. The clock tree, the SRAMs and every cell keep their
places.

2. Result
---------

The stage log reads::

   ECO base 99864 instances without filler cells, from build/eco/r12base/6_final.odb
   ECO free corner x 2189.48 to 3014.84 um
   ECO moved 57 pins to x 2860.05 to 3014.61 um on met2
   ECO first incremental route: 57 nets rerouted
   ECO repair: 0 cells added or resized
   ECO slew and capacitance: 0 violators on the 57 touched nets
   ECO detailed routing: 0 violations
   ECO antennas: 0 nets in the base, 0 new after routing
   ECO cells: 0 added, 0 moved, 0 resized, of 99864

The port nets of run 12 needed no repair at their new length: no cell was
added, moved or resized. Sign-off's ``frozen`` reports 188 nets rerouted,
by a rule that its help does not define. ``make eco-wires`` (eco/wire_diff.py)
compares the decoded wires of every signal net of the two databases, and was
run on them later, at the commit that added it::

   WIRES compared 52387 signal nets, changed 57 (57 port nets, 0 internal), removed 0, added 0; same shapes with other rule markers 188

New shapes are on the 57 port nets only. The other 188 nets are all clock
nets with the tree's non-default rule: their points, vias and layers are the
base's, and only the rule markers in their wire encoding differ. The
comparison gives the same line for 5_2_route.odb, the database that
eco/eco.tcl writes, so the markers come from the ECO stage itself, before
fill and GDS; which of its commands writes them was not traced. ``make eco``
took 10 min 13 s on 4 threads.

``make eco-check`` passed every item::

   PASS  pins on the north edge       57 pins, one shape each, at the die's north edge
   PASS  pin order                    cor_valid at the east end, cor_data[55] at the west end, as eco/pin_order.txt lists them
   PASS  pin pitch and tracks         every step 2.76 um on met2 tracks
   PASS  pins in the free corner      x 2859.91 to 3014.75 um in a corner of 825.4 um (at least 160)
   PASS  pin spacing                  no two pin shapes closer than the layer spacing
   PASS  other pins unchanged         157 pins as in the base
   PASS  SRAMs in place               9 macros at their base place, orientation and status
   ECO CHECK PASS

``signoff run signoff/loure_tical_eco.toml --record`` on the ECO database
(build/signoff/eco_r12, 25 min 30 s at -j 8) ended::

   SIGNOFF PASS loure_tical_eco: 30 passed; not applicable: rebuilt, levels, faults, record

and ``signoff run signoff/loure_tical_eco.toml --release`` on the same
database (30 min at -j 4) ended::

   SIGNOFF PASS loure_tical_eco: 31 passed; not applicable: rebuilt, levels, faults

each with ``frozen`` (clock tree, logic, outline and ports: 0 changes each),
``equiv``, ``rtl``, ``slack``, ``electrical``, ``antenna``, ``clocks``,
``routing``, ``drc``, ``lvs`` and ``goals`` (``eco_cells_changed`` 0, at most
1,618) among them. Its 17 figures are the ``loure_tical_eco`` rows of
runs/signoff.csv. On the same database the project's own checks passed: the
clock tree at every corner, the scan shift through all eight chains (3,805
flops), the floorplan and scan check with the ``cor_*`` pins expected on the
north edge (0 misses), and the ECO check above.

``make views-eco views-check-eco`` on this database and the parasitics of
its sign-off run wrote the views and checked them (10 min 20 s)::

   VIEWS PASS lef: 215 compared, 0 misses
   VIEWS PASS liberty ss_100C_1v60: 836 compared, 0 misses
   VIEWS PASS liberty tt_025C_1v80: 836 compared, 0 misses
   VIEWS PASS liberty ff_n40C_1v95: 836 compared, 0 misses

The pin order file of the views gives the north edge from west to east::

   north        1  cor_data[55]      met2     2860.050    2018.910
   ...
   north       56  cor_data[0]       met2     3011.850    2018.910
   north       57  cor_valid         met2     3014.610    2018.910

The base's views of run 12 passed the same check with the same counts, and
``make views-check-fault`` failed on its damaged copy, as it must.

.. image:: img/route_eco_run12.png
   :width: 900

The picture (scripts/layout_image.tcl on the ECO's 6_final.odb) shows the
routed ECO; the new pins sit at the east end of the north edge, right of the
averager row.

3. Figures
----------

Port timing is from eco/port_timing.tcl (``make eco-ports``) at the ECO
budgets on the extracted parasitics of each database's sign-off run: run 12's
for the base, this run's for the ECO. Design slacks and power are from the
two sign-off runs, at the base budgets for the base and the ECO budgets for
the ECO. Insertion and skew are from scripts/clock_tree_check.tcl on the same
parasitics.

======================================  ================================  ================================
Figure                                  Base, run 12, east pins           ECO, run 13, north pins
======================================  ================================  ================================
Pin edge and layer                      east, met3                        north, met2
Pin pitch                               1.36 um                           2.76 um
Pin centres                             y 1451.46 to 1527.62 um           x 2860.05 to 3014.61 um
``adc_*`` setup WNS / TNS, ss, 6.0 ns   +1.272 / 0.000 ns                 +1.270 / 0.000 ns
``cor_*`` setup WNS / TNS, ss, 6.3 ns   +1.200 / 0.000 ns                 +0.925 / 0.000 ns
``adc_*`` hold WNS, ff                  +0.267 ns                         +0.267 ns
``cor_*`` hold WNS, ff                  +0.475 ns                         +0.526 ns
Design setup, func, ss, sign-off        +0.405 ns (base budgets)          +0.405 ns (ECO budgets)
Design hold, ff, sign-off               +0.092 ns                         +0.092 ns
Cells added / moved / resized           n/a                               0 / 0 / 0 of 53,945 placed
Goal ``eco_cells_changed``              n/a                               0 (at most 1,618)
Nets rerouted (sign-off ``frozen``)     n/a                               188
Nets with new shapes (``eco-wires``)    n/a                               57, all port nets
``smp_clk`` insertion / skew, ss        3.355 / 0.532 ns                  3.360 / 0.534 ns
``smp_clk`` insertion / skew, tt        1.881 / 0.301 ns                  1.883 / 0.303 ns
``smp_clk`` insertion / skew, ff        1.237 / 0.185 ns                  1.238 / 0.186 ns
Clock-pin slew, tt (sign-off)           105.1 ps                          105.1 ps
Antenna nets (sign-off)                 0                                 0
Wire length (sign-off)                  2,474,196 um                      2,502,006 um
Power, workload, tt (sign-off)          136.74 mW                         136.76 mW
IR drop, worst rail (sign-off)          0.063%                            0.063%
======================================  ================================  ================================

The worst design path is the same in both, inside ``u_ctl`` (register
address to read result), and the ECO leaves it as it is. The readout side
loses 0.275 ns at ss, since the port nets now run from the output registers
in the logic band up to the north-east corner: the block's wire grew by
27,810 um, about 490 um a port net; it keeps 0.925 ns of the 6.3 ns
budget. The ``cor_*`` hold at ff grows by 51 ps for the same reason. The ADC
side is untouched. Insertion and skew change by at most 5 ps, from the
coupling of the rerouted neighbours.

4. Earlier trials, failures and fixes
-------------------------------------

The scripts were first tried on the routed databases of run 10 and run 11
(base scripts of 4e376f7 and of run 11). The findings below come from those
trials; their figures are not those of the delivered revision.


The first legalization stopped with DPL-0033: the padding check failed on
three tie cells of the base (``u_averager/u_mem1/u_macro_163`` and two
more), which sit closer than the ``conb_1`` padding. The padding is a rule
for new legalization only, so it is now cleared before ``check_placement``.

The first complete run routed with 0 violations, and its sign-off run failed
``antenna`` on a second net::

   fail nets: 2 nets break an antenna rule: net5623 on met1 at u_averager/sample_q[47]$_DFF_P_/SCD
   (ratio 995.56, at most 400.00), net6545 on met1 at u_averager/u_mem3/read_data[29]$_DFF_P_/D

``net5623`` is no net of the ECO. The detailed router had moved its wire
while it cleared the 680 violations of its first pass around the new routes.
The stage now compares ``check_antennas`` with the base after routing, and
while a net breaks a rule that the base met it runs ``repair_antennas`` and
``detailed_route`` again, at most three times. One round put diodes on
``net5623`` and ``net6545`` and cleared ``net5623``. ``net6545`` still breaks
the rule at 533.54, as in the base.

The Liberty models written by ``write_timing_model`` left the delay of the
long port nets short by up to 0.6 ns at tt on the base (``cor_data[51]``:
2.775 ns in the model against 3.393 ns flat), because their output tables
count the port net's wire inside the block into the load on the axis. The
views check found it, and the output tables are now timed again on the flat
block at each load point. The first check also showed that the model carries
no derate, no uncertainty and none of the reset exceptions, and the check
now compares on those terms. Every arc of both revisions then agreed with
flat timing to 0.1 ps at all three corners, and the damaged copy of
``make views-check-fault`` failed on both of its faults.

The same scripts were then tried on the routed database of the base's run
11, without change. The pins moved and the port nets needed no repair, but
the detailed router stopped on DRT-1010 on wires of the base that it could
not read::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(12.42, 103.02) end=(15.18, 103.29), layer met3 on net net150

Each such wire turns a corner just ahead of its last point at a pin, and the
router reads the two legs as one diagonal segment. Four attempts, each
routing the named nets again from their guides, met 90 nets and still
stopped. Routing again all 618 nets of that shape, found by decoding the
wires, let the router run, but it then reported 6,277 nets whose pins their
stored guides miss ("pin not visited"), 341,720 violations in its first
pass, and crashed (``checkConnectivity break, net ctl_clk``). The stored
guides of that database do not match its placement. The search of the wires
was taken out again, and the stage keeps only the attempts on the nets that
the router names. The ECO does not run on a base in that state.

In the last ``make signoff-eco``, ``views-eco`` once stopped on "cannot read
file" for the ss SPEF of the sign-off run, which was present, and passed when
it was run again. The cause was not found.

5. Not checked
--------------

The four-state check runs on the RTL, which the ECO does not change, and was
not run on the ECO's netlist; ``equiv`` shows that netlist equal to the
base's in functional mode. In ``make views-eco`` on run 10's ECO, the ss SPEF
once could not be read and was read on a second run; the cause was not
found. The pin order has not been agreed with the readout block. This run was
made in the working checkout from a copy of run 12's results; run 14 repeats
it from a clean clone as part of ``make signoff``.

6. Commands
-----------

From the repository root, with run 12's results copied to build/eco/r12base::

   make eco ECO_BASE=build/eco/r12base ECO_WORK=$PWD/build/eco/r12/flow \
        ECO_RESULTS=build/eco/r12/flow/results/sky130hd/loure_tical/eco ...
   signoff run signoff/loure_tical_eco.toml -D base=build/eco/r12base \
        -D eco=build/eco/r12/flow/results/sky130hd/loure_tical/eco -j 8 --record --out build/signoff/eco_r12
   make eco-ports PORTS_ODB=<eco>/6_final.odb PORTS_SPEF_DIR=build/signoff/eco_r12/parasitics
   make clock-tree CLOCK_ODB=<eco>/6_final.odb CLOCK_SPEF_DIR=build/signoff/eco_r12/parasitics
   make check-floorplan CHECK_ODB=<eco>/6_final.odb CHECK_SYNTH=<run 12>/1_synth.odb CHECK_COR_SIDE=north

In a clean checkout ``make signoff`` runs all of these on the base it has
just built (``signoff-eco`` with ``ECO_BASE`` at the base's results).
