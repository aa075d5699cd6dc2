.. ============================================================================
.. cts_trial.rst   first clock tree on the placed database of place_3
.. ============================================================================

===============================
Run cts_trial: first clock tree
===============================

``make cts`` was run once on the placed database of run place_3 (commit
5cb57b5), to see what the tree stage leaves for the next work. It took
1,292 s at 8 threads. The register files' clock pins were still on the
tree builder's own macro tree, and the M5 wire estimate for clock nets was
not set, so this is not the planned tree.

Setup repair after the tree, with the constraints read again so that the
port budgets follow the tree (``4_1_cts.log``)::

    [INFO RSZ-0094] Found 55 endpoints with setup violations.
    final |  1 |  51 |  4 |  0 |  2 | +0.0% | -28.494 | -36769.8 | -36.2 | 3 | arr_ready
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 4391 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 8236 hold buffers.

The stage's own final report (``4_cts_final.rpt``) reads the constraints as
written before the tree, so its output paths count from an ideal capture
clock::

    wns max -237.46
    -237.46  u_core_reset/second_stage -> arr_ready
    444.88 source latency u_message_ingest/config_address[3]/CLK
    -232.90 target latency u_config_registers/g_port[10].u_cap_gate/CLK

The findings, for the next runs, are the following.

1. The ready outputs are timed from the core reset synchronizer's second
   stage, through its test bypass and the AND with the running signal, to
   the pins. With the synchronizer at the south pins and the ready pins on
   the north and east edges, this path misses its 585 ps budget by 28 ps
   after repair. The synchronizer output needs to be driven close to the
   ready pins.
2. Hold repair inserted 8,236 buffers (4.7% of the area), most on scan
   paths into ``SI`` pins, where the chains were stitched by location
   without regard to the tree.
3. The tree builder put five delay buffers at the root to balance the
   register files' separate tree, and clock gates' latencies differ from
   their flip-flops' by over 200 ps. The planned tree hangs the register
   files on the register tree and sets the clock wire estimate on M5.

No routing, extraction or sign-off timing was run on this tree.
