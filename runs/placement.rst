Trial netlist at placement, both levels
=======================================

This record covers the first full-size netlists of both levels carried through
placement on the designed floorplans, at 952 ps, SS, with 5% OCV, 30 ps setup
uncertainty, scan flops and clock gates in, and ideal clocks. Parasitics are estimated
from the global route. Figures at placement are estimates by nature, and the counter
macros' timing rests on their typical-only view with the 10% derate.

.. image:: slice_place.png
   :width: 480

Size and queue depth
--------------------

The first synthesis of the slice, at the planned ``QUEUE_DEPTH`` of 8, gave 10,725
cells (3,249 registers), well short of the plan's 23,000. The requirements ask for the
depth in 4 to 16 that comes nearest 23,000, so we set it to 16. Each queue entry costs
about 330 cells a slice.

=====  ======  ======  ======  ======
Depth  4       8       12      16
=====  ======  ======  ======  ======
Cells  9,228   10,725  12,065  13,401
=====  ======  ======  ======  ======

At 16 the slice is still 42% under the estimate, and nothing in the function is
missing that would explain the gap. The top's own logic synthesizes to 11,263 cells
against the planned 13,000 (register port included, slices as black boxes), and to
16,676 placed cells with scan, port buffers and repair. The slice floorplan was widened
from 110.16 to 128.52 um for the deeper queues, which gave 51.4% utilization.

Slice
-----

Placed at commit 3e58e2b: setup +38.1 ps, no negative slack, hold +25.7 ps. The worst
paths run from the scanner's corrected word to the record register, and the S5 loop
(``s5_select`` to ``s6_sum``) follows within a few picoseconds::

   Startpoint: g_bank[0].u_memory.scan_word[28]$_DFF_P_
   Endpoint: u_record_packer.rec_data[24]$_DFF_P_
     842.4   data arrival time
     922.0   data required time (952 less 30 ps uncertainty)
      38.10  slack (MET)

Congestion (review finding R11) was read from the global route of the placement
stage. No layer overflows. Demand is 22.7% of capacity overall and 30.7% on M6, where
the slice keeps only two tracks in three::

   M4              199037         60821           30.56%             0 /  0 /  0
   M6              120960         37076           30.65%             1 /  0 / 21
   [INFO GRT-9011] Tightest area (45.6, 17.1) (47.9, 19.4) um: 106% of what detailed routing can fill; 0.4% of the die is above 100%.

The 21 edges above the adjusted M6 capacity all have free tracks. They sit at the pin
columns of the counter macros, which is where the slice's detailed routing later needed
work (see the slice routing record). The floorplan check passed on this placement: 400
of 400 reserved M6 tracks free, pins on the east edge only, 8 macros in their
orientations, and 4 scan chains holding all 4,681 scan flops.

Top
---

.. image:: top_place.png
   :width: 640

Placed at commit eb16e73, with the slice's SS timing view: setup +67.4 ps, no negative
slack, hold +34.0 ps. The worst functional paths are export data outputs against their
475 ps budget, and then the register port's core-side read data::

   exp_tdata[18] (output)                447.00  379.63   67.37 (MET)
   u_csr.u_core_side.cross_rdata[10]$_DFF_P_/D    882.58  797.26   85.31 (MET)

The global route finds 36 gcell edges above the adjusted capacity, all with free
tracks. The die is 343.296 x 171.648 um (2:1), the spine 70.056 um wide and the channel
between north and south slices 9.984 um. Between 361 and 363 of the 400 reserved M6
tracks over each slice stay free after the via stacks of the supply mesh take theirs.

==========  =========  ========  ========  =========  ===========================  ============
Level       Commit     WNS (ps)  TNS (ps)  Hold (ps)  Overflow                     Cells
==========  =========  ========  ========  =========  ===========================  ============
slice       3e58e2b    +38.1     0         +25.7      0 (21 edges over adjusted)   13,401 synth
top         eb16e73    +67.4     0         +34.0      0 (36 edges over adjusted)   16,676 placed
==========  =========  ========  ========  =========  ===========================  ============

Not checked at this stage: propagated clocks, hold at the fast corner, the supply
mesh's IR drop and any DRC. Those come with the clock tree and routing records.
