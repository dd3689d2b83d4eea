// Reset network

module fse_reset (
  input  logic core_clk,
  input  logic tcp_clk,
  input  logic ring_clk,
  input  logic core_rst_n,
  input  logic tcp_rst_n,
  input  logic ring_rst_n,
  input  logic test_mode,
  output logic core_rst,
  output logic core_rst_desc,
  output logic core_rst_record,
  output logic tcp_rst,
  output logic ring_rst,
  output logic tcp_rst_in_core,
  output logic core_rst_in_tcp,
  output logic ring_rst_in_core,
  output logic core_rst_in_ring
);

  logic core_rst_cross;
  logic tcp_rst_cross;
  logic ring_rst_cross;

  // Synchronize each reset pin in its own domain
  fse_reset_sync u_rst_sync_core (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  fse_reset_sync u_rst_sync_tcp (
    .clk       (tcp_clk),
    .rst_n     (tcp_rst_n),
    .test_mode (test_mode),
    .rst       (tcp_rst)
  );

  fse_reset_sync u_rst_sync_ring (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .rst       (ring_rst)
  );

  // Give the descriptor and record ports copies of their own
  // Each port's valid is forced low straight from a synchronizer placed beside it, because the two ports lie
  // at the middle and the east end of the north and south edges, too far from one flop for their budgets.
  fse_reset_sync u_rst_sync_core_desc (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst       (core_rst_desc)
  );

  fse_reset_sync u_rst_sync_core_record (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst       (core_rst_record)
  );

  // Give the partner domains copies of their own, so that the crossings start at a flop with no other load
  fse_reset_sync u_rst_sync_core_cross (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst       (core_rst_cross)
  );

  fse_reset_sync u_rst_sync_tcp_cross (
    .clk       (tcp_clk),
    .rst_n     (tcp_rst_n),
    .test_mode (test_mode),
    .rst       (tcp_rst_cross)
  );

  fse_reset_sync u_rst_sync_ring_cross (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .rst       (ring_rst_cross)
  );

  // Carry each reset into its partner domains
  fse_sync u_sync_tcp_rst_in_core (
    .clk      (core_clk),
    .data_in  (tcp_rst_cross),
    .data_out (tcp_rst_in_core)
  );

  fse_sync u_sync_core_rst_in_tcp (
    .clk      (tcp_clk),
    .data_in  (core_rst_cross),
    .data_out (core_rst_in_tcp)
  );

  fse_sync u_sync_ring_rst_in_core (
    .clk      (core_clk),
    .data_in  (ring_rst_cross),
    .data_out (ring_rst_in_core)
  );

  fse_sync u_sync_core_rst_in_ring (
    .clk      (ring_clk),
    .data_in  (core_rst_cross),
    .data_out (core_rst_in_ring)
  );

endmodule
