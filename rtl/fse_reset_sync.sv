// Reset synchronizer

module fse_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic clear;
  logic rst_meta;
  logic rst_sync;

  // Block the asynchronous set in test mode so that scan shifting flushes both flops to 0
  assign clear = ~rst_n & ~test_mode;

  always_ff @(posedge clk or posedge clear) begin
    if (clear) begin
      rst_meta <= 1'b1;
      rst_sync <= 1'b1;
    end else begin
      rst_meta <= 1'b0;
      rst_sync <= rst_meta;
    end
  end

  assign rst = rst_sync;

endmodule
