=============================
loure-tical integration notes
=============================

loure-tical is the background calibrator of the four-way interleaved ADC. It
takes the ADC samples on its west edge and delivers corrected samples to the
readout block on its east edge, or on its north edge in the ECO revision. The
pulser marker, the control port, the clocks, the resets and the test ports
enter from the south. The block is one flat level, ``loure_tical``, in
sky130hd, and it is delivered in two revisions, the base and the ECO.

The figures of the base come from run 12 (``make signoff`` from a clean clone
of commit fd82e63) and its sign-off run, those of the ECO from run 13 (the ECO
scripts of commit 28a49b6 on run 12's routed database) and its sign-off run.
Both revisions ended SIGNOFF PASS.

1 Clocks
========

``smp_clk`` runs at 82.5 MHz (12.121 ns). It clocks the ADC and readout
interfaces, the pulser marker and the nine SRAMs. ``ctl_clk`` runs at 20 MHz
(50 ns) and is asynchronous to ``smp_clk``, with no phase relation assumed.
The acknowledge bound of the control port in the loure-tical interface
specification, section 5.1, holds at this ratio of the two clocks. In
``shift`` mode (``test_mode`` and ``scan_en`` at 1) both clocks run at 25 MHz.

The constraints assume a ``sky130_fd_sc_hd__clkbuf_8`` driving each clock
input and a ``sky130_fd_sc_hd__buf_4`` driving each data input, and a load of
20 fF on each output.

2 Clock insertion
=================

The ``smp_clk`` tree, from the pin at the middle of the south edge to all
registers and to the 18 SRAM clock pins, has an insertion delay of at most
3.5 ns and a skew of at most 0.6 ns at every corner. The port delays of
section 5 count from the mean clock arrival at the registers of the block.
The ADC capture and readout blocks must therefore balance their launch and
capture registers to the same insertion, within the same 0.6 ns. The ECO
leaves the tree as it is, so the figures hold for both revisions.

The mean clock arrivals at the port registers (the 177 registers of
``smp_clk`` and the 84 of ``ctl_clk`` that the ports reach in ``func``) are
listed below, from the port-skew items of the sign-off run of each revision,
on extracted parasitics. They are what the ADC capture and readout blocks
balance to. Insertion and skew of the whole ``smp_clk`` tree, SRAM clock pins
included, are given beneath, from the project's clock-tree check on the same
parasitics. Arrivals at the SRAM pins rest on the typical-only SRAM view and
are estimates.

===============================  ==============  ==============  ==============
Figure, revision                 ss_100C_1v60    tt_025C_1v80    ff_n40C_1v95
===============================  ==============  ==============  ==============
``smp_clk`` mean arrival, base   2.937 ns        1.643 ns        1.094 ns
``smp_clk`` mean arrival, ECO    2.940 ns        1.645 ns        1.095 ns
``ctl_clk`` mean arrival, base   0.763 ns        0.435 ns        0.296 ns
``ctl_clk`` mean arrival, ECO    0.763 ns        0.435 ns        0.296 ns
``smp_clk`` insertion, base      3.355 ns        1.881 ns        1.237 ns
``smp_clk`` skew, base           0.532 ns        0.301 ns        0.185 ns
``smp_clk`` insertion, ECO       3.360 ns        1.883 ns        1.238 ns
``smp_clk`` skew, ECO            0.534 ns        0.303 ns        0.186 ns
===============================  ==============  ==============  ==============

3 Resets
========

Each clock domain has its own active-low reset, and the two may be asserted
and released in any order. ``smp_rst_n`` acts synchronously, so ``smp_clk``
must run while it is low. ``ctl_rst_n`` asserts asynchronously and needs
``ctl_clk`` only for its release. In functional operation both reset inputs go
to synchronizers and need no timing relation to a clock. With ``test_mode`` at
1 they drive the registers directly and are timed as test pins. ``test_mode``
is static: the chip changes it only while both resets are held low, and holds
them low for their minimum lengths after the change (interface
specification, section 7.3). The four-state check (``make fourstate``) runs
that sequence from test mode to functional mode.

The minimum lengths, the effect of a reset of one domain alone and the
handling of a control access across a reset are given in the loure-tical
interface specification, section 7. The first valid output after a reset is
given in section 3.3 of the same document. SRAM contents are kept over a
reset.

4 Pins and their order
======================

The edges and the order of the pins of each revision are listed below. North
and south edges are read from west to east, east and west edges from south
to north. Only the 57 corrected-sample pins differ between the revisions.

=====  =========================================  ==========================================
Edge   Base                                       ECO
=====  =========================================  ==========================================
West   ``adc_frame``, ``adc_data[0]`` to [47]     as the base
       on met3 at a 1.36 um pitch
East   ``cor_valid``, ``cor_data[0]`` to [55]     none
       on met3 at a 1.36 um pitch,
       y 1451.46 to 1527.62 um
North  none                                       ``cor_data[55]`` to [0], ``cor_valid``
                                                  on met2 at a 2.76 um pitch,
                                                  x 2860.05 to 3014.61 um
South  ``smp_clk`` at x 1515.01 um, the           as the base
       control port, ``pulse_mark``, resets
       and test pins between the template
       macros
=====  =========================================  ==========================================

The ECO pins lie at the east end of the free north-east corner, whose 825 um
of north edge east of the averager row hold them in 154.6 um (run 13). The
floorplan keeps that corner free of macros in both revisions. Each revision
is delivered with its pin order file (section 9), which gives the edge,
order, layer and centre of every signal pin and is the reference for the
neighbouring blocks.

5 Port delays
=============

The external delays at the pins are listed below. They count from the mean
clock arrival at the registers of the block. Minimum input and output delays
are 0 ns.

===========================================  =======  ================  ========
Pins                                         Clock    Base              ECO
===========================================  =======  ================  ========
``adc_data``, ``adc_frame``, input           smp_clk  4.8 ns            6.0 ns
``cor_data``, ``cor_valid``, output          smp_clk  4.8 ns            6.3 ns
``pulse_mark``, input                        smp_clk  5.454 ns (45%)    5.454 ns
``ctl_*``, input and output                  ctl_clk  22.5 ns (45%)     22.5 ns
Scan and test pins in ``shift``              both     18 ns (45%)       18 ns
===========================================  =======  ================  ========

The budgets inside the block that follow from these delays are derived in
the loure-tical specification, section 12. The worst slacks of the port paths
at the ECO budgets are given below, from eco/port_timing.tcl on the sign-off
parasitics of each revision; TNS is 0 on every group. The base at its own
budgets meets them within the sign-off run's +0.405 ns, whose worst path lies
inside the block.

===========================================  ==================  ==================
Port paths, ECO budgets                      Base, run 12        ECO, run 13
===========================================  ==================  ==================
``adc_*`` setup at ss_100C_1v60, 6.0 ns      +1.272 ns           +1.270 ns
``cor_*`` setup at ss_100C_1v60, 6.3 ns      +1.200 ns           +0.925 ns
``adc_*`` hold at ff_n40C_1v95               +0.267 ns           +0.267 ns
``cor_*`` hold at ff_n40C_1v95               +0.475 ns           +0.526 ns
===========================================  ==================  ==================

6 Power and IR drop
===================

The supply pins of the block are its met5 straps, 1.6 um wide on a 27.2 um
pitch, which are the width and pitch of the chip grid. The chip grid joins
them directly. The sign-off run reports 136.7 mW for the workload at
tt_025C_1v80 in the base (run 12) and 136.8 mW in the ECO (run 13). Of it,
111.8 mW is charged to the nine SRAMs: 39.8 mW from the kit Liberty (energy
on every clock edge, selected or not) plus the specification's allowance of
8 mW a macro, which the sign-off command adds to each instance of a macro by
its documented rule (``signoff help layout``, section "power"). The
specification (section 11) takes 8 mW as an SRAM's whole power, so the SRAM
share counts the macro power about twice; the static drop below is judged at
this higher power. It is an estimate either way, since the SRAM view is
typical-only. The static drop inside the block is judged at
3% per rail, with each rail fed at all of its met5 pin shapes (73 for VDD, 78
for VSS) at the nominal supply. The drop was 0.063% (1.13 mV) in both
revisions on that assumption. The drop of the chip grid up to the
pins adds to it and must be budgeted at the chip level.

7 Routing layers, met5 and keep-outs
====================================

Signals and clocks inside the block use met1 to met4 only. Met5 carries only
the horizontal supply straps. The SRAMs obstruct met1 to met4 over their
whole area.

The abstract obstructs met1 to met4 over the whole block, so the chip must
route no wire across it below met5. Met5 is not obstructed: the block holds
no shape on met5 but its supply straps, which are pins of the abstract. The
chip grid may cross the block on met5 between the straps, and every chip net
on met5 must keep the met5 spacing to them.

8 Fill
======

The block fills met1 to met4 inside its core, after detailed routing, on the
kit fill layers 36/28 (met1), 41/28 (met2), 34/28 (met3) and 51/28 (met4),
and the fill is in the delivered GDS; the sign-off DRC reads it. There is no
fill on met5, nor in the margin between the core and the die edge: the chip
fills met5 over the block and the margin with its own rules. The abstract
does not show the fill, which lies under the met1 to met4 obstruction.

9 Views
=======

Each revision is delivered with the views listed below. ``make views`` builds
them from the routed database and the sign-off run of each revision, and
``make views-check`` checks them against the block. The sign-off result of each
revision stays in its run folder (build/signoff/loure_tical/report.json and
build/signoff/loure_tical_eco/report.json) and is not copied into the views.

===============  ================================================================
View             Content
===============  ================================================================
GDS              Layout of the block, kit SRAMs included
LEF              Abstract with outline, pins, obstructions and met5 supply pins
Liberty          Timing model of the ports at ss_100C_1v60, tt_025C_1v80 and
                 ff_n40C_1v95, functional mode
Netlist          Final Verilog netlist with the scan chains
SPEF             Extracted parasitics of the final layout at each corner
SDC              Constraints of the modes ``func`` and ``shift``
Pin order        Edge, order, layer and centre of every signal pin
Notes            loure_tical_notes.txt: the files, and the figures that rest
                 on the typical-only SRAM view, marked as estimates
===============  ================================================================

Each Liberty model is written in a session that holds only its own corner,
from the functional constraints without their driving cells, so that no arc
carries a driver that the chip replaces with its own. The model contains:

- a setup and a hold constraint from each timed input to its clock, for a
  rising and a falling input, as one value at a sharp input edge,
- a clock-to-output delay and an output transition of each output, over
  seven output loads,
- the earliest and latest arrival of each clock at the registers of the
  block (``min_clock_tree_path`` and ``max_clock_tree_path``).

Every figure includes the extracted parasitics and no on-chip variation,
uncertainty or derate, which the chip applies to the arcs itself. The output
tables are timed on the flat block at each load point, with the port net's
wire inside the block, because the tool's own tables left that wire out of
the delay (0.6 ns short on a long port net at tt). Each output is driven from
one register through buffers, so its earliest and latest delays are equal
before derating. ``make views-check`` compares each arc with flat timing of
the routed block at its corner, at a load point near 20 fF, within 5 ps, and
the LEF and pin order with the database.

The views do not model:

- ``shift`` mode, which is given by its SDC only,
- the slew of the input edge or of the clock at the block's pins, since every
  constraint is a single value,
- the 10% derate on the SRAMs, which the block's own constraints add to the
  5% of every cell, so arcs through the SRAMs carry only the chip's derate,
- the bounds of the reset inputs, which are exceptions in the block's
  constraints. Their arcs give the plain setup and recovery against the
  clock instead,
- the bounds between ``smp_clk`` and ``ctl_clk`` inside the block, which
  the block meets on its own,
- antenna areas of the pins, which the abstract lacks,
- power and noise.

The kit SRAM Liberty has a typical corner only (1.8 V, 25 C). Every figure
that rests on it is an estimate. These are the timing arcs through the SRAMs
at the slow and fast corners, including the clock arrivals and the
clock-to-output delays of the outputs that the SRAMs feed, the SRAM power and
the static drop.

10 Release 1.1
==============

Release 1.1 changes the logic only. Its register map adds ``SWAP_COUNT`` at
word address 0x0008, and ``ID`` reads 0x4C540101 (loure-tical interface
specification, sections 3.4 and 5.3). Readout software can pair each record
with the coefficient set that corrected it by reading ``SWAP_COUNT`` with the
record. Ports, pins, pin order, latency, throughput and pass length are those
of release 1.0, and so are the pin order files. Each 1.1 revision has views
of its own, written and checked as in section 9, because the ECO changes
the timing inside the block.

The 1.1 base is a functional ECO on release 1.0's routed base, and the 1.1
north revision is the I/O ECO of section 4 run on the 1.1 base. Both are
signed off by run 22 (RELEASES.md lists the commit, the databases and the
verdicts), so an integrator who needs the north pins can take release 1.1's
north revision. Runs 17 and 20 built earlier 1.1 databases that are not the
release.

What changes for the integrator in release 1.1, from run 22:

- Register map: ``SWAP_COUNT`` at word address 0x0008 (read-only, bits 15:0,
  a write is acknowledged and ignored), and ``ID`` reads 0x4C540101.
- Timing at the pins: the same budgets, constraints and pin order. Inside
  the block the worst setup at ss is +0.150 ns (1.0: +0.405 ns) and the
  worst hold at ff +0.0755 ns (1.0: +0.092 ns). The north revision meets
  its 6.0 ns budget for ``adc_*`` and 6.3 ns for ``cor_*``, with +0.208 and
  +0.931 ns at ss (``make eco-ports``; run 17: -1.004 ns from ``adc_frame``).
- Clock: ``smp_clk`` insertion 3.373 ns and skew 0.528 ns at ss (1.0: 3.355
  and 0.532 ns), 1.892 and 0.299 ns at tt, 1.242 and 0.184 ns at ff; 3,774
  sinks with the 17 new flops. The clock-pin slew at tt is 148.8 ps (limit
  150 ps).
- SRAM inputs: no SRAM address, mask, data or select pin is over 0.5 ns at
  any corner (worst 0.436 ns at ss), so SRAM setup and hold no longer rest
  on slews far past the end of the SRAM views' tables (1.0: 69 pins over,
  worst 1.237 ns).
