// The sixteen row pickers work on one source at a time, in source order, and
// sources of kind none take no cycle. Every source is picked from the issue
// register from the cycle after acceptance. A direct source takes one cycle,
// lane b from bank b. A gather source adds its immediate to the lane
// addresses and uses the instruction's same-register and same-bank matrices,
// which depend on the lane addresses alone and are built from the pins in the
// accepting cycle. Each cycle the picker of bank b takes the first pending
// lane in bank b and every pending lane with the same address. Any bank
// without a credit holds all pickers for that cycle.

module eu_pickers
  import eu_regfile_pkg::*;
(
  input  logic                          clk,
  input  logic                          core_rst_n,
  // each bank's partition's copy of the core reset, for its request registers
  input  logic [BANKS-1:0]              bank_rst_n,
  input  logic                          test_enable,

  input  logic                          accept,
  input  logic [SOURCES-1:0][1:0]       issue_kind,
  input  logic [SOURCES-1:0][9:0]       issue_index,
  input  logic [LANES-1:0][9:0]         issue_lane_addr,
  output logic                          new_conflict,

  input  logic [COLL_W-1:0]             collector,
  input  logic [2:0]                    thread,
  input  logic [SOURCES-1:0]            direct,
  input  logic [SOURCES-1:0]            gather,
  input  logic [SOURCES-1:0][9:0]       index,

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

  // Parallel-prefix sum, for the adders that start at the pins: the ripple
  // carry that synthesis builds from '+' took eight stages there.
  function automatic logic [9:0] prefix_add(logic [9:0] a, logic [9:0] b);
    logic [9:0] generate_bits;
    logic [9:0] propagate;
    logic [9:0] carry_generate;
    logic [9:0] carry_propagate;
    generate_bits = a & b;
    propagate = a ^ b;
    carry_generate = generate_bits;
    carry_propagate = propagate;
    for (int distance = 1; distance < 10; distance = distance * 2) begin
      for (int i = 9; i >= distance; i--) begin
        carry_generate[i] = carry_generate[i] | (carry_propagate[i] & carry_generate[i - distance]);
        carry_propagate[i] = carry_propagate[i] & carry_propagate[i - distance];
      end
    end
    return propagate ^ {carry_generate[8:0], 1'b0};
  endfunction

  // position of lane pair (low, high) in the upper triangle
  function automatic int pair_index(int low, int high);
    return low * (2 * LANES - low - 1) / 2 + high - low - 1;
  endfunction

  // lane matrices from the pins
  logic [LANE_PAIRS-1:0] pin_same_reg;
  logic [LANE_PAIRS-1:0] pin_same_bank;
  logic [9:0]            pin_word [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      pin_word[l] = issue_lane_addr[l];
    end
    new_conflict = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      for (int j = i + 1; j < LANES; j++) begin
        pin_same_reg[pair_index(i, j)] = pin_word[i] == pin_word[j];
        pin_same_bank[pair_index(i, j)] = pin_word[i][3:0] == pin_word[j][3:0];
        new_conflict = new_conflict | (pin_same_bank[pair_index(i, j)] & ~pin_same_reg[pair_index(i, j)]);
      end
    end
  end

  logic [LANE_PAIRS-1:0] same_reg_q;
  logic [LANE_PAIRS-1:0] same_bank_q;
  logic                  conflict_q;
  logic                  matrix_clk;

  eu_clock_gate u_matrix_gate (
    .clk         (clk),
    .enable      (accept | ~core_rst_n),
    .test_enable (test_enable),
    .gated_clk   (matrix_clk)
  );

  always_ff @(posedge matrix_clk) begin
    same_reg_q <= pin_same_reg;
    same_bank_q <= pin_same_bank;
    conflict_q <= new_conflict;
  end

  // source order, loaded from the pins at acceptance
  logic [SOURCES-1:0] todo;
  logic [SOURCES-1:0] next_source;
  logic [SOURCES-1:0] rest;
  logic [SOURCES-1:0] rest_next;
  logic [SRC_W-1:0]   source;
  logic               current_direct;
  logic               current_gather;
  logic [SOURCES-1:0] pin_todo;
  logic [SOURCES-1:0] pin_first;

  for (genvar s = 0; s < SOURCES; s++) begin : g_pin_kind
    assign pin_todo[s] = issue_kind[s] == KIND_DIRECT || issue_kind[s] == KIND_GATHER;
  end

  assign pin_first = pin_todo & ~(pin_todo - 1'b1);
  assign next_source = todo & ~(todo - 1'b1);
  assign rest = todo & ~next_source;
  assign rest_next = rest & ~(rest - 1'b1);
  assign source = next_source[2:1];
  assign current_direct = |(next_source & direct);
  assign current_gather = |(next_source & gather);

  // The current source's index is a register of its own, so that the
  // address add and the direct row start at a flop.
  logic [9:0] source_index;
  logic [9:0] pin_first_index;
  logic [9:0] rest_first_index;

  always_comb begin
    pin_first_index = '0;
    rest_first_index = '0;
    for (int s = 0; s < SOURCES; s++) begin
      pin_first_index = pin_first_index | (issue_index[s] & {10{pin_first[s]}});
      rest_first_index = rest_first_index | (index[s] & {10{rest_next[s]}});
    end
  end

  // full matrices from the stored triangles
  logic [LANES-1:0] same_reg [LANES];
  logic [LANES-1:0] same_bank [LANES];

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

  logic source_done;

  // Lane words of the current source, the lane addresses plus its
  // immediate. They load from the pins at acceptance, and at each source
  // step they move by the difference of the two immediates, so that the
  // lane addresses need no register of their own.
  logic [9:0]       lane_word [LANES];
  logic [9:0]       index_step;
  logic [LANES-1:0] in_bank [BANKS];
  logic             word_clk;

  assign index_step = rest_first_index - source_index;

  eu_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (accept | source_done | ~core_rst_n),
    .test_enable (test_enable),
    .gated_clk   (word_clk)
  );

  // At acceptance each source's sums are formed on the pins and the first
  // source's are taken after, since the source select from issue_kind ahead
  // of one adder did not fit in the cycle.
  logic [9:0] pin_sum [SOURCES][LANES];
  logic [9:0] pin_first_sum [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      pin_first_sum[l] = '0;
      for (int s = 0; s < SOURCES; s++) begin
        pin_sum[s][l] = prefix_add(pin_word[l], issue_index[s]);
        pin_first_sum[l] = pin_first_sum[l] | (pin_sum[s][l] & {10{pin_first[s]}});
      end
    end
  end

  always_ff @(posedge word_clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (accept) begin
        lane_word[l] <= pin_first_sum[l];
      end else begin
        lane_word[l] <= lane_word[l] + index_step;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int l = 0; l < LANES; l++) begin
        in_bank[b][l] = lane_word[l][3:0] == 4'(b);
      end
    end
  end

  // picker loop
  logic [LANES-1:0] pending;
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

  // Last round and last but one, found from the pairs rather than from the
  // loop so that the source step does not wait for pending_next.
  logic conflict;
  logic conflict_next;

  always_comb begin
    conflict = 1'b0;
    conflict_next = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      for (int j = i + 1; j < LANES; j++) begin
        conflict = conflict | (same_bank[i][j] & ~same_reg[i][j] & pending[i] & pending[j]);
        conflict_next = conflict_next | (same_bank[i][j] & ~same_reg[i][j] & pending_next[i] & pending_next[j]);
      end
    end
  end

  // credits
  logic [BANKS-1:0][CREDIT_W-1:0] credit;
  logic [BANKS-1:0]               credit_empty;
  logic [BANKS-1:0]               bank_pending;
  logic [BANKS-1:0]               bank_need;
  logic                           hold;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      credit_empty[b] = credit[b] == '0;
      bank_pending[b] = |(pending & in_bank[b]);
      bank_need[b] = current_gather ? bank_pending[b] : current_direct;
    end
  end

  assign hold = |(bank_need & credit_empty);

  // source steps
  assign source_done = ~hold & (current_direct | (current_gather & ~conflict));

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      todo <= '0;
      pending <= '1;
    end else if (accept) begin
      todo <= pin_todo;
      pending <= '1;
    end else begin
      if (source_done) begin
        todo <= rest;
      end
      if (source_done || !current_gather) begin
        pending <= '1;
      end else if (!hold) begin
        pending <= pending_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      source_index <= pin_first_index;
    end else if (source_done) begin
      source_index <= rest_first_index;
    end
  end

  // next requests
  logic [BANKS-1:0]                 valid_next;
  logic [BANKS-1:0]                 sram_next;
  logic [BANKS-1:0][ROW_W-1:0]      row_next;
  logic [BANKS-1:0][TAG_W-1:0]      tag_next;
  logic [BANKS-1:0][LANES-1:0]      mask_next;
  logic [9:0]                       lead_addr [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      lead_addr[b] = '0;
      for (int l = 0; l < LANES; l++) begin
        lead_addr[b] = lead_addr[b] | (lane_word[l] & {10{first[l] & in_bank[b][l]}});
      end

      tag_next[b] = {collector, source};
      if (current_gather) begin
        valid_next[b] = bank_pending[b] & ~hold;
        sram_next[b] = lead_addr[b][4];
        row_next[b] = {thread, lead_addr[b][9:5]};
        mask_next[b] = clear & pending & in_bank[b];
      end else begin
        valid_next[b] = current_direct & ~hold;
        sram_next[b] = source_index[0];
        row_next[b] = {thread, source_index[5:1]};
        mask_next[b] = LANES'(1) << b;
      end
    end
  end

  // request registers
  // Each pair's request registers have a clock gate of their own, opened on
  // that pair's copy of the core reset, so that no gate's enable waits for
  // another pair's copy. The request tags, which synthesis shares among all
  // banks, take pair 0's gated clock.
  logic             busy;
  logic [PAIRS-1:0] request_clk;

  assign busy = |todo;

  for (genvar p = 0; p < PAIRS; p++) begin : g_request_gate
    eu_clock_gate u_request_gate (
      .clk         (clk),
      .enable      (busy | ~bank_rst_n[2*p]),
      .test_enable (test_enable),
      .gated_clk   (request_clk[p])
    );

    always_ff @(posedge request_clk[p]) begin
      for (int j = 0; j < 2; j++) begin
        if (!bank_rst_n[2*p+j]) begin
          req_sram[2*p+j] <= 1'b0;
          req_row[2*p+j] <= '0;
          req_mask[2*p+j] <= '0;
        end else begin
          req_sram[2*p+j] <= sram_next[2*p+j];
          req_row[2*p+j] <= row_next[2*p+j];
          req_mask[2*p+j] <= mask_next[2*p+j];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!bank_rst_n[b]) begin
        req_valid[b] <= 1'b0;
      end else begin
        req_valid[b] <= valid_next[b];
      end
    end
  end

  always_ff @(posedge request_clk[0]) begin
    if (!core_rst_n) begin
      req_tag <= '0;
    end else begin
      req_tag <= tag_next;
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
  logic [SOURCES-1:0] rest_direct;
  logic               rest_many;
  logic               rest_one_pick;

  assign rest_direct = rest & direct;
  assign rest_many = (rest[0] & rest[1]) | (rest[0] & rest[2]) | (rest[1] & rest[2]);
  assign rest_one_pick = ~rest_many & (|rest_direct | ~conflict_q | ~|rest);

  always_comb begin
    credits_ok = 1'b1;
    credits_full = 1'b1;
    for (int b = 0; b < BANKS; b++) begin
      credits_ok = credits_ok & (credit[b] >= CREDIT_W'(2));
      credits_full = credits_full & (credit[b] == CREDIT_W'(REQ_DEPTH));
    end
  end

  // An instruction accepted at the next edge picks one edge after it, so at
  // most one pick may be left after this edge. With credits_ok no bank is
  // held in this cycle.
  assign backlog_ok = credits_ok
                    & (~current_gather | ~conflict ? rest_one_pick : (~|rest & ~conflict_next));

  assign idle = ~busy;

endmodule
