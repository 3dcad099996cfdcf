// One bank holds a single lane of every register in two SRAMs, even registers
// in SRAM 0 and odd registers in SRAM 1. Requests from the pickers queue four
// deep and are read in order, and each SRAM has a four-entry write queue that
// drains whenever that SRAM is not being read. A read of a row with a queued
// write returns the youngest queued word, and a write that has waited too long
// (or a full queue) takes one cycle from the reads while no request is held.

module eu_bank
  import eu_regfile_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,

  input  logic              req_valid,
  input  logic              req_sram,
  input  logic [ROW_W-1:0]  req_row,
  input  logic [TAG_W-1:0]  req_tag,
  input  logic [LANES-1:0]  req_mask,
  output logic              req_credit,

  output logic              rd_valid,
  output logic [TAG_W-1:0]  rd_tag,
  output logic [LANES-1:0]  rd_mask,
  output logic [31:0]       rd_data,

  input  logic              wb_valid,
  input  logic              wb_sram,
  input  logic [ROW_W-1:0]  wb_row,
  input  logic [31:0]       wb_data,
  input  logic              wb_inject,
  input  logic              wb_sweep,
  output logic              wb_room,
  output logic              wb_empty,
  output logic              wb_urgent,

  output logic              perr_valid,
  output logic              perr_sram,
  output logic [ROW_W-1:0]  perr_row
);

  localparam int REQ_PTR_W = $clog2(REQ_DEPTH);
  localparam int WQ_PTR_W = $clog2(WQ_DEPTH);
  localparam int AGE_W = $clog2(WRITE_AGE_LIMIT + 1);

  // wb_ready is registered from wb_room one edge later and was already set
  // for the next edge, so two writebacks can still arrive after wb_room falls.
  localparam int WB_IN_FLIGHT = 2;

  typedef struct packed {
    logic              sram;
    logic [ROW_W-1:0]  row;
    logic [TAG_W-1:0]  tag;
    logic [LANES-1:0]  mask;
  } request_t;

  // writeback input register
  logic              wb_in_valid;
  logic              wb_in_sram;
  logic [ROW_W-1:0]  wb_in_row;
  logic [31:0]       wb_in_data;
  logic              wb_in_inject;
  logic              wb_in_clk;
  logic [WORD_W-1:0] wb_in_word;

  eu_clock_gate u_wb_in_gate (
    .clk         (clk),
    .enable      (wb_valid || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (wb_in_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_in_valid <= 1'b0;
    end else begin
      wb_in_valid <= wb_valid;
    end
  end

  always_ff @(posedge wb_in_clk) begin
    wb_in_sram <= wb_sram;
    wb_in_row <= wb_row;
    wb_in_data <= wb_data;
    wb_in_inject <= wb_inject;
  end

  // parity generation
  assign wb_in_word = {^wb_in_data[31:16], (^wb_in_data[15:0]) ^ wb_in_inject, wb_in_data};

  // request queue
  request_t                request_entry [REQ_DEPTH];
  logic [REQ_PTR_W-1:0]    request_head;
  logic [REQ_PTR_W-1:0]    request_tail;
  logic [REQ_PTR_W:0]      request_count;
  request_t                request_in;
  request_t                head;
  logic                    head_valid;
  logic                    request_push;
  logic                    request_pop;

  assign request_in = {req_sram, req_row, req_tag, req_mask};

  // a request into an empty queue is read in its arrival cycle
  assign head = (request_count == '0) ? request_in : request_entry[request_head];
  assign head_valid = (request_count != '0) | req_valid;

  // write queues, one per SRAM
  logic [ROW_W-1:0]  write_row [2][WQ_DEPTH];
  logic [WORD_W-1:0] write_word [2][WQ_DEPTH];
  logic [WQ_PTR_W-1:0] write_head [2];
  logic [WQ_PTR_W-1:0] write_tail [2];
  logic [WQ_PTR_W:0]   write_count [2];
  logic [WQ_PTR_W:0]   write_count_next [2];
  logic [AGE_W-1:0]    write_age [2];
  logic [AGE_W-1:0]    write_age_next [2];
  logic [1:0]          write_push;
  logic [1:0]          write_pop;
  logic [1:0]          write_pending;
  logic [1:0]          write_due;

  // sweep counter
  logic             sweep_active;
  logic [ROW_W-1:0] sweep_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b0;
      sweep_row <= '0;
    end else if (wb_sweep) begin
      sweep_active <= 1'b1;
      sweep_row <= '0;
    end else if (sweep_active) begin
      sweep_row <= sweep_row + 1'b1;
      if (sweep_row == ROW_W'(ROWS - 1)) begin
        sweep_active <= 1'b0;
      end
    end
  end

  // bank schedule
  logic       force_write;
  logic       read_fire;
  logic [1:0] read_sram;

  for (genvar s = 0; s < 2; s++) begin : g_write_state
    assign write_pending[s] = write_count[s] != '0;
    assign write_due[s] = (write_pending[s] && write_age[s] >= AGE_W'(WRITE_AGE_LIMIT))
                        || write_count[s] == (WQ_PTR_W + 1)'(WQ_DEPTH);
  end

  // A forced write is allowed only while no request is held in the queue, so
  // a read is delayed once at most and a held-back bank always catches up.
  assign force_write = (|write_due) && request_count == '0;
  assign read_fire = head_valid && !force_write && !sweep_active;

  for (genvar s = 0; s < 2; s++) begin : g_schedule
    assign read_sram[s] = read_fire && head.sram == 1'(s);
    assign write_pop[s] = write_pending[s] && !read_sram[s] && !sweep_active;
    assign write_push[s] = wb_in_valid && wb_in_sram == 1'(s);
  end

  // request queue update
  assign request_pop = read_fire && request_count != '0;
  assign request_push = req_valid && !(read_fire && request_count == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_head <= '0;
      request_tail <= '0;
      request_count <= '0;
    end else begin
      if (request_push) begin
        request_tail <= request_tail + 1'b1;
      end
      if (request_pop) begin
        request_head <= request_head + 1'b1;
      end
      request_count <= request_count + (REQ_PTR_W + 1)'(request_push) - (REQ_PTR_W + 1)'(request_pop);
    end
  end

  for (genvar e = 0; e < REQ_DEPTH; e++) begin : g_request_entry
    logic     entry_clk;
    request_t entry;

    eu_clock_gate u_gate (
      .clk         (clk),
      .enable      ((request_push && request_tail == REQ_PTR_W'(e)) || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= request_in;
    end

    assign request_entry[e] = entry;
  end

  // write queue update
  for (genvar s = 0; s < 2; s++) begin : g_write_queue
    logic new_head;

    assign write_count_next[s] = write_count[s] + (WQ_PTR_W + 1)'(write_push[s]) - (WQ_PTR_W + 1)'(write_pop[s]);

    // the age restarts whenever a new write reaches the head
    assign new_head = write_pop[s] || !write_pending[s];
    assign write_age_next[s] = new_head ? '0
                             : (write_age[s] < AGE_W'(WRITE_AGE_LIMIT)) ? write_age[s] + 1'b1
                             : write_age[s];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_head[s] <= '0;
        write_tail[s] <= '0;
        write_count[s] <= '0;
        write_age[s] <= '0;
      end else begin
        if (write_push[s]) begin
          write_tail[s] <= write_tail[s] + 1'b1;
        end
        if (write_pop[s]) begin
          write_head[s] <= write_head[s] + 1'b1;
        end
        write_count[s] <= write_count_next[s];
        write_age[s] <= write_age_next[s];
      end
    end

    for (genvar e = 0; e < WQ_DEPTH; e++) begin : g_entry
      logic              entry_clk;
      logic [ROW_W-1:0]  row;
      logic [WORD_W-1:0] word;

      eu_clock_gate u_gate (
        .clk         (clk),
        .enable      ((write_push[s] && write_tail[s] == WQ_PTR_W'(e)) || !rst_n),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        row <= wb_in_row;
        word <= wb_in_word;
      end

      assign write_row[s][e] = row;
      assign write_word[s][e] = word;
    end
  end

  // forwarding from the youngest queued write to the same row
  logic [1:0]        forward_hit_sram;
  logic [WORD_W-1:0] forward_word_sram [2];
  logic              forward_hit;
  logic [WORD_W-1:0] forward_word;

  logic [ROW_W-1:0] head_row;

  assign head_row = head.row;

  for (genvar s = 0; s < 2; s++) begin : g_forward
    logic [WQ_PTR_W-1:0] queue_head;
    logic [WQ_PTR_W:0]   queue_count;
    logic                hit;
    logic [WORD_W-1:0]   word;

    assign queue_head = write_head[s];
    assign queue_count = write_count[s];

    always_comb begin
      hit = 1'b0;
      word = write_word[s][queue_head];
      for (int offset = 0; offset < WQ_DEPTH; offset++) begin
        if ((WQ_PTR_W + 1)'(offset) < queue_count
            && write_row[s][queue_head + WQ_PTR_W'(offset)] == head_row) begin
          hit = 1'b1;
          word = write_word[s][queue_head + WQ_PTR_W'(offset)];
        end
      end
    end

    assign forward_hit_sram[s] = hit;
    assign forward_word_sram[s] = word;
  end

  assign forward_hit = forward_hit_sram[head.sram];
  assign forward_word = forward_word_sram[head.sram];

  // SRAM pair
  logic [WORD_W-1:0] sram_read_word [2];

  for (genvar s = 0; s < 2; s++) begin : g_sram
    logic              chip_enable;
    logic              write_enable;
    logic [ROW_W-1:0]  address;
    logic [WORD_W-1:0] write_data;

    // rst_n also keeps the chip enable low while the state is unknown after power-up
    assign chip_enable = rst_n && (sweep_active || read_sram[s] || write_pop[s]);
    assign write_enable = !read_sram[s];
    assign address = sweep_active ? sweep_row
                   : read_sram[s] ? head.row
                   : write_row[s][write_head[s]];
    assign write_data = sweep_active ? '0 : write_word[s][write_head[s]];

    eu_sram u_sram (
      .clk     (clk),
      .ce_in   (chip_enable),
      .we_in   (write_enable),
      .addr_in (address),
      .wd_in   (write_data),
      .rd_out  (sram_read_word[s])
    );
  end

  // read stage
  logic              read_valid;
  logic              read_clk;
  logic              read_sram_sel;
  logic [ROW_W-1:0]  read_row;
  logic [TAG_W-1:0]  read_tag;
  logic [LANES-1:0]  read_mask;
  logic              read_forward;
  logic [WORD_W-1:0] read_forward_word;

  eu_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_fire || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      req_credit <= 1'b0;
    end else begin
      read_valid <= read_fire;
      req_credit <= read_fire;
    end
  end

  always_ff @(posedge read_clk) begin
    read_sram_sel <= head.sram;
    read_row <= head.row;
    read_tag <= head.tag;
    read_mask <= head.mask;
    read_forward <= forward_hit;
    read_forward_word <= forward_word;
  end

  // The read stage goes out as the return bus's valid, tag and mask, one
  // cycle ahead of the data, so that the partitions can decode their slot
  // selects before the data arrives.
  assign rd_valid = read_valid;
  assign rd_tag = read_tag;
  assign rd_mask = read_mask;

  // output register
  logic              output_clk;
  logic              output_valid;
  logic [WORD_W-1:0] output_word;
  logic              output_sram;
  logic [ROW_W-1:0]  output_row;

  eu_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (read_valid || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
    end else begin
      output_valid <= read_valid;
    end
  end

  always_ff @(posedge output_clk) begin
    output_word <= read_forward ? read_forward_word : sram_read_word[read_sram_sel];
    output_sram <= read_sram_sel;
    output_row <= read_row;
  end

  assign rd_data = output_word[31:0];

  // parity check
  logic parity_bad;

  assign parity_bad = output_valid && ((^output_word[15:0] ^ output_word[32])
                                || (^output_word[31:16] ^ output_word[33]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      perr_valid <= 1'b0;
    end else begin
      perr_valid <= parity_bad;
    end
  end

  always_ff @(posedge clk) begin
    if (parity_bad) begin
      perr_sram <= output_sram;
      perr_row <= output_row;
    end
  end

  // write queue status
  logic [1:0] room_sram;
  logic [1:0] urgent_sram;

  for (genvar s = 0; s < 2; s++) begin : g_status
    assign room_sram[s] = write_count_next[s] + (WQ_PTR_W + 1)'(wb_valid && wb_sram == 1'(s))
                        <= (WQ_PTR_W + 1)'(WQ_DEPTH - WB_IN_FLIGHT);
    assign urgent_sram[s] = (write_count_next[s] != '0 && write_age_next[s] >= AGE_W'(WRITE_AGE_LIMIT))
                          || write_count_next[s] == (WQ_PTR_W + 1)'(WQ_DEPTH);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_room <= 1'b1;
      wb_empty <= 1'b1;
      wb_urgent <= 1'b0;
    end else begin
      wb_room <= &room_sram;
      wb_empty <= write_count_next[0] == '0 && write_count_next[1] == '0 && !wb_valid;
      wb_urgent <= |urgent_sram;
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

  // queue overflow
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(request_push && !request_pop && request_count == (REQ_PTR_W + 1)'(REQ_DEPTH)));
      assert (!(write_push[0] && !write_pop[0] && write_count[0] == (WQ_PTR_W + 1)'(WQ_DEPTH)));
      assert (!(write_push[1] && !write_pop[1] && write_count[1] == (WQ_PTR_W + 1)'(WQ_DEPTH)));
    end
  end
`endif

endmodule
