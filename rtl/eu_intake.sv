// Issue register and collector allocation at the west end of the strip. The
// issue register holds an instruction until the next acceptance and feeds its
// picks, and the pickers keep the lane addresses. issue_ready is set for edge
// a only when every earlier pick is made by edge a, so the new instruction
// picks from a+1 as in an idle block and keeps its slack for a bank running
// behind. An instruction accepted now allows the next edge only if it makes at
// most one pick, which for a gather the pickers tell from the lane addresses
// on the pins. Every bank must also hold two credits, so that the last earlier
// pick cannot be held.

module eu_intake
  import eu_regfile_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          core_rst_n,
  input  logic                          test_enable,

  input  logic                          issue_valid,
  output logic                          issue_ready,
  input  logic [2:0]                    issue_thread,
  input  logic [SOURCES-1:0][1:0]       issue_kind,
  input  logic [SOURCES-1:0][9:0]       issue_index,

  output logic                          accept,
  output logic                          fresh,
  output logic [COLL_W-1:0]             collector,
  output logic [2:0]                    thread,
  output logic [SOURCES-1:0]            direct,
  output logic [SOURCES-1:0]            gather,
  output logic [SOURCES-1:0][9:0]       index,

  input  logic [COLL_W-1:0]             free_count,
  input  logic                          new_conflict,
  input  logic                          backlog_ok,
  input  logic                          credits_ok,
  input  logic                          sweep_hold,
  input  logic                          wb_urgent
);

  assign accept = issue_valid & issue_ready;

  // source kinds, 3 counts as none
  logic [SOURCES-1:0] new_direct;
  logic [SOURCES-1:0] new_gather;

  for (genvar s = 0; s < SOURCES; s++) begin : g_kind
    assign new_direct[s] = issue_kind[s] == KIND_DIRECT;
    assign new_gather[s] = issue_kind[s] == KIND_GATHER;
  end

  // backlog rule
  logic new_ok;
  logic collector_ok;
  logic ready_next;

  logic [SOURCES-1:0] new_source;

  assign new_source = new_direct | new_gather;

  assign new_ok = ~(new_source[0] & new_source[1])
                & ~(new_source[0] & new_source[2])
                & ~(new_source[1] & new_source[2])
                & ~(|new_gather & new_conflict)
                & credits_ok;

  assign collector_ok = accept ? (free_count > COLL_W'(1)) : (free_count != '0);

  assign ready_next = core_rst_n
                    & ~sweep_hold
                    & ~wb_urgent
                    & collector_ok
                    & (accept ? new_ok : backlog_ok);

  // allocation
  logic [COLL_W-1:0] alloc_ptr;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      alloc_ptr <= '0;
      fresh <= 1'b0;
    end else begin
      fresh <= accept;
      if (accept) begin
        alloc_ptr <= (alloc_ptr == COLL_W'(COLLECTORS - 1)) ? '0 : alloc_ptr + 1'b1;
      end
    end
  end

  // issue_ready falls at the edge where the pin is first sampled low
  logic ready_d;

  eu_reset_gate u_ready_reset (
    .rst_n       (rst_n),
    .ready       (ready_next),
    .gated_ready (ready_d)
  );

  always_ff @(posedge clk) begin
    issue_ready <= ready_d;
  end

  // issue register
  logic issue_clk;

  eu_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (accept | ~core_rst_n),
    .test_enable (test_enable),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    collector <= alloc_ptr;
    thread <= issue_thread;
    direct <= new_direct;
    gather <= new_gather;
    index <= issue_index;
  end

endmodule
