Tile placement 1: counters on a ripple carry
============================================

The first placement of the full tile (RTL as first completed, ``STAGE_BATCHES`` = 2, flat synthesis
with the stock adder mapping) missed the period by 143 ps. Every failing path ended on a counter.
The worst one starts at the held word, goes through the boundary fold detection into the fold
counter, and spends 480 ps in a chain of OR gates, which is the counter's +1 carry mapped as a ripple::

   u_boundary.held_word[38]_reg/QN (SDFHx1_ASAP7_75t_L)      71.27
   _35674_/Y (OR4x1_ASAP7_75t_L)                             261.38
   ... 15 more OR2/OR3/OR5 stages ...
   _56473_/Y (OR3x1_ASAP7_75t_L)                             894.72
   u_csr.count_folds[31]_reg/D (SDFHx1_ASAP7_75t_L)          981.32
   slack (VIOLATED)                                         -142.65

The fix was in synthesis, not the RTL. The flow now maps adders as Kogge-Stone prefix trees and runs
ABC with a delay script, after which the same path had 10 ps of slack. The RTL could still register
each counter's event a cycle earlier for more margin, which was not needed.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after (tile-place-2)
   * - WNS
     - -142.7 ps
     - -41.5 ps
   * - TNS
     - -6,302 ps
     - -41.5 ps

Not checked in this run: hold at the fast corner, the clock tree, routing.
