Run 08: trial of the ECO pin move on the placed base
====================================================

1. Run
------

The ECO revision moves the 57 corrected-sample pins (``cor_valid``,
``cor_data[55:0]``) from the east edge to the north edge in the north-east
corner (loure-tical specification, section 13). This run tried the move on a
copy of the placed base database at ``TAPS`` = 4, built from a clean build
folder with the settings of run 07. It shows whether the corner holds the
pins. It is a trial on the placed base and not the ECO, which runs on the
routed database after freeze, with a clock tree, detailed routing and its own
sign-off.

flow/eco_pins.tcl is the move. It finds the corner from the database, east of
every macro and hard keep-out that reaches the top of the averager row, so
that the stepped A3 with its strip and halo leaves the edge above it free. The
pins are laid on met2 tracks from the east end of the corner at 2.76 um, six
met2 tracks, in the order the pin placer gives a group on that edge:
``cor_valid`` at the east end, then ``cor_data[0]`` to ``cor_data[55]``
westward. The script uses only database queries and ``place_pin``.

scripts/eco_pin_trial.tcl reads the copy with the func constraints, in which
the ``cor_*`` output delay is 6.3 ns instead of 4.8 ns, and routes it globally.
It then moves the pins, repairs the touched nets, legalizes, reroutes the
touched nets incrementally and checks the pins, the changes and the timing.
No global placement is run. Timing uses the slow corner for setup and the fast
corner for hold, with placement parasitics and ideal clocks. The SRAMs have
only a typical view, so every slack is an estimate.

.. image:: img/eco_pin_trial.png

The picture shows the north-east corner, x 2124.5 to 3029.9 um and y 1391.5
to 2019.9 um, with A2 at the left edge and A3 in the middle. Macros are blue,
hard keep-outs red, soft keep-outs yellow, cells grey, flops red, the global
route of the port nets green, the moved pins blue at the top right and the
base pins orange on the east edge.

2. Result
---------

The corner holds the pins. The north edge is free for 825.4 um east of the
halo of A2, and the 57 pins take 154.8 um of it at the east end. 27 of them
lie above A3, 93.9 um above its halo. Every check passed, among them::

   PASS  pins in the free corner        x 2859.91 to 3014.75 um, 154.8 um of 825.4 um
   PASS  pin pitch                      every step 2.76 um, every centre on a track
   PASS  clearance to A3 halo           93.9 um (at least 25), 27 pins above A3 and its halo
   PASS  instances added or moved       0 added, 4 moved, 12 resized, of 93416 (limit 2802, 3%)
   PASS  global route                   overflow 0 after rerouting 7505 nets incrementally
   PASS  cor_* setup, 6.3 ns            +1.61 ns at cor_data[45], placement parasitics (base +1.95)

The buffers that drive the ports sit just below A3, near y 1483 um, and 28 of
them are west of it, because the placer packs the logic in the west and
centre of the band (run 07). Their nets now climb the channel between A2 and
A3 or the 82 um east of A3 and run along the edge above A3. The port nets
therefore grow from 46,927 um to 71,104 um of global route. At that length 24
pins of the port nets broke the 1.5 ns slew limit or their capacitance limit.
The repair resized 12 port buffers (ten ``buf_2`` to ``buf_4``, and two
``clkdlybuf4s15_1`` delay cells of the data path to ``buf_2``), and
legalization moved four of them by at most 2.7 um. No clock net and no other
net was changed.

3. Figures
----------

The table below compares the base with the moved pins. Both columns use the
ECO output delay of 6.3 ns.

====================================  =============================  ===============================
Figure                                Base, east pins                Moved, north pins
====================================  =============================  ===============================
Pin edge and layer                    east, met3                     north, met2
Pin pitch                             1.36 um                        2.76 um
Pin centres                           y 1451.46 to 1527.62 um        x 2860.05 to 3014.61 um
Worst ``cor_*`` setup, placement      +1.95 ns (``cor_valid``)       +1.61 ns (``cor_data[45]``)
Worst ``cor_*`` setup, global route   not run                        +1.36 ns
Worst ``cor_*`` hold                  +0.39 ns                       +0.46 ns
Design setup, func                    +1.83 ns                       +1.61 ns
Design hold                           +0.16 ns                       +0.16 ns
Slew or capacitance violators         0                              24 before repair, 0 after
Global route of the 57 port nets      46,927 um                      71,104 um
Overflow                              0                              0
Usage, met1 / met2 / met3 / met4      15.95 / 12.16 / 12.73 / 5.08%  16.30 / 12.71 / 12.63 / 5.06%
Instances added / moved / resized     n/a                            0 / 4 / 12 of 93,416
Design area                           2,851,688 um2                  2,851,703 um2
====================================  =============================  ===============================

The worst ``cor_*`` path after the move is the output register of
``cor_data[45]`` through two buffers to the pin::

   1.629    1.629 ^ u_fir/cor_data[45]$_SDFF_PP0_/Q (sky130_fd_sc_hd__sdfxtp_1)
   1.054    2.683 ^ place5633/X (sky130_fd_sc_hd__buf_2)
   1.121    3.804 ^ output359/X (sky130_fd_sc_hd__buf_2)
   0.048    3.852 ^ cor_data[45] (out)
           -6.300    5.461   output external delay
                     1.609   slack (MET)

4. Failures and fixes
---------------------

The first repair ran over the whole design and also buffered 11 nets away
from the move. Those inspected were SRAM ``dout1`` nets, where seven pins of
the base sit at their 27.6 fF limit with a slack of -0.00. The check that the
repair stays on the touched nets failed, and every other net is now marked
do-not-touch while the repair runs.

The incremental global route does not see a moved pin, and the first trial
left the port nets on their old routes to the east edge. Each port is now
disconnected from its net and connected again, which marks the net for
rerouting. The legalizer marks 7,448 nets by itself, even with no cell
displaced (seen in a scratch session), so 7,505 nets are rerouted rather
than 57.

With a pitch of 2.3 um (``ECO_PIN_PITCH=2.3``) the trial fails on the pin
pitch and exits with 1, as it must. This fault is given as a setting and not
as a file under tests/faults/, and neither run has a make target yet.

5. Not checked
--------------

The clock tree does not exist yet, so the frozen tree is covered only by the
check that no cell on a clock net changed. Detailed routing, DRC, antennas,
equivalence, shift mode and the ECO input delay of 6.0 ns were not run, and
flow/eco_pins.tcl has not yet run on a routed database. Design rules were
checked with placement parasitics only. With global-route parasitics, a
scratch session after the move showed nets outside it over 1.5 ns of slew
(averager ``din0`` up to 2.40 ns, the output register of ``cor_data[45]`` at
1.77 ns), which the base must settle at routing. The floorplan check still
expects the ``cor_*`` pins on the east edge and was not run on the moved
database. The 3% limit was counted over all instances, tap cells included.
The pin order is the trial's own choice and has not been agreed with the
readout block.

6. Commands
-----------

The trial runs from the repository root on 2 threads in about 1 min 35 s and
writes its checks to build/eco_trial/eco_pin_trial.rpt. The picture is drawn
from its database, and the fault run writes to a folder of its own::

   openroad -exit -no_init -threads 2 scripts/eco_pin_trial.tcl
   openroad -exit -no_init -python scripts/eco_pin_trial.py --odb build/eco_trial/eco_pin_trial.odb \
     --base build/eco_trial/3_place.odb --png runs/img/eco_pin_trial.png
   ECO_TRIAL_DIR=build/eco_trial/fault ECO_PIN_PITCH=2.3 \
     openroad -exit -no_init -threads 2 scripts/eco_pin_trial.tcl
