// Core reset sequencing

module mme_reset (
  input  logic clk,
  input  logic rst_n,
  output logic partition_reset_n,
  output logic core_reset_n,
  output logic hold
);

  logic       synchronized_n;
  logic [8:0] delay_n;

  // Synchronize the reset pin
  mme_sync u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (synchronized_n)
  );

  // Delay the reset so that the readys fall first
  // Nine stages let a load access that executes as the AXI readys fall
  // finish and be answered, with two cycles to spare, before the load agent
  // and the sequencer are reset.
  always_ff @(posedge clk) begin
    delay_n <= {delay_n[7:0], synchronized_n};
  end

  // Partitions register this once more at their pins
  assign partition_reset_n = delay_n[8];

  // Match the partitions' pin register for the top's own registers
  always_ff @(posedge clk) begin
    core_reset_n <= delay_n[8];
  end

  // Hold the readys low from the first stage until the last has released
  always_ff @(posedge clk) begin
    hold <= !(synchronized_n && (&delay_n));
  end

endmodule
