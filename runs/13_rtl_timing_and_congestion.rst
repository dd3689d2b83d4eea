Run 13: RTL timing changes, and a parser region that would not route
====================================================================

Run 11's placement showed these paths outside the delimiter, which repair could not close: the session engine's verdict into record assembly, the write-back and the counters (-0.28 to -0.58 ns), the converter lanes' weighted sum formed and used in one cycle (-1.07 to -1.08 ns into the slots and the checksum), record assembly's slot bookkeeping and the one stall register that enables the whole pipeline (-0.17 to -0.44 ns), and the core reset synchronizer at the west end driving ``rec_valid`` (-0.21 ns against the 300 ps output budget, and ``desc_valid`` -0.19 to -0.21 ns in the builds with the session change). Each was changed in the RTL with no added stage, and each passed the twelve runs of the bench with a beat rate of 102 and unchanged tag-10 figures:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
   * - 51ccc7a
     - Session engine compares against both pieces and chooses afterwards; write-back pieces and counter events from registers
   * - 6e410f0
     - Converter's weighted sum split over S8 and S9
   * - 78fbcfc
     - Core reset synchronizers of their own beside ``desc_valid`` and ``rec_valid``
   * - e5c8202
     - Record assembly's bookkeeping off the verdict's path; six copies of the stall register

Worst slack by unit at placement (ps), with run 11's RTL and with all four changes (commit e5c8202):

.. list-table::
   :header-rows: 1

   * - Unit
     - Run 11
     - Commit e5c8202
   * - Delimiter
     - -1,780
     - -1,835
   * - Checksum
     - -1,082
     - -803
   * - Parser's own registers and lanes
     - -1,068
     - -773
   * - Session engine
     - -293
     - -488
   * - Record assembly
     - -438
     - -331
   * - Capture
     - -152
     - -338
   * - Context
     - -282
     - -156
   * - Ring
     - -583
     - -43
   * - ``rec_valid``, ``desc_valid``
     - -212, met
     - met, met
   * - Overflowing cells of the trial global route at placement
     - 2,988
     - 4,435

None of these layouts routed. Two builds of commit 5ea6545 (the first two changes) and one of e5c8202 crowded the west end of the band above the macro row (x 120 to 170 um, y 90 to 120 um), where about 16,800 cells of the parser's logic stand in 1,950 um2. Detailed routing went from about 70,000 violations to 1,800 in eight rounds and then stalled there (1,250 to 1,800 after twelve to seventeen rounds, against run 11's clean route in about 27), and each run was stopped. A target density of 0.60, routability-driven placement, padding on the parser's registers, and a bound on the delimiter's paths during setup repair were each tried at placement on commit 5ea6545 or e5c8202, and none brought the overflowing cells below 5,900.

The RTL was therefore taken back to commit a254701 (commit 16188b3), and the four changes are kept apart until the parser region routes. A further change to the lanes, which moved the digit weighting into S8 in carry-save form, cleared the lanes' S8 in synthesis but grew the parser by 21%, and was not taken either.

Run 13 is then the whole flow of commit 16188b3 with eight threads: run 11's RTL with the flow changes since (design-rule repair after each setup repair and on the test nets with case analysis lifted, a buffer on each handshake port, the reset synchronizer pairs pulled to their second flop, and the ECO stage's second routing round). It routed with no violation in eight rounds.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 13
   * - Setup WNS, TNS at placement
     - -1,780 ps, -5.70 us
     - -1,796 ps, -5.80 us
   * - Setup WNS, TNS after routing
     - -1,986 ps, -6.54 us
     - -1,945 ps, -6.46 us
   * - Setup WNS, TNS after the ECO stage
     - -1,943 ps, -6.54 us
     - -1,918 ps, -6.45 us
   * - Hold after the ECO stage (fast corner)
     - +7.24 ps
     - +7.22 ps
   * - Router markers, antenna
     - 0, 0
     - 0, 0
   * - Pins over their slew limit after the ECO stage
     - 385
     - 85
   * - Shift hold misses before and after the scan hold stage
     - 89, 0
     - 20, 0
   * - ``core_clk`` insertion, skew after the ECO stage
     - 521.6, 93.1 ps
     - 511.6, 81.6 ps
   * - Hold-buffer area share, SLVT share
     - 0.83%, 17.7%
     - 0.99%, 17.5%
   * - Worst fetch bank after the ECO stage
     - +99 ps
     - +136 ps (bank 6)

The slew misses that remain lie on long data nets whose buffers the ECO stage placed before detailed routing. Run 13's routed netlist was proved equal to the RTL (``make equivalence``, 9 minutes), and its scan shift run passes. Neither run 11 nor run 13 has been through the sign-off command yet; its last whole judgement is of run 08 (run 09 and the parts that followed it).

The scan shift run on run 13 first failed on two counts of its own script, and both were mended in it: the repair had resized one chain's output inverter to a ``CKINVDCx16``, which the trace did not take for an inverter, and forcing a scan flop's D unknown also forced the chain link that shared its net. The script now leaves out the one D pin whose net carries a chain link, and passes on run 13 with 20,165 D pins held unknown.
