=========================
loure-tical specification
=========================

loure-tical is the background calibrator of the four-way interleaved ADC in
the 330 MS/s time-of-flight digitizer. It corrects the offset, gain and
sampling skew of each sub-ADC path on the running sample stream, and it
estimates those errors itself from a calibration transient that the pulser
injects. The loop is closed, and the averages that the block measures are the
residual error of the coefficient set in use.

The block is one flat level, ``loure_tical``, in sky130hd (sky130_fd_sc_hd)
with nine kit SRAMs. It runs at 82.5 MHz and holds about 39,000 cells. No unit
is hardened separately, because one database keeps the scan chains, the clock
tree and the late pin ECO together. Ports, number formats, the register map
and the behaviour seen at the pins are given in the loure-tical interface
specification and are not repeated here.

1 Units
=======

The block contains six units, listed below in data-flow order.

==============  ===========  ===========================================================
Module          Instance     Function
==============  ===========  ===========================================================
capture         u_capture    Input registers at the west pins, offset subtraction
fir_bank        u_fir        Fractional-delay FIR, ``TAPS`` taps per path
averager        u_averager   Pulser-locked averaging by read-modify-write in A0 to A3
template_store  u_template   Expected transient and derivative of each path in T0 to T3
estimator       u_estimator  Sequencer, LMS pass, tap map, history memory H
ctl_port        u_ctl        Control port, clock crossing, register map and arbiter
==============  ===========  ===========================================================

SRAMs, clock gates and synchronizers are used only through the wrappers
``sram_512x32``, ``sram_256x32``, ``clock_gate``, ``synchronizer`` and
``reset_sync``. The two reset synchronizers are ``u_smp_reset`` and
``u_ctl_reset``.

2 Data flow
===========

Each cycle of ``smp_clk`` carries four 12-bit samples, one for each path,
which ``capture`` registers at the west pins. It subtracts the active offset
of each path and saturates the result to 14 bits. The corrected samples of
three consecutive cycles (t-1, t and t+1) form the window of 12 samples, or
168 bits. All multipliers of the four paths read this window, which runs as
one wide bus from the west end of the datapath to the four path groups of
``fir_bank``. Each path group multiplies ``TAPS`` window samples by its active
taps, adds the products, rounds and saturates. The output registers at the
east end drive ``cor_data``.

The averager takes the corrected samples from the output registers, and its
windows line up with ``cor_data``. It adds marker-locked records into A0 to A3
by read-modify-write. The estimator walks the averages against the template in
T0 to T3, updates the gain, offset and skew of each path, maps the skew to
taps and writes the shadow set, which sits beside the multipliers. It logs
each pass to H. A swap on a record start copies the shadow set into the active
set.

The control port runs on ``ctl_clk``. Every access crosses into the sample
domain and executes there, where one arbiter orders it against the datapath.

Samples are 12-bit two's complement. Offsets and corrected samples have 14
bits with 2 fraction bits, and taps have 10 bits with 8 fraction bits, so one
coefficient set is 4 x ``TAPS`` x 10 bits (240 bits at 6 taps). The offset
subtraction saturates, and the output is rounded to nearest and saturated. The
exact formats and arithmetic are in the loure-tical interface specification,
sections 2 to 4.

3 Pipeline and latency
======================

The output for sample n uses the corrected samples n-ceil(TAPS/2)+1 to
n+floor(TAPS/2). For any ``TAPS`` from 4 to 8 this reaches into cycle t+1, and
the FIR waits one cycle for the samples that follow. The register stages are
listed below. Edge k is the rising edge that ends cycle t, in which the sample
is on ``adc_data``.

=====  ===================================  ==================================================
Edge   Register stage                       Logic ahead of it
=====  ===================================  ==================================================
k      Input register (``capture``)         Port buffer only
k+1    Offset-corrected sample of cycle t   14-bit subtraction and saturation
k+2    Window of cycles t-1, t and t+1      Subtraction for cycle t+1, the lookahead
k+3    Partial products in carry-save form  Window selection, partial products of 14 x 10 bits
k+4    One carry-save pair per path         Compression of ``TAPS`` products and the rounding constant
k+5    Rounded sum                          27-bit carry-propagate adder, rounding shift
k+6    Output register (``cor_data``)       Saturation, wire to the east end
=====  ===================================  ==================================================

The value loaded at edge k+6 is on ``cor_data`` in cycle t+7. The latency
counted pin to pin is therefore 7 cycles, which is the specification's bound.
It does not vary, because the readout tags samples against the chip's time
base. No stage is spare. If the first netlist needs a second partial-product
stage, the carry-propagate adder, rounding and saturation are merged into one
stage (about 5.5 ns at the slow corner) to pay for it.

