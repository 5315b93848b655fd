Synthesis: cell counts
======================

All counts are at the slow corner with scan flops and the RTL's clock gates
in, from ``make synth``. Area includes the 40 macros at their Liberty area
(23,850 um2; their outlines take 24,344 um2).

.. list-table::
   :header-rows: 1

   * - commit
     - engine latency
     - cells
     - flops
     - area, um2
     - note
   * - 64fee3a
     - 12
     - 90,143
     - 18,055
     - 37,618
     - first synthesis of the full design
   * - cf3d45e
     - 14
     - 91,011
     - 25,770
     - 39,414
     - adder trees split, fill state registered

By unit at cf3d45e (``placement-2/synthesis_units.txt``), the engine holds
74,206 cells, the buffer sets' logic 9,556, the output FIFO 2,494, the DAC
link 1,392 and the registers and settings about 1,100. Each band (its engine
channel and its buffer channel) holds 17,550 to 17,700 cells. The plan
estimated 80,000 cells and 11,000 um2 of cells: the cell count is 14% over,
and the cell area (15,565 um2) 41% over, because the full adders of the
carry-save trees are large cells.

Only ``LANES`` = 8 is built. Four lanes would not meet the 4 GS/s target nor
the 28-cycle pass limit (design review row S6), so no four-lane count was
made.
