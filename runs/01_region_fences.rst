Region fences
=============

The first layout ran on the units present at the time, with simple stand-ins
for the matcher, fit unit and result port (39,000 cells). Every unit was given
a fenced region of the floorplan, and cells outside the units (top-level
logic) went to the nearest region.

Global placement, design repair and detailed placement completed, but setup
slack was -8.2 ns. The placer closes a region that holds cells to all other
cells, and the buffers added by repair belong to no region. 3,032 of the 5,731
buffers were legalized into the only free rows, the pass-through corridor, and
the reset and scan enable nets ran through them::

    [INFO GPL-9040] Regions that hold cells are closed to all others, whatever their
    type: cells of no region, buffers of ports and clock trees among them, need rows
    outside.
    no group: 7987, buffers: 5731, buffers without group: 3032

Only the pass-through stages and the bank pin registers are now fenced. The
other regions are kept in the database to measure density, and the units
reach them by their wiring. The same stand-ins then placed with a worst slack
of -1.26 ns, all on stand-in paths, and every region at or below 45.5%.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - All units fenced
     - Channels and stages fenced
   * - Worst setup slack
     - -8.219 ns
     - -1.257 ns
   * - Total negative setup slack
     - -11,131 ns
     - -41.5 ns
   * - Densest region
     - 49.6%
     - 45.5%

These runs used stand-ins for three units and decided only the fencing.
Routing was not run.
