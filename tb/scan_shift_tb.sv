// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  // Chain table from the stitch order
  `include "scan_chains.svh"

  localparam int MARKER_BITS = 32;
  localparam logic [MARKER_BITS-1:0] MARKER = 32'hB4E1_6A2D;
  localparam int MARKER_START = 4 * ((LONGEST_CHAIN + 3) / 4);
  localparam int SHIFT_CYCLES = MARKER_START + 2 * MARKER_BITS + LONGEST_CHAIN;

  logic scan_clk = 1'b0;
  logic [CHAIN_COUNT-1:0] scan_in = '0;

  logic         tcp_ready;
  logic         desc_valid;
  logic [142:0] desc_data;
  logic         rec_valid;
  logic [383:0] rec_data;
  logic         ring_out_valid;
  logic [63:0]  ring_out_frame;
  logic [CHAIN_COUNT-1:0] scan_out;

  // Hold shift mode from time zero, functional clocks low
  fse dut (
    .core_clk       (1'b0),
    .tcp_clk        (1'b0),
    .ring_clk       (1'b0),
    .scan_clk       (scan_clk),
    .core_rst_n     (1'b1),
    .tcp_rst_n      (1'b1),
    .ring_rst_n     (1'b1),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .tcp_valid      (1'b0),
    .tcp_ready      (tcp_ready),
    .tcp_data       (256'h0),
    .tcp_bytes      (6'd0),
    .tcp_session    (11'd0),
    .tcp_first      (1'b0),
    .tcp_last       (1'b0),
    .desc_valid     (desc_valid),
    .desc_ready     (1'b0),
    .desc_data      (desc_data),
    .rec_valid      (rec_valid),
    .rec_ready      (1'b0),
    .rec_data       (rec_data),
    .ring_in_valid  (1'b0),
    .ring_in_frame  (64'h0),
    .ring_out_valid (ring_out_valid),
    .ring_out_frame (ring_out_frame)
  );

  // Hold the first synchronizer stages and every scan flop's D unknown
  // Both take paths whose hold is not checked in shift, so no chain may depend on them.
  `include "unknown.svh"

  // Give the bit shifted in before rising edge k+1
  function automatic logic pattern_bit(input int k);
    if (k >= MARKER_START && k < MARKER_START + MARKER_BITS) begin
      return MARKER[MARKER_BITS - 1 - (k - MARKER_START)];
    end
    return (k % 4) >= 2;
  endfunction

  int checked [CHAIN_COUNT];
  int mismatches [CHAIN_COUNT];
  int unknowns [CHAIN_COUNT];
  int first_error [CHAIN_COUNT];
  int marker_length [CHAIN_COUNT];
  int inverted_length [CHAIN_COUNT];
  logic [MARKER_BITS-1:0] history [CHAIN_COUNT];

  // Compare one scan_out sample after k rising edges
  task automatic sample(input int chain, input int k);
    logic observed;
    logic expected;
    observed = scan_out[chain] ^ CHAIN_INVERTED[chain];
    history[chain] = {history[chain][MARKER_BITS-2:0], observed};
    if (history[chain] === MARKER && marker_length[chain] < 0) begin
      marker_length[chain] = k - (MARKER_START + MARKER_BITS - 1);
    end
    if (history[chain] === ~MARKER && inverted_length[chain] < 0) begin
      inverted_length[chain] = k - (MARKER_START + MARKER_BITS - 1);
    end
    if (k < CHAIN_LENGTH[chain]) begin
      return;
    end
    expected = pattern_bit(k - CHAIN_LENGTH[chain]);
    checked[chain]++;
    if ($isunknown(observed)) begin
      unknowns[chain]++;
    end else if (observed !== expected) begin
      mismatches[chain]++;
    end
    if (observed !== expected && first_error[chain] < 0) begin
      first_error[chain] = k;
    end
  endtask

  int failed_chains = 0;
  int flops = 0;

  initial begin
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      checked[chain] = 0;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      first_error[chain] = -1;
      marker_length[chain] = -1;
      inverted_length[chain] = -1;
      history[chain] = 'x;
      flops += CHAIN_LENGTH[chain];
    end
    $display("scan_shift: %0d chains, %0d flops, longest %0d, shifting %0d cycles", CHAIN_COUNT, flops,
             LONGEST_CHAIN, SHIFT_CYCLES);
    $display("scan_shift: %0d flop outputs and %0d scan flop %s pins held unknown", UNKNOWN_FLOPS, UNKNOWN_INPUTS,
             UNKNOWN_PIN);

    // Shift the pattern into every chain at once
    // Each cycle samples scan_out and sets scan_in 1 ns after the falling edge, well clear of the rising edge.
    for (int k = 0; k < SHIFT_CYCLES; k++) begin
      #1;
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        sample(chain, k);
      end
      scan_in = {CHAIN_COUNT{pattern_bit(k)}};
      #4 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
      if (k % 500 == 499) begin
        $display("scan_shift: %0d of %0d cycles", k + 1, SHIFT_CYCLES);
      end
    end

    // Report each chain
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      string marker_text;
      string error_text;
      bit good;
      good = checked[chain] > 0 && mismatches[chain] == 0 && unknowns[chain] == 0
             && marker_length[chain] == CHAIN_LENGTH[chain];
      if (marker_length[chain] >= 0) begin
        marker_text = $sformatf("marker after %0d cycles", marker_length[chain]);
      end else if (inverted_length[chain] >= 0) begin
        marker_text = $sformatf("inverted marker after %0d cycles", inverted_length[chain]);
      end else begin
        marker_text = "marker not seen";
      end
      error_text = first_error[chain] < 0 ? "" : $sformatf(", first error at cycle %0d", first_error[chain]);
      $display("scan_shift: chain %0d %s length %0d %s: %0d bits checked, %0d wrong, %0d unknown, %s%s: %s",
               chain, CHAIN_CLOCK[chain], CHAIN_LENGTH[chain], CHAIN_INVERTED[chain] ? "inverted" : "true",
               checked[chain], mismatches[chain], unknowns[chain], marker_text, error_text, good ? "ok" : "FAIL");
      if (!good) failed_chains++;
    end

    if (failed_chains == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d flops", CHAIN_COUNT, flops);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed_chains, CHAIN_COUNT);
      $error("scan_shift: %0d of %0d chains failed", failed_chains, CHAIN_COUNT);
    end
    $finish;
  end

endmodule