``cor_valid`` comes from a counter that starts at the end of the sample-domain
reset. It rises with the first output whose whole window was captured after
the reset, and ``cor_data`` is held at 0 until then. The FIR does not stall.

At a record start with a swap pending, the four active offsets load at edge k,
with ``adc_frame`` taken straight from the pin. The first sample of the record
is then corrected with the new offsets at edge k+1. The taps load two edges
later, at k+2, which makes the outputs of the first cycle of the record and
later ones use the new taps. The swap enable is registered and copied once for
each path group, and each shadow register sits beside the multiplier it feeds.
The single-cycle part of the 240-bit swap therefore stays inside each path
group. The samples and outputs that take each set are listed in the
loure-tical interface specification, section 3.4.

4 Calibration sequence
======================

A record starts in the cycle in which ``adc_frame`` is 1. The sequencer in
``u_estimator`` runs on the ungated clock through the states IDLE, ACCUMULATE,
DRAIN, PASS and WAIT of the loure-tical interface specification, section 4.1.

In ACCUMULATE the averager arms on ``pulse_mark``, delays the marker by the
pipeline latency and by ``AVG_CFG.DELAY``, and adds the next 512 corrected
cycles of each path into its macro. The first window of an ACCUMULATE writes
and the later ones add, which makes a separate clear unnecessary. After 2^K
windows, DRAIN lets the last read-modify-write retire before the averager
clock gate closes.

In PASS the estimator walks 4 paths x 512 entries at one entry per cycle. It
reads the average and the template word of an entry through port 1 of their
macros in the same cycle, forms the residual and accumulates three sums with
two pipelined multipliers. It then updates the offset, gain and skew of the
path. The same two multipliers evaluate the polynomial tap map and scale the
taps by the gain. The shadow registers are written one at a time over many
cycles, as ordinary single-cycle paths, and a 16-word record is logged to H.
The walk takes 2,048 cycles. This leaves 152 cycles of the 2,200-cycle bound
(26.7 us) for pipeline fill, the updates, the tap map and the log.

WAIT holds the completed shadow set until the next record start, where the
swap copies it into the active set for all four paths in one cycle. The
estimator commits the new offset, gain and skew only at the swap. A cancel
discards them and returns to IDLE, and the next pass starts from the state
that matches the active set. ACCUMULATE starts only after the swap, because
one average must not mix two coefficient sets.

For open-loop operation and test, the control port can write the shadow set
and request a swap. Both are accepted only in IDLE. A swap request outside
IDLE is refused with an error flag, and ACCUMULATE does not start while a swap
is pending, for the same reason as above.

Clock gates with a test enable stop the averager pipeline outside ACCUMULATE
and DRAIN, and the estimator datapath outside PASS. A gate closes only after
the last SRAM access of its unit has retired, and PASS starts only after the
last averager write has retired. DRAIN lasts three cycles. The last read of a
window is taken at the edge that ends ACCUMULATE, its sum is written at the
end of the second DRAIN cycle, and the third leaves the read-modify-write idle
before the gate closes. The cycles seen at the pins are given in the
loure-tical interface specification, section 4.2.

The averager's gate saves power and adds no behaviour, so a gate that never
closed would change no port. In a cycle in which the gate is closed, the cycle
before was not in ACCUMULATE, which is always followed by DRAIN, or it was in
reset. Either way ``in_accumulate_q`` and ``entry_cycle_q`` are 0 and no marker
is eligible. An extra edge then loads the window count (0), the counts of
started windows and missed markers, the read strobe ``reading_q``, the read
address, the first-window and last-window flags and both valid flags of the
read-modify-write with their own values. The fetch and write stages copy
settled values, and ``sample_q`` follows ``cor_data``. These reach only the
write address and data of A0 to A3, whose strobe stays off until two edges
after the next read run starts, by which time each has been loaded afresh
through the open gate. The bench cannot tell the two apart at the pins, so the
gate itself is watched in the runs of scripts/bench_assert.sh.

``make gate-proof`` checks this claim formally. It compares the averager with
a copy whose gate enable is tied to 1, both driven by the RTL sequencer from
a common reset in functional mode, with the gate cell modelled as its latch
and AND gate. Every averager output, the SRAM enables in every cycle and the
SRAM addresses and write data whenever they are used are proved equal by
k-induction, together with eight invariants of the pipeline and of DRAIN. The
SRAM read words are free inputs shared by both copies, which is sound
because a read word is used only as the addend of a write that follows a
selected read of the same address, and that order is proved as well. The
claim needs DRAIN: with ``accumulate`` and ``drain`` left free, the copies
differ.

5 Memories
==========