- Scan: the same eight chains and ports; chain 2 is 541 flops long, the
  other ``smp_clk`` chains 531 to 534, and the ``ctl_clk`` chain 86.
- Power 136.9 mW at tt for the workload (1.0: 136.7 mW), on the same terms
  as section 7; static drop 0.063% on VDD.
- Views: ``make views-base`` and ``make views-eco`` write each 1.1
  revision's GDS, LEF, Liberty at the three corners, SPEF, netlist and SDC
  into build/views/base and build/views/eco, under the same names as release
  1.0's; the LEF's pins and the pin order are unchanged, and the Liberty
  arcs change with the timing inside the block.
- The figures of sections 1 to 9 are release 1.0's where this list does not
  name a 1.1 figure.

Release 1.1.1 is release 1.1's logic, netlist, constraints, pins and views'
names, with the layout that one ``make signoff`` rebuilds from a clean clone
(run 28, and byte-identical again in run 29; RELEASES.md lists its commit
and databases). Its figures differ
from the list above as follows, from run 28's sign-off: setup +0.148 ns at
ss and hold +0.077 ns at ff inside the block; ``smp_clk`` insertion 3.370 ns
and skew 0.523 ns at ss, 1.889 and 0.295 ns at tt, 1.243 and 0.183 ns at
ff; clock-pin slew 144.9 ps at tt; worst SRAM input slew 0.436 ns at ss;
power 136.9 mW at tt; the north revision meets its 6.0 ns budget for
``adc_*`` with +0.191 ns and its 6.3 ns for ``cor_*`` with +0.932 ns at ss,
hold +0.268 and +0.523 ns at ff (``make eco-ports`` on run 28's north
database, after ``make signoff``). Its views are written and checked as for
1.1 (``make views-base``, ``make views-eco``).

