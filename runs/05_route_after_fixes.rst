Run 05: routed design after the bench fixes
===========================================

This run repeated the flow of run 04 on the RTL of commit 838cce0, which adds the session-read and MsgType fixes, with eight threads, as CI builds it. A mutant run of the sign-off command shared the machine, so the clock-tree and routing stages took longer than in run 04.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 04
     - Run 05
   * - Cells at synthesis
     - 134,865
     - 134,869
   * - Setup WNS at placement
     - -2,872 ps
     - -3,466 ps
   * - Setup WNS after ECO (TNS)
     - -2,454 ps (-14.3 us)
     - -2,633 ps (-14.5 us)
   * - Hold after ECO
     - +8.6 ps
     - +7.5 ps
   * - Router markers
     - 0
     - 0
   * - ``core_clk`` insertion, skew
     - 465 ps, 60.1 ps
     - 483 ps, 65.1 ps
   * - Context offsets beyond 100 ps
     - 1
     - 2
   * - Hold buffers at FF
     - 0.45%
     - 0.61%
   * - Synchronizer placement
     - one pair 38 um apart
     - every pair within 10 um
   * - SLVT share
     - 10.3%
     - 10.0%

The worst path is again in the delimiter, now from ``s6_data`` to ``table_piece``. The two fixes touched only the capture stage and the context write-back, so the change in setup and in the tree is the placer's different start, not the logic. The synchronizer pair that run 04 placed apart came out together this time by chance: nothing holds it there yet, so the pending row stays until a placement group does.

The sign-off command's mutant check on the same RTL caught 24 of 30 over all modules (80%, 85% needed) and passed in control logic (at least 14 of 20).
