.. ---------------------------------------------------------------------------
.. r06_top_route.rst    First routed top
.. ---------------------------------------------------------------------------

=====================
Run 7: top routed
=====================

The top went through clock tree, routing, fill and the GDS merge with the
flow of commit 09134f8, on the RTL of commit c4d062e (feed stage, latency 9)
and the tile of run 6. Synthesis gave 22,430 cells of the top's own, against
an estimate of 18,000.

The tree from the south-centre pin reaches the tiles' clock pins between
240 and 258 ps at SS, so that with the tiles' own 160 ps their registers
meet the top's. The flow's clock report reads::

    clock SS: 6454 registers 401.5 to 437.4 ps, mean 417.4; 1371 port registers
              402.0 to 425.9 ps (-15.4 +8.5 about the mean)
    clock FF: 6454 registers 242.3 to 269.4 ps, mean 256.1; 1371 port registers
              242.3 to 266.0 ps (-13.8 +9.9 about the mean)

Every port register lies within 30 ps of the mean at both corners.

.. table:: Timing after routing (flow, full extraction)

   ======  ============  ============
   Corner  Setup slack   Hold slack
   ======  ============  ============
   SS      +36.8 ps      +18.7 ps
   TT      +188.3 ps     +12.0 ps
   FF      +228.3 ps     +3.0 ps
   ======  ============  ============

Cell area is 42,284 um2 of macros and cells, 39% of the core, since the
2:1 die leaves the side bands nearly empty. The whole sign-off of this
layout is run 8.
