Run 01: tie cells at the SRAM far faces
=======================================

1. Run
------

The run placed a development netlist with the real ports and the nine SRAMs
at their instance paths. That netlist is not kept in the repository. The
floorplan was the planned one, and detailed placement stopped.

2. Tool output
--------------

The detailed placer reported ten cells that it could not legalize::

   Rip-up and replace Failure:       10
   [INFO DPL-0034] Detailed placement failed on the following 10 instances:
   [INFO DPL-0035]  u_averager/u_mem0/u_macro_9
   [ERROR DPL-0036] Detailed placement failed.

3. Diagnosis
------------

The ten cells are ``conb_1`` ties that drive constant SRAM pins
(``wmask0``, ``web0``). Some of those pins sit on the far face of an averager
macro, which the MX row turns to the north strip. Global placement left the
ties between the macro and the strip keep-out. The nearest free row lies below
the macro, about 420 um away, beyond the default search window of 100 rows.

4. Fix
------

``DETAIL_PLACEMENT_ARGS`` sets a window of 700 um by 500 um, so the ties land
in the logic band and their nets reach the far face through the channels.

5. Result
---------

The table below compares the two runs.

==================  ==========  ==========
Figure              Before      After
==================  ==========  ==========
Cells not placed    10          0
Stage reached       3_4         3_5
==================  ==========  ==========

The second run then stopped on tap cells, which run 02 records.