Nine kit macros are used, and no SRAM is built from flops. A0 to A3 are
``u_averager.u_mem0.u_macro`` to ``u_mem3``, T0 to T3 are
``u_template.u_mem0.u_macro`` to ``u_mem3``, and H is
``u_estimator.u_history.u_macro``. The use of each port is listed below.

========  =================================  ====================  ============================================
Memory    Macro                              Port 0 (read/write)   Port 1 (read)
========  =================================  ====================  ============================================
A0 to A3  sky130_sram_2kbyte_1rw1r_32x512_8  Averaging writes      Averaging reads, estimator and control reads
T0 to T3  sky130_sram_2kbyte_1rw1r_32x512_8  Control writes        Estimator and control reads
H         sky130_sram_1kbyte_1rw1r_32x256_8  Log writes            Control reads
========  =================================  ====================  ============================================

Port 0 is used only for writes, and its read data ``dout0`` is not used. This
keeps the nets on the far face of a macro to about 40 (section 10).

The macros register address and controls at the rising edge of their clock and
drive read data after the falling edge. Each wrapper captures the read data at
the next rising edge, in registers placed at the ``dout`` pins with no logic
ahead of them. These registers run on the ungated ``smp_clk``, because all
readers of a port share them. Note that the kit Liberty limits each ``dout``
pin to 27.6 fF, which is a second reason to keep the capture registers at the
pins.

The averager reads entry i through port 1 at edge c, the wrapper captures the
word at c+1, and the sum is written through port 0 at c+2. One window touches
each entry once, and no entry is read before its previous write has completed.

Chip selects driven by a gated unit come from an enable registered on the
ungated clock. They are inactive while the gate of the unit is closed, and a
stopped register cannot leave a port writing. Control accesses are driven from
ungated logic. Each wrapper holds both chip selects inactive while
``test_mode`` is 1.

6 Control port
==============

The control port is a four-phase handshake on ``ctl_clk`` (loure-tical
interface specification, section 5.1). It is built so that an access executes
at most once, with the address and data that it was launched with, whatever
either reset does. Its parts are listed below.

- Launch. A request is launched when ``ctl_req`` is 1, ``ctl_ack`` is 0, no
  access is in flight, the returned acknowledge has been seen low and the
  sample domain is ready. ``ctl_we``, ``ctl_addr`` and ``ctl_wdata`` are
  loaded into ``ctl_clk`` hold registers at the launch and at no other time.
  The hold registers have no reset, and a control-domain reset cannot change
  them while the sample side uses them.
- Crossing. The launched request crosses to ``smp_clk`` through a two-stage
  synchronizer. The hold registers cross as data that is stable under the
  request, and read data crosses back stable under the acknowledge. The
  constraints bound these paths with a maximum delay and no hold check. A
  ready flag, synchronized into ``ctl_clk``, holds new launches while the
  sample domain is in reset.
- Execution. The sample side executes an access only when it is armed, and it
  is armed only after it has seen the request low since its reset or its last
  access. A sample-domain reset therefore cannot replay an access that was
  already acknowledged. Read data is registered at execution, and the
  acknowledge returns through a second synchronizer. The done flag and the
  read word are then held until the request falls, through a sample-domain
  reset too, and an access that a reset meets before it is done is aborted
  only once the reset has ended.
- Acknowledge. ``ctl_ack`` is a ``ctl_clk`` register. It is set when the
  returned acknowledge is seen and cleared at the first edge that sees
  ``ctl_req`` at 0, and while it is set it masks the request into the sample
  domain. Read data is captured in ``ctl_clk`` together with the acknowledge.
- Arbitration. One arbiter in the sample domain orders every access against
  the datapath. An access is held only behind the end of a pass or of the
  history log, both bounded by the block. Other conflicts are acknowledged at
  once with the outcome given in the loure-tical interface specification,
  section 5.2.

7 Clocking
==========

The block has two clocks, and the SDC clock names equal the port names. Their
periods in each mode are listed below.

=======  ======================  ==============  ================================================
Clock    func                    shift           Drives
=======  ======================  ==============  ================================================
smp_clk  12.121 ns (82.5 MHz)    40 ns (25 MHz)  Datapath, sequencer, control sample side, SRAMs
ctl_clk  50 ns (20 MHz)          40 ns (25 MHz)  Control side of the control port
=======  ======================  ==============  ================================================

``ctl_clk`` is asynchronous to ``smp_clk``, and the two meet only in the
control port (section 6). In ``func``, ``test_mode`` and ``scan_en`` are 0. In
``shift`` both are 1. Capture uses the functional paths and is covered by
``func``.

