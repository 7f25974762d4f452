.. ---------------------------------------------------------------------------
.. r01_tile_taps.rst    Tile size against TAPS and first placement
.. ---------------------------------------------------------------------------

======================================
Run 1 and 2: tile sizing and placement
======================================

The tile was synthesized at TAPS 10, 12, 14 and 16 (ASAP7 LVT at SS,
888 ps, registers kept) and placed at 12 and then at 16.

.. table:: Synthesis against TAPS

   ====  ======  =========  ==========  ===============
   TAPS  Cells   Registers  Area (um2)  Synthesis slack
   ====  ======  =========  ==========  ===============
   10    6,621   1,212      1,056       +38 ps
   12    7,314   1,332      1,211       +26 ps
   14    8,520   1,404      1,371       +54 ps
   16    9,380   1,512      1,533       +25 ps
   ====  ======  =========  ==========  ===============

No value reaches the 22,000-cell estimate. Each tap adds about 460 cells,
because a tap costs a 4:1 term select and a carry-save row per output and
no multiplier. TAPS was set to 16, the accepted value nearest the estimate.

At TAPS 12 the placed tile (51.3 um square, 56.8% utilization) met setup at
SS by 56 ps. At TAPS 16 the tile is 57.51 um square at 57% and meets by
9 ps. Every one of the worst paths runs from the first carry-save stage
register through the last two 3:2 rows and the 14-bit final adder, which
synthesis builds as a ripple of full adders::

    u_sum...g_vector[1].part_q[3]  ->  u_sum.sum_q[152]
    clock to QN 88 ps, 16 full-adder and inverter steps, arrival 822 ps
    required 832 ps, slack +9.4 ps (SS, ideal clock, 27 ps uncertainty)

The margin is small but positive, and placement-stage timing within 5% of
the period was the aim, so the adder was left as synthesis built it. A
carry-lookahead final adder is the fix if routing loses the margin.
