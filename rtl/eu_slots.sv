// Collector slots of one lane. Each collector source has a 32-bit slot that
// captures this lane's dword when a bank returns with the slot's tag and the
// lane in its mask. A slot is marked filled on capture and cleared when its
// collector is allocated, except that a none source is filled at once.
//
// We select two candidates per lane instead of one bank per slot. The banks
// work on one source at a time and never fall more than a cycle behind, so one
// edge brings this lane at most two sources, each from a single bank, and the
// lowest and highest hitting banks cover both. The capture enables, which are
// later than the data, come straight from each bank's decoded tag instead.

module eu_slots
  import eu_regfile_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_enable,

  input  logic [BANKS-1:0]              ret_valid,
  input  logic [BANKS-1:0][TAG_W-1:0]   ret_tag,
  input  logic [BANKS-1:0][SLOTS-1:0]   ret_slot,
  input  logic [BANKS-1:0]              lane_mask,
  input  logic [BANKS-1:0][31:0]        ret_data,

  input  logic [COLLECTORS-1:0]         alloc,
  input  logic [SOURCES-1:0]            alloc_used,

  output logic [SLOTS-1:0][31:0]        slot_data,
  output logic [SLOTS-1:0]              slot_filled,
  output logic [SLOTS-1:0]              slot_capture
);

  // banks answering this lane
  logic [BANKS-1:0] hit;
  logic [BANKS-1:0] first_select;
  logic [BANKS-1:0] last_select;

  assign hit = ret_valid & lane_mask;

  assign first_select[0] = hit[0];
  assign last_select[BANKS-1] = hit[BANKS-1];

  for (genvar b = 1; b < BANKS; b++) begin : g_first
    assign first_select[b] = hit[b] && !(|hit[b-1:0]);
  end

  for (genvar b = 0; b < BANKS - 1; b++) begin : g_last
    assign last_select[b] = hit[b] && !(|hit[BANKS-1:b+1]);
  end

  // candidate tag and data
  logic             any_hit;
  logic [TAG_W-1:0] first_tag;
  logic [TAG_W-1:0] last_tag;
  logic [31:0]      first_data;
  logic [31:0]      last_data;

  assign any_hit = |hit;

  always_comb begin
    first_tag = '0;
    last_tag = '0;
    first_data = '0;
    last_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      first_tag = first_tag | (ret_tag[b] & {TAG_W{first_select[b]}});
      last_tag = last_tag | (ret_tag[b] & {TAG_W{last_select[b]}});
      first_data = first_data | (ret_data[b] & {32{first_select[b]}});
      last_data = last_data | (ret_data[b] & {32{last_select[b]}});
    end
  end

  // candidate select per slot, from the decoded bank tags
  logic [SLOTS-1:0] first_source;
  logic [SLOTS-1:0] last_source;

  always_comb begin
    first_source = '0;
    last_source = '0;
    for (int b = 0; b < BANKS; b++) begin
      first_source = first_source | (ret_slot[b] & {SLOTS{first_select[b]}});
      last_source = last_source | (ret_slot[b] & {SLOTS{last_select[b]}});
    end
  end

  // capture enables from the decoded bank tags
  always_comb begin
    slot_capture = '0;
    for (int b = 0; b < BANKS; b++) begin
      slot_capture = slot_capture | (ret_slot[b] & {SLOTS{hit[b]}});
    end
  end

  // slots
  for (genvar c = 0; c < COLLECTORS; c++) begin : g_collector
    for (genvar s = 0; s < SOURCES; s++) begin : g_source
      localparam int K = c * SOURCES + s;

      logic        capture;
      logic [31:0] captured;
      logic        slot_clk;
      logic [31:0] word;
      logic        filled;
      logic        filled_next;

      assign capture = slot_capture[K];

      // The AND-OR gives zero to a slot that matches neither candidate, which
      // happens only while rst_n holds the gate open. The operand registers
      // also load during reset, so this keeps another source's data out.
      assign captured = (first_data & {32{first_source[K]}}) | (last_data & {32{last_source[K]}});

      eu_clock_gate u_gate (
        .clk         (clk),
        .enable      (capture || !rst_n),
        .test_enable (test_enable),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        word <= captured;
      end

      assign filled_next = alloc[c] ? !alloc_used[s] : (filled || capture);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          filled <= 1'b0;
        end else begin
          filled <= filled_next;
        end
      end

      assign slot_data[K] = word;
      assign slot_filled[K] = filled;
    end
  end

`ifndef SYNTHESIS
  // The checks start once reset has been seen low. Before that the registers
  // hold their power-up values, which a gate-level run randomizes, while the
  // reset into a partition comes through a register of the top that may
  // power up high.
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  // at most two sources per lane and edge, one bank each
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert ($countones(hit) <= 2);
      assert (!($countones(hit) == 2 && first_tag == last_tag));
    end
  end
`endif

endmodule
