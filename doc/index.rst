cerredo-cfr
===========

cerredo-cfr is the crest-factor controller of one transmit channel of the
arbitrary-waveform generator, a flat ASAP7 block at 1.5 GHz with 32
single-port and 8 two-port SRAM macros. These documents make up its
specification.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - document
     - content
   * - `Specification of cerredo-cfr <specification.rst>`_
     - the processing bit for bit, buffering and passes, latency, and the
       reference model
   * - `Interface of cerredo-cfr <interface.rst>`_
     - ports, link protocols, registers and what each reset does
   * - `Engine of cerredo-cfr <engine.rst>`_
     - the engine's pipeline, arithmetic, carried peak, seams and history
   * - `Buffers, links and settings <buffers.rst>`_
     - buffer sets and their roles, memory schedule, fill, drain, FIFO,
       settings path, resets and crossings
   * - `Filter coefficients <coefficients.rst>`_
     - the generated coefficient tables of the interpolators and decimators
   * - `Floorplan of cerredo-cfr <floorplan.rst>`_
     - core size, macro columns, channels, pins, power grid, IR estimate and
       scan chains, with the figures of the second placement
   * - `Clocking of cerredo-cfr <clocking.rst>`_
     - clocks and modes, crossings, reset synchronisers, clock gates and the
       clock-tree plan with its skew schedule
   * - `Integration notes for cerredo-cfr <integration.rst>`_
     - what the chip needs to know: outline, port budgets, clocks, resets,
       DAC receiver, IR share, scan and hand-off views
   * - `ECO 1 of cerredo-cfr <eco1.rst>`_
     - the clip counts and ID revision of release 1.2 as a change on the
       routed layout of release 1.1: logic, crossing, scan and the ECO stage
   * - `ECO 2 of cerredo-cfr <eco2.rst>`_
     - STATUS after a register reset, WRITE_IGNORED and revision 0x03 of
       release 1.4, made in the metal layers of release 1.3.1's layout with
       one spare group
   * - `Design review <design_review.rst>`_
     - faults found in the plan, their fixes and the tests that cover them

The figures of each synthesis and placement, and what each run left
unchecked, are kept in the `run records <../runs/README.rst>`_.
