Run table
=========

Every run that decided something, at both levels. Timing is func-mode
placed timing at SS with ideal clocks and placement parasitics, in ps. Hold
is the worst SS hold slack with ideal clocks. Overflow is the global-route
overflow where a global route was run, else the global placement overflow.
No run has been routed in detail, so there is no DRC count yet; the top's
column gives the violations of ``check_placement``. Area is the
standard-cell area in um2, without tap cells. The records of each level's
runs, with the tool lines, causes and fixes, are in Lane runs through
placement and Top placement runs. Every figure that
crosses an SRAM rests on its typical-only view and is an estimate.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - outcome
   * - lane
     - 1
     - floorplan (port list only)
     - --
     - --
     - --
     - --
     - --
     - --
     - core sized from 24,000 assumed cells
   * - lane
     - 2
     - placement
     - +9.4
     - 0
     - +11.4
     - not read
     - --
     - 3,869.0
     - flow constraints fixed, LFSR exclusion name fixed
   * - lane
     - 3
     - placement
     - +46.1
     - 0
     - +11.5
     - 1,560
     - --
     - 3,623.1
     - ``OFFSET_LANES`` = 4 confirmed; overflow over the inner SRAM column
   * - lane
     - 4, 5
     - placement
     - +1.6, +7.2
     - 0
     - +11.5
     - 2,660, 2,841
     - --
     - --
     - wider channels rejected
   * - lane
     - 6
     - detailed placement failed
     - --
     - --
     - --
     - --
     - --
     - --
     - channel density limit rejected
   * - lane
     - 7
     - placement, global route
     - +21.9
     - 0
     - +11.3
     - 0
     - --
     - --
     - passages between the inner SRAMs kept
   * - lane
     - 8, 9
     - placement, global route
     - +27.5
     - 0
     - +11.3
     - 0
     - --
     - 3,645.9
     - chains start and end on core-clock flops
   * - lane
     - 10
     - clock tree trial
     - -33.5
     - -38.5
     - -41.3
     - --
     - --
     - --
     - SRAM clock lead short of plan; tree stage left open
   * - lane
     - 11, 12
     - placement, global route
     - +11.7
     - 0
     - +11.5
     - 0
     - --
     - 3,649.0
     - current (RTL d652c4a)
   * - top
     - 1
     - detailed placement
     - -1,469.6
     - -151,700
     - +17.2
     - --
     - 0
     - --
     - repair needs placement parasitics
   * - top
     - 2, 3
     - detailed placement
     - -424.0, -300.0
     - -37,163, -2,891
     - +17.2
     - --
     - 0
     - --
     - scan links stitched before repair
   * - top
     - 4 to 6
     - detailed placement
     - -89.4 to +29.6
     - -111 to 0
     - -118.8
     - 0.098
     - 0
     - 2,465
     - lane views and placement of edge registers
   * - top
     - 7
     - global placement stopped (RSZ-2008)
     - --
     - --
     - --
     - --
     - --
     - --
     - scan enable net kept from the placer's buffering
   * - top
     - 8 to 10
     - detailed placement, global route
     - -7.6
     - -11.5
     - -123.0
     - 0
     - 0
     - 2,490
     - current; hold waits for the clock tree
