// In-order release of collectors. The head is complete when every partition
// reports its slots done and the top still holds an allocated collector, and
// the output registers load when the port is free or being emptied.
// opnd_ready is used unregistered here and in every partition because a
// registered copy would let one operand set leave twice.

module eu_release
  import eu_regfile_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  core_rst_n,

  input  logic                  accept,
  input  logic                  coll_alloc,
  input  logic [PAIRS-1:0]      coll_head_done,
  output logic                  coll_all_done,

  input  logic                  opnd_ready,
  output logic                  opnd_valid,

  output logic [COLL_W-1:0]     free_count
);

  // head record
  logic [COLL_W-1:0] allocated;
  logic              load;

  assign coll_all_done = (&coll_head_done) & (allocated != '0);
  assign load = coll_all_done & (~opnd_valid | opnd_ready);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      allocated <= '0;
      free_count <= COLL_W'(COLLECTORS);
    end else begin
      allocated <= allocated + COLL_W'(coll_alloc) - COLL_W'(load);
      free_count <= free_count - COLL_W'(accept) + COLL_W'(load);
    end
  end

  // opnd_valid falls at the edge where the pin is first sampled low
  logic valid_next;
  logic valid_d;

  assign valid_next = core_rst_n & (load | (opnd_valid & ~opnd_ready));

  eu_reset_gate u_valid_reset (
    .rst_n       (rst_n),
    .ready       (valid_next),
    .gated_ready (valid_d)
  );

  always_ff @(posedge clk) begin
    opnd_valid <= valid_d;
  end

endmodule
