.. ---------------------------------------------------------------------------
.. r07_top_signoff.rst    First whole sign-off of the top
.. ---------------------------------------------------------------------------

=============================
Run 8: first top sign-off
=============================

The whole sign-off ran on the routed top of run 7 with the tile of run 6,
as ``signoff run signoff/ffe_top.toml -j 8`` (output in
``build/signoff/top_full_1``), on the configuration of commit 09134f8,
before the bridge's crossings were listed. The lines below are those it had printed when
this record was written; the timing, layout and DRC groups were still
running::

    signoff 1.6d: ffe_top (block, asap7); logs in /var/cache/tradewind/build/signoff/top_full_1
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 139 s
    PASS  design       14 of 14 items passed, 149 s
    FAIL  structure    4 of 6 items passed, 149 s
            fail constant_output: 1 constant outputs not listed under [[allow]] what = "constant_output": scan_out[16]
            fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": scan_in[16]
    PASS  coverage     3 of 3 items passed, 190 s
    PASS  equiv        6 of 6 items passed, 246 s
    PASS  bench        14 of 14 items passed, 470 s
    PASS  gatesim      20 of 20 items passed, 497 s
    FAIL  crossings    1 of 3 items passed, 783 s
            fail unlisted/func: 85 crossings with no [[crossing]] entry: u_bridge.acknowledge_toggle (clk) to u_bridge.u_acknowledge_sync.stage_first (ring_clk), u_bridge.held_address[9] (ring_clk) to u_bridge.command_address[9] (clk), u_bridge.held_data[9] (ring_clk) to u_bridge.command_data[9] (clk) and 4 more. Mend the design, or list them (drafts in /var/cache/tradewind/build/signoff/top_full_1/crossings/unlisted.toml)
            fail reset/rst_n: rst_n reaches u_coef.g_broadcast[0].u_gate_north.u_cell.ENA, which is no flip-flop, rst_n reaches u_coef.g_broadcast[0].u_gate_south.u_cell.ENA, which is no flip-flop, rst_n reaches u_coef.g_broadcast[10].u_gate_north.u_cell.ENA, which is no flip-flop and 1795 more
    PASS  rtl          7 of 7 items passed, 991 s
    PASS  mutants      2 of 2 items passed, 1031 s
    PASS  lvs          7 of 7 items passed, 1715 s
    N/A   antenna      the kit has no antenna rules

The bridge's crossings were unlisted in this run. With the toggles listed
as synchronizers and the held access and response as qualified, a run of
``--only crossings,structure`` (``build/signoff/top_crossings_2``) passed
every crossing item but one::

    fail reset/rst_n: rst_n reaches u_coef.g_broadcast[0].u_gate_north.u_cell.ENA,
         which is no flip-flop ... and 1795 more

The raw reset reaches the logic through the scan_mode bypass that follows
the reset synchronizer. The functional mode holds scan_mode at 0 by case
analysis, so no such path is live, but the search passes through the
AND-OR gates that synthesis built for the bypass. The cause is not yet
settled; the item is pending. The structure items are the ring-domain scan
chain, which is not stitched yet.

Flat timing through both levels (``make check-flat``, each tile with its
own parasitics) read::

    setup SS: worst slack    173.9 ps  pass
    hold  SS: worst slack     21.0 ps  pass
    hold  FF: worst slack     -0.5 ps  FAIL

(Later correction: the setup figure is the slack of the first path in the
check's report, a crossing's ``max_delay`` path, not the worst setup path;
the check was mended in run 11, see r09_top_scan.rst. The hold figures are
the corner's worst.) The three failing hold paths run from ``u_capture.data_q`` into capture
SRAM 2's write data, by 0.45 ps at most. The flow read +3.0 ps at FF with the
tile's timing view; a hold ECO on the routed top is the next step.

A separate run of the timing and layout groups on the same layout
(``signoff run signoff/ffe_top.toml --only timing,layout``, output in
``build/signoff/top_timing_layout``) passed every item, antenna aside
(N/A, the kit has no antenna rules):

.. table:: Top timing and layout at sign-off

   ===========================  ============
   Figure                       Value
   ===========================  ============
   Setup slack SS / TT / FF     +42.5 / +178.1 / +218.9 ps
   Hold slack SS / TT / FF      +19.6 / +11.8 / +0.7 ps
   Clock latency, skew          419 ps, 33 ps
   Port register skew           14.6 ps
   Clock slew (TT)              32 ps
   Router violations            0
   Static IR drop               0.916% (limit 1.6%)
   Power (workload)             90.7 mW
   ===========================  ============

Sign-off reads hold at FF as +0.7 ps on ``feed_south_q`` to
``look_south_q``, while the project's flat check, which times the tiles by
their netlists and parasitics, reads -0.45 ps into capture SRAM 2. Both are
thin; the hold ECO is to leave margin on both paths.
