Runs 27 to 35: reset copies at the record and descriptor ports, and cell padding
================================================================================

Sign-off on run 24 (run 26) left ``rec_valid`` 0.160 ns short of its 300 ps output budget at SS, because its port gate took the core reset synchronizer's output from the west end, about 600 um away (review row L14). Commit 852c77f gives ``desc_valid`` and ``rec_valid`` a synchronizer of the core reset pin each, which the placer puts beside the port. This is the change of commit 78fbcfc, which run 13 had tried together with three others and taken back with them. The bench passes 12 of 12 and the four-state reset check passes with it.

Any RTL change moves the synthesized parser a little, and the parser region of this floorplan had routed clean in run 16 with little to spare. These runs show that, find the cause, and fix it in placement.

Run 27: the reset copies with the ring outputs held east
--------------------------------------------------------

Run 27 took commit 852c77f together with a trial for the ``ring_out_`` bound in shift: the 65 ring output registers held in a region at the east end of the band, and the ring output pins on the band's stretch of the east edge. The trial route at placement grew from 4,287 to 5,125 overflowing entries, and detailed routing did not converge (86,204 markers in the first round, 4,163 after eleven), so the run was stopped.

Run 28: placement trials
------------------------

Each trial starts from the same synthesized netlist of commit 852c77f and is judged at placement by the trial global route. The warning that some gcell edges ask for more than 115% of their tracks (GRT-9012) marks the builds that did not route. Run 16 had no such warning.

.. list-table::
   :header-rows: 1

   * - Trial
     - Placed WNS (ps)
     - Edges over the adjusted capacity
     - Edges over 115%
     - Detailed route
   * - A: the committed flow
     - -1,763
     - 5,523
     - 6% of the die, up to 131% at (171, 132) um
     - 29 markers after 35 rounds, all in x 165 to 171 um, y 112 to 124 um
   * - B: ring output region only, pins as before
     - -1,843
     - 10,443
     - 6% of the die, up to 138% at (120, 109) um
     - not run
   * - C: placement density 0.55 instead of 0.70
     - -1,793
     - 8,027
     - none
     - not run
   * - D: one site of padding on each side of every cell
     - -1,757
     - 9,979
     - none
     - 0 markers after six rounds

Trial A shows the cause. The cells in the 50 by 30 um around the markers are almost all unnamed parser logic, placed at about 680 cells per 100 um\ :sup:`2`, which is the placer's density of 0.70, while the band 40 um to the east held 20 to 40 cells per 100 um\ :sup:`2`. The markers are end-of-line and spacing faults on M2 to M4 at the cell pins and shorts on M6, which is what a router meets when it cannot reach every pin of a dense spot. The placer already runs routability-driven here, and the same flag given explicitly left the placement unchanged. A lower density everywhere (trial C) spreads every cell, with more edges over capacity and a worse WNS. Padding (trial D) leaves the density target as it is but keeps a site free beside every cell for the router's pin access. It removed the over-115% spots, and the same netlist then routed with no marker in six rounds, against about twenty for run 16. Run 27's ring output region is not taken: the ring outputs stay as they were.

Run 29: the whole flow of commit ac5c91a
-----------------------------------------

Commit 7897652 pads every cell by one site on each side (``place_padding`` in ``flow/settings.tcl``). Its first whole build gave a die of 693.576 um, because the floorplan stage still sized the outline from each run's synthesis, and the RTL of commit 852c77f is slightly smaller. Commit 45f0ca9 keeps the outline of the RTL freeze (694.332 by 138.780 um) in the settings, and the stage now only reports what the synthesis alone would give. In the next build, setup repair had put an inverter pair on the scan_clk branch of the core_clk mux, where the scan stage expected only buffers and stopped. Commit ac5c91a strengthens inverters there as it does buffers. Run 29 is that build, ``make eco gds`` with eight threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 24 (c81949f)
     - Run 29 (ac5c91a)
   * - Placed WNS, TNS
     - -1,796 ps, -5.83 us (run 16)
     - -1,835 ps
   * - Detailed routing
     - 0 markers, about 20 rounds (run 16)
     - 0 markers, 10 rounds
   * - Routed WNS, TNS
     - -1,936 ps, -6.52 us (run 16)
     - -1,833 ps, -7.14 us
   * - Final WNS, TNS after the ECO stage
     - -1,916 ps, -6.58 us
     - -1,812 ps, -7.11 us
   * - Hold at FF after the ECO stage
     - +4.87 ps
     - +7.20 ps
   * - Pins over the slew limit before the last slew round, upsized
     - 2, 1
     - 1, 1
   * - Worst fetch bank after the ECO stage
     - +110 ps (bank 7)
     - +166 ps (bank 3)
   * - ``core_clk`` insertion, skew
     - 519.9 ps, 72.1 ps
     - 512.4 ps, 69.5 ps
   * - Hold-buffer share, SLVT share
     - 0.72%, 17.64%
     - 0.63%, 18.26%
   * - Utilization after the ECO stage
     - 64.42%
     - 64.45%

Run 30: sign-off on run 29
--------------------------

Run 30 is ``signoff run signoff/fse.toml -D build=build/r28 --only slack,electrical -j 6`` on run 29's database (33 minutes). The reset copies did what they were for: ``rec_valid`` and ``desc_valid`` meet their output budget at every corner, and the ``ring_out_`` bound in shift passes too, so both pending rows were to go. Setup at SS is -1.784 ns (-1.884 ns in run 26), with 3 pins over the slew limit at SS and 1 at TT and FF (worst ``load_slew69604/A`` at 0.391 ns, at the end of 47 fF of wire between cells 22 um apart). Three new misses came with it:

