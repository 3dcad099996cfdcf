`timescale 1ns/1ps

// Reference model of eu_regfile for the top-level testbench
package eu_regfile_ref_pkg;

  // register map
  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_CTRL = 12'h004;
  localparam bit [11:0] ADDR_CMD = 12'h008;
  localparam bit [11:0] ADDR_STATUS = 12'h00c;
  localparam bit [11:0] ADDR_PERR_LOG = 12'h010;
  localparam bit [11:0] ADDR_PERR_COUNT = 12'h014;
  localparam bit [11:0] ADDR_ISSUE_COUNT = 12'h018;
  localparam bit [11:0] ADDR_WB_COUNT = 12'h01c;
  localparam bit [11:0] ADDR_OPND_COUNT = 12'h020;

  localparam bit [31:0] ID_VALUE = 32'h4552_4631;
  localparam bit [31:0] CTRL_MASK = 32'h0000_ffff;
  localparam bit [31:0] CMD_SWEEP = 32'h1;
  localparam bit [31:0] CMD_PERR_CLEAR = 32'h2;

  localparam int STATUS_SWEEP_DONE = 0;
  localparam int STATUS_SWEEP_BUSY = 1;
  localparam int STATUS_PERR = 2;
  localparam int STATUS_CORE_RESET = 3;

  // snapshot and control crossing limit, in hclk cycles
  localparam int CROSSING_HCLK_CYCLES = 24;

  // source kinds
  localparam bit [1:0] KIND_NONE = 2'd0;
  localparam bit [1:0] KIND_DIRECT = 2'd1;
  localparam bit [1:0] KIND_GATHER = 2'd2;

  // latency limits
  localparam int DIRECT_LIMIT = 8;
  localparam int GATHER_BASE_LIMIT = 11;

  // Edges from acceptance to the load of an operand set when no bank is
  // behind, for three direct or three gather sources. A gather adds one edge
  // for each further register in the busiest bank of each source.
  localparam int DIRECT_UNLOADED = 7;
  localparam int GATHER_UNLOADED = 7;

  // sweep length in cycles
  localparam int SWEEP_ROWS = 256;

  typedef struct packed {
    bit [2:0] thread;
    bit [2:0][1:0] kind;
    bit [2:0][9:0] index;
    bit [15:0][9:0] lane_address;
  } instruction_t;

  typedef struct packed {
    bit [2:0] thread;
    bit [5:0] destination;
    bit [15:0] lane_enable;
    bit [15:0][31:0] data;
  } writeback_t;

  // an accepted instruction and what it must read
  typedef struct packed {
    instruction_t instruction;
    int accept_edge;
    bit [2:0][15:0][31:0] data;
    bit [2:0][15:0] loose;
    bit [2:0][15:0] any;
    int bound;
    int ready_edge;
    int errors;
  } expected_t;

  typedef struct packed {
    writeback_t writeback;
    int accept_edge;
    bit [15:0][31:0] previous;
  } wb_record_t;

  // A loose dword holds one of its alternatives, because a writeback to it
  // came shortly before a core reset. Any dword is unknown, as before the
  // first sweep.
  typedef enum bit [1:0] {
    DWORD_VALID,
    DWORD_LOOSE,
    DWORD_ANY
  } dword_state_t;

  localparam int ALTERNATIVES = 8;

  // reset value of a register word, zero when unmapped
  function automatic bit [31:0] reset_value(bit [11:0] address);
    return address[11:2] == ADDR_ID[11:2] ? ID_VALUE : 32'd0;
  endfunction

  class eu_regfile_model;

    // register file, per thread and dword
    bit [31:0] value [8][1024];
    bit bad_parity [8][1024];
    dword_state_t state [8][1024];
    bit [31:0] alternative [8][1024][ALTERNATIVES];
    int alternative_count [8][1024];

    // core copy of CTRL
    bit [15:0] inject_banks;

    // parity flag, log and count
    bit perr_flag;
    bit [31:0] perr_log;
    int perr_count;

    // counters since the core reset
    int issue_count;
    int wb_count;
    int opnd_count;

    // recent writebacks, for the free ordering cases
    wb_record_t wb_log [$];

    // 3 is taken as none
    function bit is_none(bit [1:0] kind);
      return kind == KIND_NONE || kind == 2'd3;
    endfunction

    function bit is_gather(bit [1:0] kind);
      return kind == KIND_GATHER;
    endfunction

    function bit [9:0] source_dword(instruction_t instruction, int source, int lane);
      bit [9:0] address;
      if (is_gather(instruction.kind[source])) begin
        address = instruction.lane_address[lane] + instruction.index[source];
      end else begin
        address = {instruction.index[source][5:0], lane[3:0]};
      end
      return address;
    endfunction

    function bit has_gather(instruction_t instruction);
      for (int source = 0; source < 3; source++) begin
        if (is_gather(instruction.kind[source])) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // distinct dword addresses in the busiest bank of one gather source
    function int busiest_bank_registers(instruction_t instruction, int source);
      int busiest = 0;
      for (int bank = 0; bank < 16; bank++) begin
        bit [1023:0] seen = '0;
        int count = 0;
        for (int lane = 0; lane < 16; lane++) begin
          bit [9:0] address = source_dword(instruction, source, lane);
          if (address[3:0] == bank[3:0] && !seen[address]) begin
            seen[address] = 1;
            count++;
          end
        end
        if (count > busiest) begin
          busiest = count;
        end
      end
      return busiest;
    endfunction

    function int latency_bound(instruction_t instruction);
      int bound;
      if (!has_gather(instruction)) begin
        return DIRECT_LIMIT;
      end
      bound = GATHER_BASE_LIMIT;
      for (int source = 0; source < 3; source++) begin
        if (is_gather(instruction.kind[source])) begin
          bound += busiest_bank_registers(instruction, source) - 1;
        end
      end
      return bound;
    endfunction

    // edges to the load in an unloaded pipeline, or -1 where the table gives none
    function int unloaded_latency(instruction_t instruction);
      int direct = 0;
      int gather = 0;
      int extra = 0;
      for (int source = 0; source < 3; source++) begin
        if (is_gather(instruction.kind[source])) begin
          gather++;
          extra += busiest_bank_registers(instruction, source) - 1;
        end else if (instruction.kind[source] == KIND_DIRECT) begin
          direct++;
        end
      end
      if (direct == 3) begin
        return DIRECT_UNLOADED;
      end
      if (gather == 3) begin
        return GATHER_UNLOADED + extra;
      end
      return -1;
    endfunction

    function new();
      for (int thread = 0; thread < 8; thread++) begin
        for (int address = 0; address < 1024; address++) begin
          value[thread][address] = '0;
          bad_parity[thread][address] = 0;
          state[thread][address] = DWORD_ANY;
          alternative_count[thread][address] = 0;
        end
      end
      inject_banks = '0;
      core_reset();
    endfunction

    function void core_reset();
      perr_flag = 0;
      perr_log = '0;
      perr_count = 0;
      issue_count = 0;
      wb_count = 0;
      opnd_count = 0;
    endfunction

    function void sweep();
      for (int thread = 0; thread < 8; thread++) begin
        for (int address = 0; address < 1024; address++) begin
          value[thread][address] = '0;
          bad_parity[thread][address] = 0;
          state[thread][address] = DWORD_VALID;
          alternative_count[thread][address] = 0;
        end
      end
    endfunction

    function void write(writeback_t writeback);
      for (int lane = 0; lane < 16; lane++) begin
        if (writeback.lane_enable[lane]) begin
          bit [9:0] address = {writeback.destination, lane[3:0]};
          value[writeback.thread][address] = writeback.data[lane];
          bad_parity[writeback.thread][address] = inject_banks[lane];
          state[writeback.thread][address] = DWORD_VALID;
        end
      end
    endfunction

    // accepted writeback, logged with the values it replaced
    function void accept_writeback(writeback_t writeback, int accept_edge);
      wb_record_t record;
      record.writeback = writeback;
      record.accept_edge = accept_edge;
      for (int lane = 0; lane < 16; lane++) begin
        record.previous[lane] = value[writeback.thread][{writeback.destination, lane[3:0]}];
      end
      wb_log.push_back(record);
      write(writeback);
      wb_count++;
    endfunction

    function void trim_log(int oldest_edge);
      while (wb_log.size() > 0 && wb_log[0].accept_edge < oldest_edge) begin
        void'(wb_log.pop_front());
      end
    endfunction

    // a writeback accepted at or after an edge that gives this dword
    function bit written_since(bit [2:0] thread, bit [9:0] address, bit [31:0] data, int since_edge);
      foreach (wb_log[index]) begin
        if (wb_log[index].accept_edge >= since_edge
            && wb_log[index].writeback.thread == thread
            && wb_log[index].writeback.destination == address[9:4]
            && wb_log[index].writeback.lane_enable[address[3:0]]
            && wb_log[index].writeback.data[address[3:0]] == data) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // writebacks shortly before a core reset may or may not be written
    function void uncertain_since(int first_edge);
      foreach (wb_log[index]) begin
        if (wb_log[index].accept_edge >= first_edge) begin
          for (int lane = 0; lane < 16; lane++) begin
            if (wb_log[index].writeback.lane_enable[lane]) begin
              bit [2:0] thread = wb_log[index].writeback.thread;
              bit [9:0] address = {wb_log[index].writeback.destination, lane[3:0]};
              add_alternative(thread, address, wb_log[index].previous[lane]);
              add_alternative(thread, address, wb_log[index].writeback.data[lane]);
            end
          end
        end
      end
    endfunction

    // instruction accepted now
    function expected_t accept_instruction(instruction_t instruction, int accept_edge);
      expected_t entry;
      entry.instruction = instruction;
      entry.accept_edge = accept_edge;
      entry.bound = latency_bound(instruction);
      entry.ready_edge = unloaded_latency(instruction) < 0 ? -1 : accept_edge + unloaded_latency(instruction);
      for (int source = 0; source < 3; source++) begin
        for (int lane = 0; lane < 16; lane++) begin
          dword_state_t dword_state = read_state(instruction, source, lane);
          entry.data[source][lane] = read(instruction, source, lane);
          entry.loose[source][lane] = dword_state == DWORD_LOOSE;
          entry.any[source][lane] = dword_state == DWORD_ANY;
        end
      end
      entry.errors = parity_reads(instruction);
      issue_count++;
      return entry;
    endfunction

    // empty when the operand set is right
    function string check_set(expected_t head, bit [2:0][511:0] observed);
      for (int source = 0; source < 3; source++) begin
        for (int lane = 0; lane < 16; lane++) begin
          bit [31:0] data = observed[source][32 * lane +: 32];
          bit [9:0] address = source_dword(head.instruction, source, lane);
          bit ok;
          if (is_none(head.instruction.kind[source])) begin
            if (data != 0) begin
              return $sformatf("source %0d of kind none gives 0x%08h in lane %0d", source, data, lane);
            end
            continue;
          end
          ok = data == head.data[source][lane] || head.any[source][lane];
          if (!ok && head.loose[source][lane]) begin
            ok = is_alternative(head.instruction.thread, address, data);
          end
          if (!ok) begin
            ok = written_since(head.instruction.thread, address, data, head.accept_edge);
          end
          if (!ok) begin
            return $sformatf("instruction accepted at edge %0d, thread %0d, source %0d (kind %0d) lane %0d, dword %0d: read 0x%08h, expected 0x%08h",
                             head.accept_edge, head.instruction.thread, source, head.instruction.kind[source], lane, address,
                             data, head.data[source][lane]);
          end
        end
      end
      return "";
    endfunction

    // a dword that may hold one of several values after a core reset
    function void add_alternative(bit [2:0] thread, bit [9:0] address, bit [31:0] data);
      if (state[thread][address] == DWORD_ANY) begin
        return;
      end
      if (alternative_count[thread][address] == ALTERNATIVES) begin
        state[thread][address] = DWORD_ANY;
        return;
      end
      alternative[thread][address][alternative_count[thread][address]] = data;
      alternative_count[thread][address]++;
      state[thread][address] = DWORD_LOOSE;
    endfunction

    // lane value that an instruction accepted now must read
    function bit [31:0] read(instruction_t instruction, int source, int lane);
      if (is_none(instruction.kind[source])) begin
        return '0;
      end
      return value[instruction.thread][source_dword(instruction, source, lane)];
    endfunction

    function dword_state_t read_state(instruction_t instruction, int source, int lane);
      if (is_none(instruction.kind[source])) begin
        return DWORD_VALID;
      end
      return state[instruction.thread][source_dword(instruction, source, lane)];
    endfunction

    function bit is_alternative(bit [2:0] thread, bit [9:0] address, bit [31:0] data);
      for (int index = 0; index < alternative_count[thread][address]; index++) begin
        if (alternative[thread][address][index] == data) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // Gather lanes on one dword share one read, so count distinct dwords per
    // source. Errors of one source are seen together, lowest bank first.
    function int parity_reads(instruction_t instruction);
      int errors = 0;
      for (int source = 0; source < 3; source++) begin
        bit [1023:0] seen = '0;
        int lowest_bank = 16;
        bit [31:0] log_entry = '0;
        if (is_none(instruction.kind[source])) begin
          continue;
        end
        for (int lane = 0; lane < 16; lane++) begin
          bit [9:0] address = source_dword(instruction, source, lane);
          if (seen[address]) begin
            continue;
          end
          seen[address] = 1;
          if (bad_parity[instruction.thread][address]) begin
            errors++;
            if (address[3:0] < lowest_bank) begin
              lowest_bank = address[3:0];
              log_entry = {19'd0, instruction.thread, address[9:4], address[3:0]};
            end
          end
        end
        if (lowest_bank < 16 && !perr_flag) begin
          perr_flag = 1;
          perr_log = log_entry;
        end
      end
      perr_count += errors;
      if (perr_count > 65535) begin
        perr_count = 65535;
      end
      return errors;
    endfunction

    function void perr_clear();
      perr_flag = 0;
      perr_log = '0;
      perr_count = 0;
    endfunction

  endclass

endpackage
