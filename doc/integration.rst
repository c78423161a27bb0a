=============================
loure-tical integration notes
=============================

loure-tical is the background calibrator of the four-way interleaved ADC. It
takes the ADC samples on its west edge and delivers corrected samples to the
readout block on its east edge, or on its north edge after the ECO. The pulser
marker, the control port, the clocks, the resets and the test ports enter from
the south. The block is one flat level, ``loure_tical``, in sky130hd.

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
leaves the tree as it is, and the figures hold for both revisions.

The mean register arrivals of the first routed database, from its sign-off
run, are listed below. That tree still misses insertion and skew at the slow
corner, so the figures will change before the hand-off.

=======  ==============  ==============  ==============
Clock    ss_100C_1v60    tt_025C_1v80    ff_n40C_1v95
=======  ==============  ==============  ==============
smp_clk  3.55 ns         1.99 ns         1.32 ns
ctl_clk  0.74 ns         0.42 ns         0.29 ns
=======  ==============  ==============  ==============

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

4 Pins and the ECO
==================

The pin sides of each revision are listed below.

================================================  =====  ===========================
Pins                                              Base   ECO
================================================  =====  ===========================
``adc_data``, ``adc_frame``                       West   West
``cor_data``, ``cor_valid``                       East   North, in the north-east corner
``pulse_mark``, ``ctl_*``, clocks, resets, test   South  South
================================================  =====  ===========================

``smp_clk`` is at the middle of the south edge. The ECO moves only the 57
corrected-sample pins, onto at least 160 um of north edge in the north-east
corner at a 2.76 um pitch. The floorplan keeps that corner free of macros in
both revisions. The pin order of each revision is delivered with it.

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

The base revision already meets the ECO input delay of 6.0 ns, and the ADC
side does not change between the revisions. The budgets inside the block that
follow from these delays are derived in the loure-tical specification,
section 12.

6 Power
=======

The supply pins of the block are its met5 straps, 1.6 um wide on a 27.2 um
pitch, which are the width and pitch of the chip grid. The chip grid joins
them directly. The static drop inside the block is at most 3% per rail,
measured from these pins with each SRAM at 8 mW, at about 62 mA per rail
(loure-tical specification, section 11). The drop of the chip grid up to the
pins adds to it and must be budgeted at the chip level.

7 Routing layers
================

Signals and clocks inside the block use met1 to met4 only, and met5 carries
only the supply straps. The SRAMs obstruct met1 to met4 over their whole area.

8 Views
=======

Each revision is delivered with the views listed below. The Makefile builds
them from a clean checkout.

===============  ================================================================
View             Content
===============  ================================================================
GDS              Layout of the block, kit SRAMs included
LEF              Abstract with outline, pins, obstructions and met5 supply pins
Liberty          Timing abstract of the ports
Netlist          Final Verilog netlist with the scan chains
SPEF             Extracted parasitics of the final layout
SDC              Constraints for the modes ``func`` and ``shift``
Pin order        Side and order of each pin
Sign-off report  Result of the sign-off run of the revision
===============  ================================================================

The kit SRAM Liberty has a typical corner only (1.8 V, 25 C). Any figure that
rests on it is an estimate, which covers timing through the SRAMs at the slow
and fast corners, the SRAM power and the static drop.
