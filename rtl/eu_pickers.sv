// The sixteen row pickers work on one source at a time, in source order, and
// sources of kind none take no cycle. A direct source is picked straight from
// the issue register in one cycle, lane b from bank b. A gather source enters
// with its lane addresses and its same-register and same-bank matrices, built
// the cycle before from its table entry, and each cycle the picker of bank b
// takes the first pending lane in bank b and every pending lane with the same
// address. Any bank without a credit holds all pickers for that cycle.

module eu_pickers
  import eu_regfile_pkg::*;
(
  input  logic                          clk,
  input  logic                          core_rst_n,
  input  logic                          test_enable,

  input  logic                          fresh,
  input  logic [COLL_W-1:0]             collector,
  input  logic [2:0]                    thread,
  input  logic [SOURCES-1:0]            direct,
  input  logic [SOURCES-1:0]            gather,
  input  logic [SOURCES-1:0][9:0]       index,

  output logic [SRC_W-1:0]              table_source,
  input  logic [LANES-1:0][9:0]         table_entry,

  output logic [BANKS-1:0]              req_valid,
  output logic [BANKS-1:0]              req_sram,
  output logic [BANKS-1:0][ROW_W-1:0]   req_row,
  output logic [BANKS-1:0][TAG_W-1:0]   req_tag,
  output logic [BANKS-1:0][LANES-1:0]   req_mask,
  input  logic [BANKS-1:0]              req_credit,

  output logic                          backlog_ok,
  output logic                          credits_ok,
  output logic                          credits_full,
  output logic                          idle
);

  localparam int LANE_PAIRS = LANES * (LANES - 1) / 2;
  localparam int CREDIT_W = 3;

  // position of lane pair (low, high) in the upper triangle
  function automatic int pair_index(int low, int high);
    return low * (2 * LANES - low - 1) / 2 + high - low - 1;
  endfunction

  // source order
  logic [SOURCES-1:0] todo_q;
  logic [SOURCES-1:0] todo;
  logic [SOURCES-1:0] todo_gather;
  logic [SOURCES-1:0] next_source;
  logic [SOURCES-1:0] next_gather;
  logic [SOURCES-1:0] before_gather;
  logic [SOURCES-1:0] started;

  assign todo = fresh ? (direct | gather) : todo_q;
  assign todo_gather = todo & gather;
  assign next_source = todo & ~(todo - 1'b1);
  assign next_gather = todo_gather & ~(todo_gather - 1'b1);
  assign before_gather = todo & (next_gather - 1'b1);
  assign table_source = next_gather[2:1];

  // gather state
  logic [LANES-1:0]           pending;
  logic [LANES-1:0][9:0]      lane_addr_q;
  logic [9:0]                 lane_word [LANES];
  logic [LANE_PAIRS-1:0]      same_reg_q;
  logic [LANE_PAIRS-1:0]      same_bank_q;
  logic [2:0]                 gather_thread;
  logic [TAG_W-1:0]           gather_tag;
  logic                       gather_busy;

  assign gather_busy = |pending;

  // full matrices from the stored triangles
  logic [LANES-1:0] same_reg [LANES];
  logic [LANES-1:0] same_bank [LANES];
  logic [LANES-1:0] in_bank [BANKS];

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      for (int j = 0; j < LANES; j++) begin
        if (i == j) begin
          same_reg[i][j] = 1'b1;
          same_bank[i][j] = 1'b1;
        end else if (i < j) begin
          same_reg[i][j] = same_reg_q[pair_index(i, j)];
          same_bank[i][j] = same_bank_q[pair_index(i, j)];
        end else begin
          same_reg[i][j] = same_reg_q[pair_index(j, i)];
          same_bank[i][j] = same_bank_q[pair_index(j, i)];
        end
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_word[l] = lane_addr_q[l];
    end
    for (int b = 0; b < BANKS; b++) begin
      for (int l = 0; l < LANES; l++) begin
        in_bank[b][l] = lane_word[l][3:0] == 4'(b);
      end
    end
  end

  // picker loop
  logic [LANES-1:0] earlier;
  logic [LANES-1:0] first;
  logic [LANES-1:0] clear;
  logic [LANES-1:0] pending_next;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      earlier[j] = 1'b0;
      for (int i = 0; i < j; i++) begin
        earlier[j] = earlier[j] | (same_bank[i][j] & pending[i]);
      end
      first[j] = pending[j] & ~earlier[j];
    end
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      clear[i] = 1'b0;
      for (int j = 0; j < LANES; j++) begin
        clear[i] = clear[i] | (first[j] & same_reg[j][i]);
      end
    end
  end

  assign pending_next = pending & ~clear;

  // Last round of a gather, found from the pairs rather than from the loop
  // so that the load of the next source does not wait for pending_next.
  logic conflict;

  always_comb begin
    conflict = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      for (int j = i + 1; j < LANES; j++) begin
        conflict = conflict | (same_bank[i][j] & ~same_reg[i][j] & pending[i] & pending[j]);
      end
    end
  end

  // credits
  logic [BANKS-1:0][CREDIT_W-1:0] credit;
  logic [BANKS-1:0]               credit_empty;
  logic [BANKS-1:0]               bank_pending;
  logic [BANKS-1:0]               bank_need;
  logic                           direct_now;
  logic                           hold;

  assign direct_now = ~gather_busy & |(next_source & direct);

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      credit_empty[b] = credit[b] == '0;
      bank_pending[b] = |(pending & in_bank[b]);
      bank_need[b] = gather_busy ? bank_pending[b] : direct_now;
    end
  end

  assign hold = |(bank_need & credit_empty);

  // source steps
  logic gather_done;
  logic load;

  assign gather_done = gather_busy & ~conflict & ~hold;

  always_comb begin
    load = 1'b0;
    if (|next_gather && !fresh) begin
      if (gather_busy) begin
        load = gather_done & ~|before_gather;
      end else begin
        load = ~|before_gather | ((before_gather == next_source) & direct_now & ~hold);
      end
    end
  end

  assign started = ((direct_now & ~hold) ? next_source : '0) | (load ? next_gather : '0);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      todo_q <= '0;
      pending <= '0;
    end else begin
      todo_q <= todo & ~started;
      if (load) begin
        pending <= '1;
      end else if (!hold) begin
        pending <= pending_next;
      end
    end
  end

  // matrix build from the next gather's table entry
  logic [LANE_PAIRS-1:0] same_reg_next;
  logic [LANE_PAIRS-1:0] same_bank_next;
  logic [9:0]            entry_word [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      entry_word[l] = table_entry[l];
    end
    for (int i = 0; i < LANES; i++) begin
      for (int j = i + 1; j < LANES; j++) begin
        same_reg_next[pair_index(i, j)] = entry_word[i] == entry_word[j];
        same_bank_next[pair_index(i, j)] = entry_word[i][3:0] == entry_word[j][3:0];
      end
    end
  end

  logic matrix_clk;

  eu_clock_gate u_matrix_gate (
    .clk         (clk),
    .enable      (load | ~core_rst_n),
    .test_enable (test_enable),
    .gated_clk   (matrix_clk)
  );

  always_ff @(posedge matrix_clk) begin
    lane_addr_q <= table_entry;
    same_reg_q <= same_reg_next;
    same_bank_q <= same_bank_next;
    gather_thread <= thread;
    gather_tag <= {collector, next_gather[2:1]};
  end

  // next requests
  logic [SRC_W-1:0]                 direct_source;
  logic [5:0]                       direct_reg;
  logic [BANKS-1:0]                 valid_next;
  logic [BANKS-1:0]                 sram_next;
  logic [BANKS-1:0][ROW_W-1:0]      row_next;
  logic [BANKS-1:0][TAG_W-1:0]      tag_next;
  logic [BANKS-1:0][LANES-1:0]      mask_next;
  logic [5:0]                       source_reg [SOURCES];
  logic [9:0]                       lead_addr [BANKS];

  for (genvar s = 0; s < SOURCES; s++) begin : g_source_reg
    assign source_reg[s] = index[s][5:0];
  end

  assign direct_source = next_source[2:1];
  assign direct_reg = source_reg[direct_source];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      lead_addr[b] = '0;
      for (int l = 0; l < LANES; l++) begin
        lead_addr[b] = lead_addr[b] | (lane_word[l] & {10{first[l] & in_bank[b][l]}});
      end

      if (gather_busy) begin
        valid_next[b] = bank_pending[b] & ~hold;
        sram_next[b] = lead_addr[b][4];
        row_next[b] = {gather_thread, lead_addr[b][9:5]};
        tag_next[b] = gather_tag;
        mask_next[b] = clear & pending & in_bank[b];
      end else begin
        valid_next[b] = direct_now & ~hold;
        sram_next[b] = direct_reg[0];
        row_next[b] = {thread, direct_reg[5:1]};
        tag_next[b] = {collector, direct_source};
        mask_next[b] = LANES'(1) << b;
      end
    end
  end

  // request registers
  logic busy;
  logic request_clk;

  assign busy = gather_busy | |todo;

  eu_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (busy | ~core_rst_n),
    .test_enable (test_enable),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      req_valid <= '0;
    end else begin
      req_valid <= valid_next;
    end
  end

  always_ff @(posedge request_clk) begin
    if (!core_rst_n) begin
      req_sram <= '0;
      req_row <= '0;
      req_tag <= '0;
      req_mask <= '0;
    end else begin
      req_sram <= sram_next;
      req_row <= row_next;
      req_tag <= tag_next;
      req_mask <= mask_next;
    end
  end

  // credit counters
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!core_rst_n) begin
        credit[b] <= CREDIT_W'(REQ_DEPTH);
      end else begin
        credit[b] <= credit[b] - CREDIT_W'(valid_next[b]) + CREDIT_W'(req_credit[b]);
      end
    end
  end

  // status for the intake and the sweep
  logic [SOURCES-1:0] todo_direct;
  logic               direct_two;
  logic               direct_three;

  assign todo_direct = todo & direct;
  assign direct_two = (todo_direct[0] & todo_direct[1])
                    | (todo_direct[0] & todo_direct[2])
                    | (todo_direct[1] & todo_direct[2]);
  assign direct_three = &todo_direct;

  always_comb begin
    credits_ok = 1'b1;
    credits_full = 1'b1;
    for (int b = 0; b < BANKS; b++) begin
      credits_ok = credits_ok & (credit[b] >= CREDIT_W'(2));
      credits_full = credits_full & (credit[b] == CREDIT_W'(REQ_DEPTH));
    end
  end

  // An instruction accepted at the next edge picks one edge after it, so at
  // most one direct pick may be left after this edge and a gather must be in
  // its last round now.
  assign backlog_ok = credits_ok
                    & ~|todo_gather
                    & (gather_busy ? (~conflict & ~direct_two) : ~direct_three);

  assign idle = ~busy;

endmodule
