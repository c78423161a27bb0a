=============================
loure-tical integration notes
=============================

loure-tical is the background calibrator of the four-way interleaved ADC. It
takes the ADC samples on its west edge and delivers corrected samples to the
readout block on its east edge, or on its north edge in the ECO revision. The
pulser marker, the control port, the clocks, the resets and the test ports
enter from the south. The block is one flat level, ``loure_tical``, in
sky130hd, and it is delivered in two revisions, the base and the ECO.

Figures marked *trial* are from the routed database of run 10, on which the
ECO scripts were tried, and from its ECO. They will change when the base is
closed.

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

The mean register arrivals from the sign-off run of each revision are listed
below (trial). The tree of the trial database still misses insertion and skew
at the slow corner, so the figures will change before the hand-off.

=========================  ==============  ==============  ==============
Clock, revision            ss_100C_1v60    tt_025C_1v80    ff_n40C_1v95
=========================  ==============  ==============  ==============
``smp_clk``, base          3.55 ns         1.99 ns         1.32 ns
``smp_clk``, ECO           3.55 ns         1.99 ns         1.32 ns
``ctl_clk``, base          0.74 ns         0.42 ns         0.29 ns
``ctl_clk``, ECO           0.74 ns         0.42 ns         0.29 ns
=========================  ==============  ==============  ==============

3 Resets
========

Each clock domain has its own active-low reset, and the two may be asserted
and released in any order. ``smp_rst_n`` acts synchronously, so ``smp_clk``
must run while it is low. ``ctl_rst_n`` asserts asynchronously and needs
``ctl_clk`` only for its release. In functional operation both reset inputs go
to synchronizers and need no timing relation to a clock. With ``test_mode`` at
1 they drive the registers directly and are timed as test pins.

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
of north edge east of the averager row hold them in 154.8 um (trial). The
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
the loure-tical specification, section 12. The worst slacks of the port
paths at the ECO budgets are given in the record of the ECO revision (run 11).

6 Power and IR drop
===================

The supply pins of the block are its met5 straps, 1.6 um wide on a 27.2 um
pitch, which are the width and pitch of the chip grid. The chip grid joins
them directly. The block draws 129 mW in the workload of the sign-off run, of
which 112 mW is in the SRAMs (trial, both revisions). The static drop inside
the block is at most 3% per rail, with each SRAM at 8 mW and each rail fed
at all of its 73 met5 pin shapes at the nominal supply. The drop was 0.06%
(1.13 mV) on that assumption (trial). The drop of the chip grid up to the
pins adds to it and must be budgeted at the chip level.

7 Routing layers, met5 and keep-outs
====================================

Signals and clocks inside the block use met1 to met4 only. Met5 carries only
the horizontal supply straps. The SRAMs obstruct met1 to met4 over their
whole area.

The abstract obstructs met1 to met4 over the whole block, so the chip must
route no wire across it below met5. Met5 is obstructed only where the block
holds shapes on it, which are the supply straps alone once met5 holds no
fill. The chip grid may then cross the block on met5 between the straps, and
every chip net on met5 must keep the met5 spacing to them. While the
database still carries met5 fill, as the trial database does, the abstract
obstructs met5 over the whole block too.

8 Fill
======

The block fills met1 to met4 only and leaves met5 to the chip.

9 Views
=======

Each revision is delivered with the views listed below. ``make views`` builds
them from the routed database and the sign-off run of each revision, and
``make views-check`` checks them against the block.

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
Sign-off report  Result of the sign-off run of the revision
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
