=========================
loure-tical design review
=========================

The plan of loure-tical was reviewed before any design work, with only the
requirements and the plan as input. Each finding was shown with a failing
case worked through the plan step by step, and the plan was fixed for each of
them. A second reading of the plan later found five more cases, which are
entered in section 2 in the same form.

A cover names a run of the top-level testbench by its ``+test`` plusarg, a
run record under runs/, the floorplan check or a timing report. A cover
marked passes names the run under runs/ in which it passed. Run 10 holds the
first whole sign-off run, on its routed database, and the project's own checks
after it, so the bench, timing and floorplan covers name that run.

1 Review findings
=================

The findings of the review are listed below.

===  ==================================  ========  ==================================  ============================
No.  Failing case                        Severity  Fix                                 Cover
===  ==================================  ========  ==================================  ============================
R1   ADC code -2048 (clipped) with an    serious   The offset subtraction saturates    Bench run fir, both clip
     offset of +0.5 LSB gave -8194                 to 14 bits.                         codes with offsets of both
     quarter-LSB, which wrapped to                                                     signs (passes, run 10)
     +8190 in 14 bits and reached the
     averager near positive full scale.

R2   In PASS the estimator read A0       serious   The read capture registers belong   Bench runs avg_k0 and
     through a gated capture register              to the memory wrapper on the        avg_k8, entry 511 and each
     that still held the last averaging            ungated clock. A gate closes only   residual (passes, run 10);
     word. When the gate closed after              after its last SRAM access has      the gate adds no behaviour
     the last window, the write of                 retired, and chip selects are       (loure-tical specification,
     entry 511 was lost or repeated at             inactive while it is closed.        section 4)
     each edge.

R3   The master dropped ``ctl_req`` and  serious   The full four-phase rule applies.   Bench run ctl, back-to-back
     raised it again one edge later,               ``ctl_req`` rises only while        accesses at the fastest
     took the old acknowledge for the              ``ctl_ack`` is low, and             legal rate (passes, run 10)
     new one and read stale data, while            ``ctl_ack`` falls at the first
     the sample side started on                    edge that sees ``ctl_req`` low.
     changing inputs.

R4   A shadow write held until a swap    serious   Accesses are held only behind       Bench run ctl, swap pending
     that waits for ``adc_frame``                  events that the block bounds. A     with no frame
     blocked the port until a reset                refused shadow write is             (passes, run 10)
     once the frames stopped.                      acknowledged at once and flagged,
                                                   and a control bit cancels a
                                                   pending swap.

R5   A template write held during a      serious   The sample side drops an access     Bench run reset_ctl
     pass executed after a                         whose synchronized request falls    (passes, run 10)
     control-domain reset, and its                 before it executes. The minimum
     acknowledge ended the next access             ``ctl_rst_n`` length is stated in
     with wrong data.                              the interface specification.

R6   The far face of each 512x32 macro   serious   Strips of at least 25 um (averager  Global-route congestion map
     carries about 40 nets (``din0``,              row) and 40 um (template row)       of run 10 with no overflow,
     ``wmask0``, ``addr0[1:0]``,                   under a placement blockage,         strips and channels held by
     ``addr1[8:7]``). A macro at the               far-face nets through the side      scripts/check_floorplan.py
     core edge left about 20 to 40 met3            channels, template control reads    (passes, run 10)
     tracks for them.                              through port 1.

R7   At 46% the core is about 3,095 um   serious   The macros are placed from the      Free corner held by
     wide. Four macros and three 60 um             core width, and the free corner is  scripts/check_floorplan.py,
     channels take 2,912 um and leave              at least 160 um, which holds 57     trial pin move on the base
     about 183 um of north edge, not               pins at a 2.76 um pitch.            floorplan
     the 250 um planned.                                                               (passes, runs 08 and 10);
                                                                                       routed ECO, 57 pins in 154.6 um
                                                                                       (eco-check passes, run 13)

R8   Capture at edge k and the output    minor     Latency is defined pin to pin. A    Bench runs swap (latency of
     register at k+6 put the result on             second partial-product stage is     each path) and workload
     the pins 7 cycles after the                   paid for by merging the adder,      (latency figure)
     sample, and the stage thought                 rounding and saturation.            (passes, run 10)
     spare was needed.

R9   12.121 - 0.36 - 0.79 - 0.51 =       minor     Budget restated in the loure-tical  Placed timing of the trial
     10.46 ns, 9.96 ns under the 5%                specification, section 12.          netlist against the restated
     derate and 9.4 ns with 0.6 ns of                                                  budget (passes, run 07)
     skew against the path, where 10.8
     ns had been assumed.

R10  A history read delayed by one       minor     A history read is held until the    Bench run ctl, held history
     cycle met the log write of the                log ends.                           read (passes, run 10)
     same address on port 0.