Setup uncertainty is 0.36 ns and hold uncertainty 0.05 ns for both clocks in
both modes. Setup and hold are timed at ss_100C_1v60 with maximum RC, and hold
also at ff_n40C_1v95 with minimum RC. The typical corner is tt_025C_1v80.
Cells and nets take 5% OCV. The SRAMs have a typical view only and take a 10%
derate, and any figure that rests on their timing is an estimate.

``smp_clk`` enters at the middle of the south edge, in the gap between T1 and
T2, which is the point of the edge nearest the core centre. A clkbuf_16 port
buffer at the pin drives a trunk of about 1,000 um on met3 and met4 to the
centre. There the trunk feeds both clock gates, the four group buffers of the
main tree and the roots of the SRAM branches. Each group buffer (clkbuf_16)
drives a wire to the centre of its quarter of the registers, where the roots
of compact regions of about 150 registers stand. Each gate drives two group
buffers beside it, with regions of about 130 registers (estimator) and 25
(averager). The tree builder builds the leaves of every region, with no
region over 190 sinks, so that each leaf buffer drives its registers
directly. Each SRAM clock pin hangs from the nearest hub through a chain of
its own, with a buffer at least every 900 um and a leaf buffer outside the
macro face. The upper levels take a double-spacing rule, and balance buffers
after the tree bring the earlier regions and branches to the latest root.
The tree reaches 3,721 flops and 18 SRAM clock pins (``clk0`` and ``clk1`` of
each macro). The ADC capture and readout blocks balance to the same insertion.
``ctl_clk`` has a small tree of its own.

Insertion delay is at most 3.5 ns and skew at most 0.6 ns at every corner,
and every clock pin sees a slew of at most 150 ps at tt_025C_1v80. Insertion
and skew are measured by scripts/clock_tree_check.tcl, one corner to a
session, on the extracted parasitics of the sign-off run at that corner and
with the func constraints, their 5% OCV and the SRAM derate. The sinks are
every register clock pin of ``smp_clk``, gated ones included, and both clock
pins of each SRAM. The clock gates pass the clock on and are not sinks.
Insertion is the latest arrival of the rising edge at any sink, counted from
the ``smp_clk`` port, and skew is the latest arrival less the earliest.

The two clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells behind the
``clock_gate`` wrapper (``u_averager.u_gate.u_cell`` and
``u_estimator.u_gate.u_cell``). Their test enable is ``scan_en``, which opens
them for the gated flops to shift in ``shift`` mode. The sequencer, the memory
wrappers and their read-data capture registers stay on the ungated clock.

8 Resets
========

Each clock domain has its own active-low reset, ``smp_rst_n`` and
``ctl_rst_n``.

``smp_rst_n`` is synchronized by two flip-flops for assertion as well as
release, and every sample-domain register that needs a reset takes it
synchronously. A reset therefore begins and ends on a clock edge and never
cuts an SRAM access short. An asynchronous assertion is avoided because it
could change the address and chip select of an SRAM inside their setup window
and damage a stored word (loure-tical design review, case S1). Note that this
reset acts only while ``smp_clk`` runs. The data pipeline registers have no
reset.

``ctl_rst_n`` asserts asynchronously, and its release is synchronized by two
flip-flops on ``ctl_clk``. The hold registers of the control port have no
reset (section 6).

With ``test_mode`` at 1 the reset ports drive the registers directly, and the
resets are controlled from the pins during scan. The minimum lengths and the
effect of a reset of one domain alone are given in the loure-tical interface
specification, section 7.

9 Test
======

The block has full scan. Every flop is a scan flop except the first stage of
each synchronizer (``meta_q``), and no chain ends on one. The chains are
listed below.

=======  =======  ================================================
Chain    Clock    Contents
=======  =======  ================================================
0 to 6   smp_clk  Sample-domain flops, balanced in length
7        ctl_clk  Control-domain flops
=======  =======  ================================================

No chain crosses between the clock domains. At about 7,000 sample-domain flops
each of chains 0 to 6 holds about 1,000, and the exact lengths are set at the
first synthesis. The scan ports are in the RTL with ``scan_out`` tied low, and
the flow replaces the flops and stitches the chains by placement. The SRAMs
are not scanned and are deselected while ``test_mode`` is 1.

10 Floorplan
============

10.1 Outline and sizes
----------------------

The die is a 3:2 rectangle, wider than high, and the core is inset from it by
a fixed margin m on each side. Utilization is the standard-cell area of the
synthesized netlist plus the macro area, over the core area, as
``initialize_floorplan -utilization`` computes it. It is 46% at floorplan.

The macro area and the core follow from the relations below, where A_cell is
the standard-cell area::

    A_macro = 8 x 683.1 um x 416.54 um + 479.78 um x 397.5 um
            = 2,276,308 um2 + 190,713 um2 = 2.467 mm2

    A_core  = (A_cell + A_macro) / 0.46
    A_core  = W_core x H_core
    W_core  = 1.5 x H_core + m          (die 3:2, margin m on each side)

