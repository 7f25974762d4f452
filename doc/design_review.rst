.. ---------------------------------------------------------------------------
.. design_review.rst    Review findings and their coverage
.. ---------------------------------------------------------------------------

=================================
Tradewind-FFE Design Review
=================================

1 Scope
=======

The architecture plan was reviewed against the requirements before design
work. Each finding below was shown with a concrete failing case. A second review of the plan
against the requirements added the findings R-1 to R-6, and the Murphi
models of the protocol added M-1 and M-2. The first placement of the top
added F-1, which changes the plan's floorplan, and F-2; the first routed top
added F-3. A review of the outline change of release 1.1 added DR-13 to
DR-15, and a review of the power work of release 1.2 DR-16 to DR-20. The
table gives the failing
case, its severity, the fix now in the specification, and the bench run or
flow step that covers it. Bench runs are named by their ``+test``
argument.

2 Findings
==========

The findings and their coverage are listed in the following table.

.. table:: Review findings

   =====  ========  ======================================================================  ============================================================================  ===========================================================
   ID     Severity  Failing case                                                            Fix                                                                           Covered by
   =====  ========  ======================================================================  ============================================================================  ===========================================================
   DR-1   serious   c(0) = 127 plus an increment passed both limits and wrapped to -128     A result outside -128 to 127 is refused with RANGE                            bench ``training``
   DR-2   serious   The eye used c(0) - sum of abs taps, so c(0) = 90, c(-1) = c(+1) = -15  Eye figure c(0) - 3 sum of abs taps, signed limit                             bench ``training``, model tests
                    read 60 while the PAM4 eye was closed
   DR-3   minor     PRBS bit pairs skipped the Gray map                                     PRBS13Q and PRBS31Q are Gray mapped and never precoded                        bench ``prbs``, golden vectors
   DR-4   minor     A limit lowered below the active set refused every later step           A broken limit refuses only steps that move further past it                   bench ``training``, model tests
   DR-5   serious   Window and commit strobe reached the tile on one edge, so the first     Strobe registered in the tile one edge ahead; broadcast held on the load      bench ``commit``
                    word of a frame used the old taps
   DR-6   serious   A reset of one domain repeated or created a bridge transfer             Request toggle never reset; main side realigns and answers RESET in reset     Murphi messages model, bench ``reset_main``, ``reset_ring``
   DR-7   serious   The clock-gated active set was never reset                              Reset in every such clock gate's enable; reset loads the preset               bench ``reset_main``, gate-level simulation
   DR-8   serious   ``trn_req_ready`` accepted a request on the edge where reset acted      Ready falls four edges before the logic resets                                bench ``reset_main``
   DR-9   serious   Two ring writes of taps let a training request commit a mixed set       Shadow copy and a single-cycle APPLY between evaluations                      Murphi models, bench ``ring``
   DR-10  serious   IR-drop split and feed model could not close at the top                 0.4% tile, 1.6% top, feed points along the straps, SRAM clocks gated          sign-off ``ir`` at both levels
   DR-11  serious   Tile outline sized from synthesized area ended at 62 to 71%             Outline sized for 58% of the placed area, derived again after the first pass  project utilization check
   DR-12  serious   100 ps skew between port groups broke the 30 ps port-register window    Port registers clocked within 30 ps of their mean from matched branches       sign-off ``clocks``, flat skew script
   R-1    serious   After reset every tap was 0 and only the partner could change c(0),     Preset c(0) = 96 loaded by reset, ring PRESET command, APPLY leaves the       bench ``reset_main``, ``ring``
                    so two such ends never trained                                          trained taps alone
   R-2    serious   The ring port had no way to hold a second packet or refuse one in       ``ring_in_ready`` and ``ring_out_ready`` added, one packet held at a time     bench ``ring``, ``reset_ring``
                    reset
   R-3    serious   A main reset of four cycles is never seen by the ring side, so an       The main side answers every access that meets its reset with RESET; the       Murphi messages model, bench ``reset_main``
                    access could hang or report a false success                             ring side needs to see no main reset
   R-4    serious   A write raised just before a main reset was lost with no answer         Such an access ends with RESET and may or may not have taken effect           Murphi messages model, bench ``reset_main``
   R-5    serious   The eye figure reaches -5,888 at 16 taps and wrapped in 13 bits         Eye figure, EYE_MIN and the comparison are 14-bit signed                      bench ``training``, model tests
   R-6    minor     A ring write of a pattern SRAM while the pattern runs had no slot       Answered BUSY while SOURCE = 3; capture memory reads BUSY while in use        bench ``pattern``, ``capture``
   M-1    serious   A main reset rewrote the response to RESET while the ring side was      The response register changes only with the acknowledge toggle                Murphi messages model, bench ``reset_main``
                    sampling an answer already returned
   F-1    serious   At TAPS 16 each tile has 703 inputs; the south row's could not cross    South row mirrored about x and fed from a south copy of the feeder's last     trial global route, floorplan check, bench ``commit``
                    the north row on the 560 free M7 tracks, and the trial route            registers and the broadcast; 330 wires cross the array
                    overflowed by 10,236
   F-2    serious   The south copy of the select register took the source select across     A feed register of its own in each band at edge 3, and a committed-set        placement timing of the top, bench ``workload`` (latency 9)
                    the array in one cycle: 610 ps of logic left no time for the wire,      copy in each band with its own term precompute; latency 9 cycles
                    and synthesis shared the two broadcasts' term logic (833 wires)
   M-2    serious   A main reset between two accesses cleared the shadow unseen, so a       The first access after a main reset is answered RESET, not executed           Murphi messages model, bench ``reset_main``
                    later APPLY committed reset values under an OK
   F-3    serious   Synthesis merged the ``scan_mode`` reset bypass with the                The reset pin is ANDed with ``scan_mode`` on a kept net, and only that net    sign-off ``crossings`` (run 12), bench
                    synchronizer's output into OR-AND gates with the redundant term         enters the bypass (RTL of commit 896a9ba)                                     ``reset_main``, four-state check
                    (rst_n or not delay_q[3]), so rst_n reached 1,798 gates and
                    registers with ``scan_mode`` at 0
   DR-13  serious   At 35.1 um north and 45.1 um south, M4 and M6 give about 1,180 and      The floorplan study derates M2 to M6 by a quarter, as the tile does, reports  floorplan study, runs 28 to 35 (global route with the
                    1,510 horizontal tracks; the south band would carry about 1,330 wires   each band's utilization and horizontal track usage, and moves height between  derating, band tracks and overflow by layer)
                    (88%) and the north broadcast alone 54%, and the top's global route     the bands within the outline; the bands are derived from their wire counts
                    derated no layer, so "no overflow" read optimistic                      (Specification, section 11)
   DR-14  serious   An outline taken with placed timing within 5% of the period could not   An outline is taken only with WNS of at least 0 and TNS 0 at SS on repaired   floorplan study, runs 28 to 35 (placed and repaired global-
                    close with the RTL frozen: release 1.0 lost 46.9 ps from placement to   global routes, or a placed WNS of at least +47 ps                             route slack of each outline)
                    repaired global routes
   DR-15  serious   The work order let the hold margins of section 12 fall with an          The margins stay at least +6.1 ps at FF at the top and +3.0 ps in flat        release 1.4, runs 105 and 103: sign-off hold +10.8 ps at FF, 
                    explanation, while the SRAM write-data paths that set them are the      timing. The sign-off margin is a goal of the limits, the flat check fails     flat hold +5.73 ps; both bars failed on release 1.3's layout
                    ones that a new outline moves                                           under +3.0 ps, and the hold ECO repairs each end against both readings        (+4.3 and +2.8 ps, runs 98 and 99)
   DR-16  serious   Moving "long-wire repair" ahead of the tree missed the repair that      A derated global route with its repair runs before the tree; after it only    runs 55 and 61: skew through the hierarchy 38.4 ps at SS,
                    added the buffers: the 15,866 buffers come from the repair on the       setup and hold repair and the clock-leaf move remain. The buffers were the    no clocked pin over 55 ps on the global routes
                    derated global routes after the tree                                    router's crosstalk cures, now left out (run 53)
   DR-17  serious   "Active wires on M4 and M6" contradicted the floorplan: the long        The feed windows, transpose and capture write data keep to M4 to M7, so       runs 59 and 61: each layer at the busiest cut against 90%
                    active runs over the array are vertical, and only M7 is free over the   they cross the array on M7 and run on M4 and M6 in the bands; each layer at   of its derated tracks, and the M7 crossings
                    tiles                                                                   each band's busiest cut is reported against 90% of its derated tracks
   DR-18  serious   Re-implementing the tile after the top would move the clock latency     The tile's threshold choice comes first and keeps its clock network, clock    run 61: tile latency 161.16 ps at SS as before; skew and
                    that the top balances against                                           gates and port paths at low Vt; the top is built on the new views             flat timing at all three corners
   DR-19  serious   The workload's activity is light and would steer the fixes              A second bench (``tb/ffe_power_tb.sv``, all 16 taps, full-swing codes,        runs 52 and 61, both bases (run record of runs 52 to 62)
                                                                                            random PAM4 data) gives a second basis; both are reported
   DR-20  answered  Replacing the 86,700 um2 goal relaxes a target                          The limits hold the release 1.1 outline (96,140 um2) that the chip holds      release run 50; specification, section 11
                                                                                            for the block; 86,700 um2 stays an open result of the floorplan study
   =====  ========  ======================================================================  ============================================================================  ===========================================================

