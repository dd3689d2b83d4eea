Run 53: a value decoder for every three bytes
==============================================

The mend of review row L35 (runs 51 and 52) left the delimiter three value decoders, framed in stage S5 for the first three BodyLength, data-length and CheckSum tags of a beat. The data window is known only in stage S6, so tags inside length-prefixed data took decoders too. When a real field of the pass was then left without one, the pass was cut before it and the beat was framed again (a redo, one bubble and one more pass). A stream of beats such as ``89=|10=|10=|10=|58=yyyyyy|93=12|`` (each a piece of a Signature followed by a data length) ran at 531 beats a microsecond, and a CheckSum beat with such data reached the record in 23 core cycles instead of 21, past the tag-10 bound (review row L36).

The fix
-------

Two such tags lie at least three bytes apart (``9=<SOH>9=``), so a group of three bytes holds at most one. Commit d785476 gives each of the beat's eleven groups a decoder of its own. Stage S5 frames the value after the group's tag from six possible starts, and stage S6 converts all eleven windows from registers, as it converted the three before. Every such field of a beat is therefore decoded in its first pass, inside data or not, and the redo, its framing multiplexer and the cut before an undecoded field are removed. A beat with more such fields than three now takes no extra cycle for them either.

A value is looked up by position for the pass state with one equality compare for every byte. A first version compared the position against each group's three bytes, and synthesis then put the bound paths into the delimiter 141 ps later (-790 ps against -649 ps before the change). With the compare for every byte they came out at -612 ps.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Commit 11534a1 (run 52)
     - Commit d785476 (run 53)
   * - Cells in the flat netlist
     - 155,259
     - 153,184
   * - Delimiter, in the count by unit
     - 54,938
     - 55,880
   * - Slack against the delimiter's synthesis bound
     - -649 ps
     - -612 ps

Run 53
------

Run 53 builds commit d785476 from an empty folder at eight threads, through the views, in 17 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 52
     - Run 53
   * - Utilization at the floorplan, after the ECO stage
     - 62.01%, 64.77%
     - 61.98%, 64.82%
   * - Placed WNS, TNS
     - -1,765 ps, -5.87 us
     - -1,757 ps, -5.98 us
   * - Final WNS, TNS
     - -1,789 ps, -6.50 us
     - -1,710 ps, -6.55 us
   * - Hold at FF in the flow
     - +7.03 ps
     - +5.29 ps
   * - Global route overflow, router markers, antenna
     - 0, 0, 0
     - 0, 0, 0
   * - Clock insertion, skew
     - 515.4 ps, 32.7 ps
     - 528.4 ps, 62.8 ps
   * - Context offsets
     - -71.1 to +13.8 ps
     - -80.1 to -11.9 ps
   * - Context fetch, worst bank after the ECO stage
     - +84.7 ps (bank 0)
     - +152.9 ps (bank 4)
   * - Hold buffers, SLVT share
     - 0.60%, 19.24%
     - 0.68%, 19.02%
   * - Pins over the flow's slew limit (288 ps) after the ECO stage
     - 1, at 496 ps
     - 1, at 296 ps

The worst paths are still those of the delimiter's per-beat loop, from the pass state to ``out_parse_piece`` and the table of released pieces.

Clock skew
----------

The skew of run 53 is 62.8 ps against the limit of 60 ps. The late registers all hang below one level-5 buffer of the tree, ``clkbuf_5_1_0__025857_``, whose 100 leaf buffers average 519 ps after routing, against 472 ps below ``clkbuf_5_4_0__025857_``, where the earliest register lies. The clock tree stage's estimate had put the two groups within 3 ps of each other, and the difference appears with the routed wires: along that branch the level-3, level-5 and level-6 buffers each take 12 to 22 ps more than their counterparts on the early branch. Run 52's tree had the opposite luck (32.7 ps). The flow has no repair of skew after routing, and none was tried here, so the miss is listed in the pending file with the insertion delay.