The floorplan figures are listed below.

==============================  ====================================  ===================================
Figure                          Value                                 Derivation
==============================  ====================================  ===================================
Standard-cell area A_cell       0.293 mm2 at TAPS = 4                 Synthesized netlist
Core area, width and height     5.989 mm2, 3,000 x 1,996 um           Formulas above
North macro row                 2,912.4 um                            4 x 683.1 + 3 x 60
North-east corner               W_core - 2,912.4 um, at least 160 um  57 pins x 2.76 um = 157.3 um
Least core width                3,072.4 um                            2,912.4 + 160
Strip, averager row             25 um at least                        To the north core edge
Strip, template row             40 um at least                        To the south core edge
Channel between macros          60 um at least
Logic band height               H_core - 898.1 um at most             H_core - 2 x 416.54 - 25 - 40
==============================  ====================================  ===================================

Neglecting m, a core 3,072.4 um wide has an area of 6.293 mm2. The north row
and the free corner therefore fit only if the synthesized cell area is at
least 0.46 x 6.293 - 2.467 = 0.428 mm2. With less, the rows are re-planned by
the same rules: the macro read pins face the logic, channels stay at 60 um or
more, the strips stay and the north-east corner stays free.

10.2 Macro placement
--------------------

The macros obstruct met1 to met4 over their whole area. No signal crosses a
macro, and the channels are routing resources. The signal pins of a 512x32
macro in R0 lie on all four faces, as listed below.

=====  ===================================================================
Face   Pins
=====  ===================================================================
South  ``din0``, ``dout0``, ``wmask0``, ``addr0[1:0]``, ``addr1[8:7]``
West   ``clk0``, ``csb0``, ``web0``, ``addr0[8:2]``
North  ``dout1``, ``clk1``, ``addr1[1:0]``
East   ``csb1``, ``addr1[6:2]``
=====  ===================================================================

The averager row is placed along the north edge and flipped (MX) to turn its
port 1 read data south, towards the logic. The template row is placed along
the south edge in R0, where its port 1 read data already faces north. H is
placed in the logic band beside the estimator.

The far face of each 512x32 macro still carries 40 used nets (``din0``,
``wmask0``, ``addr0[1:0]`` and ``addr1[8:7]``). Each row therefore keeps a
routing strip to its core edge under a soft placement blockage, and the
far-face nets of each macro come through its adjacent side channel. The strip
keeps its rows, so the tie cells of the far-face pins and the repair buffers
of the far-face nets are legalized inside it, beside their pins, while global
placement puts no logic there. Averager write data
goes round the short side of the macro through that channel, which is a
full-cycle path. Control reads of the template use port 1, which keeps its far
face at 40 nets rather than 72.

The synthesized core is narrower than the 3,072.4 um that the north row and
the free corner need, so the floorplan script steps A3 down by one 60 um
channel, on the 6.9 um grid. A0 to A2 stay on the north edge, A3 keeps its own
strip, and the north edge above A3 joins the free corner, which is then 830
um long.

The gap between T1 and T2 carries the south pins and the ``smp_clk`` entry,
and ``ctl_port`` is placed next to it. The ``capture`` input registers sit at
the west pins. The output registers sit at the east end of the logic band next
to the north-east corner, where they serve the east pins of the base revision
and the north pins of the ECO alike. The floorplan script places the macros
from the core width, and the north-east corner keeps what the north row leaves
free. The plan is sketched below, north at the top::

        north edge: cor_* after the ECO, in the north-east corner
     +--------------------------------------------------+---------------+
     |  strip, 25 um                                    |               |
     |  A0 (MX)     A1 (MX)     A2 (MX)     A3 (MX)     |      free     |
     |             read data faces south                |     corner    |
     |                                                  +---------------+
     |  capture --> window bus --> FIR path groups --> output           |--> east edge:
     |  (west)                      0 to 3            registers         |    cor_* (base)
     |                                                                  |
     |              estimator        H                                  |
     |             read data faces north                                |
     |  T0 (R0)     T1 (R0)    clock entry,   T2 (R0)     T3 (R0)       |
     |                         ctl_port                                 |
     |  strip, 40 um                                                    |
     +------------------------------------------------------------------+
        south edge: pulse_mark, ctl_*, clocks, resets, test

11 Power grid
=============

The grid has met1 rails along the cell rows, vertical met4 straps and
horizontal met5 straps. Met5 belongs to the chip grid, and the met5 straps of
the block follow its width and pitch and carry the supply pins. The SRAM
supply rings, on met4, join the met5 straps that cross them. Signals and
clocks use met1 to met4 only. The layers are listed below.

