Run 01: first synthesis of the full RTL
=======================================

This run synthesized the first complete RTL (commit 2b6d122) at 740.7 ps with the slow-corner libraries, eight converter lanes and every register kept, to count cells by unit and to set ``CONVERTER_LANES``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Area (um2)
     - Plan (cells)
   * - ``u_parse`` (delimiter, 8 lanes, checksum)
     - 120,578
     - 10,179
     - 14,435
     - 45,000
   * - ``u_record``
     - 15,735
     - 3,493
     - 2,237
     - 9,000
   * - ``u_session``
     - 14,946
     - 3,708
     - 2,190
     - 6,000
   * - ``u_context``
     - 10,823
     - 2,399
     - 1,548
     - 7,000
   * - ``u_capture``
     - 10,757
     - 1,245
     - 1,446
     - (not planned)
   * - ``u_lookahead``
     - 3,802
     - 1,438
     - 646
     - 1,500
   * - ``u_ring``
     - 3,644
     - 737
     - 506
     - 5,000
   * - ``u_ingress``
     - 1,311
     - 586
     - 235
     - 2,000
   * - ``u_fifo``
     - 883
     - 391
     - 167
     - 1,500
   * - top and small wrappers
     - 4,609
     - 23
     - 311
     -
   * - Total
     - 187,088
     - 24,199
     - 23,719
     - 80,000

Diagnosis
---------

The block is 2.3 times its plan, and sign-off fits this machine only up to about 110,000 cells, so no lane setting can bring it into range: a lane costs about 5,100 cells, and two lanes would still leave about 156,000. The excess lies in the structure, not in the lane count. The delimiter decodes a tag at every one of the 32 byte positions and walks the beat through chained scans (its last stage also misses the period by about 1.9 ns in a unit synthesis), every field slot carries a 15-byte text window, and the capture stage selects every tag twice, once for the ending message and once for the starting one. The 16-deep descriptor queue and the 4-deep record queue add about 3,800 flops.

Fix
---

The parser is being restructured to compact field starts first and decode only the compacted tags, with boundaries found by log-depth prefix scans, at most two long text captures a slot, and shallow per-beat carry loops. The core control is being cut to its share, and the descriptor queue is now 4 deep (``interface.rst``). ``CONVERTER_LANES`` stays at 8 until the next count, and is then set within 2 to 10 to come nearest 80,000 cells.

Not checked in this run: timing (the synthesis report was not read for slack), and the bench.
