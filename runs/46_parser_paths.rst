Run 46: parser paths at placement, and the synthesis aim
========================================================

The parser's own registers, the checksum and the advance copies missed by 482 to 711 ps at placement on commit 4dcc2bf. This run shortens their paths in the RTL, in two steps, and finds why they came out so slow. Neither step is taken, because the block's WNS and TNS came out worse with the second. Both are kept as ``runs/46_parser_paths.patch``, written by ``git diff`` from commit 4dcc2bf to the second step. The reason for the RTL change after the freeze is this report of 4dcc2bf's placement:

.. code-block:: text

   u_parse.g_lane[6].u_lane.s9_low_sum[33]$_DFFE_PP_/D   696.59 1407.78 -711.18 (VIOLATED)
   u_parse.u_checksum.s9_garbled[1]$_DFFE_PP_/D          697.18 1300.33 -603.15 (VIOLATED)
   advance[3]$_DFF_P_/D                                  677.68 1159.58 -481.90 (VIOLATED)

Cause
-----

Synthesis reports core_clk out of reach on every build, so it aims every path of the clock at the slack that its worst path reaches, 430 ps short of the period by its estimate on 4dcc2bf. The bound on the paths into the delimiter (3,200 ps) is below what the delimiter reaches, and the lanes' S8 sums and the checksum's S8 loop are out of reach as well. A lane that is built alone at the period misses it by 63 ps, but in the whole block the lanes came out as ripple carries 1.4 ns after the clock. Synthesis met its estimate everywhere else only where the delimiter's bound and the parser's hard paths were loosened together, in runs that were not committed. The settings and figures are in ``tools/README.rst``.

Changes
-------

The lanes pick their digits by the one-hot stop instead of rotating them by the encoded point position. They lay the digits out by weight and invert those of a negative value in S7, and S8 adds the digit rows of the signed-digit weights in eight byte sums that keep their carries, which S9 adds as two words. S8 thus holds no pair adders and no carry chain longer than a byte sum. The first lane places the carried digits above those of the fragment in S7, by the same stop, so that its merge is an OR. The flag for integers of 2^32 and above compares the decimal digits instead of the sum. The checksum makes the choice between the loop piece and the lookup in its S7 register, has a scaler of its own for the body length and for the checksum digits, and takes the body bytes off before the clamp. The parser registers the order flag that the spare-slot wait reads, which the top took from all fourteen slots.

Results
-------

Worst setup slack of the endpoints of each unit at placement, slow corner (``make place`` and the per-unit probe). Units that a change does not touch move by up to 350 ps between placements, and the session engine and the context moved by that much here.

.. list-table::
   :header-rows: 1

   * - Unit (ps)
     - 4dcc2bf
     - First step
     - Second step
   * - Parser registers
     - -711.2
     - -590.7
     - -533.5
   * - Checksum
     - -603.1
     - -567.3
     - -515.8
   * - Advance copies
     - -481.9
     - -353.3
     - -455.4
   * - Session engine
     - -144.8
     - -249.5
     - -356.0
   * - Context
     - -129.8
     - -86.7
     - -240.5
   * - Capture
     - -57.8
     - -60.6
     - -66.1
   * - Record assembly
     - -55.4
     - -73.0
     - -86.8
   * - Delimiter
     - -1,823.3
     - -1,779.9
     - -1,935.5
   * - Block TNS (us)
     - -5.47
     - -5.17
     - -5.87
   * - Flat cells after synthesis
     - 135,713
     - 140,432
     - 142,734

The lanes grow from 21,791 to 29,021 cells, and the floorplan report's utilization from 61.66% to 62.76% (the placed check reads 64.82%, within its tolerance). The advance path of the second step starts at the session engine's working piece instead of the parser's slots: the wait still rests on the sequence verdict and on the owner compare behind the held-record macros, and its copies at the west end then need about 420 ps of wire. Synthesis still misses its estimate by 389 ps on the second step, with the checksum's loop as its latest path.

One placement of the first step was built with the delimiter's bound at 20,000 ps and every parser endpoint outside the delimiter bounded at 950 ps, in synthesis only, so that synthesis aimed the rest at the period. The parser registers came to -447.1 ps, the checksum to -383.5 ps and the advance copies to -238.6 ps, but the session engine (-196.5 ps), the context (-113.8 ps), record assembly (-78.7 ps) and capture (-61.4 ps) did not improve, and the delimiter went to -2,724.4 ps. Those four units therefore miss at placement for reasons of their own.

The bench passes its twelve runs on the second step with a beat rate of 102, and the lines of its logs are those of 4dcc2bf, the tag-10 latency included. The four-state reset check passes. Random runs of the old and new checksum side by side (300,000 cycles) agree on every output, and so do the old and new lanes without a carried value (200,000 cycles). The first lane agrees wherever the value has no error, and may give another number for a value that it flags as an error.

A further checksum change, which chose the scaler's power of ten row by row, took the checksum to -600.1 ps and was dropped.

Not run
-------

No stage after placement was run, and equivalence of a netlist was not checked. The delimiter's bound and the other synthesis settings are unchanged, so the relaxed aim remains. The advance path, and the session engine's, the context's and record assembly's own misses, are left open.

Why it is not taken
-------------------

The second step gains 90 to 180 ps on its own units, but the block's placed WNS and TNS are worse than on commit 4dcc2bf (-1,935.5 ps and -5.87 us), since the session engine, the context and the delimiter moved by more. The first lane may also give another number for a value that it flags as an error, which only rejected messages carry, but which is not the same function. Run 44 stays the reference.