3 Changes to the plan
=====================

The fixes of R-3, R-4, M-1 and M-2 replace the plan's cross-domain reset
synchronization in the ring bridge. The ring side owns a request toggle that
no reset clears, and the main side answers every request whose toggle
differs from its acknowledge toggle: with the access's status out of reset,
and with RESET, without executing it, in reset. The response register
changes only with the acknowledge toggle, and the first access after a main
reset is answered RESET. A reset of either domain therefore neither creates
nor repeats a transfer, and every access gets one answer. The Murphi messages
model checks this rule with a reset of either domain at any point.

A review of F-1 and of this bridge rule worked the commit of a
frame word through both copies of the broadcast, a ring COMMIT beside a
frame, resets and source changes, the wire counts over each row, the bridge
from a random power-up state, resets of four cycles at every point of an
access and the reset edges of both accepting ports. It found the points
below, which the specification now covers.

.. table:: Review of the plan changes

   ====  ========  ========================================================================  ==========================================================================
   ID    Severity  Failing case                                                              Fix
   ====  ========  ========================================================================  ==========================================================================
   C-1   serious   Never-reset bridge flops stay unknown in a four-state simulation, so      The flops are listed with arbitrary power-up values; four-state runs give
                   every register enable after reset is unknown                              exactly those flops a random two-state start
   C-2   minor     An access seen before reset but still waiting was never answered if the   The main side answers whenever the toggles differ, in reset or not
                   rule acted on a toggle edge
   C-3   minor     The reset edges were ambiguous by one stage                               Interface Specification, section 7, gives every edge by number
   C-4   minor     A pattern SRAM read feeding the crossing to the south copy took about     The pattern word is registered in the north band at edge 1
                   870 ps
   C-5   minor     Nothing tested that both broadcast copies commit on one word              Bench ``commit`` checks every tile's first word of a new set
   ====  ========  ========================================================================  ==========================================================================
