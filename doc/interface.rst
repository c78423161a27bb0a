==========================================
loure-tical interface specification
==========================================

loure-tical corrects the offset, gain and sampling skew of the four paths of
an interleaved ADC on the running sample stream, and estimates those errors
from a calibration transient. This document gives what is seen at its ports
and registers. Every rule that verification needs is stated here once.

1 Ports
=======

The ports of ``loure_tical`` are listed in the table below. Path p of a
sample bus occupies the bits given in the description.

=================  ===  ======  =======  ==============================================
Port               Dir  Width   Clock    Description
=================  ===  ======  =======  ==============================================
smp_clk            in   1       --       Sample clock, 82.5 MHz
smp_rst_n          in   1       --       Sample-domain reset, active low
adc_data           in   48      smp_clk  Path p in bits 12p+11:12p, two's complement
adc_frame          in   1       smp_clk  1 in the first cycle of a record
pulse_mark         in   1       smp_clk  One-cycle calibration marker
cor_data           out  56      smp_clk  Path p in bits 14p+13:14p, two's complement
cor_valid          out  1       smp_clk  cor_data carries corrected samples
ctl_clk            in   1       --       Control clock, 20 MHz, asynchronous
ctl_rst_n          in   1       --       Control-domain reset, active low
ctl_req            in   1       ctl_clk  Access request
ctl_we             in   1       ctl_clk  1 for a write
ctl_addr           in   16      ctl_clk  Word address
ctl_wdata          in   32      ctl_clk  Write data
ctl_ack            out  1       ctl_clk  Access acknowledge
ctl_rdata          out  32      ctl_clk  Read data, valid while ctl_ack is 1
test_mode          in   1       --       0 in functional operation
scan_en            in   1       --       0 in functional operation
scan_in            in   8       --       Scan chain inputs
scan_out           out  8       --       Scan chain outputs, 0 in the RTL
=================  ===  ======  =======  ==============================================

A cycle of ``smp_clk`` is named after the value on the pins during it. The
sample on ``adc_data`` in cycle t carries samples 4t+p of the full-rate
stream, path p carrying sample 4t+p.

2 Number formats
================

The formats are listed below. Qm.n means a two's complement number with n
fraction bits.

=======================  ======  ======  ========================================
Quantity                 Bits    Format  Unit
=======================  ======  ======  ========================================
ADC sample               12      Q12.0   ADC LSB
Offset                   14      Q12.2   ADC LSB
Corrected sample         14      Q12.2   ADC LSB
Tap coefficient          10      Q2.8    --
Gain                     16      Q2.14   --
Skew                     16      Q1.15   sample periods
Polynomial coefficient   16      Q2.14   tap units
Template expected        16      Q14.2   ADC LSB, bits 15:0 of a template word
Template derivative      16      Q16.0   bits 31:16 of a template word
Averager entry           32      Q30.2   sum of corrected samples
=======================  ======  ======  ========================================

``sat_n(v)`` clamps v to the range of an n-bit two's complement number.
``v >>> s`` is an arithmetic shift right, rounding toward minus infinity.

3 Correction
============

3.1 Offset subtraction
----------------------

For sample n of path p, with x the ADC code and o the active offset of path p::

    y[n] = sat_14(4 * x[n] - o)

A clipped code therefore stays at its own full scale for an offset of either
sign (x = -2048 with o = +2 gives -8192, not +8190).

3.2 FIR
-------

Each path has ``TAPS`` coefficients c[p][0] to c[p][TAPS-1]. With
h = ceil(TAPS/2) - 1, the corrected output for sample n = 4t+p is::

    acc     = sum over j of c[p][j] * y[n - h + j]        (exact)
    out[n]  = sat_14((acc + 128) >>> 8)

so at ``TAPS`` = 6 output n uses y[n-2] to y[n+3]. The coefficient c[p][h]
is the centre tap, and c[p][h] = 256 with all other taps 0 passes y
unchanged.

3.3 Latency and valid
---------------------

The corrected value of the sample on ``adc_data`` in cycle t is on
``cor_data`` in cycle t+7, for every path and every ``TAPS``. The latency
does not vary.

