Scan enable tree and the reported mode
======================================

The placement flow leaves ``scan_en`` free, so that repairs see its load and
the shift paths are timed. After the first placements at 6 columns the worst
setup paths were all scan enable paths::

    scan_en (in)                                 3.347
    scan_enable_buffer_3_1714/X (sg13g2_buf_1)   4.471   fanout 8, 0.264 pF
    scan_enable_buffer_2_1711/X (sg13g2_buf_2)   5.929
    ...
    u_matcher.u_band_read.data_row[5][3]/SCE     7.738   slack -0.158

Repair had shrunk the tree's upper buffers from ``sg13g2_buf_8`` to
``sg13g2_buf_1``, and before the tree was built it had chained the net into
42 levels. The tree is now built by the stitching script, four levels of at
most 8 loads, and both its nets and its buffers are kept from the repairs.

These paths exist only in the flow. Sign-off holds ``scan_en`` at 0 in the
functional mode and at 1 in shift, where the period is 40 ns. The placement
report therefore times the functional mode, with ``scan_en`` held at 0 again
after the repairs.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Before
     - After
   * - Worst setup slack
     - -0.158 ns (scan enable)
     - +0.519 ns
   * - Total negative setup slack
     - -0.83 ns
     - 0
   * - Worst hold slack
     - -0.456 ns
     - -0.447 ns
   * - Scan enable tree buffers
     - 1,722
     - 1,721

The worst functional path in this run, at +0.519 ns, still starts at the
scheduler's window select (``u_matcher.u_band_scheduler.current``) and ends at
the PE sums. Its slack moved between -0.24 and +0.52 ns across runs of the
same floorplan while the RTL changed, so it is the path to shorten in the RTL.
Shift-mode timing with the built tree was not reported separately.