=====  ==========  =========================================================
Layer  Direction   Use
=====  ==========  =========================================================
met1   horizontal  Cell rails
met4   vertical    Straps, joined to the met1 rails and the met5 straps
met5   horizontal  Straps 1.6 um wide on a 27.2 um pitch, block supply pins
=====  ==========  =========================================================

Static drop is at most 3% per rail, measured from the met5 supply pins with
each SRAM taken at 8 mW. The current per rail is derived below. The logic
figure is an estimate and is replaced by the workload power once the netlist
exists.

===================  ==================  ================
Item                 Derivation          Value
===================  ==================  ================
SRAM power           9 x 8 mW            72 mW
Logic power          estimate            40 mW
Current per rail     112 mW / 1.8 V      62 mA
Drop allowed         3% of 1.8 V         54 mV
Current per SRAM     8 mW / 1.8 V        4.4 mA
===================  ==================  ================

12 Timing budgets
=================

The budgets are for the slow corner. Port budgets count from the mean clock
arrival at the registers, and the clock insertion cancels at the ports. The
register-to-register budget follows from the period less the uncertainty and
the clock-to-output (0.79 ns) and setup (0.51 ns) of a
``sky130_fd_sc_hd__sdfxtp_1`` scan flop::

    12.121 - 0.36 - 0.79 - 0.51 = 10.46 ns
    10.46 / 1.05                =  9.96 ns    logic under the 5% late derate
     9.96 - 0.6                 =  9.36 ns    with the full skew against the path

A stage therefore has about 10.0 ns of logic, and 9.4 ns where the clock skew
falls against the path. The budgets at the ports and the SRAM outputs are
listed below.

===========================================  ==============================  ==========
Path                                         Derivation                      Budget
===========================================  ==============================  ==========
``adc_*`` pin to capture register, base      12.121 - 4.8 - 0.36             6.96 ns
``adc_*`` pin to capture register, ECO       12.121 - 6.0 - 0.36             5.76 ns
Output register to ``cor_*`` pin, base       12.121 - 4.8 - 0.36             6.96 ns
Output register to ``cor_*`` pin, ECO        12.121 - 6.3 - 0.36             5.46 ns
``pulse_mark`` pin to register               12.121 - 5.454 - 0.36           6.31 ns
Control port pins                            50 - 22.5 - 0.36                27.14 ns
Scan pins in ``shift``                       40 - 18 - 0.36                  21.64 ns
SRAM read data to capture register           6.06 - 0.36 - 0.58 - 0.51       4.61 ns
===========================================  ==============================  ==========

The output budgets include the clock-to-output of the register, and the ECO
output budget also covers the wire from the east end to the north-east corner.
The base revision is held to the ECO input budget of 5.76 ns already, because
the ECO leaves the input side and the clock tree as they are. The SRAM read
budget is half a period less the uncertainty, the kit delay from the falling
edge to ``dout`` (0.53 ns at the largest load, with the 10% derate 0.58 ns)
and the setup of the capture flop. Where the full 0.6 ns of skew falls against
it, 4.0 ns remain. The figure rests on the typical-only SRAM Liberty and is an
estimate.

Hold is checked at both corners with 0.05 ns uncertainty and minimum port
delays of 0 ns. The trial netlist must close placed timing at the slow corner,
with scan flops, clock gates, OCV and uncertainty in, to within 5% of the
period (worst slack no worse than -0.61 ns) before the full flow starts.

13 ECO revision
===============

After netlist freeze the readout block moves to the north side of the block.
The ECO revision is a script on the routed base database that moves the 57
``cor_`` pins (``cor_data`` and ``cor_valid``) to the north edge in the
north-east corner, and meets an input delay of 6.0 ns and an output delay of
6.3 ns. The clock tree is frozen. No clock buffer or clock gate is added,
moved or resized, and insertion and skew stay within section 7. At most 3% of
the instances are added or moved, and the SRAMs stay in place.

The RTL is unchanged. The ECO database is proved equivalent to it and signed
off with its own configuration, ``loure_tical_eco``, which has the same
limits, a table of frozen items and the ECO budgets. The pin move was tried on
the base floorplan before freeze (run 08). On the signed-off base it added,
moved and resized no cell, and the ECO revision passed its sign-off (run 13).

13.1 Logic revision 1.1
-----------------------

Release 1.1 adds the read-only register ``SWAP_COUNT`` (loure-tical interface
specification, sections 3.4 and 5.3) and sets ``ID`` to 0x4C540101. The count
is kept in the control port's sample side. Its strobe repeats the capture
unit's swap condition (``adc_frame`` with the armed swap and no swap in the
previous cycle), so it counts in the cycle whose closing edge performs the
swap, and a read that executes in that cycle returns the count before it. A
decode flag ``is_swap_count`` is registered with the other targets of an
access, and the read multiplexer takes the count after every other register.

