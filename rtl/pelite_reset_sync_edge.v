// Reset synchronizer whose assertion and release both fall on clock edges.
// The logic of the domain is cleared at the edge at which the second flop
// takes the assertion, so a register that the reset does not clear sees
// whole cycles at its inputs. port_reset_n asserts at once, for the port
// flops that must drop at once, and is released with the logic's reset.
module pelite_reset_sync_edge (
  input  clock,
  input  reset_n,
  input  test_mode,
  output synced_reset_n,
  output port_reset_n
);

  // Scan insertion leaves out every register named sync_stage1.
  reg sync_stage1;
  reg sync_stage2;

  always @(posedge clock) begin
    sync_stage1 <= reset_n;
    sync_stage2 <= sync_stage1;
  end

  // The synchronizer is bypassed in test mode, where the tester drives the reset pin directly.
  assign synced_reset_n = test_mode ? reset_n : sync_stage2;
  assign port_reset_n = test_mode ? reset_n : reset_n && sync_stage2;

endmodule
