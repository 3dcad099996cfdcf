`timescale 1ns/1ps

// Self-checking top-level testbench of eu_regfile
import eu_regfile_ref_pkg::*;

// instruction and writeback generators
class eu_regfile_stimulus;

  function bit [511:0] random_data();
    bit [511:0] data;
    for (int lane = 0; lane < 16; lane++) begin
      data[32 * lane +: 32] = $urandom;
    end
    return data;
  endfunction

  function bit [159:0] random_lane_addresses();
    bit [159:0] addresses;
    for (int lane = 0; lane < 16; lane++) begin
      addresses[10 * lane +: 10] = 10'($urandom);
    end
    return addresses;
  endfunction

  function instruction_t direct_instruction(input bit [2:0] thread, input int sources, input bit [5:0] first, input bit [5:0] second, input bit [5:0] third);
    instruction_t instruction;
    instruction.thread = thread;
    instruction.lane_address = random_lane_addresses();
    for (int source = 0; source < 3; source++) begin
      instruction.kind[source] = source < sources ? KIND_DIRECT : KIND_NONE;
      instruction.index[source] = 10'($urandom);
    end
    instruction.index[0][5:0] = first;
    instruction.index[1][5:0] = second;
    instruction.index[2][5:0] = third;
    return instruction;
  endfunction

  function instruction_t gather_instruction(input bit [2:0] thread, input bit [159:0] lane_addresses, input bit [9:0] immediate);
    instruction_t instruction;
    instruction.thread = thread;
    instruction.lane_address = lane_addresses;
    instruction.kind[0] = KIND_GATHER;
    instruction.index[0] = immediate;
    instruction.kind[1] = KIND_NONE;
    instruction.index[1] = 10'($urandom);
    instruction.kind[2] = 2'd3;
    instruction.index[2] = 10'($urandom);
    return instruction;
  endfunction

  // lanes in a number of banks, with extra registers in bank 0
  function bit [159:0] lanes_with_extra(input int extra);
    bit [159:0] addresses;
    bit [5:0] first = 6'($urandom);
    for (int lane = 0; lane < 16; lane++) begin
      bit [5:0] register = 6'($urandom);
      if (lane <= extra) begin
        addresses[10 * lane +: 10] = {6'(first + lane), 4'd0};
      end else begin
        addresses[10 * lane +: 10] = {register, 4'(lane)};
      end
    end
    return addresses;
  endfunction

  // lane l on dword l of one register
  function bit [159:0] register_lanes(input bit [5:0] register);
    bit [159:0] addresses;
    for (int lane = 0; lane < 16; lane++) begin
      addresses[10 * lane +: 10] = {register, 4'(lane)};
    end
    return addresses;
  endfunction

  // lanes 0 to rows-1 on distinct registers of one bank, one lane in each other bank
  function bit [159:0] busiest_bank_lanes(input int rows);
    bit [159:0] addresses;
    bit [3:0] busiest = 4'($urandom);
    bit [5:0] first = 6'($urandom);
    bit [3:0] other = busiest;
    for (int lane = 0; lane < 16; lane++) begin
      if (lane < rows) begin
        addresses[10 * lane +: 10] = {6'(first + lane), busiest};
      end else begin
        other = other + 4'd1;
        addresses[10 * lane +: 10] = {6'($urandom), other};
      end
    end
    return addresses;
  endfunction

  function instruction_t random_instruction(input int gather_percent);
    instruction_t instruction;
    instruction.thread = 3'($urandom);
    instruction.lane_address = random_lane_addresses();
    for (int source = 0; source < 3; source++) begin
      int pick = $urandom_range(99);
      instruction.index[source] = 10'($urandom);
      if (pick < gather_percent) begin
        instruction.kind[source] = KIND_GATHER;
      end else if (pick < 85) begin
        instruction.kind[source] = KIND_DIRECT;
      end else begin
        instruction.kind[source] = 2'($urandom_range(1) * 3);
      end
    end
    return instruction;
  endfunction

  function writeback_t make_writeback(input bit [2:0] thread, input bit [5:0] destination, input bit [15:0] lane_enable);
    writeback_t writeback;
    writeback.thread = thread;
    writeback.destination = destination;
    writeback.lane_enable = lane_enable;
    writeback.data = random_data();
    return writeback;
  endfunction

  function writeback_t random_writeback(input bit full);
    bit [15:0] lane_enable = full ? 16'hffff : 16'($urandom);
    return make_writeback(3'($urandom), 6'($urandom), lane_enable);
  endfunction

endclass

module eu_regfile_tb;

  // core ports
  logic clk = 0;
  logic rst_n = 0;
  logic issue_valid = 0;
  wire issue_ready;
  logic [2:0] issue_thread = '0;
  logic [1:0] issue_src0_kind = '0;
  logic [1:0] issue_src1_kind = '0;
  logic [1:0] issue_src2_kind = '0;
  logic [9:0] issue_src0_index = '0;
  logic [9:0] issue_src1_index = '0;
  logic [9:0] issue_src2_index = '0;
  logic [159:0] issue_lane_addr = '0;
  wire opnd_valid;
  logic opnd_ready = 0;
  wire [511:0] opnd_data0;
  wire [511:0] opnd_data1;
  wire [511:0] opnd_data2;
  logic wb_valid = 0;
  wire wb_ready;
  logic [2:0] wb_thread = '0;
  logic [5:0] wb_reg = '0;
  logic [15:0] wb_lane_en = '0;
  logic [511:0] wb_data = '0;
  wire parity_error;

  // AHB ports
  logic hclk = 0;
  logic hresetn = 0;
  logic hsel = 0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 0;
  logic [2:0] hsize = 3'd2;
  logic [2:0] hburst = '0;
  logic [3:0] hprot = 4'b0011;
  logic hready = 1;
  logic [31:0] hwdata = '0;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;

  // scan, held in functional mode
  logic scan_en = 0;
  logic test_mode = 0;
  logic [20:0] scan_in = '0;
  wire [20:0] scan_out;

  eu_regfile dut (
    .clk(clk),
    .rst_n(rst_n),
    .issue_valid(issue_valid),
    .issue_ready(issue_ready),
    .issue_thread(issue_thread),
    .issue_src0_kind(issue_src0_kind),
    .issue_src1_kind(issue_src1_kind),
    .issue_src2_kind(issue_src2_kind),
    .issue_src0_index(issue_src0_index),
    .issue_src1_index(issue_src1_index),
    .issue_src2_index(issue_src2_index),
    .issue_lane_addr(issue_lane_addr),
    .opnd_valid(opnd_valid),
    .opnd_ready(opnd_ready),
    .opnd_data0(opnd_data0),
    .opnd_data1(opnd_data1),
    .opnd_data2(opnd_data2),
    .wb_valid(wb_valid),
    .wb_ready(wb_ready),
    .wb_thread(wb_thread),
    .wb_reg(wb_reg),
    .wb_lane_en(wb_lane_en),
    .wb_data(wb_data),
    .parity_error(parity_error),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(hburst),
    .hprot(hprot),
    .hready(hready),
    .hwdata(hwdata),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  real clk_period = 1.176;
  real hclk_period = 2.5;
  string test_name = "workload";
  int unsigned seed = 1;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // hclk starts at an unrelated phase
  initial begin
    #0.713;
    forever begin
      #(hclk_period / 2.0);
      hclk = ~hclk;
    end
  end

  // --------------------------------------------------------------------
  // bench state

  eu_regfile_model model = new();
  eu_regfile_stimulus stimulus = new();

  // stimulus queues and knobs
  instruction_t issue_queue [$];
  writeback_t wb_queue [$];
  instruction_t offered_instruction = '0;
  writeback_t offered_writeback = '0;
  bit issue_offered = 0;
  bit wb_offered = 0;
  int issue_rate = 100;
  int wb_rate = 100;
  int opnd_ready_rate = 100;
  bit wb_follows_issue = 0;
  int wb_credit = 0;

  // ports without a transfer keep their values instead of random ones
  bit hold_inputs = 0;

  // the ALU stalls when this many results wait for a writeback
  localparam int WB_LAG_LIMIT = 8;

  // scoreboard
  expected_t expected_queue [$];
  int edge_count = 0;
  int issue_accepted = 0;
  int wb_accepted = 0;
  int sets_delivered = 0;
  int accept_edges [$];
  bit set_visible = 0;
  bit [1535:0] held_data = '0;
  int last_opnd_ready_low = 0;
  int max_direct_latency = -1000;
  int max_gather_excess = -1000;
  int direct_measured = 0;
  int gather_measured = 0;
  int latency_of [int];

  // release edges, predicted where no writeback can have put a bank behind
  localparam int RELEASE_QUIET = 128;
  int last_wb_edge = -(1 << 20);
  int previous_taken_edge = -(1 << 20);
  int releases_checked = 0;

  // core reset tracking
  bit reset_acted = 0;
  bit core_reset_low = 0;
  int reset_low_edge = 0;
  int reset_high_edge = 0;
  int first_issue_after_reset = 0;
  int first_wb_after_reset = 0;
  localparam int UNCERTAIN_WINDOW = 64;

  // sweep tracking
  int low_run = 0;
  int last_low_run = 0;
  localparam int IDLE_SWEEP_EDGES = SWEEP_ROWS + 4;
  int sweep_count = 0;
  int sweeps_requested = 0;
  bit sweep_window = 0;

  // gather figure: warm-up and window, in instructions
  localparam int RATE_WARM = 16;
  localparam int RATE_WINDOW = 128;

  // writeback starvation limit, in edges
  localparam int WB_READY_GAP = 80;
  int wb_ready_low_edges = 0;
  int longest_wb_ready_gap = 0;

  // parity flag tracking
  bit perr_expected = 0;
  int perr_earliest_edge = 0;
  int perr_due_edge = 0;
  bit perr_seen_high = 0;
  bit perr_clear_window = 0;

  // snapshot history, per edge
  localparam int HISTORY = 65536;
  int issue_history [HISTORY];
  int wb_history [HISTORY];
  int opnd_history [HISTORY];
  real edge_time [HISTORY];

  // AHB side
  bit ahb_judged = 0;
  bit ahb_reset_seen = 0;
  localparam int SEQUENCE_MAX = 8;
  int sequence_length = 0;
  bit [11:0] sequence_address [SEQUENCE_MAX];
  bit sequence_write [SEQUENCE_MAX];
  bit [31:0] sequence_wdata [SEQUENCE_MAX];
  bit [31:0] sequence_rdata [SEQUENCE_MAX];
  real sequence_time [SEQUENCE_MAX];

  // --------------------------------------------------------------------
  // pass and fail

  // $finish ends the run at the end of this time step, so later code in
  // the same step must not print again or pass.
  bit failed = 0;

  task automatic fail(input string message);
    if (!failed) begin
      $display("ERROR edge %0d (%0.3f ns): %s", edge_count, $realtime, message);
      $display("BENCH FAIL");
    end
    failed = 1;
    $finish;
  endtask

  task automatic check_equal(input string what, input bit [31:0] actual, input bit [31:0] expected);
    if (actual !== expected) begin
      fail($sformatf("%s reads 0x%08h, expected 0x%08h", what, actual, expected));
    end
  endtask

  // --------------------------------------------------------------------
  // core drivers, away from the rising edge

  function automatic bit wb_may_offer();
    if (wb_queue.size() == 0) begin
      return 0;
    end
    if (wb_follows_issue && wb_credit == 0) begin
      return 0;
    end
    return $urandom_range(99) < wb_rate;
  endfunction

  always @(negedge clk) begin
    bit issue_ready_before;
    bit wb_ready_before;
    bit opnd_valid_before;
    bit parity_error_before;

    issue_ready_before = issue_ready;
    wb_ready_before = wb_ready;
    opnd_valid_before = opnd_valid;
    parity_error_before = parity_error;

    // issue
    if (!issue_offered && issue_queue.size() > 0 && $urandom_range(99) < issue_rate
        && !(wb_follows_issue && wb_credit >= WB_LAG_LIMIT)) begin
      offered_instruction = issue_queue.pop_front();
      issue_offered = 1;
    end
    issue_valid = issue_offered;
    if (issue_offered) begin
      issue_thread = offered_instruction.thread;
      issue_src0_kind = offered_instruction.kind[0];
      issue_src1_kind = offered_instruction.kind[1];
      issue_src2_kind = offered_instruction.kind[2];
      issue_src0_index = offered_instruction.index[0];
      issue_src1_index = offered_instruction.index[1];
      issue_src2_index = offered_instruction.index[2];
      issue_lane_addr = offered_instruction.lane_address;
    end else if (!hold_inputs) begin
      issue_thread = 3'($urandom);
      issue_src0_kind = 2'($urandom);
      issue_src1_kind = 2'($urandom);
      issue_src2_kind = 2'($urandom);
      issue_src0_index = 10'($urandom);
      issue_src1_index = 10'($urandom);
      issue_src2_index = 10'($urandom);
      issue_lane_addr = stimulus.random_lane_addresses();
    end

    // writeback
    if (!wb_offered && wb_may_offer()) begin
      offered_writeback = wb_queue.pop_front();
      wb_offered = 1;
    end
    wb_valid = wb_offered;
    if (wb_offered) begin
      wb_thread = offered_writeback.thread;
      wb_reg = offered_writeback.destination;
      wb_lane_en = offered_writeback.lane_enable;
      wb_data = offered_writeback.data;
    end else if (!hold_inputs) begin
      wb_thread = 3'($urandom);
      wb_reg = 6'($urandom);
      wb_lane_en = 16'($urandom);
      wb_data = stimulus.random_data();
    end

    // operand side
    opnd_ready = $urandom_range(99) < opnd_ready_rate;

    // registered outputs must not follow the inputs just driven
    #0.01;
    if (reset_acted) begin
      if (issue_ready !== issue_ready_before) begin
        fail("issue_ready changed with the inputs between edges");
      end
      if (wb_ready !== wb_ready_before) begin
        fail("wb_ready changed with the inputs between edges");
      end
      if (opnd_valid !== opnd_valid_before) begin
        fail("opnd_valid changed with the inputs between edges");
      end
      if (parity_error !== parity_error_before) begin
        fail("parity_error changed with the inputs between edges");
      end
    end
  end

  // --------------------------------------------------------------------
  // core monitor and scoreboard

  task automatic check_set(input expected_t head);
    string message;
    message = model.check_set(head, {opnd_data2, opnd_data1, opnd_data0});
    if (message != "") begin
      fail(message);
    end
  endtask

  task automatic note_latency(input expected_t head, input int first_edge);
    int latency;
    latency = first_edge - 1 - head.accept_edge;
    latency_of[head.accept_edge] = latency;

    // limits hold only with opnd_ready high from acceptance to delivery
    if (last_opnd_ready_low >= head.accept_edge) begin
      return;
    end
    if (model.has_gather(head.instruction)) begin
      gather_measured++;
      if (latency - head.bound > max_gather_excess) begin
        max_gather_excess = latency - head.bound;
      end
    end else begin
      direct_measured++;
      if (latency > max_direct_latency) begin
        max_direct_latency = latency;
      end
    end
    if (latency > head.bound) begin
      $display("FIGURE direct_latency %0d", max_direct_latency);
      $display("FIGURE gather_latency_excess %0d", max_gather_excess);
      fail($sformatf("instruction accepted at edge %0d has latency %0d, limit %0d", head.accept_edge, latency, head.bound));
    end
  endtask

  // The set loads at its ready edge, or at the edge that takes the set before it.
  task automatic check_release(input expected_t head);
    int predicted;
    if (head.ready_edge < 0 || last_wb_edge >= head.accept_edge - RELEASE_QUIET) begin
      return;
    end
    predicted = head.ready_edge > previous_taken_edge ? head.ready_edge : previous_taken_edge;
    releases_checked++;
    if (edge_count - 1 != predicted) begin
      fail($sformatf("operand set of the instruction accepted at edge %0d loaded at edge %0d, expected at edge %0d",
                     head.accept_edge, edge_count - 1, predicted));
    end
  endtask

  task automatic monitor_operands();
    if (opnd_valid) begin
      if (!set_visible) begin
        expected_t head;
        if (expected_queue.size() == 0) begin
          fail("opnd_valid high with no instruction outstanding");
        end
        head = expected_queue[0];
        check_set(head);
        check_release(head);
        note_latency(head, edge_count);
        held_data = {opnd_data2, opnd_data1, opnd_data0};
        set_visible = 1;
        if (head.errors > 0 && perr_due_edge == 0) begin
          perr_due_edge = edge_count + 4;
        end
      end else if ({opnd_data2, opnd_data1, opnd_data0} != held_data) begin
        fail("operand set changed while opnd_ready was low");
      end
      if (opnd_ready) begin
        void'(expected_queue.pop_front());
        previous_taken_edge = edge_count;
        model.opnd_count++;
        sets_delivered++;
        set_visible = 0;
      end
    end else if (set_visible) begin
      fail("opnd_valid fell before the operand set was taken");
    end
  endtask

  task automatic accept_instruction();
    expected_t entry;
    entry = model.accept_instruction(offered_instruction, edge_count);
    if (entry.errors > 0 && !perr_expected) begin
      perr_expected = 1;
      perr_earliest_edge = edge_count + 2;
    end
    expected_queue.push_back(entry);
  endtask

  task automatic flush_for_reset();
    expected_queue.delete();
    set_visible = 0;
    previous_taken_edge = -(1 << 20);
    model.uncertain_since(edge_count - UNCERTAIN_WINDOW + 1);
    model.core_reset();
    perr_expected = 0;
    perr_due_edge = 0;
    perr_seen_high = 0;
    low_run = 0;
  endtask

  // Judged at every edge once reset has acted. The flag may still show its
  // old value at the first edge after rst_n is sampled low, because the core
  // is reset from a registered copy of the pin.
  task automatic monitor_parity();
    if (!reset_acted || edge_count == reset_low_edge + 1) begin
      return;
    end
    if (parity_error) begin
      if (!perr_expected || edge_count < perr_earliest_edge) begin
        fail("parity_error high with no bad dword read");
      end
      perr_seen_high = 1;
    end else begin
      if (perr_seen_high && !perr_clear_window) begin
        fail("parity_error fell with no clear");
      end
      if (perr_due_edge != 0 && !perr_clear_window && edge_count >= perr_due_edge) begin
        fail("parity_error did not rise within 4 edges of the bad read");
      end
    end
  endtask

  always @(posedge clk) begin
    bit issue_taken;
    bit wb_taken;
    edge_count = edge_count + 1;

    // reset edges
    if (!rst_n && !core_reset_low) begin
      core_reset_low = 1;
      reset_low_edge = edge_count;
    end else if (rst_n && core_reset_low) begin
      core_reset_low = 0;
      reset_high_edge = edge_count;
      first_issue_after_reset = 0;
      first_wb_after_reset = 0;
    end

    if (reset_acted) begin
      // readies low from the reset edge to the edge after release
      if (edge_count > reset_low_edge && (core_reset_low || edge_count <= reset_high_edge + 1)) begin
        if (issue_ready) begin
          fail("issue_ready high during a core reset or at the first edge after it");
        end
        if (wb_ready) begin
          fail("wb_ready high during a core reset or at the first edge after it");
        end
        if (opnd_valid) begin
          fail("opnd_valid high during a core reset or at the first edge after it");
        end
      end
      if (scan_out != 0) begin
        fail($sformatf("scan_out is 0x%06h in functional mode", scan_out));
      end

      // transfers at this edge
      issue_taken = issue_valid && issue_ready;
      wb_taken = wb_valid && wb_ready;
      monitor_operands();
      if (!opnd_ready) begin
        last_opnd_ready_low = edge_count;
      end
      if (issue_taken) begin
        issue_offered = 0;
        issue_accepted++;
        accept_edges.push_back(edge_count);
        if (wb_follows_issue) begin
          wb_credit++;
        end
        if (rst_n) begin
          accept_instruction();
        end
        if (first_issue_after_reset == 0) begin
          first_issue_after_reset = edge_count;
        end
      end
      if (wb_taken) begin
        wb_offered = 0;
        wb_accepted++;
        if (wb_follows_issue) begin
          wb_credit--;
        end
        model.accept_writeback(offered_writeback, edge_count);
        last_wb_edge = edge_count;
        if (first_wb_after_reset == 0) begin
          first_wb_after_reset = edge_count;
        end
      end

      // trim the writeback log
      model.trim_log(expected_queue.size() > 0 && expected_queue[0].accept_edge < edge_count - 64 ? expected_queue[0].accept_edge : edge_count - 64);

      // sweep: both readies low for the 256 rows
      if (rst_n && !issue_ready && !wb_ready) begin
        low_run++;
      end else begin
        if (low_run > 0) begin
          last_low_run = low_run;
        end
        low_run = 0;
      end
      if (low_run == SWEEP_ROWS) begin
        model.sweep();
        sweep_count++;
      end

      monitor_parity();

      // wb_ready high once in every 80 edges outside a reset and a sweep
      if (core_reset_low || edge_count <= reset_high_edge + 1 || sweep_window || wb_ready) begin
        wb_ready_low_edges = 0;
      end else begin
        wb_ready_low_edges++;
        if (wb_ready_low_edges > longest_wb_ready_gap) begin
          longest_wb_ready_gap = wb_ready_low_edges;
        end
        if (wb_ready_low_edges == WB_READY_GAP) begin
          fail($sformatf("wb_ready low for %0d edges outside a reset and a sweep", WB_READY_GAP));
        end
      end
    end

    if (!rst_n && edge_count == reset_low_edge) begin
      flush_for_reset();
      reset_acted = 1;
    end

    // snapshot history
    if (edge_count < HISTORY) begin
      issue_history[edge_count] = model.issue_count;
      wb_history[edge_count] = model.wb_count;
      opnd_history[edge_count] = model.opnd_count;
      edge_time[edge_count] = $realtime;
    end
  end

  // --------------------------------------------------------------------
  // AHB monitor

  bit hresetn_low_before = 0;

  always @(posedge hclk) begin
    if (ahb_judged) begin
      if (hreadyout !== 1'b1) begin
        fail("hreadyout low");
      end
      if (hresp !== 1'b0) begin
        fail("hresp not OKAY");
      end
      if (!hresetn && hresetn_low_before && hrdata !== 32'd0) begin
        fail($sformatf("hrdata 0x%08h during the AHB reset", hrdata));
      end
    end
    if (!hresetn) begin
      if (ahb_reset_seen) begin
        ahb_judged = 1;
      end
      ahb_reset_seen = 1;
    end
    hresetn_low_before = !hresetn;
  end

  // --------------------------------------------------------------------
  // AHB transfers

  task automatic ahb_idle_inputs();
    hsel = 0;
    htrans = 2'b00;
    hwrite = 1'($urandom);
    haddr = 12'($urandom);
    hsize = 3'd2;
    hready = 1;
  endtask

  // pipelined transfers from the sequence arrays
  task automatic ahb_run_sequence();
    for (int index = 0; index <= sequence_length; index++) begin
      @(negedge hclk);
      if (index < sequence_length) begin
        hsel = 1;
        htrans = 2'b10;
        haddr = sequence_address[index];
        hwrite = sequence_write[index];
        hsize = 3'd2;
        hburst = 3'($urandom);
        hprot = 4'($urandom);
        hready = 1;
      end else begin
        ahb_idle_inputs();
      end
      if (index > 0 && sequence_write[index - 1]) begin
        hwdata = sequence_wdata[index - 1];
      end else begin
        hwdata = $urandom;
      end
      @(posedge hclk);
      if (index < sequence_length) begin
        sequence_time[index] = $realtime;
      end
      if (index > 0) begin
        if (!sequence_write[index - 1]) begin
          sequence_rdata[index - 1] = hrdata;
        end
      end
    end
  endtask

  task automatic ahb_write(input bit [11:0] address, input bit [31:0] data);
    sequence_length = 1;
    sequence_address[0] = address;
    sequence_write[0] = 1;
    sequence_wdata[0] = data;
    ahb_run_sequence();
  endtask

  task automatic ahb_read(input bit [11:0] address, output bit [31:0] data);
    sequence_length = 1;
    sequence_address[0] = address;
    sequence_write[0] = 0;
    ahb_run_sequence();
    data = sequence_rdata[0];
  endtask

  task automatic ahb_expect(input bit [11:0] address, input bit [31:0] expected);
    bit [31:0] data;
    ahb_read(address, data);
    check_equal($sformatf("AHB 0x%03h", address), data, expected);
  endtask

  task automatic hclk_cycles(input int count);
    repeat (count) begin
      @(posedge hclk);
    end
  endtask

  task automatic clk_cycles(input int count);
    repeat (count) begin
      @(negedge clk);
    end
  endtask

  // allow the control crossing and the snapshot to settle
  task automatic crossing_wait();
    hclk_cycles(CROSSING_HCLK_CYCLES + 2);
  endtask

  // value a counter held at a time, from the per-edge history
  function automatic int history_at(input int which, input real when);
    int edge_index;
    edge_index = edge_count < HISTORY ? edge_count : HISTORY - 1;
    while (edge_index > 1 && edge_time[edge_index] > when) begin
      edge_index--;
    end
    case (which)
      0: return issue_history[edge_index];
      1: return wb_history[edge_index];
      default: return opnd_history[edge_index];
    endcase
  endfunction

  // a snapshot read may return what the core held up to 24 hclk cycles before
  task automatic check_counter_read(input int which, input bit [31:0] data, input real address_time, input real data_time);
    int low;
    int high;
    low = history_at(which, address_time - CROSSING_HCLK_CYCLES * hclk_period);
    high = history_at(which, data_time);
    if (data < low || data > high) begin
      fail($sformatf("counter %0d reads %0d, core held %0d to %0d in the snapshot window", which, data, low, high));
    end
  endtask

  task automatic read_counters_in_traffic();
    bit [11:0] address [3];
    address[0] = ADDR_ISSUE_COUNT;
    address[1] = ADDR_WB_COUNT;
    address[2] = ADDR_OPND_COUNT;
    for (int which = 0; which < 3; which++) begin
      real address_time;
      sequence_length = 1;
      sequence_address[0] = address[which];
      sequence_write[0] = 0;
      ahb_run_sequence();
      address_time = sequence_time[0];
      check_counter_read(which, sequence_rdata[0], address_time, $realtime);
    end
  endtask

  task automatic check_counters_quiet();
    crossing_wait();
    ahb_expect(ADDR_ISSUE_COUNT, model.issue_count);
    ahb_expect(ADDR_WB_COUNT, model.wb_count);
    ahb_expect(ADDR_OPND_COUNT, model.opnd_count);
  endtask

  task automatic check_parity_registers();
    bit [31:0] status;
    crossing_wait();
    ahb_read(ADDR_STATUS, status);
    if (status[STATUS_PERR] != model.perr_flag) begin
      fail($sformatf("STATUS.PERR is %0d, expected %0d", status[STATUS_PERR], model.perr_flag));
    end
    if (parity_error != model.perr_flag) begin
      fail($sformatf("parity_error is %0d, expected %0d", parity_error, model.perr_flag));
    end
    ahb_expect(ADDR_PERR_LOG, model.perr_log);
    ahb_expect(ADDR_PERR_COUNT, model.perr_count);
  endtask

  // --------------------------------------------------------------------
  // commands

  task automatic wait_command_done(input bit [31:0] bits, input int limit);
    bit [31:0] data;
    int polls = 0;
    do begin
      ahb_read(ADDR_CMD, data);
      polls++;
      if (polls > limit) begin
        fail($sformatf("CMD bits 0x%0h still pending", bits));
      end
    end while ((data & bits) != 0);
  endtask

  task automatic sweep();
    bit [31:0] data;
    bit busy_seen = 0;
    int sweeps_before;
    int polls = 0;
    sweeps_before = sweep_count;
    sweeps_requested++;
    sweep_window = 1;
    ahb_write(ADDR_CMD, CMD_SWEEP);
    ahb_read(ADDR_CMD, data);
    check_equal("CMD while the sweep is pending", data & CMD_SWEEP, CMD_SWEEP);

    // a second request while pending is ignored
    ahb_write(ADDR_CMD, CMD_SWEEP);
    do begin
      ahb_read(ADDR_STATUS, data);
      if (data[STATUS_SWEEP_BUSY]) begin
        busy_seen = 1;
      end
      polls++;
      if (polls > 400) begin
        fail("sweep did not finish: STATUS.SWEEP_BUSY never seen, or SWEEP_DONE never set after it");
      end
    end while (!(busy_seen && data[STATUS_SWEEP_DONE] && !data[STATUS_SWEEP_BUSY]));
    wait_command_done(CMD_SWEEP, 100);
    sweep_window = 0;
    if (sweep_count != sweeps_before + 1) begin
      fail($sformatf("%0d sweeps seen at the core ports, expected 1", sweep_count - sweeps_before));
    end
  endtask

  task automatic perr_clear();
    bit [31:0] data;
    perr_clear_window = 1;
    ahb_write(ADDR_CMD, CMD_PERR_CLEAR);
    ahb_read(ADDR_CMD, data);
    check_equal("CMD while PERR_CLEAR is pending", data & CMD_PERR_CLEAR, CMD_PERR_CLEAR);
    wait_command_done(CMD_PERR_CLEAR, 100);
    @(negedge clk);
    model.perr_clear();
    perr_expected = 0;
    perr_due_edge = 0;
    perr_seen_high = 0;
    perr_clear_window = 0;
  endtask

  task automatic set_inject(input bit [15:0] banks);
    ahb_write(ADDR_CTRL, {16'd0, banks});
    crossing_wait();
    model.inject_banks = banks;
  endtask

  // --------------------------------------------------------------------
  // stimulus

  // --------------------------------------------------------------------
  // common sequences

  task automatic wait_idle(input int limit);
    int waited = 0;
    while (issue_queue.size() > 0 || issue_offered || wb_queue.size() > 0 || wb_offered || expected_queue.size() > 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("traffic did not finish: %0d instructions and %0d writebacks queued, %0d operand sets outstanding",
                       issue_queue.size() + issue_offered, wb_queue.size() + wb_offered, expected_queue.size()));
      end
    end
    clk_cycles(4);
  endtask

  task automatic fill_threads(input bit [7:0] threads);
    for (int thread = 0; thread < 8; thread++) begin
      if (threads[thread]) begin
        for (int register = 0; register < 64; register++) begin
          wb_queue.push_back(stimulus.make_writeback(3'(thread), 6'(register), 16'hffff));
        end
      end
    end
  endtask

  task automatic read_threads(input bit [7:0] threads);
    for (int thread = 0; thread < 8; thread++) begin
      if (threads[thread]) begin
        for (int register = 0; register < 64; register += 3) begin
          issue_queue.push_back(stimulus.direct_instruction(3'(thread), 3, 6'(register), 6'(register + 1), 6'(register + 2)));
        end
      end
    end
  endtask

  task automatic reset_both();
    rst_n = 0;
    hresetn = 0;
    clk_cycles(12);
    @(negedge hclk);
    hresetn = 1;
    @(negedge clk);
    rst_n = 1;
    clk_cycles(4);
  endtask

  // The power-on sweep meets an idle block, so its readies are low for the
  // drain and the rows exactly (interface, clear sweep).
  task automatic start_run();
    reset_both();
    sweep();
    if (last_low_run != IDLE_SWEEP_EDGES) begin
      fail($sformatf("the sweep of an idle block held the readies low for %0d edges, expected %0d",
                     last_low_run, IDLE_SWEEP_EDGES));
    end
  endtask

  task automatic core_reset(input int cycles);
    @(negedge clk);
    rst_n = 0;
    clk_cycles(cycles);
    rst_n = 1;
  endtask

  // --------------------------------------------------------------------
  // tests

  task automatic run_stream(input bit even_only, output real interval);
    int start;
    int window = 600;
    int warm = 100;
    wb_follows_issue = 1;
    wb_credit = 0;
    start = accept_edges.size();
    for (int index = 0; index < window + 2 * warm; index++) begin
      bit [2:0] thread = 3'(index % 8);
      bit [4:0] first = 5'($urandom);
      bit [4:0] second = 5'($urandom);
      bit [5:0] even = {first, 1'b0};
      bit [5:0] odd = even_only ? {second, 1'b0} : {second, 1'b1};
      bit swap = 1'($urandom);
      bit [5:0] destination = 6'($urandom);
      if (even_only) begin
        destination[0] = 0;
      end
      issue_queue.push_back(stimulus.direct_instruction(thread, 2, swap ? odd : even, swap ? even : odd, 6'd0));
      wb_queue.push_back(stimulus.make_writeback(3'($urandom), destination, 16'hffff));
    end
    wait_idle(20 * (window + 2 * warm));
    interval = real'(accept_edges[start + warm + window] - accept_edges[start + warm]) / real'(window);
    $display("%0d instructions accepted from edge %0d to edge %0d", window, accept_edges[start + warm], accept_edges[start + warm + window]);
    wb_follows_issue = 0;
  endtask

  task automatic test_workload();
    real interval;
    start_run();
    fill_threads(8'hff);
    wait_idle(2000);
    run_stream(0, interval);
    $display("FIGURE direct_issue_interval %0.3f", interval);
    if (interval > 2.0) begin
      fail($sformatf("sustained workload runs at %0.3f edges per instruction, limit 2.0", interval));
    end
  endtask

  task automatic test_single_sram();
    real interval;
    start_run();
    fill_threads(8'hff);
    wait_idle(2000);
    run_stream(1, interval);
    $display("FIGURE single_sram_issue_interval %0.3f", interval);

    // issue held high with even reads, even writebacks offered every edge
    for (int index = 0; index < 400; index++) begin
      issue_queue.push_back(stimulus.direct_instruction(3'($urandom), 2 + $urandom_range(1), {5'($urandom), 1'b0}, {5'($urandom), 1'b0}, {5'($urandom), 1'b0}));
      wb_queue.push_back(stimulus.make_writeback(3'($urandom), {5'($urandom), 1'b0}, index % 4 == 0 ? 16'($urandom) : 16'hffff));
    end
    wait_idle(20000);

    // back-to-back gathers with sixteen even rows in one bank, writes to that bank
    for (int index = 0; index < 12; index++) begin
      bit [159:0] addresses;
      int bank = index % 3 * 5;
      instruction_t instruction;
      for (int lane = 0; lane < 16; lane++) begin
        addresses[10 * lane +: 10] = {5'(lane), 1'b0, 4'(bank)};
      end
      instruction = stimulus.gather_instruction(3'($urandom), addresses, 10'd0);
      instruction.kind[1] = KIND_GATHER;
      instruction.index[1] = 10'd512;
      instruction.kind[2] = KIND_GATHER;
      instruction.index[2] = 10'd32;
      issue_queue.push_back(instruction);
      for (int count = 0; count < 8; count++) begin
        wb_queue.push_back(stimulus.make_writeback(3'($urandom), {5'($urandom), 1'b0}, 16'd1 << bank));
      end
    end
    wait_idle(20000);

    // Figures of a failing run are not read, so the gather figure is also
    // measured here, apart from gather_rate, which judges every interval.
    clk_cycles(40);
    run_gathers(interval);
  endtask

  task automatic idle_instruction(input instruction_t instruction);
    issue_queue.push_back(instruction);
    wait_idle(200);
  endtask

  task automatic test_latency();
    start_run();
    fill_threads(8'h0f);
    wait_idle(2000);

    // idle direct, one to three sources in every position
    for (int sources = 1; sources <= 3; sources++) begin
      idle_instruction(stimulus.direct_instruction(3'($urandom), sources, 6'($urandom), 6'($urandom), 6'($urandom)));
    end
    for (int position = 0; position < 3; position++) begin
      instruction_t instruction = stimulus.direct_instruction(3'($urandom), 3, 6'($urandom), 6'($urandom), 6'($urandom));
      instruction.kind[position] = KIND_NONE;
      idle_instruction(instruction);
    end

    // idle gathers: conflict-free, then with extra registers in one bank
    for (int extra = 0; extra < 16; extra += 3) begin
      idle_instruction(stimulus.gather_instruction(3'($urandom), stimulus.lanes_with_extra(extra), 10'd16 * 10'($urandom_range(63))));
    end
    begin
      instruction_t instruction = stimulus.gather_instruction(3'($urandom), stimulus.lanes_with_extra(0), 10'd0);
      instruction.kind[1] = KIND_GATHER;
      instruction.kind[2] = KIND_GATHER;
      instruction.index[1] = 10'd16 * 10'($urandom_range(63));
      instruction.index[2] = 10'd16 * 10'($urandom_range(63));
      idle_instruction(instruction);
      instruction.lane_address = stimulus.lanes_with_extra(4);
      instruction.kind[1] = KIND_DIRECT;
      idle_instruction(instruction);
    end

    // a 16-register gather followed at once by a three-source direct
    for (int repeat_index = 0; repeat_index < 3; repeat_index++) begin
      issue_queue.push_back(stimulus.gather_instruction(3'($urandom), stimulus.lanes_with_extra(15), 10'd0));
      issue_queue.push_back(stimulus.direct_instruction(3'($urandom), 3, 6'($urandom), 6'($urandom), 6'($urandom)));
      wait_idle(200);
    end

    // Eight complete sets behind a set held at the port leave one per edge.
    // Each round takes nine collectors, so two rounds give every collector a
    // turn as the complete successor of a leaving head. The port is random
    // after that. Every release edge here is predicted.
    begin
      int checked = releases_checked;
      for (int round = 0; round < 2; round++) begin
        opnd_ready_rate = 0;
        issue_queue.push_back(stimulus.direct_instruction(3'($urandom), 3, 6'($urandom), 6'($urandom), 6'($urandom)));
        wait (opnd_valid);
        for (int index = 0; index < 8; index++) begin
          issue_queue.push_back(stimulus.direct_instruction(3'($urandom), 3, 6'($urandom), 6'($urandom), 6'($urandom)));
        end
        wait (issue_queue.size() == 0 && !issue_offered);
        clk_cycles(20);
        opnd_ready_rate = 100;
        wait_idle(200);
      end
      opnd_ready_rate = 50;
      for (int index = 0; index < 40; index++) begin
        instruction_t instruction = stimulus.direct_instruction(3'($urandom), 3, 6'($urandom), 6'($urandom), 6'($urandom));
        if (index % 4 == 3) begin
          instruction = stimulus.gather_instruction(3'($urandom), stimulus.lanes_with_extra($urandom_range(3)), 10'($urandom));
          instruction.kind[1] = KIND_GATHER;
          instruction.index[1] = 10'($urandom);
          instruction.kind[2] = KIND_GATHER;
          instruction.index[2] = 10'($urandom);
        end
        issue_queue.push_back(instruction);
      end
      wait_idle(2000);
      opnd_ready_rate = 100;
      if (releases_checked - checked != 58) begin
        fail($sformatf("bench: %0d of 58 release edges predicted", releases_checked - checked));
      end
    end

    // even writebacks back to back under even reads, then a three-source even read
    for (int index = 0; index < 60; index++) begin
      bit [5:0] register = {5'($urandom), 1'b0};
      wb_queue.push_back(stimulus.make_writeback(3'($urandom), {5'($urandom), 1'b0}, 16'hffff));
      issue_queue.push_back(stimulus.direct_instruction(3'($urandom), 1, register, 6'd0, 6'd0));
    end
    wait (issue_queue.size() < 2);
    issue_queue.push_back(stimulus.direct_instruction(3'($urandom), 3, {5'($urandom), 1'b0}, {5'($urandom), 1'b0}, {5'($urandom), 1'b0}));
    wait_idle(1000);

    // one SRAM of every bank read each cycle under writebacks of its parity, then a read of both SRAMs
    for (int variant = 0; variant < 24; variant++) begin
      bit busy = variant % 2 == 0;
      int lead = 2 + variant / 2 + $urandom_range(3);
      bit [5:0] first = {5'd0, busy};
      bit [5:0] second = {5'd1, busy};
      bit [5:0] third = {5'd0, !busy};
      for (int index = 0; index < lead; index++) begin
        issue_queue.push_back(stimulus.direct_instruction(3'($urandom), 1 + $urandom_range(2), {5'($urandom), busy}, {5'($urandom), busy}, {5'($urandom), busy}));
      end
      for (int index = 0; index < 3 * lead + 12; index++) begin
        wb_queue.push_back(stimulus.make_writeback(3'($urandom), {5'($urandom), busy}, 16'hffff));
      end
      if (variant >= 4) begin
        first = {5'($urandom), busy};
        second = {5'($urandom), busy};
        third = {5'($urandom), !busy};
      end
      issue_queue.push_back(stimulus.direct_instruction(3'($urandom), 3, first, second, third));
      for (int index = 0; index < 4; index++) begin
        issue_queue.push_back(stimulus.direct_instruction(3'($urandom), 3, {5'($urandom), busy}, {5'($urandom), busy}, {5'($urandom), busy}));
      end
      wait_idle(2000);
    end

    // loaded: random mix with writebacks
    for (int index = 0; index < 300; index++) begin
      issue_queue.push_back(stimulus.random_instruction(index % 3 == 0 ? 30 : 0));
      wb_queue.push_back(stimulus.random_writeback(index % 2 == 0));
    end
    wait_idle(6000);

    $display("latency: %0d direct and %0d gather instructions measured", direct_measured, gather_measured);
    if (direct_measured == 0 || gather_measured == 0) begin
      fail("no latency measured");
    end
    $display("FIGURE direct_latency %0d", max_direct_latency);
    $display("FIGURE gather_latency_excess %0d", max_gather_excess);
  endtask

  task automatic test_gather();
    start_run();
    fill_threads(8'h33);
    wait_idle(2000);

    // lane l at 16*l: one bank, sixteen registers on both SRAMs
    for (int immediate = 0; immediate < 4; immediate++) begin
      bit [159:0] addresses;
      for (int lane = 0; lane < 16; lane++) begin
        addresses[10 * lane +: 10] = 10'(16 * lane);
      end
      issue_queue.push_back(stimulus.gather_instruction(3'(immediate), addresses, 10'(immediate * 5 + 16 * $urandom_range(40))));
    end

    // every lane on one dword
    for (int index = 0; index < 4; index++) begin
      bit [159:0] addresses;
      bit [9:0] address = 10'($urandom);
      for (int lane = 0; lane < 16; lane++) begin
        addresses[10 * lane +: 10] = address;
      end
      issue_queue.push_back(stimulus.gather_instruction(3'(index + 4), addresses, 10'($urandom_range(3))));
    end

    // wrap-around of address plus immediate
    for (int index = 0; index < 4; index++) begin
      bit [159:0] addresses;
      for (int lane = 0; lane < 16; lane++) begin
        addresses[10 * lane +: 10] = 10'(1000 + $urandom_range(23));
      end
      issue_queue.push_back(stimulus.gather_instruction(3'($urandom), addresses, 10'(100 + $urandom_range(900))));
    end

    // lane 15 and lane 0 share banks with other lanes on other registers
    for (int index = 0; index < 45; index++) begin
      bit [15:0][9:0] target;
      bit [159:0] addresses;
      bit [9:0] immediate = 10'($urandom);
      bit [2:0] thread = {1'($urandom), 1'b0, 1'($urandom)};
      int rotation = $urandom_range(15);
      int partner = index % 15;
      int other = 1 + (index * 7) % 14;
      instruction_t instruction;
      for (int lane = 0; lane < 16; lane++) begin
        target[lane] = {6'($urandom), 4'(lane + rotation)};
      end
      target[15] = {target[partner][9:4] + 6'($urandom_range(1, 31)), target[partner][3:0]};
      if (index % 3 != 0 && other != partner) begin
        target[other] = {target[0][9:4] + 6'($urandom_range(32, 63)), target[0][3:0]};
      end
      if (index % 4 == 1) begin
        target[(partner + 5) % 15] = target[15];
      end
      for (int lane = 0; lane < 16; lane++) begin
        addresses[10 * lane +: 10] = target[lane] - immediate;
      end
      instruction = stimulus.gather_instruction(thread, addresses, immediate);
      if (index % 5 == 2) begin
        instruction.kind[1] = KIND_GATHER;
        instruction.index[1] = immediate + 10'd16 * 10'($urandom_range(1, 63));
        instruction.kind[2] = KIND_DIRECT;
      end
      issue_queue.push_back(instruction);
      if (index % 9 == 0) begin
        wait_idle(400);
      end
    end
    wait_idle(2000);

    // lane 15 and a lower lane on one dword, behind a still lower lane of that bank
    for (int shared = 1; shared < 15; shared++) begin
      bit [15:0][9:0] target;
      bit [159:0] addresses;
      int lower = $urandom_range(shared - 1);
      int bank = $urandom_range(15);
      for (int lane = 0; lane < 16; lane++) begin
        target[lane] = {6'($urandom), 4'(lane)};
      end
      target[bank][3:0] = target[15][3:0];
      target[lower] = {6'($urandom), 4'(bank)};
      target[shared] = {target[lower][9:4] + 6'($urandom_range(1, 63)), 4'(bank)};
      target[15] = target[shared];
      for (int lane = 0; lane < 16; lane++) begin
        addresses[10 * lane +: 10] = target[lane];
      end
      issue_queue.push_back(stimulus.gather_instruction({1'($urandom), 1'b0, 1'($urandom)}, addresses, 10'd0));
    end
    wait_idle(2000);

    // random addresses and immediates, gathers mixed with direct sources
    for (int index = 0; index < 150; index++) begin
      instruction_t instruction = stimulus.random_instruction(70);
      instruction.thread[2] = 0;
      issue_queue.push_back(instruction);
      if (index % 4 == 0) begin
        wb_queue.push_back(stimulus.random_writeback(0));
      end
    end
    wait_idle(8000);
  endtask

  task automatic test_ordering();
    start_run();
    fill_threads(8'h0f);
    wait_idle(2000);

    // writeback, then a read of the same register in the next cycle
    for (int index = 0; index < 20; index++) begin
      bit [2:0] thread = 3'($urandom_range(3));
      bit [5:0] register = 6'($urandom);
      int target = wb_accepted + 1;
      wb_queue.push_back(stimulus.make_writeback(thread, register, 16'($urandom)));
      wait (wb_accepted == target);
      issue_queue.push_back(stimulus.direct_instruction(thread, 3, register, 6'($urandom), register));
      wait_idle(200);
    end

    // two writebacks to one register, back to back, then a read
    for (int index = 0; index < 20; index++) begin
      bit [2:0] thread = 3'($urandom_range(3));
      bit [5:0] register = 6'($urandom);
      wb_queue.push_back(stimulus.make_writeback(thread, register, 16'($urandom)));
      wb_queue.push_back(stimulus.make_writeback(thread, register, 16'($urandom)));
      wait (wb_queue.size() == 0 && !wb_offered);
      issue_queue.push_back(stimulus.direct_instruction(thread, 1, register, 6'd0, 6'd0));
      wait_idle(200);
    end

    // a write still queued behind even reads is read at once
    for (int index = 0; index < 24; index++) begin
      bit [2:0] thread = 3'(index % 8);
      bit [5:0] register = {5'($urandom), 1'b0};
      int started;
      int target;
      wb_queue.push_back(stimulus.make_writeback(thread, register, 16'hffff));
      wait_idle(200);
      clk_cycles(10);
      started = issue_accepted;
      for (int busy = 0; busy < 30; busy++) begin
        issue_queue.push_back(stimulus.direct_instruction(3'($urandom), 1 + $urandom_range(2), {5'($urandom), 1'b0}, {5'($urandom), 1'b0}, {5'($urandom), 1'b0}));
      end
      wait (issue_accepted >= started + 2 + index % 6);
      target = wb_accepted + 1;
      wb_queue.push_back(stimulus.make_writeback(thread, register, 16'hffff));
      wait (wb_accepted == target);
      issue_queue.push_front(stimulus.direct_instruction(thread, 1 + index % 3, register, register, register));
      wait_idle(1000);
    end

    // predicated writebacks, none enabled among them
    for (int index = 0; index < 40; index++) begin
      bit [15:0] lane_enable = index % 8 == 0 ? 16'd0 : 16'($urandom);
      wb_queue.push_back(stimulus.make_writeback(3'($urandom_range(3)), 6'($urandom_range(15)), lane_enable));
      issue_queue.push_back(stimulus.direct_instruction(3'($urandom_range(3)), 3, 6'($urandom_range(15)), 6'($urandom_range(15)), 6'($urandom_range(15))));
    end
    wait_idle(2000);

    // all-even stress on few registers
    for (int index = 0; index < 200; index++) begin
      bit [5:0] first = {5'($urandom_range(3)), 1'b0};
      bit [5:0] second = {5'($urandom_range(3)), 1'b0};
      bit [5:0] third = {5'($urandom_range(3)), 1'b0};
      issue_queue.push_back(stimulus.direct_instruction(3'($urandom_range(1)), 1 + index % 3, first, second, third));
      wb_queue.push_back(stimulus.make_writeback(3'($urandom_range(1)), {5'($urandom_range(3)), 1'b0}, 16'($urandom)));
      wb_queue.push_back(stimulus.make_writeback(3'($urandom_range(1)), {5'($urandom_range(3)), 1'b0}, 16'hffff));
    end
    wait_idle(6000);
  endtask

  task automatic test_backpressure();
    start_run();
    fill_threads(8'hff);
    wait_idle(2000);
    for (int phase = 0; phase < 4; phase++) begin
      issue_rate = 30 + 20 * phase;
      wb_rate = 90 - 20 * phase;
      opnd_ready_rate = phase == 3 ? 10 : 20 + 20 * phase;
      for (int index = 0; index < 120; index++) begin
        issue_queue.push_back(stimulus.random_instruction(25));
        wb_queue.push_back(stimulus.random_writeback(index % 3 == 0));
      end
      wait_idle(8000);
    end
    issue_rate = 100;
    wb_rate = 100;
    opnd_ready_rate = 100;
    if (sets_delivered != issue_accepted) begin
      fail($sformatf("%0d operand sets for %0d instructions", sets_delivered, issue_accepted));
    end
  endtask

  task automatic read_register(input bit [2:0] thread, input bit [5:0] register);
    issue_queue.push_back(stimulus.direct_instruction(thread, 1, register, 6'd0, 6'd0));
    wait_idle(200);
    clk_cycles(8);
  endtask

  task automatic write_register(input bit [2:0] thread, input bit [5:0] register);
    wb_queue.push_back(stimulus.make_writeback(thread, register, 16'hffff));
    wait_idle(200);
    clk_cycles(30);
  endtask

  task automatic test_parity();
    start_run();

    // predicated writes after the sweep read back clean
    for (int index = 0; index < 60; index++) begin
      wb_queue.push_back(stimulus.make_writeback(3'($urandom), 6'($urandom_range(7)), 16'($urandom)));
    end
    wait_idle(1000);
    for (int thread = 0; thread < 8; thread++) begin
      issue_queue.push_back(stimulus.direct_instruction(3'(thread), 3, 6'd0, 6'd1, 6'd2));
      issue_queue.push_back(stimulus.direct_instruction(3'(thread), 3, 6'd3, 6'd4, 6'd5));
      issue_queue.push_back(stimulus.direct_instruction(3'(thread), 2, 6'd6, 6'd7, 6'd0));
    end
    wait_idle(1000);
    check_parity_registers();

    // first error is logged
    set_inject(16'h0040);
    write_register(3'd2, 6'd9);
    set_inject(16'h0000);
    read_register(3'd2, 6'd9);
    check_parity_registers();
    check_equal("PERR_LOG of the first error", model.perr_log, {19'd0, 3'd2, 6'd9, 4'd6});

    // a second error counts and keeps the log, also from a gather
    set_inject(16'h0800);
    write_register(3'd5, 6'd40);
    set_inject(16'h0000);
    read_register(3'd5, 6'd40);
    begin
      bit [159:0] addresses;
      for (int lane = 0; lane < 16; lane++) begin
        addresses[10 * lane +: 10] = {6'(lane + 1), 4'(lane)};
      end
      addresses[9:0] = {6'd40, 4'd11};
      issue_queue.push_back(stimulus.gather_instruction(3'd5, addresses, 10'd0));
      wait_idle(200);
    end
    check_parity_registers();
    check_equal("PERR_COUNT after three errors", model.perr_count, 3);

    // clear, then a new error is flagged again and stays
    perr_clear();
    check_parity_registers();
    read_register(3'd2, 6'd9);
    clk_cycles(200);
    check_parity_registers();

    // two banks at one edge log the lower bank
    perr_clear();
    set_inject(16'h0210);
    write_register(3'd7, 6'd63);
    set_inject(16'h0000);
    read_register(3'd7, 6'd63);
    check_parity_registers();
    check_equal("PERR_LOG of two banks", model.perr_log, {19'd0, 3'd7, 6'd63, 4'd4});

    // rewritten with good parity reads clean
    perr_clear();
    write_register(3'd2, 6'd9);
    write_register(3'd5, 6'd40);
    write_register(3'd7, 6'd63);
    read_register(3'd2, 6'd9);
    read_register(3'd5, 6'd40);
    read_register(3'd7, 6'd63);
    check_parity_registers();

    // one bad word per bank, read once and left in the output stage
    for (int bank = 0; bank < 16; bank += 3) begin
      bit [2:0] thread = 3'($urandom);
      bit [5:0] register = {5'($urandom), 1'(bank)};
      perr_clear();
      set_inject(16'd1 << bank);
      write_register(thread, register);
      set_inject(16'h0000);
      read_register(thread, register);
      clk_cycles(60);
      check_parity_registers();
      check_equal("PERR_COUNT after one bad read", model.perr_count, 1);
      check_equal("PERR_LOG of one bad read", model.perr_log, {19'd0, thread, register, 4'(bank)});
      write_register(thread, register);
    end

    // one-cycle core resets around a bad read
    set_inject(16'h0020);
    write_register(3'd1, 6'd12);
    set_inject(16'h0000);
    for (int offset = 0; offset < 10; offset++) begin
      int started = issue_accepted;
      issue_queue.push_back(stimulus.direct_instruction(3'd1, 1, 6'd12, 6'd0, 6'd0));
      wait (issue_accepted > started);
      clk_cycles(offset);
      core_reset(1);
      clk_cycles(40);
      check_parity_registers();
    end
    write_register(3'd1, 6'd12);

    // bad words in the output stages, then the sweep
    perr_clear();
    set_inject(16'h0101);
    write_register(3'd4, 6'd21);
    write_register(3'd4, 6'd22);
    set_inject(16'h0000);
    read_register(3'd4, 6'd21);
    check_parity_registers();
    check_equal("PERR_COUNT after two bad banks", model.perr_count, 2);
    perr_clear();
    sweep();
    clk_cycles(50);
    check_parity_registers();
    read_register(3'd4, 6'd21);
    read_register(3'd4, 6'd22);
    check_parity_registers();
    check_equal("PERR_COUNT after the sweep", model.perr_count, 0);
  endtask

  task automatic test_ahb();
    bit [31:0] data;
    int polls;
    reset_both();

    // reset values, before the sweep
    crossing_wait();
    for (int word = 0; word < 16; word++) begin
      ahb_expect(12'(4 * word), reset_value(12'(4 * word)));
    end
    for (int index = 0; index < 4; index++) begin
      bit [11:0] address = 12'($urandom_range(64, 4095));
      ahb_expect(address, reset_value(address));
    end

    // CTRL width, size and byte address ignored
    ahb_write(ADDR_CTRL, 32'hffff_ffff);
    ahb_expect(ADDR_CTRL, 32'hffff_ffff & CTRL_MASK);
    ahb_write(ADDR_CTRL, 32'h1234_5678);
    ahb_expect(ADDR_CTRL, 32'h1234_5678 & CTRL_MASK);
    sequence_length = 1;
    sequence_address[0] = ADDR_CTRL | 12'h3;
    sequence_write[0] = 1;
    sequence_wdata[0] = 32'h0000_abcd;
    ahb_run_sequence();
    ahb_expect(ADDR_CTRL, 32'h0000_abcd);
    @(negedge hclk);
    hsel = 1;
    htrans = 2'b10;
    haddr = ADDR_CTRL | 12'h1;
    hwrite = 1;
    hsize = 3'd0;
    @(negedge hclk);
    ahb_idle_inputs();
    hwdata = 32'h0000_4321;
    @(posedge hclk);
    ahb_expect(ADDR_CTRL | 12'h2, 32'h0000_4321);

    // no transfer without hsel, htrans[1] or hready
    for (int variant = 0; variant < 4; variant++) begin
      @(negedge hclk);
      hsel = variant != 0;
      htrans = variant == 1 ? 2'b00 : variant == 2 ? 2'b01 : 2'b10;
      hready = variant != 3;
      haddr = ADDR_CTRL;
      hwrite = 1;
      @(negedge hclk);
      ahb_idle_inputs();
      hwdata = 32'h0000_0bad;
      @(posedge hclk);
      ahb_expect(ADDR_CTRL, 32'h0000_4321);
    end

    // read-only and unmapped writes are ignored
    ahb_write(ADDR_ID, 32'h0);
    ahb_write(ADDR_STATUS, 32'hffff_ffff);
    ahb_write(ADDR_PERR_LOG, 32'hffff_ffff);
    ahb_write(ADDR_PERR_COUNT, 32'hffff_ffff);
    ahb_write(ADDR_ISSUE_COUNT, 32'hffff_ffff);
    ahb_write(ADDR_WB_COUNT, 32'hffff_ffff);
    ahb_write(ADDR_OPND_COUNT, 32'hffff_ffff);
    ahb_write(12'h024, 32'hffff_ffff);
    ahb_write(12'hffc, 32'hffff_ffff);
    ahb_write(ADDR_CMD, 32'h0);
    crossing_wait();
    ahb_expect(ADDR_ID, ID_VALUE);
    ahb_expect(ADDR_STATUS, 0);
    ahb_expect(ADDR_PERR_LOG, 0);
    ahb_expect(ADDR_PERR_COUNT, 0);
    ahb_expect(ADDR_ISSUE_COUNT, 0);
    ahb_expect(ADDR_WB_COUNT, 0);
    ahb_expect(ADDR_OPND_COUNT, 0);
    ahb_expect(12'h024, 0);
    ahb_expect(12'hffc, 0);
    ahb_expect(ADDR_CMD, 0);

    // back-to-back transfers
    sequence_length = 7;
    sequence_address = '{ADDR_CTRL, ADDR_CTRL, ADDR_CTRL, ADDR_CTRL, ADDR_ID, ADDR_CTRL, 12'h028, 12'h0};
    sequence_write = '{1, 0, 1, 1, 0, 0, 0, 0};
    sequence_wdata = '{32'h0000_1111, 0, 32'h0000_2222, 32'h0000_3333, 0, 0, 0, 0};
    ahb_run_sequence();
    check_equal("CTRL read right after a write", sequence_rdata[1], 32'h0000_1111);
    check_equal("ID in a burst", sequence_rdata[4], ID_VALUE);
    check_equal("CTRL after two writes in a row", sequence_rdata[5], 32'h0000_3333);
    check_equal("unmapped in a burst", sequence_rdata[6], 0);
    set_inject(16'h0000);

    // commands: sweep, then both at once
    sweep();
    ahb_read(ADDR_STATUS, data);
    check_equal("STATUS after the sweep", data, 32'h1);
    sweeps_requested++;
    sweep_window = 1;
    ahb_write(ADDR_CMD, CMD_SWEEP | CMD_PERR_CLEAR);
    ahb_read(ADDR_CMD, data);
    check_equal("CMD with both commands pending", data, 32'h3);
    wait_command_done(CMD_SWEEP | CMD_PERR_CLEAR, 400);

    // the command is complete once acknowledged; the sweep itself may still run
    polls = 0;
    do begin
      ahb_read(ADDR_STATUS, data);
      polls++;
      if (polls > 400) begin
        fail("second sweep did not finish");
      end
    end while (!(data[STATUS_SWEEP_DONE] && !data[STATUS_SWEEP_BUSY]));
    sweep_window = 0;
    crossing_wait();
    ahb_expect(ADDR_STATUS, 32'h1);
    if (sweep_count != 2) begin
      fail($sformatf("%0d sweeps seen, expected 2", sweep_count));
    end

    // counters during and after traffic
    opnd_ready_rate = 70;
    for (int index = 0; index < 300; index++) begin
      issue_queue.push_back(stimulus.random_instruction(20));
      wb_queue.push_back(stimulus.random_writeback(0));
    end
    clk_cycles(50);
    while (issue_queue.size() > 20) begin
      read_counters_in_traffic();
    end
    wait_idle(5000);
    opnd_ready_rate = 100;
    check_counters_quiet();
    check_parity_registers();
    ahb_expect(ADDR_CTRL, 0);
  endtask

  // the first transfers after a core reset come at r+2 or a few edges later
  task automatic check_first_transfers();
    int released;
    @(posedge clk);
    #0.1;
    released = reset_high_edge;
    wait (edge_count == released + 12);
    if (first_issue_after_reset < released + 2 || first_issue_after_reset > released + 8) begin
      fail($sformatf("first instruction after the reset accepted at edge %0d, rst_n high at %0d", first_issue_after_reset, released));
    end
    if (first_wb_after_reset < released + 2 || first_wb_after_reset > released + 8) begin
      fail($sformatf("first writeback after the reset accepted at edge %0d, rst_n high at %0d", first_wb_after_reset, released));
    end
  endtask

  task automatic test_reset_core();
    int sweeps_before;
    start_run();
    sweeps_before = sweep_count;

    // threads 0 to 3 written well before the reset
    fill_threads(8'h0f);
    wait_idle(2000);
    clk_cycles(40);

    // Background writebacks go to threads 4 to 7 and leave lane 13 alone,
    // because CTRL injects bank 13 from some unknown edge after the reset.
    opnd_ready_rate = 80;
    for (int index = 0; index < 400; index++) begin
      writeback_t writeback = stimulus.random_writeback(index % 2 == 0);
      writeback.thread[2] = 1;
      writeback.lane_enable[13] = 0;
      issue_queue.push_back(stimulus.random_instruction(20));
      wb_queue.push_back(writeback);
    end
    clk_cycles(150);
    rst_n = 0;

    // snapshot shows the core reset, and CTRL is written during it
    fork
      begin
        hclk_cycles(CROSSING_HCLK_CYCLES + 2);
        ahb_expect(ADDR_STATUS, 32'd1 << STATUS_CORE_RESET);
        ahb_expect(ADDR_PERR_LOG, 0);
        ahb_expect(ADDR_PERR_COUNT, 0);
        ahb_expect(ADDR_ISSUE_COUNT, 0);
        ahb_expect(ADDR_WB_COUNT, 0);
        ahb_expect(ADDR_OPND_COUNT, 0);
        ahb_write(ADDR_CTRL, 32'h0000_2000);
      end
      begin
        clk_cycles(120);
      end
    join
    if (issue_queue.size() == 0 || wb_queue.size() == 0) begin
      fail("bench: no traffic left to offer after the reset");
    end
    rst_n = 1;
    check_first_transfers();
    wait_idle(8000);
    opnd_ready_rate = 100;

    // contents kept, no sweep repeated, SWEEP_DONE cleared
    read_threads(8'hff);
    wait_idle(3000);
    check_counters_quiet();
    ahb_expect(ADDR_STATUS, 32'h0);
    if (sweep_count != sweeps_before) begin
      fail("a sweep ran after the core reset");
    end

    // the injection written during the reset is active
    model.inject_banks = 16'h2000;
    write_register(3'd1, 6'd17);
    set_inject(16'h0000);
    read_register(3'd1, 6'd17);
    check_parity_registers();
    check_equal("PERR_LOG after the core reset", model.perr_log, {19'd0, 3'd1, 6'd17, 4'd13});
    write_register(3'd1, 6'd17);

    // reset from idle with an issue and a writeback offered at the reset edge
    @(posedge clk);
    #0.1;
    issue_queue.push_back(stimulus.direct_instruction(3'd0, 3, 6'd1, 6'd2, 6'd3));
    wb_queue.push_back(stimulus.make_writeback(3'd0, 6'd2, 16'hffff));
    @(negedge clk);
    rst_n = 0;
    clk_cycles(10);
    issue_queue.push_back(stimulus.direct_instruction(3'd0, 3, 6'd2, 6'd5, 6'd6));
    wb_queue.push_back(stimulus.make_writeback(3'd0, 6'd5, 16'hffff));
    clk_cycles(2);
    rst_n = 1;
    check_first_transfers();
    wait_idle(500);
    read_threads(8'h01);
    wait_idle(1000);
    check_parity_registers();
    check_counters_quiet();

    // one-cycle resets in the middle of traffic
    opnd_ready_rate = 80;
    for (int pulse = 0; pulse < 6; pulse++) begin
      for (int index = 0; index < 80; index++) begin
        issue_queue.push_back(stimulus.random_instruction(20));
        wb_queue.push_back(stimulus.random_writeback(index % 2 == 0));
      end
      clk_cycles(20 + $urandom_range(40));
      core_reset(1);
      check_first_transfers();
      wait_idle(8000);
    end
    opnd_ready_rate = 100;
    read_threads(8'hff);
    wait_idle(3000);
    check_parity_registers();
    check_counters_quiet();
  endtask

  // hresetn low for some hclk cycles, then one access at the first edge after it
  task automatic ahb_reset_then_read(input int cycles, input bit [11:0] address, input bit [31:0] expected);
    @(negedge hclk);
    hresetn = 0;
    @(negedge hclk);
    hsel = 1;
    htrans = 2'b10;
    haddr = ADDR_CTRL;
    hwrite = 1;
    @(negedge hclk);
    ahb_idle_inputs();
    hwdata = 32'h0000_ffff;
    hclk_cycles(cycles);
    @(negedge hclk);
    hresetn = 1;
    hsel = 1;
    htrans = 2'b10;
    haddr = address;
    hwrite = 0;
    @(negedge hclk);
    ahb_idle_inputs();
    @(posedge hclk);
    check_equal($sformatf("AHB 0x%03h at the first edge after hresetn", address), hrdata, expected);
  endtask

  task automatic test_reset_ahb();
    start_run();
    fill_threads(8'hff);
    wait_idle(2000);

    // Core traffic runs through every AHB reset. It writes no lane of bank
    // 15, which CTRL injects for an unknown time around each reset.
    for (int variant = 0; variant < 3; variant++) begin
      for (int index = 0; index < 150; index++) begin
        writeback_t writeback = stimulus.random_writeback(0);
        writeback.lane_enable[15] = 0;
        issue_queue.push_back(stimulus.random_instruction(20));
        wb_queue.push_back(writeback);
      end
      clk_cycles(40);
      case (variant)
        0: begin
          ahb_write(ADDR_CTRL, 32'h0000_8000);
          ahb_reset_then_read(6, ADDR_CTRL, 0);
        end
        1: begin
          ahb_write(ADDR_CTRL, 32'h0000_8000);
          ahb_write(ADDR_CTRL, 32'h0000_8000);
          ahb_reset_then_read(5, ADDR_CTRL, 0);
        end
        default: begin
          ahb_write(ADDR_CTRL, 32'h0000_8000);
          ahb_write(ADDR_CMD, CMD_PERR_CLEAR);
          ahb_reset_then_read(3, ADDR_CMD, 0);
          ahb_expect(ADDR_ID, ID_VALUE);
        end
      endcase
      ahb_expect(ADDR_CTRL, 0);
      if (issue_queue.size() == 0) begin
        fail("bench: core traffic ended before the AHB reset");
      end

      // the core follows CTRL back to zero
      crossing_wait();
      wait_idle(8000);
      write_register(3'd3, 6'(33 + variant));
      read_register(3'd3, 6'(33 + variant));
    end
    check_counters_quiet();
    check_parity_registers();

    // CTRL still reaches the core after the resets
    set_inject(16'h8000);
    write_register(3'd3, 6'd40);
    set_inject(16'h0000);
    read_register(3'd3, 6'd40);
    check_parity_registers();
    check_equal("PERR_LOG after the AHB resets", model.perr_log, {19'd0, 3'd3, 6'd40, 4'd15});
    perr_clear();
    check_parity_registers();
  endtask

  task automatic test_sweep();
    start_run();
    fill_threads(8'hff);
    wait_idle(2000);

    // some dwords with bad parity, never read before the sweep
    set_inject(16'h0008);
    wb_queue.push_back(stimulus.make_writeback(3'd6, 6'd62, 16'hffff));
    wb_queue.push_back(stimulus.make_writeback(3'd6, 6'd63, 16'hffff));
    wait_idle(1000);
    set_inject(16'h0000);
    clk_cycles(30);

    // long gathers and queued writebacks when the command arrives
    for (int index = 0; index < 12; index++) begin
      instruction_t instruction = stimulus.gather_instruction(3'($urandom_range(5)), stimulus.lanes_with_extra(15), 10'($urandom_range(15)));
      instruction.kind[1] = KIND_DIRECT;
      instruction.index[1] = 10'($urandom_range(61));
      issue_queue.push_back(instruction);
      wb_queue.push_back(stimulus.make_writeback(3'($urandom_range(5)), 6'($urandom_range(61)), 16'($urandom)));
      wb_queue.push_back(stimulus.make_writeback(3'($urandom_range(5)), 6'($urandom_range(61)), 16'hffff));
    end
    wait (issue_accepted > 0 && issue_queue.size() < 10);
    sweep();
    wait_idle(4000);

    // every register reads zero unless written after the sweep
    read_threads(8'hff);
    wait_idle(4000);
    check_parity_registers();
    ahb_expect(ADDR_STATUS, 32'h1);
  endtask

  // PERR_COUNT saturates at 0xffff (interface, AHB registers). Every lane of
  // six registers is written with bad parity, and fifteen lanes of a seventh
  // (bank 15's lane keeps the sweep's zero). Direct reads add one error for
  // each bad lane of each source: the count is read at 0xfff0, at 0xffff
  // reached with no carry, after one read that carries past it, and after
  // eight more; a clear then starts it from zero again.
  task automatic test_perr_saturate();
    bit [2:0] thread = 3'($urandom);
    int full_reads = 65520 / 48;
    start_run();

    set_inject(16'hffff);
    for (int register = 0; register < 6; register++) begin
      wb_queue.push_back(stimulus.make_writeback(thread, 6'(register), 16'hffff));
    end
    wb_queue.push_back(stimulus.make_writeback(thread, 6'd6, 16'h7fff));
    wait_idle(200);
    set_inject(16'h0000);
    clk_cycles(30);

    for (int index = 0; index < full_reads; index++) begin
      bit [5:0] first = index % 2 == 0 ? 6'd0 : 6'd3;
      issue_queue.push_back(stimulus.direct_instruction(thread, 3, first, first + 6'd1, first + 6'd2));
    end
    wait_idle(20000);
    check_parity_registers();
    check_equal("PERR_COUNT below saturation", model.perr_count, 32'hfff0);

    // fifteen more: 0xffff with no carry
    issue_queue.push_back(stimulus.direct_instruction(thread, 1, 6'd6, 6'd0, 6'd0));
    wait_idle(200);
    check_parity_registers();
    check_equal("PERR_COUNT at 0xffff", model.perr_count, 32'hffff);

    // sixteen, then 8 x 48, each carrying past 0xffff
    issue_queue.push_back(stimulus.direct_instruction(thread, 1, 6'd1, 6'd0, 6'd0));
    wait_idle(200);
    check_parity_registers();
    check_equal("PERR_COUNT after a carry", model.perr_count, 32'hffff);
    for (int index = 0; index < 8; index++) begin
      issue_queue.push_back(stimulus.direct_instruction(thread, 3, 6'd0, 6'd1, 6'd2));
    end
    wait_idle(400);
    check_parity_registers();
    check_equal("PERR_COUNT saturated", model.perr_count, 32'hffff);

    perr_clear();
    check_parity_registers();
    issue_queue.push_back(stimulus.direct_instruction(thread, 1, 6'd4, 6'd0, 6'd0));
    wait_idle(200);
    check_parity_registers();
    check_equal("PERR_COUNT after the clear", model.perr_count, 16);
  endtask

  // A forced write holds the bank one cycle behind through a gather's rows,
  // so the lane's last row from that bank reaches the collector at the same
  // edge as the lane's direct source from its own, on-time bank.
  task automatic late_bank_pair(input int lane, input int bank, input int delay, output int latency, output int bound);
    bit parity = 1'($urandom);
    bit [2:0] thread = 3'($urandom);
    bit [15:0][9:0] target;
    int started = issue_accepted;
    instruction_t instruction;

    // lanes up to this one on their own rows of the bank, the rest spread out
    for (int index = 0; index < 16; index++) begin
      target[index] = {6'($urandom), 4'(index)};
      if (index <= lane) begin
        target[index] = {5'(index), parity, 4'(bank)};
      end else if (index == bank) begin
        target[index][3:0] = 4'(lane);
      end
    end
    instruction = stimulus.gather_instruction(thread, target, 10'd0);
    instruction.kind[1] = KIND_GATHER;
    instruction.index[1] = 10'd512;
    instruction.kind[2] = KIND_DIRECT;
    issue_queue.push_back(instruction);

    // writes of the same parity reach the bank after its reads have started
    wait (issue_accepted > started);
    clk_cycles(delay);
    for (int index = 0; index < 2; index++) begin
      wb_queue.push_back(stimulus.make_writeback(3'($urandom), {5'($urandom), parity}, 16'd1 << bank));
    end
    wait_idle(2000);
    latency = latency_of.exists(accept_edges[started]) ? latency_of[accept_edges[started]] : -1;
    bound = model.latency_bound(instruction);
  endtask

  // The same for lanes 0 to 3, which are picked too early in a bank's round
  // for a write to age there. An even direct stream keeps SRAM 0 of every
  // bank busy while six writes to the late bank wait. The first is forced
  // during the stream and the second, aged behind it, when the bank catches
  // up before the first gather source. That source's lane then meets the
  // second gather source's lane from the on-time bank. The write timing was
  // found by simulation and holds for every pair of banks.
  task automatic late_bank_low(input int lane, input int late, input int ontime, output int stream_latency);
    bit [15:0][9:0] target;
    int bank_of [16];
    int started = issue_accepted;
    instruction_t instruction;

    // conflict-free gathers, lane to the late bank and then the on-time one
    for (int index = 0; index < 16; index++) begin
      bank_of[index] = index;
    end
    bank_of[lane] = late;
    bank_of[late] = lane;
    for (int index = 0; index < 16; index++) begin
      target[index] = {5'($urandom), 1'b0, 4'(bank_of[index])};
    end
    instruction = stimulus.gather_instruction(3'($urandom), target, 10'd0);
    instruction.kind[0] = KIND_DIRECT;
    instruction.index[0] = {4'($urandom), 5'($urandom), 1'b0};
    instruction.kind[1] = KIND_GATHER;
    instruction.index[1] = 10'd0;
    instruction.kind[2] = KIND_GATHER;
    instruction.index[2] = 10'(ontime - late) & 10'd15 | 10'd32;

    for (int index = 0; index < 6; index++) begin
      issue_queue.push_back(stimulus.direct_instruction(3'($urandom), 3, {5'($urandom), 1'b0}, {5'($urandom), 1'b0}, {5'($urandom), 1'b0}));
    end
    issue_queue.push_back(instruction);
    wait (issue_accepted > started);
    clk_cycles(3);
    for (int index = 0; index < 6; index++) begin
      wb_queue.push_back(stimulus.make_writeback(3'($urandom), {5'($urandom), 1'b0}, 16'd1 << late));
    end
    wait_idle(2000);
    stream_latency = 0;
    for (int index = started; index < started + 6; index++) begin
      if (latency_of.exists(accept_edges[index]) && latency_of[accept_edges[index]] > stream_latency) begin
        stream_latency = latency_of[accept_edges[index]];
      end
    end
  endtask

  // --------------------------------------------------------------------
  // last lane of a set

  function automatic instruction_t one_source(input int source, input bit [1:0] kind, input bit [9:0] index);
    instruction_t instruction;
    instruction = stimulus.direct_instruction(3'($urandom), 0, 6'd0, 6'd0, 6'd0);
    instruction.kind[source] = kind;
    instruction.index[source] = index;
    return instruction;
  endfunction

  // Lane 0 and the given lane share a bank on two registers, so the lane is
  // read in the bank's second round, after every other lane of the set.
  function automatic instruction_t second_round_gather(input int source, input int lane);
    instruction_t instruction;
    bit [159:0] addresses;
    bit [3:0] shared = 4'($urandom);
    bit [3:0] bank = shared;
    bit [5:0] first = 6'($urandom);
    for (int index = 0; index < 16; index++) begin
      if (index == 0) begin
        addresses[10 * index +: 10] = {first, shared};
      end else if (index == lane) begin
        addresses[10 * index +: 10] = {first + 6'($urandom_range(1, 63)), shared};
      end else begin
        bank = bank + 4'd1;
        addresses[10 * index +: 10] = {6'($urandom), bank};
      end
    end
    instruction = one_source(source, KIND_GATHER, 10'd16 * 10'($urandom_range(63)));
    instruction.lane_address = addresses;
    return instruction;
  endfunction

  // Lane 0 is read in every bank's first round, so bank 0 is put one cycle
  // behind instead, by a write that is forced under a stream of one-source
  // direct reads. The first set after the forced write has lane 0 last.
  task automatic late_lane_zero(input int source, output bit behind);
    bit parity = 1'($urandom);
    int started = issue_accepted;
    int stream = 25;
    int first_latency;
    for (int index = 0; index < stream; index++) begin
      issue_queue.push_back(one_source(source, KIND_DIRECT, {4'($urandom), 5'($urandom), parity}));
    end
    wait (issue_accepted >= started + 3);
    wb_queue.push_back(stimulus.make_writeback(3'($urandom), {5'($urandom), parity}, 16'h0001));
    wait_idle(2000);

    behind = 0;
    first_latency = latency_of[accept_edges[started]];
    for (int index = started + 1; index < started + stream; index++) begin
      if (latency_of[accept_edges[index]] > first_latency) begin
        behind = 1;
      end
    end
  endtask

  task automatic test_late_lanes();
    int behind_count = 0;
    start_run();
    fill_threads(8'hff);
    wait_idle(2000);

    // lanes 1 to 15, eight sets back to back for every collector
    for (int source = 0; source < 3; source++) begin
      for (int lane = 1; lane < 16; lane++) begin
        for (int index = 0; index < 8; index++) begin
          issue_queue.push_back(second_round_gather(source, lane));
        end
        wait_idle(400);
      end
    end

    // Lane 0 from a late bank. A stream of 25 moves the collector of the late
    // set by one from one stream to the next.
    for (int source = 0; source < 3; source++) begin
      for (int offset = 0; offset < 8; offset++) begin
        bit behind;
        late_lane_zero(source, behind);
        behind_count += behind;
      end
    end
    $display("late_lanes: %0d of 24 streams had bank 0 one cycle behind", behind_count);
    if (behind_count < 24) begin
      fail("bench: the forced write no longer puts bank 0 behind in the direct streams");
    end
  endtask

  // --------------------------------------------------------------------
  // write queue room

  // A three-source gather reads sixteen rows of one SRAM of a bank in every
  // source. The first write to that SRAM waits until it is forced, which
  // leaves the bank one request behind, so nothing else is forced before the
  // gather ends. Three more writes then wait in the queue, four more are
  // offered after a short pause, and all eight rows are read back once the
  // gather is done.
  task automatic write_room_case(input int bank, input bit parity, output int wait_edges);
    bit [2:0] thread = 3'($urandom);
    bit [159:0] addresses;
    bit [5:0] register [8];
    bit [4:0] row_base = 5'($urandom);
    instruction_t instruction;
    int started = issue_accepted;
    int target;
    int offered_edge;

    for (int lane = 0; lane < 16; lane++) begin
      addresses[10 * lane +: 10] = {5'(lane), parity, 4'(bank)};
    end
    instruction = stimulus.gather_instruction(3'($urandom), addresses, 10'd0);
    instruction.kind[1] = KIND_GATHER;
    instruction.index[1] = 10'd256;
    instruction.kind[2] = KIND_GATHER;
    instruction.index[2] = 10'd512;
    issue_queue.push_back(instruction);
    for (int index = 0; index < 8; index++) begin
      register[index] = {row_base + 5'(index), parity};
    end
    wait (issue_accepted > started);

    // first write, forced
    target = wb_accepted + 1;
    wb_queue.push_back(stimulus.make_writeback(thread, register[0], 16'd1 << bank));
    wait (wb_accepted == target);
    clk_cycles(12);

    // three queued, a pause, then four more
    target = wb_accepted + 3;
    for (int index = 1; index < 4; index++) begin
      wb_queue.push_back(stimulus.make_writeback(thread, register[index], 16'd1 << bank));
    end
    wait (wb_accepted == target);
    clk_cycles(2);
    offered_edge = edge_count;
    target = wb_accepted + 1;
    for (int index = 4; index < 8; index++) begin
      wb_queue.push_back(stimulus.make_writeback(thread, register[index], 16'd1 << bank));
    end
    wait (wb_accepted == target);
    wait_edges = edge_count - offered_edge;
    wait_idle(2000);

    // read back
    issue_queue.push_back(stimulus.direct_instruction(thread, 3, register[0], register[1], register[2]));
    issue_queue.push_back(stimulus.direct_instruction(thread, 3, register[3], register[4], register[5]));
    issue_queue.push_back(stimulus.direct_instruction(thread, 2, register[6], register[7], 6'd0));
    wait_idle(400);
  endtask

  task automatic test_write_room();
    int held = 0;
    start_run();
    fill_threads(8'hff);
    wait_idle(2000);
    for (int bank = 0; bank < 16; bank++) begin
      for (int parity = 0; parity < 2; parity++) begin
        int wait_edges;
        write_room_case(bank, 1'(parity), wait_edges);
        if (wait_edges >= 10) begin
          held++;
        end
      end
    end
    $display("write_room: the writes after the pause waited 10 edges or more in %0d of 32 cases", held);
    if (held < 32) begin
      fail("bench: the gathers no longer hold the write queue at three");
    end
  endtask

  // Clocks run with no instruction, writeback or AHB transfer for
  // IDLE_EDGES edges after the sweep, then one read shows the block still
  // answers.
  localparam int IDLE_EDGES = 1500;

  task automatic test_idle();
    start_run();
    fill_threads(8'h01);
    wait_idle(2000);
    hold_inputs = 1;
    $display("idle from edge %0d", edge_count + 1);
    clk_cycles(IDLE_EDGES);
    $display("idle to edge %0d", edge_count);
    hold_inputs = 0;
    issue_queue.push_back(stimulus.direct_instruction(3'd0, 3, 6'd0, 6'd1, 6'd2));
    wait_idle(200);
  endtask

  task automatic test_mixed();
    int late_count = 0;
    start_run();
    fill_threads(8'hff);
    wait_idle(2000);

    // one bank behind under a direct stream, its lane arriving after the others
    for (int bank = 0; bank < 16; bank++) begin
      bit parity = 1'($urandom);
      for (int index = 0; index < 24; index++) begin
        issue_queue.push_back(stimulus.direct_instruction(3'($urandom), 1, {5'($urandom), parity}, 6'd0, 6'd0));
      end
      for (int index = 0; index < 6; index++) begin
        wb_queue.push_back(stimulus.make_writeback(3'($urandom), {5'($urandom), parity}, 16'd1 << bank));
      end
      wait_idle(2000);
    end

    // Two banks answer one lane at one edge. The lane's last row of the
    // second gather source is picked at edge 2 * lane + 2 and read at
    // 2 * lane + 3. The writes are accepted at edge delay + 2 and the first
    // is forced 9 edges later, so a delay up to 2 * lane - 8 holds that read
    // back. A slipped bank shows as a latency one above the unloaded value.
    for (int lane = 4; lane < 16; lane++) begin
      for (int step = 1; step < 16; step++) begin
        int latency;
        int bound;
        late_bank_pair(lane, (lane + step) % 16, $urandom_range(2 * lane - 8), latency, bound);
        if (latency == bound - GATHER_BASE_LIMIT + GATHER_UNLOADED + 1) begin
          late_count++;
        end
      end
    end
    $display("%0d of 180 gathers had a bank one cycle behind", late_count);
    if (late_count < 90) begin
      fail("bench: the forced writes no longer put the bank behind during the gathers");
    end

    for (int phase = 0; phase < 3; phase++) begin
      issue_rate = 50 + 25 * phase;
      wb_rate = 50 + 25 * phase;
      opnd_ready_rate = phase == 1 ? 60 : 100;
      for (int index = 0; index < 250; index++) begin
        issue_queue.push_back(stimulus.random_instruction(35));
        wb_queue.push_back(stimulus.random_writeback(index % 2 == 0));
      end
      while (issue_queue.size() > 50) begin
        read_counters_in_traffic();
      end
      wait_idle(6000);
    end
    issue_rate = 100;
    wb_rate = 100;
    opnd_ready_rate = 100;

    // Lanes 0 to 3 run after the random phases so that their draws do not
    // shift the random traffic. Every bank is once below and once above the
    // other bank.
    late_count = 0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int bank = 0; bank < 16; bank++) begin
        for (int side = 0; side < 2; side++) begin
          int other;
          int latency;
          if (side == 0 && bank == 15 || side == 1 && bank == 0) begin
            continue;
          end
          other = side == 0 ? $urandom_range(15, bank + 1) : $urandom_range(bank - 1, 0);
          if ((bank + side) % 2 == 0) begin
            late_bank_low(lane, bank, other, latency);
          end else begin
            late_bank_low(lane, other, bank, latency);
          end
          if (latency == DIRECT_UNLOADED + 1) begin
            late_count++;
          end
        end
      end
    end
    $display("%0d of 120 direct streams had a bank one cycle behind", late_count);
    if (late_count < 108) begin
      fail("bench: the forced writes no longer put the bank behind during the direct streams");
    end
    check_counters_quiet();
    check_parity_registers();
  endtask

  // --------------------------------------------------------------------
  // gather issue rate

  // Every case runs before the first mismatch fails the test, so that the
  // log gives the intervals of all of them.
  string rate_failure = "";

  // accept edges of one run of instructions, compared every stride instructions
  task automatic check_spacing(input string name, input int first, input int count, input int stride, input int expected);
    int gap;
    int smallest = 1 << 20;
    int largest = 0;
    int strides = (count - 1) / stride;
    string failure = "";
    for (int index = first + stride; index < first + count; index += stride) begin
      gap = accept_edges[index] - accept_edges[index - stride];
      if (gap < smallest) begin
        smallest = gap;
      end
      if (gap > largest) begin
        largest = gap;
      end
      if (gap != expected && failure == "") begin
        failure = $sformatf("gather_rate, %s: accepted at edges %0d and %0d, %0d edges apart, expected %0d",
                            name, accept_edges[index - stride], accept_edges[index], gap, expected);
      end
    end
    $display("gather_rate, %s: %0d to %0d edges, mean %0.3f, expected %0d", name, smallest, largest,
             real'(accept_edges[first + strides * stride] - accept_edges[first]) / real'(strides), expected);
    if (failure != "" && rate_failure == "") begin
      rate_failure = failure;
    end
  endtask

  function automatic instruction_t rate_gather(input bit [159:0] addresses, input int sources);
    instruction_t instruction;
    instruction = stimulus.gather_instruction(3'd1, addresses, 10'd0);
    instruction.kind[2] = KIND_NONE;
    if (sources == 2) begin
      instruction.kind[1] = KIND_GATHER;
      instruction.index[1] = 10'd16 * 10'($urandom_range(1, 63));
    end
    return instruction;
  endfunction

  // Conflict-free one-source gathers back to back, one register per bank,
  // on a block with no writeback queued
  task automatic run_gathers(output real interval);
    int first = accept_edges.size();
    for (int index = 0; index < RATE_WARM + RATE_WINDOW + 1; index++) begin
      issue_queue.push_back(rate_gather(stimulus.register_lanes(6'($urandom)), 1));
    end
    wait_idle(4000);
    interval = real'(accept_edges[first + RATE_WARM + RATE_WINDOW] - accept_edges[first + RATE_WARM]) / real'(RATE_WINDOW);
    $display("%0d gathers accepted from edge %0d to edge %0d", RATE_WINDOW, accept_edges[first + RATE_WARM], accept_edges[first + RATE_WARM + RATE_WINDOW]);
    $display("FIGURE gather_issue_interval %0.3f", interval);
  endtask

  task automatic test_gather_rate();
    int first;
    int count;
    real interval;
    start_run();
    fill_threads(8'h02);
    wait_idle(2000);
    clk_cycles(40);

    // one register per bank, back to back
    first = accept_edges.size();
    run_gathers(interval);
    check_spacing("one-source gathers, one register per bank", first, RATE_WARM + RATE_WINDOW + 1, 1, 1);

    // gather and two-source direct in turn
    first = accept_edges.size();
    count = 80;
    for (int index = 0; index < count / 2; index++) begin
      issue_queue.push_back(rate_gather(stimulus.register_lanes(6'($urandom)), 1));
      issue_queue.push_back(stimulus.direct_instruction(3'd1, 2, 6'd4, 6'd9, 6'd0));
    end
    wait_idle(4000);
    check_spacing("gather and two-source direct in turn, per pair", first, count, 2, 3);

    // k registers in the busiest bank: k edges per one-source gather, 2k per two-source
    for (int rows = 1; rows <= 16; rows *= 2) begin
      for (int sources = 1; sources <= 2; sources++) begin
        first = accept_edges.size();
        count = 4 + 64 / (rows * sources);
        for (int index = 0; index < count; index++) begin
          issue_queue.push_back(rate_gather(stimulus.busiest_bank_lanes(rows), sources));
        end
        wait_idle(4000);
        check_spacing($sformatf("%0d-source gathers, %0d registers in the busiest bank", sources, rows), first, count, 1, rows * sources);
      end
    end

    if (gather_measured == 0) begin
      fail("gather_rate: no latency measured");
    end
    if (rate_failure != "") begin
      fail(rate_failure);
    end
  endtask

  // --------------------------------------------------------------------
  // clear sweep across a core reset

  localparam int SWEEP_DONE_TIMEOUT = 5000;

  // Reset at a point of a sweep on a full file, then wait for SWEEP_DONE.
  // An offset counts edges with both readies low; a negative one resets at
  // the command write.
  task automatic sweep_reset_case(input string point, input int offset);
    bit [31:0] status;
    bit [31:0] command;
    int sweeps_before;
    int sweeps_at_release;
    int started;

    fill_threads(8'hff);
    wait_idle(2000);
    clk_cycles(UNCERTAIN_WINDOW + 8);

    sweeps_before = sweep_count;
    sweep_window = 1;
    ahb_write(ADDR_CMD, CMD_SWEEP);
    if (offset >= 0) begin
      started = edge_count;
      while (low_run < offset + 1) begin
        @(negedge clk);
        if (edge_count - started > 2000) begin
          fail($sformatf("sweep_reset, reset %s: readies still high 2000 edges after the command", point));
        end
      end
    end
    $display("sweep_reset: reset %s, rst_n low from edge %0d, %0d edges into the low readies", point, edge_count + 1, low_run);
    core_reset(2);
    sweeps_at_release = sweep_count;

    // SWEEP_DONE from before the command can show until the snapshot passes the reset
    crossing_wait();
    started = edge_count;
    do begin
      ahb_read(ADDR_STATUS, status);
      if (edge_count - started > SWEEP_DONE_TIMEOUT) begin
        ahb_read(ADDR_CMD, command);
        fail($sformatf("sweep_reset, reset %s: STATUS.SWEEP_DONE not set %0d edges after the reset (STATUS 0x%0h, CMD 0x%0h)",
                       point, SWEEP_DONE_TIMEOUT, status, command));
      end
    end while (!(status[STATUS_SWEEP_DONE] && !status[STATUS_SWEEP_BUSY]));
    $display("sweep_reset: reset %s, SWEEP_DONE read at edge %0d", point, edge_count);
    if (sweep_count == sweeps_at_release) begin
      fail($sformatf("sweep_reset, reset %s: SWEEP_DONE set with no 256 edges of low readies after the reset", point));
    end

    // A reset late in the write phase can come after the bench has already
    // counted 256 low edges, so that request can count as two sweeps.
    sweeps_requested += sweep_count - sweeps_before;
    wait_command_done(CMD_SWEEP, 100);
    sweep_window = 0;

    read_threads(8'hff);
    issue_queue.push_back(stimulus.direct_instruction(3'd7, 3, 6'd40, 6'd51, 6'd63));
    wait_idle(4000);
    check_parity_registers();
  endtask

  task automatic test_sweep_reset();
    int drain;
    start_run();
    drain = last_low_run - SWEEP_ROWS;
    $display("sweep_reset: readies low for %0d edges in the power-on sweep, %0d before the write phase", last_low_run, drain);
    if (drain < 0 || drain > 64) begin
      fail($sformatf("sweep_reset: the power-on sweep held the readies low for %0d edges", last_low_run));
    end

    sweep_reset_case("early in the write phase", drain + 8);
    sweep_reset_case("in the middle of the write phase", drain + 128);
    sweep_reset_case("late in the write phase", drain + 248);
    sweep_reset_case("in the drain before the write phase", drain / 2);
    sweep_reset_case("at the command write", -1);
  endtask

  // --------------------------------------------------------------------
  // STATUS read across the start of a core reset

  localparam int STATUS_TRIALS = 120;
  localparam int STATUS_BURST = 12;
  localparam int STATUS_RESET_EDGES = 30;

  // reads of one address back to back, one per hclk cycle
  task automatic read_burst(input bit [11:0] address, output bit [31:0] data [STATUS_BURST], output real done [STATUS_BURST]);
    for (int index = 0; index <= STATUS_BURST; index++) begin
      @(negedge hclk);
      if (index < STATUS_BURST) begin
        hsel = 1;
        htrans = 2'b10;
        haddr = address;
        hwrite = 0;
        hsize = 3'd2;
        hburst = 3'($urandom);
        hprot = 4'($urandom);
        hready = 1;
      end else begin
        ahb_idle_inputs();
      end
      hwdata = $urandom;
      @(posedge hclk);
      if (index > 0) begin
        data[index - 1] = hrdata;
        done[index - 1] = $realtime;
      end
    end
  endtask

  task automatic test_status_reset();
    start_run();
    for (int trial = 0; trial < STATUS_TRIALS; trial++) begin
      bit [31:0] data [STATUS_BURST];
      real done [STATUS_BURST];
      real sampled_low;

      if (trial > 0) begin
        sweep();
      end
      crossing_wait();
      ahb_expect(ADDR_STATUS, 32'h1);

      // rst_n falls at a random point of the burst, which also varies its phase to hclk
      fork
        read_burst(ADDR_STATUS, data, done);
        begin
          @(negedge hclk);
          #(real'($urandom_range(9999)) / 10000.0 * (STATUS_BURST - 1) * hclk_period);
          @(negedge clk);
          rst_n = 0;
          @(posedge clk);
          sampled_low = $realtime;
          clk_cycles(STATUS_RESET_EDGES);
          rst_n = 1;
        end
      join

      for (int index = 0; index < STATUS_BURST; index++) begin
        if (data[index] != 32'h1 && data[index] != 32'd1 << STATUS_CORE_RESET) begin
          fail($sformatf("status_reset, trial %0d: read %0d of STATUS completing at %0.3f ns, %0.3f ns after rst_n was first sampled low at %0.3f ns, returns 0x%08h, expected 0x00000001 or 0x00000008",
                         trial, index, done[index], done[index] - sampled_low, sampled_low, data[index]));
        end
      end
      clk_cycles(4);
    end
    $display("status_reset: %0d bursts of %0d reads across the start of a core reset", STATUS_TRIALS, STATUS_BURST);

    // direct and gather reads after the resets
    fill_threads(8'h04);
    wait_idle(2000);
    issue_queue.push_back(stimulus.direct_instruction(3'd2, 3, 6'($urandom), 6'($urandom), 6'($urandom)));
    issue_queue.push_back(stimulus.direct_instruction(3'd0, 2, 6'($urandom), 6'($urandom), 6'd0));
    issue_queue.push_back(stimulus.gather_instruction(3'd2, stimulus.register_lanes(6'($urandom)), 10'd16 * 10'($urandom_range(63))));
    for (int extra = 1; extra < 16; extra += 7) begin
      issue_queue.push_back(stimulus.gather_instruction(3'd2, stimulus.lanes_with_extra(extra), 10'($urandom)));
    end
    issue_queue.push_back(stimulus.direct_instruction(3'd2, 1, 6'($urandom), 6'd0, 6'd0));
    wait_idle(2000);
    check_counters_quiet();

    // the last core reset cleared SWEEP_DONE
    ahb_expect(ADDR_STATUS, 32'h0);
  endtask

  // --------------------------------------------------------------------
  // watchdog and run selection

  // Each test of a run gets its own edge budget; status_reset sweeps before
  // each of its trials and needs more.
  int watchdog_edge = 40000;
  string current_test = "";

  initial begin
    #1;
    wait (edge_count > watchdog_edge);
    fail($sformatf("watchdog: test %s did not finish", current_test));
  end

  // a run takes one test or several joined by +, each from its own reset and seed
  task automatic run_test(input string name);
    if (current_test != "") begin
      @(negedge clk);
    end
    current_test = name;
    watchdog_edge = edge_count + (name == "status_reset" ? 120000 : 40000);
    void'($urandom(seed));
    $display("test %s, seed %0d, clk period %0.3f ns", name, seed, clk_period);
    case (name)
      "workload": test_workload();
      "single_sram": test_single_sram();
      "latency": test_latency();
      "gather": test_gather();
      "ordering": test_ordering();
      "backpressure": test_backpressure();
      "parity": test_parity();
      "ahb": test_ahb();
      "reset_core": test_reset_core();
      "reset_ahb": test_reset_ahb();
      "sweep": test_sweep();
      "mixed": test_mixed();
      "idle": test_idle();
      "gather_rate": test_gather_rate();
      "sweep_reset": test_sweep_reset();
      "perr_saturate": test_perr_saturate();
      "status_reset": test_status_reset();
      "late_lanes": test_late_lanes();
      "write_room": test_write_room();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    string names [$];
    int start = 0;
    #0.5;
    for (int index = 0; index <= test_name.len(); index++) begin
      if (index == test_name.len() || test_name[index] == "+") begin
        names.push_back(test_name.substr(start, index - 1));
        start = index + 1;
      end
    end
    foreach (names[index]) begin
      run_test(names[index]);
    end
    wait_idle(2000);
    clk_cycles(300);
    if (sweep_count != sweeps_requested) begin
      fail($sformatf("%0d sweeps seen at the core ports for %0d requested", sweep_count, sweeps_requested));
    end
    if (sets_delivered == 0) begin
      fail("no operand set delivered");
    end
    $display("longest wb_ready gap outside resets and sweeps: %0d edges", longest_wb_ready_gap);
    $display("FIGURE cycles %0d", edge_count);
    $display("%0d instructions, %0d writebacks, %0d operand sets", issue_accepted, wb_accepted, sets_delivered);
    $display("%0d release edges checked exactly", releases_checked);
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