After ``smp_rst_n`` rises, with its rise at least 1 ns from a rising edge of
``smp_clk``, number the following rising edges e1, e2 and so on. The first
cycle captured after reset is the cycle that ends at e3. ``cor_valid`` is 0
up to e10 and 1 from e10 on: the first valid output is the one of the cycle
that ends at e4, the first whose whole window (cycles ending at e3, e4 and
e5) was captured after reset. ``cor_valid`` then stays 1 until the next
sample-domain reset. While ``cor_valid`` is 0, ``cor_data`` is 0. Section 7.3
gives the edges in test mode.

3.4 Coefficient swap
--------------------

The block holds an active set (4 offsets and 4 x ``TAPS`` taps) and a shadow
set of the same shape. A swap copies the whole shadow set into the active set.
A swap is pending once the estimator has completed the shadow set, or the
control port has requested one (``CTRL.SWAP``, section 5.3). While a swap is
pending, the next record start performs it: if ``adc_frame`` is 1 in cycle t,
the swap was pending in cycle t-1, no swap was performed in cycle t-2 or t-1
and no ``CTRL.CANCEL`` executed in cycle t-3 or t-2, then

- samples 4t and later are corrected with the new offsets, earlier samples
  with the old ones;
- outputs 4t and later are computed with the new taps, earlier outputs with
  the old ones.

All four paths change in the same cycle. At ``TAPS`` = 6, outputs 4t-3 to
4t-1 combine old taps with some new-offset samples, and outputs 4t and 4t+1
combine new taps with some old-offset samples, which is T-1 = 5 outputs in
total. The reference model reproduces this exactly. The swap clears the
pending flag at the edge that ends cycle t+1, so a shadow write or
``CTRL.SWAP`` that executes in cycle t+1 still meets a pending swap. A swap
that becomes pending in cycle t waits for the next record start.

Each swap that is performed, by the estimator or by the control port,
increments ``SWAP_COUNT`` (section 5.3) at the edge that ends cycle t, so the
count is new from cycle t+1. A read of ``SWAP_COUNT`` that executes in cycle t
returns the count before this swap. A cancelled swap is not performed and is
not counted.

4 Calibration sequence
======================

4.1 States
----------

The sequencer states, read in ``STATUS.STATE``, are listed below.

=====  ==========  ===================================================================
Code   State       Activity
=====  ==========  ===================================================================
0      IDLE        Nothing runs; control-port swaps and shadow writes are accepted
1      ACCUMULATE  The averager adds marker-locked windows
2      DRAIN       The last read-modify-write retires
3      PASS        The estimator walks the averages and fills the shadow set
4      WAIT        The estimator's swap is pending, waiting for a record start
=====  ==========  ===================================================================

The sequencer moves from IDLE to ACCUMULATE at the end of a cycle in which
``CTRL.LOOP`` is 1 and no swap is pending. ACCUMULATE ends after 2^K windows,
DRAIN then lasts until the last write has retired, and PASS ends with the
shadow set complete. WAIT ends one cycle after the swap, so after a swap in
cycle t the sequencer is in ACCUMULATE (or IDLE, if ``CTRL.LOOP`` is 0) from
cycle t+2. A cancel ends WAIT and returns the sequencer to IDLE. K and DELAY
are taken from ``AVG_CFG`` when ACCUMULATE starts, and the shifts from
``STEP`` when PASS starts.

4.2 Averaging
-------------

In ACCUMULATE the averager arms on ``pulse_mark``. For a marker in cycle m,
entry i (0 to 511) of path p's averager memory receives the corrected output
of sample 4(m+D+i)+p, where D is ``AVG_CFG.DELAY``. The first window of an
ACCUMULATE writes that value, sign-extended to 32 bits. Each later window
adds it to the entry. A window is open from its marker cycle m to cycle
m+D+511. A marker in an open window, in the cycle in which the sequencer
enters ACCUMULATE, or in ACCUMULATE after the last window has closed is
ignored and counted in ``MISSED`` (saturating at 65535). ``MISSED`` counts a
marker of cycle m from cycle m+2. A marker outside ACCUMULATE is ignored and
not counted. After 2^K windows (K = 0 to 8) the sequencer moves to DRAIN.
With the marker of the last window in cycle m, the last cycle of ACCUMULATE
is m+D+517, DRAIN takes cycles m+D+518 to m+D+520, and PASS is entered in
cycle m+D+521.

