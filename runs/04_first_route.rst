Run 04: first full flow to GDS
==============================

This run took the RTL of commit f4b0848 through every stage of the flow of commit c6e6849 (macro gaps included) with eight threads: synthesis, floorplan, placement, clock trees, routing, the ECO stage, fill and the GDS merge.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
     - Setup WNS (slow)
     - Hold WNS (fast)
     - Other
   * - Synthesis
     - 51 s
     - 1.2 GB
     - -2,143 ps (estimate)
     -
     - 134,865 cells, 20,211 flops, 17,643 um2
   * - Floorplan
     - 6 s
     - 0.5 GB
     -
     -
     - Die 692.77 x 138.78 um, utilization 61.8%
   * - Placement
     - 73 s
     - 1.3 GB
     - -2,872 ps
     -
     -
   * - Clock trees
     - 135 s
     - 3.0 GB
     - -2,828 ps
     - +5.0 ps
     -
   * - Routing
     - 335 s
     - 5.3 GB
     - -3,027 ps
     - -12.6 ps
     - no overflow, 0 router markers, 0 antenna
   * - ECO and fill
     - 133 s
     - 4.9 GB
     - -2,454 ps
     - +8.6 ps
     - 0 router markers
   * - GDS
     - 304 s
     - 1.0 GB
     -
     -
     -

The whole flow takes about 18 minutes. Own checks on the final design:

.. code-block:: text

   insertion_ps 465.2 (limit 380)
   skew_ps 60.1 (limit 60)
   offset u_context.u_ctx_bank5_hi.u_macro/clk -100.2 ps at 338.3 ps (scheduled -51.4)
   hold_share_pct 0.45 (limit 7.0)
   sync_placement: FAIL fse_sync u_reset.u_sync_ring_rst_in_core 38.13 um
   slvt_share_pct 10.29 (limit 32.0)
   check_floorplan: PASS (0 failed)

Diagnosis
---------

The 1.08 um gaps between abutting and stacked macros cleared the 20 router markers of the earlier routed run, which had stood where M4 edges of neighbouring macros met. Setup is still set by the delimiter's per-beat loop (``s6_session`` to ``table_piece``). The clock tree arrives at 405 to 465 ps, over the 380 ps limit, because about 19,400 registers spread over a 690 um die need eleven levels from a root that the tree builder moves to the centre. Skew grows from about 50 ps after the tree to 60 ps after extraction, and the ECO stage does not retune the context offsets, so one of them passes 100 ps. The partner reset synchronizer of the ring reset in the core domain was placed with its flops 38 um apart, since nothing keeps them together.

Next
----

The delimiter's loop, the tree's depth and the offsets' drift are the next work, and each stands in ``signoff/pending``. The two flops of every synchronizer need a placement group, not only their name.
