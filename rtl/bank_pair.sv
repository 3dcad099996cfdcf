// One partition: banks 2p and 2p+1, lanes 2p and 2p+1 of every collector and
// the output registers of those lanes. The collector pointers follow the
// top's: coll_alloc takes the next collector in ring order and every load of
// the output registers releases the head. The partition reports its part of
// the head complete on coll_head_done, from a register, and loads when the top
// answers with coll_all_done while the operand port is free or being emptied.

module bank_pair
  import eu_regfile_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]              scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]              scan_out,

  input  logic [1:0]              req_valid,
  input  logic [1:0]              req_sram,
  input  logic [2*ROW_W-1:0]      req_row,
  input  logic [2*TAG_W-1:0]      req_tag,
  input  logic [2*LANES-1:0]      req_mask,
  output logic [1:0]              req_credit,

  output logic [1:0]              rd_valid,
  output logic [2*TAG_W-1:0]      rd_tag,
  output logic [2*LANES-1:0]      rd_mask,
  output logic [63:0]             rd_data,

  input  logic [BANKS-1:0]        ret_valid,
  input  logic [BANKS*TAG_W-1:0]  ret_tag,
  input  logic [2*BANKS-1:0]      ret_mask,
  input  logic [BANKS*32-1:0]     ret_data,

  input  logic                    wb_valid,
  input  logic [2:0]              wb_thread,
  input  logic [5:0]              wb_reg,
  input  logic [1:0]              wb_lane_en,
  input  logic [63:0]             wb_data,
  input  logic [1:0]              wb_inject,
  input  logic                    wb_sweep,
  output logic [1:0]              wb_room,
  output logic [1:0]              wb_empty,
  output logic [1:0]              wb_urgent,

  input  logic                    coll_alloc,
  input  logic [SOURCES-1:0]      coll_used,
  output logic                    coll_head_done,
  input  logic                    coll_all_done,

  input  logic                    opnd_ready,
  output logic [63:0]             opnd_data0,
  output logic [63:0]             opnd_data1,
  output logic [63:0]             opnd_data2,

  output logic [1:0]              perr_valid,
  output logic [1:0]              perr_sram,
  output logic [2*ROW_W-1:0]      perr_row
);

  localparam int COLL_PTR_W = $clog2(COLLECTORS);
  localparam int COLL_COUNT_W = $clog2(COLLECTORS + 1);

  logic test_enable;

  assign test_enable = scan_en | test_mode;

  // chains are stitched after placement
  assign scan_out = 2'b00;

  // banks
  for (genvar j = 0; j < 2; j++) begin : g_bank
    eu_bank u_bank (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (test_enable),
      .req_valid   (req_valid[j]),
      .req_sram    (req_sram[j]),
      .req_row     (req_row[ROW_W*j +: ROW_W]),
      .req_tag     (req_tag[TAG_W*j +: TAG_W]),
      .req_mask    (req_mask[LANES*j +: LANES]),
      .req_credit  (req_credit[j]),
      .rd_valid    (rd_valid[j]),
      .rd_tag      (rd_tag[TAG_W*j +: TAG_W]),
      .rd_mask     (rd_mask[LANES*j +: LANES]),
      .rd_data     (rd_data[32*j +: 32]),
      .wb_valid    (wb_valid && wb_lane_en[j]),
      .wb_sram     (wb_reg[0]),
      .wb_row      ({wb_thread, wb_reg[5:1]}),
      .wb_data     (wb_data[32*j +: 32]),
      .wb_inject   (wb_inject[j]),
      .wb_sweep    (wb_sweep),
      .wb_room     (wb_room[j]),
      .wb_empty    (wb_empty[j]),
      .wb_urgent   (wb_urgent[j]),
      .perr_valid  (perr_valid[j]),
      .perr_sram   (perr_sram[j]),
      .perr_row    (perr_row[ROW_W*j +: ROW_W])
    );
  end

  // collector pointers
  logic [COLL_PTR_W-1:0]   alloc_ptr;
  logic [COLL_PTR_W-1:0]   head_ptr;
  logic [COLL_PTR_W-1:0]   head_next_ptr;
  logic [COLL_COUNT_W-1:0] coll_count;
  logic [COLLECTORS-1:0]   alloc_onehot;
  logic                    load;
  logic                    opnd_valid_copy;

  assign load = coll_all_done && (!opnd_valid_copy || opnd_ready);
  assign head_next_ptr = (head_ptr == COLL_PTR_W'(COLLECTORS - 1)) ? '0 : head_ptr + 1'b1;

  for (genvar c = 0; c < COLLECTORS; c++) begin : g_alloc
    assign alloc_onehot[c] = coll_alloc && alloc_ptr == COLL_PTR_W'(c);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_ptr <= '0;
      head_ptr <= '0;
      coll_count <= '0;
      opnd_valid_copy <= 1'b0;
    end else begin
      if (coll_alloc) begin
        alloc_ptr <= (alloc_ptr == COLL_PTR_W'(COLLECTORS - 1)) ? '0 : alloc_ptr + 1'b1;
      end
      if (load) begin
        head_ptr <= head_next_ptr;
      end
      coll_count <= coll_count + COLL_COUNT_W'(coll_alloc) - COLL_COUNT_W'(load);
      if (load) begin
        opnd_valid_copy <= 1'b1;
      end else if (opnd_ready) begin
        opnd_valid_copy <= 1'b0;
      end
    end
  end

  // sources in use per collector
  logic [SOURCES-1:0] collector_used [COLLECTORS];

  always_ff @(posedge clk) begin
    for (int c = 0; c < COLLECTORS; c++) begin
      if (alloc_onehot[c]) begin
        collector_used[c] <= coll_used;
      end
    end
  end

  // slots of both lanes
  logic [SLOTS-1:0][31:0]    slot_data [2];
  logic [SLOTS-1:0]          slot_filled [2];
  logic [SLOTS-1:0]          slot_capture [2];

  for (genvar l = 0; l < 2; l++) begin : g_lane
    logic [BANKS-1:0] lane_mask;

    for (genvar b = 0; b < BANKS; b++) begin : g_mask
      assign lane_mask[b] = ret_mask[2*b + l];
    end

    eu_slots u_slots (
      .clk              (clk),
      .rst_n            (rst_n),
      .test_enable      (test_enable),
      .ret_valid        (ret_valid),
      .ret_tag          (ret_tag),
      .lane_mask        (lane_mask),
      .ret_data         (ret_data),
      .alloc            (alloc_onehot),
      .alloc_used       (coll_used),
      .slot_data        (slot_data[l]),
      .slot_filled      (slot_filled[l]),
      .slot_capture     (slot_capture[l])
    );
  end

  // head completion, registered
  // The head pointers are early and the captures late, so each capture meets
  // a decoded pointer in one AND-OR rather than a collector mux.
  logic [COLL_COUNT_W-1:0] count_after_alloc;
  logic                    head_stays_done;
  logic                    head_advances_done;
  logic [1:0][SOURCES-1:0] head_ready;
  logic [1:0][SOURCES-1:0] next_ready;
  logic [COLLECTORS-1:0]   head_onehot;
  logic [COLLECTORS-1:0]   next_onehot;

  for (genvar c = 0; c < COLLECTORS; c++) begin : g_head_onehot
    assign head_onehot[c] = head_ptr == COLL_PTR_W'(c);
    assign next_onehot[c] = head_next_ptr == COLL_PTR_W'(c);
  end

  for (genvar l = 0; l < 2; l++) begin : g_head_lane
    for (genvar s = 0; s < SOURCES; s++) begin : g_head_source
      logic [COLLECTORS-1:0] ready;

      for (genvar c = 0; c < COLLECTORS; c++) begin : g_collector
        assign ready[c] = slot_filled[l][SOURCES * c + s] | slot_capture[l][SOURCES * c + s];
      end

      assign head_ready[l][s] = |(head_onehot & ready);
      assign next_ready[l][s] = |(next_onehot & ready);
    end
  end

  // An allocation into the head's place only happens when the ring is empty
  // (head stays) or holds one collector (head advances); no slot of a fresh
  // collector can capture yet, so only its none sources count.
  assign count_after_alloc = coll_count + COLL_COUNT_W'(coll_alloc);
  assign head_stays_done = count_after_alloc != '0
                         && (alloc_onehot[head_ptr] ? !(|coll_used) : (&head_ready));
  assign head_advances_done = count_after_alloc != COLL_COUNT_W'(1)
                            && (alloc_onehot[head_next_ptr] ? !(|coll_used) : (&next_ready));

  // The release comes late through the top's AND, so it only picks between
  // the two precomputed results.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coll_head_done <= 1'b0;
    end else begin
      coll_head_done <= load ? head_advances_done : head_stays_done;
    end
  end

  // output registers
  logic [SOURCES-1:0][63:0] operand;

  for (genvar s = 0; s < SOURCES; s++) begin : g_output
    logic        output_clk;
    logic [63:0] next_operand;
    logic [63:0] operand_word;

    for (genvar l = 0; l < 2; l++) begin : g_lane
      assign next_operand[32*l +: 32] = collector_used[head_ptr][s]
                                      ? slot_data[l][SOURCES * head_ptr + s] : '0;
    end

    eu_clock_gate u_gate (
      .clk         (clk),
      .enable      (load || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
      operand_word <= next_operand;
    end

    assign operand[s] = operand_word;
  end

  assign opnd_data0 = operand[0];
  assign opnd_data1 = operand[1];
  assign opnd_data2 = operand[2];

endmodule
