Top level first placement
=========================

The top was placed with the partitions at their six-lane size (123.44 x
83.16 um then). The die came out 441.88 x 203.85 um, set in height by the
spine (two rows of coil memories of 84 um, a 25 um centre band and two edge
strips), with channels of 9.53 um between partitions and 5.0 um to the
spine.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Spine utilization
   * - partitions as black boxes
     - not judged across the partitions
     -
     -
     - 70.4%
   * - partitions timed by their placed view
     - -0.2
     - -0.2
     - +16.9
     - 70.4%

The first partition view was written after the routing obstructions had
been added, so its wire estimates detoured around them and its
clock-to-output read 509 ps instead of 164 ps. The view is now written
before the obstructions. The first placed top read -350 ps because a slip in
the row clipping had removed the centre band's rows. The early sign-off run
ended SIGNOFF PARTIAL with its five checks passing. The worst remaining path,
scan_in[44] into a partition's scan input in functional mode, is timed only
because case analysis does not pass through the partition's view.