11 Release 1.2
==============

Release 1.2 is the 1.1 logic (``ID`` 0x4C540101), with the control port
mended so that a read met by a sample-domain reset returns its own word or 0
with ``STATUS.ABORTED`` set (interface specification, section 7.1), taken
through the whole flow again, with spare-cell islands in its base layers, so that a late fix
can be made in metal alone (loure-tical specification, section 13.2). The
outline, macro places, pin places and order, power grid, keep-outs,
constraints and register map are those of release 1.1, and the north
revision is again the I/O ECO of section 4, run on the 1.2 base.

What changes for the integrator:

- Spares: 120 islands of 13 cells (1,560 cells in run 33's base), each
  with its own tie cell, named ``spare_*``. Their inputs are tied, their
  outputs open and their flops' clock pins tied low, so they add no port,
  no clock sink and no timing arc at the block's pins. A metal ECO that uses
  them is made on the block's own database.
- Views: the same files and names as section 9. The LEF, pin order and SDC
  are unchanged in content; the Liberty arcs, SPEF and GDS follow the new
  placement and routing.
- Timing: the flow closes the ``adc_*`` inputs at the north revision's
  6.0 ns in both revisions, 1.2 ns more of the cycle than the base's own
  4.8 ns budget leaves outside. On run 33's base, sign-off gives setup
  +0.792 ns at ss and hold +0.079 ns at ff, ``smp_clk`` insertion and skew
  of 3.323 / 0.533 ns at ss, 1.865 / 0.298 ns at tt and 1.246 / 0.199 ns at
  ff, clock-pin slew 102.8 ps at tt and 137.5 mW for the workload at tt.
  Both revisions of release 1.2 are signed off with ``--release``
  (RELEASES.md), so release 1.2 is the release to integrate.