4.3 Estimator pass
------------------

For each path p and entry i, with A the averager entry, E the expected value
(bits 15:0) and G the derivative (bits 31:16) of template word i of path p::

    r   = (A >>> K) - E
    S0 += r
    S1 += r * E
    S2 += r * G

The sums start at 0 for each path and are exact (48 bits are enough). The
path's candidate state is then::

    offset' = sat_14(offset + (S0 >>> STEP.OFFSET))
    gain'   = sat_16(gain   - (S1 >>> STEP.GAIN))
    skew'   = sat_16(skew   - (S2 >>> STEP.SKEW))

and its shadow taps follow from the polynomial table P (entries P0[j],
P1[j], P2[j] for tap j, section 6.3)::

    q     = (skew' * skew') >>> 15
    v[j]  = P0[j] + ((P1[j] * skew') >>> 15) + ((P2[j] * q) >>> 15)
    c[j]  = sat_10((gain' * v[j] + 2^19) >>> 20)

The shadow offset of path p is offset'. The estimator's committed state
(offset, gain, skew of each path) takes the candidate values only when the
swap is performed. A cancel discards the candidate state and leaves the
shadow set as the pass wrote it, so the next pass starts again from the state
that matches the active set.

A pass takes at most 2,200 cycles from the cycle in which PASS is entered to
the cycle in which the shadow set is complete (the first cycle of WAIT).
``PASS_CYCLES`` holds that count for the last pass. The estimator's swap is
pending from that cycle, so the set of a pass entered in cycle P is swapped in
by the first record start in or after cycle P+PASS_CYCLES+1 (section 3.4).

4.4 History log
---------------

Each pass writes a 16-word record into the history memory at word addresses
16n to 16n+15, where n is the pass count modulo 16, before it enters WAIT.
The words are listed below.

=========  ==================================================
Word       Content
=========  ==================================================
0          Pass count, starting at 1 for the first pass
1 to 4     Path 0 to 3: gain' in bits 31:16, offset' in bits 13:0 (sign-extended to bit 15)
5 to 8     Path 0 to 3: skew' in bits 15:0, sign-extended
9 to 12    Path 0 to 3: S0, bits 31:0
13         K in bits 3:0, STEP in bits 29:8 as in the register
14 to 15   0
=========  ==================================================

5 Control port
==============

5.1 Handshake
-------------

The port uses a four-phase handshake on ``ctl_clk``. The master raises
``ctl_req`` only while ``ctl_ack`` is 0, and holds ``ctl_we``, ``ctl_addr``
and ``ctl_wdata`` from the cycle in which it raises ``ctl_req`` until
``ctl_ack`` is 1. ``ctl_rdata`` is valid while ``ctl_ack`` is 1 (0 after a
write). The master then drops ``ctl_req``, and ``ctl_ack`` falls at the next
rising edge of ``ctl_clk`` at which ``ctl_req`` is seen at 0. One request
gives at most one access and exactly one acknowledge.

The block registers address, write enable and data in ``ctl_clk`` registers
without reset when it launches a request into the sample domain, so they stay
stable until the sample side has finished with them. The request crosses
through a two-stage synchronizer, the access executes in the sample domain,
and the acknowledge returns through another. Read data is registered in the
sample domain at execution and captured in ``ctl_clk`` with the
acknowledge.

An access that meets no resource in use is acknowledged within 8 rising
edges of ``ctl_clk`` after the edge that sees ``ctl_req`` at 1, at the
clock ratio of the specification (50 ns against 12.121 ns).

5.2 Outcomes where requests meet
--------------------------------

Where a control access meets a resource in use it has the outcome given in
the table below. An access is held only behind an event that the block
bounds.

==========================================  ==========================  ==============================================================================================
Access                                      While                       Outcome
==========================================  ==========================  ==============================================================================================
Template write or read, polynomial write    PASS                        Held until PASS ends, at most 2,200 cycles
Shadow write, estimator-state write         not IDLE, or swap pending   Acknowledged, discarded, ``ERROR.SHADOW`` set
``CTRL.SWAP`` = 1                           not IDLE                    Acknowledged, the whole write discarded (``LOOP`` and ``CANCEL`` included), ``ERROR.SWAP`` set
``CTRL.SWAP`` = 1                           IDLE                        Swap pending (no change if already pending)
``CTRL.SWAP`` and ``CTRL.CANCEL`` = 1       IDLE                        As ``CTRL.CANCEL`` = 1 alone
``CTRL.CANCEL`` = 1                         swap pending                Pending cleared at the edge that ends the second cycle after the cancel, WAIT then goes to IDLE,
                                                                        candidate state discarded
``CTRL.CANCEL`` = 1                         no swap pending             No effect
``CTRL.CANCEL`` = 1 in cycle t-1, t or t+1  swap performed in cycle t   The swap is performed, the cancel has no effect
Averager read                               not IDLE                    Acknowledged, reads 0, ``ERROR.AVERAGER`` set
History read                                the 16-word log is written  Held until the log ends, at most 16 cycles
Any access                                  unmapped address            Acknowledged, reads 0, writes ignored
Write to a read-only register               any                         Acknowledged, ignored
==========================================  ==========================  ==============================================================================================

A control write that is accepted in IDLE in the same cycle in which the
sequencer would leave IDLE is ordered before the sequencer: a ``CTRL.SWAP``
in that cycle makes the swap pending and the sequencer stays in IDLE.
``AVG_CFG`` and ``STEP`` writes are always accepted and act at the next
ACCUMULATE or PASS.

5.3 Register map
----------------

The registers are listed below. Addresses are word addresses. Unused bits
read 0.

=============  ============  ====  ========================================================================================
Address        Name          Type  Fields
=============  ============  ====  ========================================================================================
0x0000         ID            RO    0x4C540101
0x0001         CTRL          RW    0 LOOP, 1 SWAP (write 1, reads 0), 2 CANCEL (write 1, reads 0)
0x0002         STATUS        RO    2:0 STATE, 4 PENDING, 5 ABORTED, 8 VALID (cor_valid), 31:16 MISSED
0x0003         ERROR         W1C   0 SHADOW, 1 SWAP, 2 AVERAGER
0x0004         AVG_CFG       RW    3:0 K (writes above 8 store 8), 31:16 DELAY
0x0005         STEP          RW    5:0 OFFSET, 13:8 GAIN, 21:16 SKEW (shift counts, 0 to 47, larger values are not allowed)
0x0006         PASS_COUNT    RO    Completed passes
0x0007         PASS_CYCLES   RO    Length of the last pass in cycles
0x0008         SWAP_COUNT    RO    15:0 coefficient swaps performed, wraps from 65535 to 0
0x0010+p       OFFSET[p]     RW    13:0 committed offset of path p (reads sign-extended)
0x0014+p       GAIN[p]       RW    15:0 committed gain of path p
0x0018+p       SKEW[p]       RW    15:0 committed skew of path p (reads sign-extended)
0x0020+4j+c    POLY[j][c]    RW    15:0 coefficient Pc[j], c = 0 to 2, j < TAPS
0x0040+8p+j    SHADOW[p][j]  RW    9:0 shadow tap j of path p, j < TAPS (reads sign-extended)
0x0060+p       SHADOW_OFF    RW    13:0 shadow offset of path p (reads sign-extended)
0x1000+512p+i  TEMPLATE      RW    Template word i of path p
0x2000+512p+i  AVERAGE       RO    Averager entry i of path p
0x3000+i       HISTORY       RO    History word i, i < 256
=============  ============  ====  ========================================================================================

Every other address is unmapped. ``ABORTED`` is set by an access aborted
across a sample-domain reset (section 7) and cleared by reading ``STATUS``.
It is held in the sample domain, so a sample-domain reset clears it and a
control-domain reset leaves it.

After a sample-domain reset the active and shadow sets and the committed
state are the identity: all offsets 0, c[p][h] = 256 and other taps 0, gain
0x4000, skew 0. The polynomial table resets to P0[h] = 0x4000 and all other
entries 0, so a pass with zero residuals reproduces the identity taps.
``CTRL``, ``ERROR``, ``AVG_CFG``, ``STEP``, ``PASS_COUNT``, ``PASS_CYCLES``,
``SWAP_COUNT`` and ``MISSED`` reset to 0. Memory contents are kept.

6 Clock gating and memories
===========================

The averager's clock gate is open in ACCUMULATE and DRAIN, and the
estimator's in PASS. Both are also open while the sample domain is in reset.
A gate that is open in a cycle passes the rising edge of ``smp_clk`` that ends
the cycle, and a closed gate passes none. A memory chip select driven by a
gated unit is never active while that unit's gate is closed. Control-port
accesses to the memories are driven from ungated logic and may select a
memory while its unit's gate is closed. In ``test_mode`` every chip select is
inactive.

7 Resets
========

7.1 Sample domain
-----------------

``smp_rst_n`` is synchronized in the sample domain for both assertion and
release by two flip-flops, and every sample-domain register is reset
synchronously from the result, so a reset begins and ends on a clock edge and
never cuts a memory access short. The sample domain is in reset from the
second rising edge after ``smp_rst_n`` falls to the second rising edge after
it rises. The minimum low time of ``smp_rst_n`` is 2 periods of ``smp_clk``
(24.3 ns).

A sample-domain reset alone returns the sequencer to IDLE, clears the
pipeline (``cor_valid`` falls at the third rising edge after ``smp_rst_n``
falls), and resets every sample-domain register as in section 5.3. It leaves
the control domain as it is.

An access whose request reaches the sample side after the reset has begun
executes when the reset ends. An access that the sample side had completed
when the reset began (a memory read once its data had returned) is
acknowledged with its own result, possibly while the sample domain is still
in reset. Any other access in flight when the reset began is acknowledged
after the reset ends with read data 0, and ``STATUS.ABORTED`` then reads 1.
In each case the access executes at most once, and its read data are stable
while ``ctl_ack`` is 1.

7.2 Control domain
------------------

``ctl_rst_n`` resets the control domain asynchronously, and its release is
synchronized by two flip-flops on ``ctl_clk``. The master holds ``ctl_req``
at 0 while ``ctl_rst_n`` is 0. A control-domain reset alone drops ``ctl_ack``
and ``ctl_rdata`` to 0 and abandons the request in flight. The sample side
either completes that access intact, with the address and data that were
launched, or drops it, if its synchronized request falls before it executes.
It never completes it later. The sample domain is not affected otherwise. The
minimum low time of ``ctl_rst_n`` is 2 periods of ``ctl_clk`` (100 ns), which
also covers the 4 ``smp_clk`` cycles that the sample side needs to see the
request fall. An access that both resets meet may or may not set ``ABORTED``.

7.3 Test mode
-------------

With ``test_mode`` at 1 the reset ports drive the registers directly, and the
memories are deselected. The sample-domain registers are then reset at each
rising edge of ``smp_clk`` at which ``smp_rst_n`` is 0, without the two
synchronizer edges of section 7.1, so ``cor_valid`` falls at the first rising
edge after ``smp_rst_n`` falls. With the edges after its rise numbered e1, e2
and so on as in section 3.3, ``cor_valid`` is 0 up to e8 and 1 from e8 on. The
first valid output is the one of the cycle that ends at e2, whose window
(cycles ending at e1, e2 and e3) was captured after the reset.

``test_mode`` is a static control. It changes only while ``smp_rst_n`` and
``ctl_rst_n`` are both 0 and have been 0 for their minimum low times
(sections 7.1 and 7.2), and both stay 0 for those minimum low times after the
change. Each domain's reset then selects between two asserted resets, and the
domain leaves reset by the rules of the new mode. A change at any other time,
for example within two clock edges of a reset release, is outside this
specification: the reset of a domain can then end, or pulse, without its
synchronizer, and the state after it is not defined.
