Run 13: ECO revision on the routed base (trial)
===============================================

1. Run
------

The ECO revision ``loure_tical_eco`` moves the 57 corrected-sample pins
(``cor_valid``, ``cor_data[55:0]``) from the east edge to the north-east
corner of the north edge (loure-tical specification, section 13). The base is
still being closed, so this run took the routed database of run 10 as its
base. Every figure below is from that database and its ECO, and is marked
*trial* wherever it is quoted elsewhere. The scripts take the base by its
folder (``ECO_BASE``) and run unchanged on the closed base.

eco/eco.tcl reads the base's 6_final.odb with the ECO constraints
(eco/func.sdc, input delay of ``adc_*`` 6.0 ns, output delay of ``cor_*``
6.3 ns, every other constraint from constraints/func.sdc). It removes the
metal fill and the filler cells and finds the free corner from the macros and
keep-outs. The pins are laid on met2 tracks at a 2.76 um pitch from the east
end of the corner, in the order of eco/pin_order.txt (``cor_valid`` at the
east end, then ``cor_data[0]`` to ``cor_data[55]`` westward). Each port net
loses its wire and is routed again incrementally. ``repair_design`` then
runs with every other net held, the changed cells are legalized with every
other cell locked, their nets lose their wires and are routed again
incrementally, and ``detailed_route`` routes the nets that have no wire. The
flow's own steps (``do-5_3_fillcell`` to ``do-6_report`` and ``do-gds`` with
``FLOW_VARIANT=eco``) place the filler cells, fill and stream the GDS. The
clock tree, the SRAMs and every other cell keep their places.

2. Result
---------

The stage log of the final run reads::

   ECO free corner x 2189.48 to 3014.84 um
   ECO moved 57 pins to x 2860.05 to 3014.61 um on met2
   ECO first incremental route: 57 nets rerouted
   ECO repair: 15 cells added or resized
   ECO second incremental route: 5 nets rerouted, overflow 0
   ECO slew and capacitance: 0 violators on the 72 touched nets
   ECO detailed routing: 0 violations
   ECO antennas: 1 nets in the base, 1 new after routing net5623
   ECO antenna round 1: 0 router violations, 0 new antenna nets
   ECO cells: 2 added, 5 moved, 15 resized, of 100810

The repair resized ten ``buf_2`` to ``buf_4`` and three ``buf_4`` to
``buf_6``, all output buffers of the port nets, and two ``clkdlybuf4s15_1``
hold cells of the data path to ``buf_2``. Legalization moved five output
buffers by at most 2.72 um. The two added cells are antenna diodes (section
4). The own check of the ECO database (``make eco-check``) passed on every
item, among them::

   PASS  pin order                    cor_valid at the east end, cor_data[55] at the west end, as eco/pin_order.txt lists them
   PASS  pins in the free corner      x 2859.91 to 3014.75 um in a corner of 825.4 um (at least 160)
   PASS  other pins unchanged         157 pins as in the base
   PASS  SRAMs in place               9 macros at their base place, orientation and status

The last ``make signoff-eco`` ran the whole ECO again with the base flow's
fill on met1 to met4 and its fill layer map. ``signoff run
signoff/loure_tical_eco.toml`` passed 27 checks, among them ``frozen``
(clock tree, logic, outline and ports), ``equiv``, ``rtl``, ``slack``,
``sdc``, ``routing``, ``drc``, ``lvs`` and ``goals``. It failed
``antenna``, ``electrical`` and ``clocks`` on the misses of the run 10 base,
and ``record``, since runs/signoff.csv has no row for the ECO yet. The
verdict was SIGNOFF FAIL. The scan shift passed on all eight chains. The
clock tree check passed at tt and ff and missed insertion and skew at ss, as
the run 10 base does. The views of the ECO passed ``make views-check-eco`` at
all three corners.

3. Figures
----------

The table below compares the base with the ECO. Timing is from
eco/port_timing.tcl at the ECO budgets on the extracted parasitics of each
database's sign-off run, and both columns are trial figures.

======================================  ================================  ================================
Figure                                  Base, east pins                   ECO, north pins
======================================  ================================  ================================
Pin edge and layer                      east, met3                        north, met2
Pin pitch                               1.36 um                           2.76 um
Pin centres                             y 1451.46 to 1527.62 um           x 2860.05 to 3014.61 um
``adc_*`` setup WNS / TNS, ss, 6.0 ns   +0.697 / 0.000 ns                 +0.692 / 0.000 ns
``cor_*`` setup WNS / TNS, ss, 6.3 ns   +1.076 / 0.000 ns                 +1.086 / 0.000 ns
``adc_*`` hold WNS, ff                  +0.195 ns                         +0.192 ns
``cor_*`` hold WNS, ff                  +0.386 ns                         +0.382 ns
Design setup, func, ss, sign-off        +1.16 ns (base budgets)           +0.69 ns (ECO budgets)
Design hold, func, ff, sign-off         +0.078 ns                         +0.081 ns
Cells added / moved / resized           n/a                               2 / 5 / 15 of 57,337
Goal ``eco_cells_changed``              n/a                               7 (at most 1,720)
Nets rerouted (sign-off ``frozen``)     n/a                               136
``smp_clk`` insertion / skew, ss        3.930 / 0.861 ns                  3.924 / 0.860 ns
``smp_clk`` insertion / skew, tt        2.179 / 0.480 ns                  2.183 / 0.485 ns
``smp_clk`` insertion / skew, ff        1.456 / 0.338 ns                  1.454 / 0.338 ns
Antenna nets (sign-off)                 1 (net6545)                       1 (net6545)
Power, workload (sign-off)              129.17 mW                         129.18 mW
======================================  ================================  ================================

The worst setup slack of the block at the ECO budgets is on the ADC side,
from ``adc_*`` to the capture enables of ``u_capture``, which the ECO does not
touch. The readout side gained 10 ps, because the upsized output buffers
drive the longer port nets faster than the old ones drove the east nets.

4. Failures and fixes
---------------------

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

The closed base does not exist yet, so no figure here is final, and the goal
of at most 1,720 added or moved cells rests on the 57,337 placed cells of
this base. Every miss of the run 10 base's sign-off run except the fill is still
there, and signoff/pending has no rows for ``loure_tical_eco``. The frozen check does not count antenna diodes as added
cells, so the goal counts them from the growth of ``placed_cells``. That
formula (7) was judged only in a partial run (``--only
design,bench,frozen,placement,size,goals``), after the whole run. The floorplan check and the
four-state check were not run on the ECO database. The pin order has not
been agreed with the readout block.

6. Commands
-----------

The ECO and its checks run from the repository root on 4 threads. ``make
eco`` took 18 min 31 s, and ``make signoff-eco`` 43 min 40 s after it, with
the sign-off run, scan shift and clock tree, and 8 min 27 s more for the
views and their check. For this trial the base was a copy of
run 10's results in build/eco/base::

   make eco ECO_BASE=build/eco/base
   make -o eco signoff-eco ECO_BASE=build/eco/base
   make views-check-fault RESULTS=$PWD/build/eco/base
   make eco-ports
   make eco-ports PORTS_ODB=build/eco/base/6_final.odb PORTS_SPEF_DIR=build/eco/base/parasitics
   make eco-check-fault ECO_BASE=build/eco/base
