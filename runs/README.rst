Runs
====

Each row is a layout run that decided something. Slack is in ps at SS for
setup and at the worse corner for hold, with the functional constraints.
Cell area leaves out taps, fill and the SRAMs. The records give the reports,
the diagnosis and the fix.

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 8 8 8 8 8 18

   * - Run
     - N
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC markers
     - Outcome
   * - Floorplan trial, SRAMs turned (``floorplan_trial.rst``)
     - 6
     - detailed route
     -
     -
     -
     - 0
     - 2,737
     - 2,726 markers at SRAM pins; turned SRAMs dropped
   * - Floorplan trial, SRAMs upright (``floorplan_trial.rst``)
     - 6
     - detailed route
     -
     -
     -
     - 0
     - 0
     - all 1,068 SRAM pins reached, every supply stripe on the grid
   * - First placement (``floorplan_trial.rst``)
     - 6
     - placement
     - +64.7
     - 0
     - +8.6
     -
     -
     - 27,731 cells, 3,145 SLVT from repair
   * - First route, first pass (``first_route.rst``)
     - 8
     - GDS, sign-off
     - +115.6
     - 0
     - +12.4
     - 0
     - 0
     - sign-off failed on scan_en buffers and nets of one name, and on the
       bench's reset test
   * - First route, second pass (``first_route.rst``)
     - 8
     - GDS, sign-off
     - +129.1
     - 0
     - +10.9
     - 0
     - 0
     - every sign-off check passed but record; 4,515 um² of cells, 54% of
       the core

The size sweep that set N is in ``size.rst``.
