Spare sets and the east region at global placement (sp1)
=========================================================

Trial sp1 ran the floorplan and global placement (4 threads) on final8's synthesized netlist
with the plan of commit bc520ad: 80 spare sets inserted at the end of global placement, the
projection unit's x buffer moved to the channel mouths, and the east boxes sized from final8's
routed areas. ``make check-floorplan STAGE=global`` then read the database.

Spare sets
----------

A set is two rows of 35.04 um (264.9 um^2) with its own three tie-low cells and one tie-high
cell, each driving at most eight pins. The plan puts a staggered grid over the core (rows one
reach apart, sets two reaches apart in a row, alternate rows shifted by one reach) and adds
sets greedily where row points are still out of reach, then drops any set whose points the
others cover. The plan's estimate of about 52 sets took the rows as one open field. The
channels are 330 um tall between the bank rows, so they need three rows of sets where the
grid would give two, and the west spine (50 um wide) and the strips beside the banks need
sets of their own.

::

   check_floorplan: spares: 80 sets, 21192 um2, farthest row point 144.7 um from a set
   check_floorplan: spares: region eigen_proj holds 27 sets
   check_floorplan: PASS .../3_3_place_gp.odb

East region
-----------

The sets add about 0.8 points to every box (27 sets in eigen_proj's 865,505 um^2). The x
buffer (384 flip-flops and their tie cells, 27,173 um^2 in final8) is loaded straight from
the capture registers, two firings from each bank, so it moves out of the east region: the
firings of banks 0, 1 and 4 to channel A's lanes region and those of banks 2, 3 and 5 to
channel B's estimator region.

.. list-table::
   :header-rows: 1

   * - region, density at global placement
     - final7 (no spares)
     - sp1 (spares counted)
   * - eigen_proj
     - 52.2%
     - 50.5%
   * - cov
     - 52.0%
     - 50.6%
   * - est_fifo
     - 47.0%
     - 48.9%
   * - lanes_seq
     -
     - 43.9%

final7's eigen_proj went from 52.2% here to 59.4% once routed, so sp1's 50.5% points to
about 58% routed. The routed base (final10) measures it. Timing was not read at this stage.
