Run 11: capture registers at the pins, long nets cut, slew after antennas
=========================================================================

1. Run
------

The run took the frozen RTL through the whole flow with the flow scripts of
commit ea12209, on 8 threads, as flow variant ``r11``. The clock tree was still
the one of run 10, so its clock figures are not this run's subject. The power
grid was the one of flow/pdn.tcl with the south-row grid only (a run-time copy
of that state was used, so that later grid edits did not restart the run).
The whole sign-off run then judged its GDS. It is not a candidate for sign-off.

The placement picture shows the capture registers as a line of cells along
the faces of the averager row and of H, and the ties in the strips.

.. image:: img/place_r11.png

.. image:: img/route_r11.png

2. Causes and fixes
-------------------

Run 10 left four misses that share causes in placement and routing.

* The SRAM read capture registers were placed by the placer, up to 163 um from
  their ``dout`` pins, with repair buffers between. flow/sram_pins_place.tcl
  now fixes each of the 288 registers in the first free slot outside the face
  of its pin before global placement, and releases it for resizing before
  repair.
* Antenna repair inserted 6,747 diodes, up to 82 on one net, because long nets
  reached the detailed router unbuffered. A met3 run of about 270 um into one
  flop input, or a met1 or met2 run of about 600 um, reaches the side-area
  ratio that the driver's diffusion allows. flow/pre_resize.tcl cuts every
  net at 400 um before placement repair.
* The diodes loaded nets after the last slew repair. flow/pre_detail_route.tcl
  repairs slew and capacitance once more on global-route parasitics, in a
  session of its own, and checks the split nets for antennas again.
* The 45 tie cells of the far-face SRAM pins were legalized up to 435 um away,
  which DETAIL_PLACEMENT_ARGS allowed. The routing strips are now soft
  keep-outs that keep their rows, and the ties are placed by script beside
  their pins. The setting is gone.

3. Results
----------

The table below compares the runs.

==============================================  ============  ============
Figure                                          Run 10        Run 11
==============================================  ============  ============
Worst SRAM read slack at placement, ss          +2.597 ns     +4.803 ns
Largest legalization move at placement          425.4 um      226.2 um
Buffers for long wires at placement             0             1,730
Antenna violations, first global-route check    891           801
Diodes from global-route repair                 6,022         1,725
Diodes in the routed database                   6,747         2,008
Slew / capacitance misses before routing        not checked   16 / 5, then 0 / 0
Antenna nets after routing                      1             0
Sign-off ``antenna``                            fail (1 net)  pass
Sign-off ``electrical``                         883 slew,     pass
                                                34 cap pins
Sign-off ``lvs`` gds/wires                      fail          pass
==============================================  ============  ============

The read slacks are from scripts in the flow's placement report
(3_place_sram_read.rpt), with ideal clocks and the typical-only SRAM view, so
they are estimates. Each macro's worst read path now has the same slack, which
is the capture register's setup behind the macro's clock-to-output. The
largest move that remains is a long-wire buffer that repair placed over an
averager macro on a far-face net, which legalization moved into the strip.
Diodes from detailed routing's own repair loop (283) are included in the
routed count.

4. What failed
--------------

The sign-off run ended SIGNOFF FAIL. Besides the clock-pin slew of the old
tree (306 ps at tt against 150 ps) and the rows that now had nothing under
them, it found two new faults:

* 799 met3 min-area faults (deck rule m3.6) and two met2 width faults. The
  routed design's repair step ran extraction inside the routing session, which
  drops the router's patches before the stage writes its database. That step
  now runs in a fresh session before the fillers and judges the design on
  global-route parasitics (commit after ea12209).
* Removal in shift mode at the ``ctl_rst_n`` synchronizer, -0.087 ns at ss.
  The flow's constraints waived removal at the reset synchronizers, as func
  does, so its hold repair never saw the shift-mode check. The flow now keeps
  the check.

Setup in func at ss was +0.062 ns (a control-port read path), against +1.16
ns in run 10. Fill was on the kit's fill layers, and drc gds/wires passed.
