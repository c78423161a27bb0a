Run 16: functional ECO of logic revision 1.1 on the routed 1.0 base
==================================================================

1. Run
------

Revision 1.1 adds ``SWAP_COUNT`` and the new ``ID`` (loure-tical
specification, section 13.1). This run took release 1.0's routed base, the
database of run 15 (MD5 ac7bc1ae3fb9b0fa8ef41c56a3e72039, RELEASES.md), and
the 1.1 RTL of commit 59046b4 synthesized with the flow's own settings
(``make synth-1.1``). The stages are those of commit 24dfb37 and the ones
after it, run by hand with the environment that ``make func-patch`` and
``make func-route`` set, in build/eco11. The 1.0 RTL in release/1.0 was
synthesized again (``FLOW_VARIANT=v10``): its netlist equals run 15's apart
from source paths, and its 1_synth.odb is byte-identical to run 15's
(e59f11de773dc13a4bb2f73ad2f4eaa1). The whole 1.0 flow was not run again
from it in this run.

Yosys flattens the 1.1 netlist (``make func-patch``), and eco/func_patch.py
simulates both designs on 65,536
random patterns of mixed density, with registers, SRAM outputs and ports as
the shared inputs. A register or SRAM input whose function differs is
changed; a register that the base lacks is new. Each cone is then taken
node by node from the 1.1 netlist: a node whose function equals a base net
(or its complement) reuses that net. Where the new function is the old net
OR-ed with the AND of two 1.1 nodes, the old cone stays and one a21o joins
them. A second simulation with other patterns then compares every register
input of the patched base with the 1.1 netlist. eco/func_eco.tcl makes the
same edits inside an incremental routing session, legalizes only the new
cells, routes, repairs the touched nets and the SRAM inputs over 0.5 ns,
routes again and runs the detailed router.

2. Patch
--------

The stage logs read::

   PATCH 16 register and macro inputs differ, 17 registers are new
   PATCH   u_ctl/result_q[4]$_DFFE_PP_/D: old net joined to a new node by sky130_fd_sc_hd__a21o_1 (13 new gates, 15 for the whole cone)
   PATCH 16 of 16 changed inputs kept their old cone with one joining gate
   PATCH 395 nets touched, 6 of them clock nets
   PATCH fresh simulation: 5249 register inputs compared, 0 differ
   PATCH cells: 251 gates and 17 registers added, 0 gates removed
   FUNC legalized 268 patch cells, mean move 3.1 um, largest 22.5 um
   FUNC first incremental route: 395 nets rerouted, overflow 0
   FUNC wires of 593 base nets that the router took put back log_busy u_ctl/net3301 u_estimator/net3298 smp_clk_trunk smp_rst
   FUNC guides of 26 touched nets replaced by their pins' box
   FUNC repair of the touched nets: 57 cells added or resized
   FUNC SRAM input slew repair to 0.5 ns: 115 cells added or resized
   FUNC second incremental route: 352 nets rerouted, overflow 0
   FUNC routed_globally slow setup: worst slack into the patch -0.49 ns, design -0.000 ns
   FUNC routed_globally fast hold: worst slack into the patch 0.50 ns, design 0.000 ns
   FUNC detailed routing: 676 nets without wires, 676 touched by the ECO
   FUNC detailed routing: wires of 188 nets with a non-default rule held

The changed inputs are the D pins of ``u_ctl/result_q[15:0]``. The new
registers are ``u_ctl/is_swap_count`` and ``u_ctl/swap_count_q[15:0]``, all
scan flops (sedfxtp and sdfxtp). The cells of the change are counted below.

==========================================  =======  ==============================
Cells                                       Count    Bound
==========================================  =======  ==============================
Patch gates added                           251
Patch registers added                       17
Patch gates removed                         0
Patch total                                 268      539 (1% of 53,945)
Repair of the touched nets, added/resized   57
SRAM input slew repair, added/resized       115
All together                                440      1,618 (3%)
Base cells moved                            0
==========================================  =======  ==============================

The first version of the patch took each changed cone whole: 294 cells
added and 182 removed (476), whose wires ran through the region below the
history SRAM, the most crowded of the base (runs/img/congestion_grt.png).
There the incremental global router found no capacity. It sent 2-pin patch
nets out to the die's edges (5 mm of guide for pins 300 um apart, 0.8 pF),
and it ripped up 593 base nets, the clock trunk among them. Three changes
followed, each from that finding:

