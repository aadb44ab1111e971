// AXI reset sequencing

module mme_axi_reset (
  input  logic axi_clk,
  input  logic axi_rst_n,
  output logic reset_n,
  output logic ready_block
);

  logic synchronized_n;
  logic settled_n;

  // Synchronize the reset pin on the divided clock
  mme_sync u_sync (
    .clk (axi_clk),
    .d   (axi_rst_n),
    .q   (synchronized_n)
  );

  // Reset the slave one cycle after the readys fall
  always_ff @(posedge axi_clk) begin
    reset_n <= synchronized_n;
    settled_n <= reset_n;
  end

  // Raise the readys one cycle after the first normal edge
  always_ff @(posedge axi_clk) begin
    ready_block <= !(synchronized_n && reset_n && settled_n);
  end

endmodule
