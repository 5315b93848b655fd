Sign-off runs 4 and 5: partial runs on the clock ECO and the new grid
====================================================================

Both runs used ``--only`` with their own output folder, on 4 threads, and
end SIGNOFF PARTIAL by design. They judged two layouts on the way to the
release build.

Sign-off run 4 ran ``slack,electrical,clocks`` on flow run 23, the clock ECO
applied to flow run 21's routed layout (commit 38ccb06). All three checks
passed: setup +1.6 ps (func, SS, the sequencer link's skid entries, as in
sign-off run 2) and hold +7.2 ps (FF), so moving the macro clocks to their
offset cost no slack there (``signoff-4/summary.txt``).

Sign-off run 5 ran ``ir,drc,grid,slack,clocks,electrical,routing`` on flow
run 24, the first layout with 2.0 um M8 and M9 straps every 6 um and this
die's feed points (commit 3f1d15e). It was stopped once ``ir`` and
``clocks`` had reported, so ``drc`` and ``routing`` gave no verdict here; the
release build's whole run judges both.

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure
   * - ir
     - pass
     - 2.06% VDD, 2.11% VSS (``signoff-5/ir_VDD.txt``, ``ir_VSS.txt``)
   * - grid, electrical, clocks
     - pass
     -
   * - slack
     - fail
     - hold -1.0 ps at FF into band 2's history memory, in both modes
       (``signoff-5/hold_func_FF_worst.txt``)

The hold miss came from the clock ECO bringing that memory's clock 20 ps
later to its offset, against a launching register that is itself early. The
ECO stage now ends with a setup and hold repair on the extracted layout (run
record "Layout 3").