- The patch keeps each old read-data cone and joins only the new term, so it
  adds no wire to the old cones (268 cells against 476).
- Every base wire is held in its net's global wire across each incremental
  round and put back where the router took it, so only nets whose pins
  changed lose their wires.
- Guides of touched nets that leave their pins' box by more than 20 um are
  replaced by that box on li1 to met4, for the detailed router.

Timing here uses placement parasitics, which read the base's own paths
pessimistically: the worst setup path into the patch (-0.49 ns) is the
``ctl_clk`` address crossing into ``result_q[0]``, bounded at 12.121 ns,
whose base part carries 11.7 ns of it at this estimate. It was not judged
with extracted parasitics in this run.

3. Scan and clock
-----------------

Each new flop sits between a register of the main ``smp_clk`` tree and its
scan successor, beside it, and takes that register's clock leaf net (6 leaf
nets gain sinks). No clock cell is added, moved or resized. The chains, from
scripts/scan_shift.sh on the patched database, before detailed routing::

   1.0 base:  531 531 531 532 531 531 532 86   (3,805 flops)
   1.1 patch: 531 533 541 533 534 532 532 86   (3,822 flops)
   SCAN chain 2 length 541 PASS
   SCAN PASS

The insertions are listed in the patch report (func_patch.rpt), for example
``u_ctl/u_regs/step_q[9] -> u_ctl/swap_count_q[11] ->
u_estimator/s0_log_q[1][25]`` on ``clknet_3_3__leaf_smp_clk_main_2_1_net``.

4. Sign-off of the patch netlist
--------------------------------

``signoff run signoff/loure_tical.toml --only equiv,rtl,frozen`` on the
patch stage's database (placed, not routed; the repair stage's buffers are
not in it) gave::

   PASS  equiv        6 of 6 items passed, 44 s
   PASS  rtl          6 of 6 items passed, 78 s
   PASS  frozen       5 of 5 items passed, 128 s
           note: clock_tree: frozen.except allows 17 changes
   figures: cells_added 268, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 0

and ``--only gatesim,size,structure,crossings`` on the same database gave::

   PASS  size         2 of 2 items passed, 11 s
   PASS  structure    6 of 6 items passed, 24 s
   PASS  crossings    6 of 6 items passed, 39 s
   PASS  gatesim      24 of 24 items passed, 164 s
   figures: synth_cells=48898

so the bench passes on the 1.1 synthesized netlist and on the patched
netlist. These checks read the netlist only; the buffers of the repair stage
come later and are not in it.

5. State at the end of the run
------------------------------

The detailed router was still in its repair iterations when the run was
recorded. Its violation counts after each iteration (DRT-0199) were 9,063,
4,752, 5,389, 3,000, 1,971, 1,634, 1,462, 1,047, 720, 644, 508, 424, 380,
343, 302, 270, 206 and then 408, mostly met1 to met4 shorts in the patch
region, and then 134, 85, 1, 1 and 0::

   FUNC detailed routing: 0 violations
   FUNC antennas: 0 nets in the base, 21 new after routing {ctl_addr[10]} eco11_net_103 ...

The first antenna round (``repair_antennas`` and the router again) was
running when the run was recorded (1,269 violations after its first pass,
then 578, 510, 122, 31 and 10). The
database after the antenna rounds, its fill and GDS, the sign-off of the
1.1 base and the whole 1.1 north revision were not reached. The picture below is the patch's placement
(patch cells highlighted, 320 um across, the history SRAM on the right),
from scripts/patch_image.tcl on the first-route database.

.. image:: img/patch_placed_run16.png

The router took 22 iterations and about 110 minutes on 12 threads to clear
the patch region. The patch's gates are 1.1 nodes whose cones
reach back into the 1.1 read multiplexer (4 to 13 gates for each bit of
``result_q``), and all of them sit in the crowded region. A taking of the
cones that chose nodes already made for other bits as free gave the same 251
gates. A later attempt can put less wire there: the counter
and its decode can lie outside the region, next to the sparse rows north of
it, and only the sixteen joining gates and their select need to sit beside
``result_q``.

Not done in this run: extracted timing of the patch, the clock tree check at
each corner, the SRAM slew check on a repaired database (``make
sram-slew``), the views, the I/O ECO on the 1.1 base, and ``make signoff``
from a clean clone.
