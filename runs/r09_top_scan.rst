.. ---------------------------------------------------------------------------
.. r09_top_scan.rst    Top with stitched scan chains, reset bypass and ECO
.. ---------------------------------------------------------------------------

===============================================================
Runs 10 and 11: top with stitched scan chains and a hold ECO
===============================================================

Both runs rebuilt the top from synthesis on the RTL of commit 896a9ba, whose
only change is the reset bypass of the reset synchronizers, with the tile of
run 9. Three things were new in the flow:

- The top's chains are stitched by location after the first global placement
  (``flow/top/scan_stitch.tcl``): each of the 16 main-clock chains enters its
  tile chain at ``scan_in[i]`` and then runs through 403 or 404 of the top's
  own main-clock flops nearest that tile's scan output to ``scan_out[i]``;
  the 196 ring-clock flops form chain 16. The stitch follows the tile's scan
  output through the buffers and inverters that timing-driven placement had
  put before the port, and removes them.
- A hold ECO stage on the routed database (``flow/top/eco.tcl``), which
  brings every hold end, at every corner and with the scan controls free, to
  8 ps on exactly extracted wires and keeps setup.
- The stage scripts call the router's own commands through tool hooks.

Run 10
======

The placed top read +70.9 ps at SS. With the chains stitched, the tree
stage's hold repair added 2,130 hold cells (298 ends, most of them the PCS
input ports and the shift paths between neighbouring flops). On global
routes the first setup repair was taken back, because it cost hold on the
chains' next flops, and once the hold cells and edge padding were placed the
coefficient broadcast into the tiles read up to 159 ps late
(``u_tile_6/coef_data[180]``, -158.6 ps) with hold at +5.6 ps. The route
then went on to detailed routing, where the router's repair on extracted
wires brought setup back to +5.8 ps. The ECO added 58 cells and took hold at
FF from +2.3 to +8.1 ps, with setup unchanged.

A setup repair on the run's global-routed database (a scratch session, not
saved) took the broadcast from -158.6 to +47.5 ps with hold unchanged at
+5.1 ps, so the route stage now repairs setup once more on the final global
routes and routes again in full.

The top's scan flush (``make scan-top``) failed on this layout: "chain 0:
netlist (1159 flops) and DEF (756 flops) part at member 1". The tile's
output net had kept the port's name ``scan_out[0]`` after the port moved to
the chain's last flop, so the DEF named two nets ``scan_out[0]``. The
stitch now renames such a net ``scan_tile_out_N``.

Run 11
======

.. table:: Run 11, flow figures

   ========================  ========================================================
   Figure                    Value
   ========================  ========================================================
   Placement                 setup +70.9 ps at SS
   Global route              overflow 0 on each of the three routes; setup +24.0 ps,
                             hold +0.9 ps after the second setup repair
   Detailed route            0 router violations; setup +45.1 ps, hold +2.7 ps after
                             the routed repair
   Hold ECO                  35 cells; hold at FF +2.7 to +8.2 ps, setup +45.2 ps
   Final (flow, exact RC)    setup +45.2 ps SS, +163.6 TT, +214.2 FF; hold +13.0 ps
                             SS, +10.9 TT, +8.2 FF; the same with scan free
   Clock                     6,454 top registers 388.2 to 432.2 ps at SS; 1,371 port
                             registers -11.9/+4.5 ps about the mean at SS, -12.8/+12.7
                             at FF
   Area                      42,469 um2 of cells and macros, 39% of the core
   Final checks              0 router violations, 0 wiring faults, 0 antenna
                             violations
   ========================  ========================================================

The project's own checks on this layout:

- Scan flush (``make scan-top``): 17 chains, 16 of 1,159 or 1,160 flops
  (756 in the tile and 403 or 404 at the top) and 196 in the ring chain;
  "scan: 35 passed, 0 failed" (shift, one capture cycle, shift again).
- Flat timing (``make check-flat``, both levels' netlists with each tile's
  parasitics): setup +43.0 ps at SS (inside ``u_tile_5``), hold +10.6 ps at
  SS and +3.0 ps at FF (a ``ser_data`` flop into its chain's next flop).
- Skew through the hierarchy (``make check-skew``): 18,556 registers spread
  49.7 ps at SS, 45.0 at TT and 45.8 at FF, against 100 ps.

The flat-timing check had taken the slack of the first path in its report,
which belongs to the first path group; at SS that was a crossing's
``max_delay`` path (611.3 ps on this layout, 173.9 ps in run 8), not the
worst setup path. It now takes the corner's worst slack over every group.
Run again on the layout of run 8 (``build/top_prev``), the mended check
fails as before: setup +43.0 ps at SS (the same path inside ``u_tile_5``),
hold +21.0 ps at SS and -0.4 ps at FF, "check_flat_timing: FAIL".
