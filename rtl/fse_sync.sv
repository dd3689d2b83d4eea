// Two-flop synchronizer

module fse_sync (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic meta;
  logic sync;

  always_ff @(posedge clk) begin
    meta <= data_in;
    sync <= meta;
  end

  assign data_out = sync;

endmodule
