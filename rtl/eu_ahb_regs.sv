// AHB-Lite registers of eu_regfile and both clock-domain crossings.
// The registers live on hclk and answer with no wait states. CTRL and the
// command request bits reach the core as one held word, sent again and again
// with a four-phase handshake, and the core's status and counters come back
// the same way as a snapshot.
module eu_ahb_regs (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  output logic [15:0] inject_banks,
  output logic        sweep_start,
  output logic        perr_clear,
  input  logic        sweep_done,
  input  logic        sweep_busy,
  input  logic        perr_flag,
  input  logic [12:0] perr_log,
  input  logic [15:0] perr_count,
  input  logic [31:0] issue_count,
  input  logic [31:0] wb_count,
  input  logic [31:0] opnd_count
);

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_CMD = 10'h002;
  localparam logic [9:0] ADDR_STATUS = 10'h003;
  localparam logic [9:0] ADDR_PERR_LOG = 10'h004;
  localparam logic [9:0] ADDR_PERR_COUNT = 10'h005;
  localparam logic [9:0] ADDR_ISSUE_COUNT = 10'h006;
  localparam logic [9:0] ADDR_WB_COUNT = 10'h007;
  localparam logic [9:0] ADDR_OPND_COUNT = 10'h008;
  localparam logic [31:0] ID_VALUE = 32'h4552_4631;

  localparam int COMMANDS = 2;
  localparam int WORD_W = 16 + COMMANDS;

  typedef enum logic [1:0] {
    CMD_IDLE,
    CMD_REQUESTED,
    CMD_FINISHING
  } command_state_t;

  typedef enum logic [2:0] {
    ROUND_LOAD,
    ROUND_WORD,
    ROUND_ASK,
    ROUND_SNAPSHOT,
    ROUND_DONE
  } round_t;

  typedef struct packed {
    logic [COMMANDS-1:0] command_ack;
    logic                sweep_done;
    logic                sweep_busy;
    logic                perr_flag;
    logic [12:0]         perr_log;
    logic [15:0]         perr_count;
    logic [31:0]         issue_count;
    logic [31:0]         wb_count;
    logic [31:0]         opnd_count;
  } snapshot_t;

  logic unused;

  assign unused = ^{hsize, hburst, hprot, htrans[0], haddr[1:0], scan_en, test_mode};

  // address phase
  logic       ahb_take;
  logic       ahb_read;
  logic       ahb_write;
  logic [9:0] ahb_word;

  assign ahb_take = hsel & htrans[1] & hready;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ahb_read <= 1'b0;
      ahb_write <= 1'b0;
      ahb_word <= '0;
    end else begin
      ahb_read <= ahb_take & ~hwrite;
      ahb_write <= ahb_take & hwrite;
      if (ahb_take) begin
        ahb_word <= haddr[11:2];
      end
    end
  end

  assign hreadyout = 1'b1;
  assign hresp = 1'b0;

  // CTRL
  logic        ctrl_write;
  logic        cmd_write;
  logic [15:0] ctrl_inject;

  assign ctrl_write = ahb_write && ahb_word == ADDR_CTRL;
  assign cmd_write = ahb_write && ahb_word == ADDR_CMD;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ctrl_inject <= '0;
    end else if (ctrl_write) begin
      ctrl_inject <= hwdata[15:0];
    end
  end

  // core reset seen from hclk
  logic core_running;

  eu_sync u_core_reset_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (core_rst_n),
    .q     (core_running)
  );

  // Neither handshake starts until 7 hclk cycles after hresetn. The reset
  // drops both requests without waiting for the acknowledges, and the core
  // can still answer an old request for up to 4 clk periods, which must not
  // be taken for the answer to a new one. The wait covers clk down to about
  // 270 MHz.
  logic [2:0] settle_count;
  logic       handshake_enable;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      settle_count <= '0;
    end else if (!handshake_enable) begin
      settle_count <= settle_count + 3'd1;
    end
  end

  assign handshake_enable = settle_count == 3'd7;

  // control handshake, hclk half
  //
  // A full four-phase round takes at most 6 clk plus 6 hclk periods, 22 ns or
  // 9 hclk cycles. A CTRL write that just misses a round reaches inject_banks
  // one round and one capture later, within 11 hclk cycles (14 when every
  // synchronizer resolves late).
  logic                ctrl_req;
  logic                ctrl_ack;
  logic                ctrl_ack_sync;
  logic                ctrl_start;
  logic                ctrl_done;
  logic [COMMANDS-1:0] command_bits;
  logic [WORD_W-1:0]   ctrl_word;

  eu_sync u_ctrl_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (ctrl_ack),
    .q     (ctrl_ack_sync)
  );

  assign ctrl_start = handshake_enable & ~ctrl_req & ~ctrl_ack_sync;
  assign ctrl_done = ctrl_req & ctrl_ack_sync;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ctrl_req <= 1'b0;
    end else if (ctrl_start) begin
      ctrl_req <= 1'b1;
    end else if (ctrl_done) begin
      ctrl_req <= 1'b0;
    end
  end

  // The held word has no reset. hresetn drops the request at once, and the
  // core may still be taking the word a few clk cycles later.
  always_ff @(posedge hclk) begin
    if (ctrl_start) begin
      ctrl_word <= {ctrl_inject, command_bits};
    end
  end

  // snapshot handshake, hclk half
  //
  // The copy lands at most 3 hclk cycles after the core took it, and the next
  // one a round later. A read therefore returns values at most 12 hclk cycles
  // old (29.6 ns), or 16 when every synchronizer resolves one cycle late.
  logic      snap_req;
  logic      snap_ack;
  logic      snap_ack_sync;
  logic      snap_start;
  logic      snap_done;
  snapshot_t snapshot_core;
  snapshot_t snapshot_ahb;
  snapshot_t status;
  logic [COMMANDS-1:0] status_ack;
  logic [3:0]  status_bits;
  logic [12:0] status_perr_log;
  logic [15:0] status_perr_count;
  logic [31:0] status_issue_count;
  logic [31:0] status_wb_count;
  logic [31:0] status_opnd_count;

  eu_sync u_snap_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (snap_ack),
    .q     (snap_ack_sync)
  );

  assign snap_start = handshake_enable & ~snap_req & ~snap_ack_sync;
  assign snap_done = snap_req & snap_ack_sync;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      snap_req <= 1'b0;
    end else if (snap_start) begin
      snap_req <= 1'b1;
    end else if (snap_done) begin
      snap_req <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn || !core_running) begin
      snapshot_ahb <= '0;
    end else if (snap_done) begin
      snapshot_ahb <= snapshot_core;
    end
  end

  assign status = core_running ? snapshot_ahb : '0;
  assign status_ack = status.command_ack;
  assign status_bits = {~core_running, status.perr_flag, status.sweep_busy, status.sweep_done};
  assign status_perr_log = status.perr_log;
  assign status_perr_count = status.perr_count;
  assign status_issue_count = status.issue_count;
  assign status_wb_count = status.wb_count;
  assign status_opnd_count = status.opnd_count;

  // commands
  //
  // A command changes state only after a full round since its last change:
  // a word loaded since then has been taken by the core, and a snapshot
  // requested after that has come back. Otherwise a request word loaded at
  // the edge that enters finishing can cross a core reset and be performed
  // after the bit reads 0, or a stale acknowledge can end the next command
  // before the core has seen it.
  //
  // With that rule, the round in finishing makes the core take a word with
  // the bit clear, so its acknowledge is clear in idle and no word carries
  // the bit again before the next write. A command written during a core
  // reset stays requested until a round after the reset shows the
  // acknowledge.
  //
  // After hresetn the core may still hold an acknowledge from before, which
  // would swallow the next request. The request bit is kept out of the word
  // until one round since the reset has passed (the command is armed).
  command_state_t command_state [COMMANDS];
  command_state_t command_next [COMMANDS];
  round_t         command_round [COMMANDS];
  round_t         round_next [COMMANDS];
  logic [COMMANDS-1:0] command_armed;
  logic [COMMANDS-1:0] command_busy;

  always_comb begin
    for (int i = 0; i < COMMANDS; i++) begin
      command_next[i] = command_state[i];
      case (command_state[i])
        CMD_IDLE: begin
          if (cmd_write && hwdata[i]) begin
            command_next[i] = CMD_REQUESTED;
          end
        end
        CMD_REQUESTED: begin
          if (command_round[i] == ROUND_DONE && status_ack[i]) begin
            command_next[i] = CMD_FINISHING;
          end
        end
        CMD_FINISHING: begin
          if (command_round[i] == ROUND_DONE && !status_ack[i]) begin
            command_next[i] = CMD_IDLE;
          end
        end
        default: begin
          command_next[i] = CMD_IDLE;
        end
      endcase

      round_next[i] = command_round[i];
      case (command_round[i])
        ROUND_LOAD: begin
          if (ctrl_start) begin
            round_next[i] = ROUND_WORD;
          end
        end
        ROUND_WORD: begin
          if (ctrl_done) begin
            round_next[i] = ROUND_ASK;
          end
        end
        ROUND_ASK: begin
          if (snap_start) begin
            round_next[i] = ROUND_SNAPSHOT;
          end
        end
        ROUND_SNAPSHOT: begin
          if (snap_done) begin
            round_next[i] = ROUND_DONE;
          end
        end
        default: begin
          round_next[i] = ROUND_DONE;
        end
      endcase

      // a word loaded at this edge still carries the old state
      if (command_next[i] != command_state[i]) begin
        round_next[i] = ROUND_LOAD;
      end

      command_bits[i] = command_state[i] == CMD_REQUESTED && command_armed[i];
      command_busy[i] = command_state[i] != CMD_IDLE;
    end
  end

  always_ff @(posedge hclk) begin
    for (int i = 0; i < COMMANDS; i++) begin
      if (!hresetn) begin
        command_state[i] <= CMD_IDLE;
        command_round[i] <= ROUND_LOAD;
        command_armed[i] <= 1'b0;
      end else begin
        command_state[i] <= command_next[i];
        command_round[i] <= round_next[i];
        if (command_round[i] == ROUND_DONE) begin
          command_armed[i] <= 1'b1;
        end
      end
    end
  end

  // read data
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    case (ahb_word)
      ADDR_ID: read_data = ID_VALUE;
      ADDR_CTRL: read_data[15:0] = ctrl_inject;
      ADDR_CMD: read_data[COMMANDS-1:0] = command_busy;
      ADDR_STATUS: read_data[3:0] = status_bits;
      ADDR_PERR_LOG: read_data[12:0] = status_perr_log;
      ADDR_PERR_COUNT: read_data[15:0] = status_perr_count;
      ADDR_ISSUE_COUNT: read_data = status_issue_count;
      ADDR_WB_COUNT: read_data = status_wb_count;
      ADDR_OPND_COUNT: read_data = status_opnd_count;
      default: read_data = '0;
    endcase
  end

  assign hrdata = ahb_read ? read_data : '0;

  // control handshake, core half
  //
  // The core halves of both handshakes take no core reset. A core reset that
  // dropped an acknowledge would let this half take a new word while the hclk
  // half still acts on the old acknowledge. hresetn clears both requests and
  // holds them low for 7 hclk cycles, which sets these flops to idle.
  logic              ctrl_req_sync;
  logic              ctrl_capture;
  logic              ctrl_taken;
  logic [WORD_W-1:0] ctrl_word_core;

  eu_sync u_ctrl_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (ctrl_req),
    .q     (ctrl_req_sync)
  );

  assign ctrl_capture = ctrl_req_sync & ~ctrl_ack;

  always_ff @(posedge clk) begin
    ctrl_ack <= ctrl_req_sync;
  end

  // A word taken during a core reset is dropped. The next round sends it again.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ctrl_taken <= 1'b0;
      ctrl_word_core <= '0;
    end else begin
      ctrl_taken <= ctrl_capture;
      if (ctrl_capture) begin
        ctrl_word_core <= ctrl_word;
      end
    end
  end

  assign inject_banks = ctrl_word_core[WORD_W-1:COMMANDS];

  // command pulses and acknowledges
  //
  // SWEEP is acknowledged when the sweep ends, so the AHB side keeps the
  // request in its word while the sweep runs. A core reset stops the sweep
  // and clears the acknowledge, and the next word after the reset starts a
  // whole new sweep. A word with the bit set that arrives while a sweep runs
  // is answered by that sweep.
  logic [COMMANDS-1:0] command_ack;
  logic                sweep_running;
  logic                sweep_end;

  assign sweep_end = sweep_running & ~sweep_busy;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      command_ack <= '0;
      sweep_running <= 1'b0;
      sweep_start <= 1'b0;
      perr_clear <= 1'b0;
    end else begin
      sweep_start <= ctrl_taken & ctrl_word_core[0] & ~command_ack[0] & ~sweep_running & ~sweep_start;
      perr_clear <= ctrl_taken & ctrl_word_core[1] & ~command_ack[1];

      if (sweep_start) begin
        sweep_running <= 1'b1;
      end else if (sweep_end) begin
        sweep_running <= 1'b0;
      end

      if (ctrl_taken && !ctrl_word_core[0]) begin
        command_ack[0] <= 1'b0;
      end else if (sweep_end) begin
        command_ack[0] <= ctrl_word_core[0];
      end

      if (ctrl_taken) begin
        command_ack[1] <= ctrl_word_core[1];
      end
    end
  end

  // snapshot handshake, core half
  //
  // The snapshot has no reset. It changes only at a capture, while the
  // acknowledge is low, and a capture during a core reset takes the reset
  // values, which the hclk half shows as such.
  logic snap_req_sync;
  logic snap_capture;

  eu_sync u_snap_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (snap_req),
    .q     (snap_req_sync)
  );

  assign snap_capture = snap_req_sync & ~snap_ack;

  always_ff @(posedge clk) begin
    snap_ack <= snap_req_sync;
    if (snap_capture) begin
      snapshot_core.command_ack <= command_ack;
      snapshot_core.sweep_done <= sweep_done;
      snapshot_core.sweep_busy <= sweep_busy;
      snapshot_core.perr_flag <= perr_flag;
      snapshot_core.perr_log <= perr_log;
      snapshot_core.perr_count <= perr_count;
      snapshot_core.issue_count <= issue_count;
      snapshot_core.wb_count <= wb_count;
      snapshot_core.opnd_count <= opnd_count;
    end
  end

endmodule