Checks on run 53
----------------

The flow's equivalence of the final netlist to the RTL, the scan shift simulation (16 chains, 22,141 flops) and the four-state reset check pass on run 53. The own layout checks pass but for the clock tree (insertion and skew, above).

The sign-off command ran on run 53 in parts. The logic, layout, deck and timing checks ran at six jobs from 00:39 and took 1 hour 42 minutes. Its RTL match was killed for memory (its reader took 20 GB beside the flow's equivalence run and two bench builds) and ran again alone with the electrical checks, whose one failure had been the pending row for the slew miss of run 52, which run 53 no longer has. The lock, design, bench, coverage, mutant, gate-level simulation and goal checks ran at two jobs on commit 4734127. Their lines::

    PASS  size         2 of 2 items passed, 52 s
    PASS  structure    6 of 6 items passed, 106 s
    PASS  equiv        6 of 6 items passed, 273 s
    PASS  crossings    7 of 7 items passed, 304 s
    PASS  lvs          7 of 7 items passed, 986 s
    PASS  grid         7 of 7 items passed, 2055 s
    PASS  placement    4 of 4 items passed, 2106 s
    PASS  power        6 of 6 items passed, 2546 s
    PASS  drc          3 of 3 items passed, 2607 s
            note: the deck ran on 213 of the die's 1065 windows; --seed draws others
    PASS  parasitics   3 of 3 items passed, 2648 s
    OPEN  slack        36 of 39 items passed, 2652 s
            fail setup/func/SS: -1.6835 ns (at least 0), u_parse.u_delimiter.s6_session[2]$_DFFE_PP_/QN to u_parse.u_delimiter.out_parse_piece[9]$_DFFE_PP_/D; 9296 of 48354 endpoints miss, by 6379 ns in all
            fail setup/func/TT: -1.0591 ns (at least 0), ...; 5305 of 48354 endpoints miss, by 3434 ns in all
            fail setup/func/FF: -0.7298 ns (at least 0), ...; 4013 of 48354 endpoints miss, by 2148 ns in all
    PASS  macros       15 of 15 items passed, 2653 s
    PASS  corners      11 of 11 items passed, 2654 s
    PASS  ir           2 of 2 items passed, 5227 s
    PASS  exceptions   3 of 3 items passed, 5334 s
    PASS  clocks       16 of 16 items passed, 5334 s
    PASS  sdc          25 of 25 items passed, 5336 s
    PASS  constrained  19 of 19 items passed, 5337 s
    PASS  routing      6 of 6 items passed, 6146 s
    PASS  electrical   13 of 13 items passed, 1884 s   (run again)
    PASS  rtl          7 of 7 items passed, 5436 s   (run again)
            note: not a full proof: 4627 of 69006 compare points rest on 20000 random cycles
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 56 s
    PASS  coverage     3 of 3 items passed, 2327 s
    PASS  bench        18 of 18 items passed, 2420 s
    PASS  gatesim      24 of 24 items passed, 2835 s
    PASS  mutants      2 of 2 items passed, 4155 s
    PASS  goals        1 of 1 items passed, 0 s
    figures: bench_beat_rate_pct=102

Coverage is 99.7% of lines and 98.7% of branches. The mutant check caught 27 of 30 mutants over all modules (90%) and 16 of 20 in control logic (80%, against 17 of 20 on run 52). Its survivors are 6, 15, 23, 105, 106, 107 and 109. Survivors 105 and 109 are new in this draw, both on ``lost`` in the session engine's stall logic (``rtl/fse_session.sv``, lines 743 and 744), and no test was written for them here.

Static IR drop is 1.82% on VDD and 1.77% on VSS, at ``u_fifo.u_ram0``, and power 280.5 mW on the workload at TT. Hold passes by 2.8 ps at FF, from ``u_session.merge_sequence[102]`` to the pending-range bank 7. The command's figures were not written to ``runs/signoff.csv``, since no whole run was made.
