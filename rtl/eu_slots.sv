// Collector slots of one lane. Each collector source has a 32-bit slot that
// captures this lane's dword when a bank returns with the slot's tag and the
// lane in its mask. A slot is marked filled on capture and cleared when its
// collector is allocated, except that a none source is filled at once.
//
// We select two candidates per lane instead of one bank per slot. The banks
// work on one source at a time and never fall more than a cycle behind, so one
// edge brings this lane at most two sources, each from a single bank, and the
// lowest and highest hitting banks cover both. Valid, tag and mask arrive a
// cycle ahead of the data. In that cycle, which also carries the flight across
// the strip, we only find the two candidates and their tags and register them
// (32 + 2 x 6 + 1 = 45 flops per lane). The tag compare, the slot choice and
// the capture enables are decoded in the data's cycle from those local flops,
// beside the data's AND-OR and two-way select.

module eu_slots
  import eu_regfile_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_enable,

  input  logic [BANKS-1:0]              ret_valid,
  input  logic [BANKS-1:0][TAG_W-1:0]   ret_tag,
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

  // candidate tags
  logic [TAG_W-1:0] first_tag;
  logic [TAG_W-1:0] last_tag;

  always_comb begin
    first_tag = '0;
    last_tag = '0;
    for (int b = 0; b < BANKS; b++) begin
      first_tag = first_tag | (ret_tag[b] & {TAG_W{first_select[b]}});
      last_tag = last_tag | (ret_tag[b] & {TAG_W{last_select[b]}});
    end
  end

  // candidates for the data's cycle
  // The gate also opens for the cycle after a hit, so that the valid returns
  // to zero, and during reset, so that the valid is zero when the slots load
  // in reset. With one hit the two candidates are the same bank and tag.
  logic             select_clk;
  logic             candidate_valid_q;
  logic [BANKS-1:0] first_select_q;
  logic [BANKS-1:0] last_select_q;
  logic [TAG_W-1:0] first_tag_q;
  logic [TAG_W-1:0] last_tag_q;

  eu_clock_gate u_select_gate (
    .clk         (clk),
    .enable      ((|hit) || candidate_valid_q || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    if (!rst_n) begin
      candidate_valid_q <= 1'b0;
    end else begin
      candidate_valid_q <= |hit;
    end
  end

  always_ff @(posedge select_clk) begin
    first_select_q <= first_select;
    last_select_q <= last_select;
    first_tag_q <= first_tag;
    last_tag_q <= last_tag;
  end

  // slot choice and capture enables, from the registered tags
  logic [SLOTS-1:0] first_source;
  logic [SLOTS-1:0] last_source;

  for (genvar k = 0; k < SLOTS; k++) begin : g_source_decode
    localparam logic [TAG_W-1:0] SLOT_TAG = {COLL_W'(k / SOURCES), SRC_W'(k % SOURCES)};

    assign first_source[k] = candidate_valid_q && first_tag_q == SLOT_TAG;
    assign last_source[k] = candidate_valid_q && last_tag_q == SLOT_TAG;
  end

  assign slot_capture = first_source | last_source;

  // candidate data
  logic [31:0] first_data;
  logic [31:0] last_data;

  always_comb begin
    first_data = '0;
    last_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      first_data = first_data | (ret_data[b] & {32{first_select_q[b]}});
      last_data = last_data | (ret_data[b] & {32{last_select_q[b]}});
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
