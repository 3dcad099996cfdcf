// Clear sweep sequencer, parity error record and the port counters. A sweep
// first waits until no read or write is left anywhere in the banks, then
// pulses wb_sweep and counts the rows that every bank writes. The parity
// reports are registered once before they update the flag, log and count.

module eu_core_ctrl
  import eu_regfile_pkg::*;
(
  input  logic                          clk,
  input  logic                          core_rst_n,

  input  logic                          sweep_start,
  output logic                          sweep_busy,
  output logic                          sweep_done,
  output logic                          wb_sweep,
  input  logic                          pickers_idle,
  input  logic                          credits_full,
  input  logic [BANKS-1:0]              rd_valid,
  input  logic [BANKS-1:0]              wb_empty,

  input  logic                          perr_clear,
  input  logic [BANKS-1:0]              perr_valid,
  input  logic [BANKS-1:0]              perr_sram,
  input  logic [BANKS-1:0][ROW_W-1:0]   perr_row,
  output logic                          perr_flag,
  output logic [12:0]                   perr_log,
  output logic [15:0]                   perr_count,

  input  logic                          issue_accept,
  input  logic                          wb_accept,
  input  logic                          opnd_take,
  output logic [31:0]                   issue_count,
  output logic [31:0]                   wb_count,
  output logic [31:0]                   opnd_count
);

  // The bank starts writing one edge after wb_sweep, so its last row is
  // written at the edge where the count reaches ROWS.
  localparam int SWEEP_COUNT_W = 9;
  localparam int QUIET_CYCLES = 2;

  typedef enum logic [1:0] {
    SWEEP_IDLE,
    SWEEP_DRAIN,
    SWEEP_CLEAR
  } sweep_state_t;

  sweep_state_t             sweep_state;
  logic [SWEEP_COUNT_W-1:0] sweep_count;
  logic                     quiet;
  logic                     quiet_q;

  // The drain check is registered, so the partitions' reports do not reach
  // the sweep counter in the cycle they arrive. Nothing new enters during
  // the drain, so a quiet cycle seen one edge late is still quiet.
  assign quiet = pickers_idle & credits_full & ~|rd_valid & &wb_empty;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      quiet_q <= 1'b0;
    end else begin
      quiet_q <= quiet;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      sweep_state <= SWEEP_IDLE;
      sweep_busy <= 1'b0;
      sweep_done <= 1'b0;
      sweep_count <= '0;
      wb_sweep <= 1'b0;
    end else begin
      wb_sweep <= 1'b0;

      case (sweep_state)
        SWEEP_IDLE: begin
          if (sweep_start) begin
            sweep_state <= SWEEP_DRAIN;
            sweep_busy <= 1'b1;
            sweep_done <= 1'b0;
            sweep_count <= '0;
          end
        end

        SWEEP_DRAIN: begin
          if (!quiet_q) begin
            sweep_count <= '0;
          end else if (sweep_count == SWEEP_COUNT_W'(QUIET_CYCLES - 1)) begin
            sweep_state <= SWEEP_CLEAR;
            sweep_count <= '0;
            wb_sweep <= 1'b1;
          end else begin
            sweep_count <= sweep_count + 1'b1;
          end
        end

        SWEEP_CLEAR: begin
          sweep_count <= sweep_count + 1'b1;
          if (sweep_count == SWEEP_COUNT_W'(ROWS)) begin
            sweep_state <= SWEEP_IDLE;
            sweep_count <= '0;
            sweep_busy <= 1'b0;
            sweep_done <= 1'b1;
          end
        end

        default: begin
          sweep_state <= SWEEP_IDLE;
        end
      endcase
    end
  end

  // parity reports, registered at the strip
  // The reports are registered as they arrive and counted a cycle later, so
  // the wire from the farthest partition and the lowest-bank select do not
  // share one cycle.
  logic [BANKS-1:0]            perr_valid_q;
  logic [BANKS-1:0]            perr_sram_q;
  logic [BANKS-1:0][ROW_W-1:0] perr_row_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      perr_valid_q <= '0;
    end else begin
      perr_valid_q <= perr_valid;
    end
  end

  always_ff @(posedge clk) begin
    perr_sram_q <= perr_sram;
    perr_row_q <= perr_row;
  end

  // count and lowest reporting bank
  logic [BANKS-1:0] perr_lowest;
  logic [4:0]       perr_number;
  logic [12:0]      perr_first;
  logic [4:0]       perr_number_q;
  logic [12:0]      perr_first_q;

  assign perr_lowest = perr_valid_q & ~(perr_valid_q - 1'b1);

  always_comb begin
    perr_number = '0;
    perr_first = '0;
    for (int b = 0; b < BANKS; b++) begin
      perr_number = perr_number + 5'(perr_valid_q[b]);
      perr_first = perr_first | ({perr_row_q[b], perr_sram_q[b], 4'(b)} & {13{perr_lowest[b]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      perr_number_q <= '0;
      perr_first_q <= '0;
    end else begin
      perr_number_q <= perr_number;
      perr_first_q <= perr_first;
    end
  end

  // flag, log and saturating count, keeping an error that arrives with the clear
  logic        flag_kept;
  logic [15:0] count_kept;
  logic [16:0] count_sum;

  assign flag_kept = perr_flag & ~perr_clear;
  assign count_kept = perr_clear ? '0 : perr_count;
  assign count_sum = {1'b0, count_kept} + 17'(perr_number_q);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      perr_flag <= 1'b0;
      perr_log <= '0;
      perr_count <= '0;
    end else begin
      perr_flag <= flag_kept | (perr_number_q != '0);
      if (!flag_kept && perr_number_q != '0) begin
        perr_log <= perr_first_q;
      end else if (perr_clear) begin
        perr_log <= '0;
      end
      perr_count <= count_sum[16] ? 16'hffff : count_sum[15:0];
    end
  end

  // port counters
  // The transfers are registered first, so that the carry chains do not
  // follow the port budgets; the counts lag the ports by one edge.
  logic issue_accept_q;
  logic wb_accept_q;
  logic opnd_take_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      issue_accept_q <= 1'b0;
      wb_accept_q <= 1'b0;
      opnd_take_q <= 1'b0;
      issue_count <= '0;
      wb_count <= '0;
      opnd_count <= '0;
    end else begin
      issue_accept_q <= issue_accept;
      wb_accept_q <= wb_accept;
      opnd_take_q <= opnd_take;
      issue_count <= issue_count + 32'(issue_accept_q);
      wb_count <= wb_count + 32'(wb_accept_q);
      opnd_count <= opnd_count + 32'(opnd_take_q);
    end
  end

endmodule
