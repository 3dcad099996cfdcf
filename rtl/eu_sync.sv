// Two-flop synchronizer, reset to 0 by the destination domain
module eu_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic sample;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample <= 1'b0;
      q <= 1'b0;
    end else begin
      sample <= d;
      q <= sample;
    end
  end

endmodule