R11  At 6 taps, outputs 4t-3 to 4t-1     minor     The interface specification states  Bench run swap
     used old taps on new-offset                   which samples and outputs take      (passes, run 10)
     samples, and 4t and 4t+1 used new             each set, and the reference model
     taps on old-offset samples, with              reproduces it.
     no rule stated.

R12  The first output after reset used   minor     ``cor_valid`` rises with the first  Bench run reset_smp,
     samples of the cycle before the               output whose whole window was       ``cor_valid`` after release
     first capture, which was never                captured after reset.               (passes, run 10)
     captured.
===  ==================================  ========  ==================================  ============================

2 Second reading
================

The cases found by the second reading are listed below. Their fixes are part
of the loure-tical interface specification, sections 4, 5 and 7.

===  ==================================  ========  ==================================  ============================
No.  Failing case                        Severity  Fix                                 Cover
===  ==================================  ========  ==================================  ============================
S1   An asynchronous assertion of the    serious   The sample-domain reset is          Bench run reset_smp, and the
     sample-domain reset could change              synchronized for assertion as well  reset paths are timed like
     SRAM address and chip select                  as release and acts synchronously.  other paths, sign-off slack
     inside their setup window and                                                     (passes, run 10)
     damage stored words.

S2   A control-port swap during          serious   A control swap request is accepted  Bench run cancel
     ACCUMULATE would mix two                      only in IDLE and is otherwise       (passes, run 10)
     coefficient sets in one average.              refused with ``ERROR.SWAP``.
                                                   ACCUMULATE does not start while a
                                                   swap is pending.

S3   A sample-domain reset alone could   serious   ``ctl_ack`` is a ``ctl_clk``        Bench run reset_smp
     replay an acknowledged access with            register that masks the crossing    (passes, run 10)
     changed address and data.                     request until ``ctl_req`` falls,
                                                   and read data is captured in
                                                   ``ctl_clk``. The sample side
                                                   executes only after it has seen
                                                   the request low since its reset.

S4   A control-domain reset could let    serious   Address, data and write enable are  Bench run reset_ctl
     an access execute while its                   held in ``ctl_clk`` registers       (passes, run 10)
     address and data change.                      without reset, loaded only at a
                                                   launch.

S5   Cancelling a pending swap left the  serious   The estimator commits its new       Bench run cancel
     estimator state ahead of the                  state only at the swap. A cancel    (passes, run 10)
     active coefficients, and the next             discards it and returns to IDLE.
     pass updated from the wrong state.
===  ==================================  ========  ==================================  ============================

3 Changes after release
=======================

Changes made after release 1.0 are entered below in the same form. Change C1
reached the layout as an ECO on the routed database of release 1.0, and C2
and C3 as a new run of the whole flow.

===  ==================================  ========  ==================================  ============================
No.  Failing case                        Severity  Fix                                 Cover
===  ==================================  ========  ==================================  ============================
C1   The readout software could not      moderate  Logic revision 1.1: the read-only   Bench runs swap, estimator,
     tell which coefficient set                    register ``SWAP_COUNT`` (0x0008)    cancel, ctl, fir, reset_smp
     corrected a record. ``PASS_COUNT``            counts every swap performed, at     and reset_ctl; unit test
     counts passes, but a cancelled                its record start, and ``ID`` reads  ``make swap-count`` (every
     pass or a control-port swap breaks            0x4C540101. It reaches the layout   counter bit, the wrap);
     the link between passes and                   as a functional ECO on release      equivalence of the
     coefficient sets.                             1.0's routed base.                  functional ECO with the 1.1
                                                                                       synthesized netlist and the
                                                                                       1.1 RTL (sign-off ``equiv``
                                                                                       and ``rtl``)

C2   The layout of record held no        moderate  Release 1.2: the 1.1 RTL through    Spare reach check (``make
     spare cells, so the next late                 the whole flow on 1.0's floorplan,  spare-reach``) on the placed
     fix could be taken only as                    with 120 spare islands of 13 cells  database in CI and on both
     another all-layer ECO.                        placed from the flop density        routed 1.2 databases in
                                                   (loure-tical specification,         ``make signoff``; sign-off of
                                                   section 13.2), so that a fix can    both 1.2 revisions (run 33)
                                                   be made in metal alone.

C3   A read met by a sample-domain       severe    The done flag is held through the   Bench test ``reset_read`` and
     reset after the sample side had               reset until the request falls, and  the read word watch
     executed it could return 0 with               the abort waits for the reset to    (``make bench-assert``, its
     ``STATUS.ABORTED`` clear, or a                end (interface specification,       fault
     word that changed while                       section 7.1). Release 1.2 carries   ``bench-assert-fault-reset``)
     ``ctl_clk`` captured it.                      it through its new flow run.
===  ==================================  ========  ==================================  ============================
