// Four-state reset check

`timescale 1ns/1ps

module fse_xcheck_tb;

  logic core_clk = 1'b0;
  logic tcp_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic tcp_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic         tcp_ready;
  logic         desc_valid;
  logic [142:0] desc_data;
  logic         rec_valid;
  logic [383:0] rec_data;
  logic         ring_out_valid;
  logic [63:0]  ring_out_frame;
  logic [15:0]  scan_out;

  integer errors = 0;
  integer checked = 0;

  always #0.37035 core_clk = ~core_clk;
  always #0.5 tcp_clk = ~tcp_clk;
  always #2.5 ring_clk = ~ring_clk;
  always #5.0 scan_clk = ~scan_clk;

  fse dut (
    .core_clk       (core_clk),
    .tcp_clk        (tcp_clk),
    .ring_clk       (ring_clk),
    .scan_clk       (scan_clk),
    .core_rst_n     (core_rst_n),
    .tcp_rst_n      (tcp_rst_n),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out),
    .tcp_valid      (1'b0),
    .tcp_ready      (tcp_ready),
    .tcp_data       (256'h0),
    .tcp_bytes      (6'd0),
    .tcp_session    (11'd0),
    .tcp_first      (1'b0),
    .tcp_last       (1'b0),
    .desc_valid     (desc_valid),
    .desc_ready     (1'b1),
    .desc_data      (desc_data),
    .rec_valid      (rec_valid),
    .rec_ready      (1'b1),
    .rec_data       (rec_data),
    .ring_in_valid  (1'b0),
    .ring_in_frame  (64'h0),
    .ring_out_valid (ring_out_valid),
    .ring_out_frame (ring_out_frame)
  );

  // Check one control output
  task automatic expect_known(input string name, input logic value);
    checked = checked + 1;
    if ($isunknown(value)) begin
      errors = errors + 1;
      if (errors <= 10) $display("xcheck: %s is unknown at %0t", name, $time);
    end
  endtask

  integer cycle = 0;

  // Count core cycles, so that the windows do not depend on the time unit
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // Hold every reset for 54 core cycles, then release them
  always @(negedge core_clk) begin
    if (cycle == 54) begin
      ring_rst_n <= 1'b1;
      tcp_rst_n <= 1'b1;
      core_rst_n <= 1'b1;
      $display("xcheck: resets released at core cycle %0d", cycle);
    end
  end

  // Check the handshakes while every reset is held
  always @(negedge core_clk) begin
    if (cycle >= 20 && cycle < 54) begin
      expect_known("desc_valid in reset", desc_valid);
      expect_known("rec_valid in reset", rec_valid);
      expect_known("tcp_ready in reset", tcp_ready);
      expect_known("ring_out_valid in reset", ring_out_valid);
    end
  end

  // Check every control output once the resets have acted
  always @(negedge core_clk) begin
    if (cycle >= 80) begin
      expect_known("tcp_ready", tcp_ready);
      expect_known("desc_valid", desc_valid);
      expect_known("rec_valid", rec_valid);
      expect_known("ring_out_valid", ring_out_valid);
      expect_known("scan_out", ^scan_out);
    end
  end

  // Stop after the context clear and report
  always @(negedge core_clk) begin
    if (cycle == 600) begin
      $display("xcheck: %0d samples, %0d unknown", checked, errors);
      if (checked == 0 || errors != 0) begin
        $error("xcheck: a control output is unknown after reset");
        $display("XCHECK FAIL");
      end else begin
        $display("XCHECK PASS");
      end
      $finish;
    end
  end

endmodule