Revision 1.1 reaches the layout as a functional ECO on release 1.0's routed
base, not as a new run of the flow. The 1.1 RTL is synthesized with the
flow's settings, and the changed registers' fan-in cones of that netlist are
taken into the routed 1.0 database. Nets of the cone that are equal in
function to a net of the base are joined to that net, so only the changed
logic is new, and the gates that are left without loads are removed. The new
flops are scan flops, stitched into the existing chains, and their clock
pins join the leaf nets of ``smp_clk`` next to them. Every other cell stays
in place and only the nets whose pins changed are routed again. The bound is
1% of 1.0's 53,945 placed cells (539) for the patch, and 3% (1,618) together
with the repair of the SRAM input slew.

The routed patch is then repaired for timing with the sign-off extraction's
parasitics, by sizing, so that every net keeps its extracted wire while the
repair works: first against the base's constraints, then, for the paths from
``adc_*``, against the north revision's, whose budget for those inputs is
6.0 ns where the base's is 4.8 ns. The north revision starts from this
database and its ECO changes only the ``cor_*`` nets, so those paths are the
same wires in both. An SRAM input that resizing its driver cannot bring under
0.45 ns gets a buffer of its own (buf_8), which drives that pin alone over
a short wire: it is put 120 um from the pin on the line to the driver, and
legalized into the nearest free site. Only the cells that the repair changed
are legalized, and only their nets are routed again. Antenna repair (a diode
where a rerouted net breaks the kit's ratio, then the routing of that net)
follows each routing, before the timing repair so that the repair sees the
diodes' load. Before the repair, the nets that the first routing guided by
their pins' box are given guides along their routed wires, since a box
makes the detailed router's repair of a fault on such a net search the
whole box on one thread. A second round of the repair, on the routed
result with its own extraction, works to 0.15 ns of setup slack, because
rerouting the first round's nets moves the worst path by about 0.1 ns.

The north revision of 1.1 is the I/O ECO of section 13, run on the 1.1 base.

13.2 Release 1.2 and its spare cells
------------------------------------

Release 1.2 is the 1.1 logic, with the control port's hold of the read word
through a sample-domain reset (section 6), taken through the whole flow
again, on release 1.0's outline, core, macro places, pins, power grid and
keep-outs, with
spare-cell islands added so that a later fix can be made in metal alone. The
flow closes the paths from ``adc_*`` at the north revision's 6.0 ns budget,
so that one base serves both revisions, and holds every SRAM input to
0.5 ns after the clock tree. The north revision is the I/O ECO of section 13
on the 1.2 base, with the 3% bound counted against the placed cells of the
ECO database.

The islands are placed by the flow stage ``spare_cells.tcl`` right after
global placement, where the flops' density is known, and legalized with the
rest of the design. They are fixed from detailed placement on, so that the
tree, the repairs and routing work around them. The placement improvement
pass keeps the stock bound of 5 sites and 1 row, so that no flop leaves the
islands' reach after they are placed. Every flip-flop must have a
spare of each type within 150 um (Manhattan, centre to centre). The stage
counts the design's flops in 20 um bins and covers them greedily: the bin
centre that reaches the most uncovered flops within 110 um becomes the next
island, until every flop is reached. The 40 um left of the bound take up the
bin size, the 24 um width of an island over two rows and legalization. An
island keeps its centre 60 um from every SRAM, and a bin centre closer than
that is moved out by the shortest way. The rows along an SRAM's pin edge
hold its capture registers and the escapes of its ``dout`` nets, and islands
nearer than that left global routing with 11 to 22 overflows at the SRAM pin
edges in run 30, where none remained once they were removed. A second pass
covers the flops of the regions where late changes are likeliest at 100 um,
counting the islands already placed. These are the control port's
register file, read multiplexer and ``SWAP_COUNT`` (``u_ctl``), the
estimator's sequencer, the capture unit's shadow and swap registers, and the
capture registers at the SRAM ``dout`` pins (``u_mem*``, ``u_history``).

Each island holds the mix below, chosen from the cells that the synthesized
netlist uses most and from the edits that a metal fix makes. The table gives
each spare cell, its count in an island and its use.

=========================  =====  ==============================================
Cell (sky130_fd_sc_hd)     Count  Use in a metal fix
=========================  =====  ==============================================
sdfrtp_1                   2      Add a register or a two-flop synchronizer,
                                  with the design's own scan flop and reset
nand2_1                    2      Gate a term (the design's most used gate)
inv_1                      2      Invert a term
nor2_1                     1      Gate a term of the other polarity
nand3_1                    1      Gate with two conditions
a21oi_1                    1      Force a term (AND-OR with inversion)
o21ai_0                    1      Force a term (OR-AND with inversion)
xor2_1                     1      Invert a term under a condition, compare
mux2_2                     1      Mux in a constant or another source
conb_1                     1      The island's own tie cell
=========================  =====  ==============================================

Every spare input is tied low through the island's tie cell, the spare
flops' resets (``RESET_B``) are tied high, and every output is left open. The
spare flops' clock pins are tied low as well, so they are no sink of the
tree. Spare instances are named ``spare_<island>_<cell>_<n>`` and their tie
nets ``spare_<island>_lo`` and ``spare_<island>_hi``, and no other instance
is named ``spare_*``. The gates and tie nets are marked dont_touch, so that
the resizer leaves them alone, while the flops stay free, because the clock
tree builder stops on a dont_touch flop.

In run 33, at the placement density of 0.35 that release 1.2 takes, the two
passes placed 120 islands, so the design holds 1,560 spare cells (120
islands of 13, 14,414 um2). That is 3.13% of the 49,903 design cells at
global placement and 2.82% of the 55,385 design cells of the routed base
(scripts/spare_share.py), against about 2% planned and 3% at most. The
count is set by the 150 um bound over a layout whose flops lie in two
central lobes and along the edges of nine SRAMs, and by the 60 um that the islands keep from the SRAMs, which splits
the islands along the SRAM edges from those of the logic. At the density of
0.50 (run 30) the same bound needed 104 islands (2.71% at global
placement); the lower density, which the routing of the 1.2 netlist needs
(run 32), spreads the flops over a larger area, and that is the reason for
the share over 3% at global placement. The spares raise the routed base's
utilisation (standard cells and SRAMs over the core) from 47.69% to
47.93%.

The checks treat the spares as follows.

=======================  ======================================================
Check                    Treatment of ``spare_*``
=======================  ======================================================
Equivalence (sign-off)   Nothing is excluded. The spares drive no net, so they
                         add no observable logic to the routed netlist.
Scan                     The spare flops are on no chain. The scan shift and
                         the floorplan check count them apart by name.
Clocks                   The spare flops' clock pins are tied low, so the tree
                         and its checks see no spare sink.
Unconstrained endpoints  Sign-off is run unchanged. The CI check lists the
                         spare flops' findings apart by name, and still fails
                         on a design flop without a clock.
Electrical               Nothing is excluded. Tied inputs and open outputs
                         load no net of the design.
Power                    Nothing is excluded. The spares leak, and their
                         leakage is part of the reported power.
Spare reach (own)        Per spare type, the count and the largest distance
                         from any design flop to its nearest spare of that
                         type. It fails over 150 um.
=======================  ======================================================

14 Sizing
=========

``TAPS``, the number of taps per path, is the parameter of ``loure_tical``
that sets the size. It may be set from 4 to 8. The first synthesis gave
63,254 cells at 6 taps, so it was set to 4, whose 48,543 cells come nearest
the planned 39,000. The quantities that follow from it are listed below.

================================  ===============  ==========  ==========
Quantity                          Formula          TAPS = 4    TAPS = 6
================================  ===============  ==========  ==========
Multipliers                       4 x TAPS         16          24
Coefficient set                   40 x TAPS bits   160 bits    240 bits
Outputs mixing two sets at swap   TAPS - 1         3           5
Latency, pin to pin               7 cycles         7 cycles    7 cycles
Cells after synthesis             --               48,543      63,254
================================  ===============  ==========  ==========

The window of cycles t-1 to t+1 and the latency are the same for any ``TAPS``
from 4 to 8.

15 RTL freeze
=============

The RTL of release 1.0 was frozen at commit a4fc895, the last change that
the first full pass called for (the chip-select assertions, which synthesis does not see; the
placed database is unchanged by it). After freeze an RTL change needs a reason
from a report, a review or a failing test, written in its commit. The one
change since is the interface change of release 1.1 (section 13.1), commit
59046b4. The figures
that fix the outline are listed below.

==============================  ==========================  ===================================
Figure                          Value                       Source
==============================  ==========================  ===================================
Standard-cell area              292,901 um2                 Synthesized netlist, TAPS = 4
Macro area                      2,467,021 um2               8 x 683.1 x 416.54 + 479.78 x 397.5
Utilization at floorplan        46.08%                      (cells + macros) / core
Core                            3,000.1 x 1,996.5 um        5.989 mm2, on the row grid
Die                             3,029.9 x 2,019.9 um        3:2, margins of 15 and 10 um
==============================  ==========================  ===================================
