Run 02: tap cells under the strip keep-outs
===========================================

1. Run
------

The run used the development netlist of run 01 with the wider placement
window. Detailed placement moved every cell and then failed its own checks.

2. Tool output
--------------

The first attempt reported taps in rows that the keep-outs cover::

   [WARNING DPL-0004] Placed in rows check failed (3574).
   [ERROR DPL-0033] detailed placement checks failed.

The second attempt, with strip rows removed, still reported some::

   [WARNING DPL-0004] Placed in rows check failed (15).
   [WARNING DPL-0005] Overlap check failed (44).

3. Diagnosis
------------

The tap step fills every row, and it does not know placement blockages. The
strips and the macro rings are hard keep-outs, so every tap under them sits on
a blocked site. The second attempt removed rows that lay wholly inside a strip,
but rows that straddle a strip edge kept their taps, and the rebuilt gap rows
were created once for each piece that the macro cut had left, so they overlapped.

4. Fix
------

The macro script cuts the rows around each macro with the keep-out ring, and
then cuts every row against every hard keep-out, keeping only the pieces of at
least 20 um on either side. No row remains under a keep-out, so no tap is
placed there.

5. Result
---------

The table below compares the runs.

=========================  ==========  ==========  ==========
Figure                     First       Second      Fixed
=========================  ==========  ==========  ==========
Cells outside free rows    3574        15          0
Overlapping cells          0           44          0
Stage reached              3_5 failed  3_5 failed  3_place
=========================  ==========  ==========  ==========
