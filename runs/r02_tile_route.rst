.. ---------------------------------------------------------------------------
.. r02_tile_route.rst    First routed tile
.. ---------------------------------------------------------------------------

====================
Run 3: tile routed
====================

The tile went from placement through the clock tree, routing and fill with
the flow of commit 44ab49c. The tree from the north-centre clock pin has
145 buffers over 1,512 sinks, 164 to 170 ps of latency at SS and 5.6 ps of
skew. The first global route overflowed by 1,305 tracks and cleared it in
four extra passes, and detailed routing converged in five iterations with
no violation.

.. table:: Timing after routing (flow, full extraction)

   ======  ==============  ============
   Corner  Setup slack     Hold slack
   ======  ==============  ============
   SS      +31.6 ps        +16.8 ps
   TT      +188.6 ps       +9.0 ps
   FF      +225.3 ps       +3.6 ps
   ======  ==============  ============

The setup margin grew from +9 ps at placement to +32 ps, because the tree
and repair resized the final adder's cells. The worst hold paths at FF run
from ``coef_data`` inputs into the active set through one buffer and an
AND gate. Utilization after routing is 59.1%.