.. code-block:: text

   fail recovery/func/SS: -0.33086 ns (at least 0), core_rst_n to u_reset.u_rst_sync_core.rst_sync$_DFF_PP1_/SETN; 6 of 16 endpoints miss
   fail hold/shift/SS: -0.031296 ns (at least 0), scan_in[14] to u_ingress.write_data[24]$_DFFE_PP_/SI; 1 of 44032 endpoints miss
   fail port_buffers: 1 ports meet logic with no buffer or pad between: desc_ready

The placer had put all three core reset synchronizers near x 410 to 480 um, beside the record and descriptor logic, and design repair had strung about 25 small buffers from the reset gate at the west pin to them, 1,071 ps against the one-period bound of 740.7 ps. Setup repair at the tree stage had taken the buffer of ``desc_ready`` out again. In shift the SDC picks the register that the scan ports are timed from when it is read, which in the scan stage was before the ``scan_clk`` balance.

Run 32: the whole flow of commit 122832b
-----------------------------------------

Commit 122832b gives each reset synchronizer farther than 80 um from its gate a chain of ``BUFx12f`` repeaters on the straight line between them (16 repeaters, the three core synchronizers 403 to 481 um away), and keeps them and their nets from later repair, which had first sized them down and put small buffers between them again. It keeps the handshake port buffers from repair, and the scan stage reads the shift constraints again after the balance. At placement the reset paths meet with about 290 ps to spare. Run 32 is ``make eco gds`` with eight threads. Its scan shift run passes on all 16 chains.

Run 33 is the sign-off's slack and electrical checks on run 32 (30 minutes). Recovery, shift hold, the port buffers, slew and the ``ring_out_`` bound in shift all pass. Two items fail:

.. code-block:: text

   fail setup/func/SS: -1.8635 ns (at least 0), u_parse.u_delimiter.s6_session[6]$_DFFE_PP_/QN to u_parse.u_delimiter.out_parse_piece[13]$_DFFE_PP_/D; 12321 of 44396 endpoints miss
   fail output_setup/func/SS: -0.11174 ns (at least 0), u_session.desc_valid$_DFFE_PP_/QN to desc_valid; 1 of 611 endpoints miss

The ``desc_valid`` register stands 16 um from its pin, and the path loses its time in two ``INVx1`` cells that setup repair left driving 15 to 17 fF (85 and 117 ps).

Runs 34 and 35: the run 13 changes again
-----------------------------------------

With padding in place the three RTL changes of run 13 that had been taken back (the session engine's outputs from registers, the converter lanes' weighted sum over S8 and S9, and record assembly's bookkeeping with a stall register per region) were tried once more on top of commit 122832b, as commit acc1cd7. The bench passed 12 of 12 with a beat rate of 102 and the four-state check passed. Run 34 built it with eight threads and routed with no marker in nine rounds. At placement the checksum went from -1,172 to -798 ps, the context from -413 to -195 ps and the ring node from -386 to -38 ps, while the session engine went from -396 to -514 ps, record assembly from -534 to -608 ps, and the delimiter, whose synthesis moves with any RTL change, from -1,881 to -1,974 ps. Sign-off on it (run 35) read setup -2.039 ns at SS, 4 pins over the slew limit at up to 0.621 ns, ``ring_in_valid`` without a port buffer and ``scan_in[14]`` 44 ps short of hold in shift, so commit 4ee3cfa takes the three changes out again. The ``ring_in_valid`` and ``scan_in[14]`` misses show that the port buffer rule and the scan stage's hold repair are not yet robust to a new netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 29 (ac5c91a)
     - Run 32 (122832b)
     - Run 34 (acc1cd7)
   * - Placed WNS, TNS
     - -1,835 ps
     - -1,881 ps, -6.65 us
     - -1,974 ps, -6.51 us
   * - Routed WNS, TNS
     - -1,833 ps, -7.14 us
     - -1,911 ps, -7.31 us
     - -2,190 ps, -7.43 us
   * - Final WNS, TNS, hold at FF
     - -1,812 ps, -7.11 us, +7.20 ps
     - -1,892 ps, -7.30 us, +5.04 ps
     - -2,074 ps, -7.12 us, +7.39 ps
   * - Router markers, rounds
     - 0, 10
     - 0, 9
     - 0, 9
   * - Sign-off setup at SS
     - -1.784 ns (run 30)
     - -1.864 ns (run 33)
     - -2.039 ns (run 35)
   * - Sign-off slew pins at SS
     - 3
     - 0
     - 4
   * - Other sign-off misses
     - recovery -0.331 ns, shift hold -31 ps, ``desc_ready`` buffer
     - ``desc_valid`` -0.112 ns
     - shift hold -44 ps, ``ring_in_valid`` buffer
   * - ``core_clk`` insertion, skew
     - 512.4 ps, 69.5 ps
     - 529.5 ps, 63.6 ps
     - 511.6 ps, 76.4 ps
   * - Hold-buffer share, SLVT share
     - 0.63%, 18.26%
     - 0.94%, 18.19%
     - 0.88%, 18.70%

Run 29's routed netlist was proved equal to the RTL (``make equivalence``, exit 0). Not run: the whole sign-off on any of these databases, and equivalence on runs 32 and 34.
