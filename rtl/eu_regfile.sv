// eu_regfile top: port registers, return bus and the eight partitions

module eu_regfile
  import eu_regfile_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  input  logic          issue_valid,
  output logic          issue_ready,
  input  logic [2:0]    issue_thread,
  input  logic [1:0]    issue_src0_kind,
  input  logic [1:0]    issue_src1_kind,
  input  logic [1:0]    issue_src2_kind,
  input  logic [9:0]    issue_src0_index,
  input  logic [9:0]    issue_src1_index,
  input  logic [9:0]    issue_src2_index,
  input  logic [159:0]  issue_lane_addr,

  output logic          opnd_valid,
  input  logic          opnd_ready,
  output logic [511:0]  opnd_data0,
  output logic [511:0]  opnd_data1,
  output logic [511:0]  opnd_data2,

  input  logic          wb_valid,
  output logic          wb_ready,
  input  logic [2:0]    wb_thread,
  input  logic [5:0]    wb_reg,
  input  logic [15:0]   wb_lane_en,
  input  logic [511:0]  wb_data,

  output logic          parity_error,

  input  logic          hclk,
  input  logic          hresetn,
  input  logic          hsel,
  input  logic [11:0]   haddr,
  input  logic [1:0]    htrans,
  input  logic          hwrite,
  input  logic [2:0]    hsize,
  input  logic [2:0]    hburst,
  input  logic [3:0]    hprot,
  input  logic          hready,
  input  logic [31:0]   hwdata,
  output logic [31:0]   hrdata,
  output logic          hreadyout,
  output logic          hresp,

  input  logic          scan_en,
  input  logic          test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [20:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [20:0]   scan_out
);

  logic test_enable;

  assign test_enable = scan_en | test_mode;

  // core reset copy
  // The copy is nine registers of the one pin: core_rst_n for the strip's
  // own logic, and pair_rst_n[p] for partition p's rst_n pin and its two
  // banks' request registers. All nine take rst_n at the same edge, so each
  // is the same signal, and each drives only its own partition's loads
  // (synth_keep.tcl keeps them apart in synthesis).
  logic             core_rst_n;
  logic [PAIRS-1:0] pair_rst_n;
  logic [BANKS-1:0] bank_rst_n;

  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair_rst
    always_ff @(posedge clk) begin
      pair_rst_n[p] <= rst_n;
    end

    assign bank_rst_n[2*p +: 2] = {2{pair_rst_n[p]}};
  end

  // intake
  logic                          issue_accept;
  logic                          fresh;
  logic [COLL_W-1:0]             collector;
  logic [2:0]                    thread;
  logic [SOURCES-1:0]            direct;
  logic [SOURCES-1:0]            gather;
  logic [SOURCES-1:0][9:0]       index;
  logic [COLL_W-1:0]             free_count;
  logic                          new_conflict;
  logic                          backlog_ok;
  logic                          credits_ok;
  logic                          sweep_start;
  logic                          sweep_busy;
  logic                          sweep_hold;
  logic [BANKS-1:0]              wb_urgent;

  assign sweep_hold = sweep_start | sweep_busy;

  // source fields on the pins, source 0 lowest
  logic [SOURCES-1:0][1:0] issue_kind;
  logic [SOURCES-1:0][9:0] issue_index;

  assign issue_kind = {issue_src2_kind, issue_src1_kind, issue_src0_kind};
  assign issue_index = {issue_src2_index, issue_src1_index, issue_src0_index};

  eu_intake u_intake (
    .clk             (clk),
    .rst_n           (rst_n),
    .core_rst_n      (core_rst_n),
    .test_enable     (test_enable),
    .issue_valid     (issue_valid),
    .issue_ready     (issue_ready),
    .issue_thread    (issue_thread),
    .issue_kind      (issue_kind),
    .issue_index     (issue_index),
    .accept          (issue_accept),
    .fresh           (fresh),
    .collector       (collector),
    .thread          (thread),
    .direct          (direct),
    .gather          (gather),
    .index           (index),
    .free_count      (free_count),
    .new_conflict    (new_conflict),
    .backlog_ok      (backlog_ok),
    .credits_ok      (credits_ok),
    .sweep_hold      (sweep_hold),
    .wb_urgent       (|wb_urgent)
  );

  // row pickers
  logic [BANKS-1:0]              req_valid;
  logic [BANKS-1:0]              req_sram;
  logic [BANKS-1:0][ROW_W-1:0]   req_row;
  logic [BANKS-1:0][TAG_W-1:0]   req_tag;
  logic [BANKS-1:0][LANES-1:0]   req_mask;
  logic [BANKS-1:0]              req_credit;
  logic                          credits_full;
  logic                          pickers_idle;

  eu_pickers u_pickers (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .bank_rst_n      (bank_rst_n),
    .test_enable     (test_enable),
    .accept          (issue_accept),
    .issue_kind      (issue_kind),
    .issue_index     (issue_index),
    .issue_lane_addr (issue_lane_addr),
    .new_conflict    (new_conflict),
    .collector       (collector),
    .thread          (thread),
    .direct          (direct),
    .gather          (gather),
    .index           (index),
    .req_valid       (req_valid),
    .req_sram        (req_sram),
    .req_row         (req_row),
    .req_tag         (req_tag),
    .req_mask        (req_mask),
    .req_credit      (req_credit),
    .backlog_ok      (backlog_ok),
    .credits_ok      (credits_ok),
    .credits_full    (credits_full),
    .idle            (pickers_idle)
  );

  // release
  logic [PAIRS-1:0] coll_head_done;
  logic             coll_all_done;

  eu_release u_release (
    .clk            (clk),
    .rst_n          (rst_n),
    .core_rst_n     (core_rst_n),
    .accept         (issue_accept),
    .coll_alloc     (fresh),
    .coll_head_done (coll_head_done),
    .coll_all_done  (coll_all_done),
    .opnd_ready     (opnd_ready),
    .opnd_valid     (opnd_valid),
    .free_count     (free_count)
  );

  // writeback accept, broadcast to the partitions at the accepting edge
  logic             wb_accept;
  logic [BANKS-1:0] wb_room;
  logic [BANKS-1:0] wb_empty;

  assign wb_accept = wb_valid & wb_ready;

  logic wb_ready_d;

  eu_reset_gate u_wb_ready_reset (
    .rst_n       (rst_n),
    .ready       (core_rst_n & ~sweep_hold & (&wb_room)),
    .gated_ready (wb_ready_d)
  );

  always_ff @(posedge clk) begin
    wb_ready <= wb_ready_d;
  end

  // sweep, parity and counters
  logic                          wb_sweep;
  logic                          sweep_done;
  logic                          perr_clear;
  logic                          perr_flag;
  logic [12:0]                   perr_log;
  logic [15:0]                   perr_count;
  logic [31:0]                   issue_count;
  logic [31:0]                   wb_count;
  logic [31:0]                   opnd_count;
  logic [BANKS-1:0]              rd_valid;
  logic [BANKS-1:0]              output_valid;
  logic [BANKS-1:0]              perr_valid;
  logic [BANKS-1:0]              perr_sram;
  logic [BANKS-1:0][ROW_W-1:0]   perr_row;

  // The return bus's valid comes from the banks' read stage, a cycle ahead
  // of their output registers, which the drain check waits for.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      output_valid <= '0;
    end else begin
      output_valid <= rd_valid;
    end
  end

  eu_core_ctrl u_core_ctrl (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .sweep_start  (sweep_start),
    .sweep_busy   (sweep_busy),
    .sweep_done   (sweep_done),
    .wb_sweep     (wb_sweep),
    .pickers_idle (pickers_idle),
    .credits_full (credits_full),
    .rd_valid     (output_valid),
    .wb_empty     (wb_empty),
    .perr_clear   (perr_clear),
    .perr_valid   (perr_valid),
    .perr_sram    (perr_sram),
    .perr_row     (perr_row),
    .perr_flag    (perr_flag),
    .perr_log     (perr_log),
    .perr_count   (perr_count),
    .issue_accept (issue_accept),
    .wb_accept    (wb_accept),
    .opnd_take    (opnd_valid & opnd_ready),
    .issue_count  (issue_count),
    .wb_count     (wb_count),
    .opnd_count   (opnd_count)
  );

  assign parity_error = perr_flag;

  // AHB registers and crossings
  logic [BANKS-1:0] inject_banks;

  eu_ahb_regs u_ahb (
    .hclk         (hclk),
    .hresetn      (hresetn),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hburst       (hburst),
    .hprot        (hprot),
    .hready       (hready),
    .hwdata       (hwdata),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .inject_banks (inject_banks),
    .sweep_start  (sweep_start),
    .perr_clear   (perr_clear),
    .sweep_done   (sweep_done),
    .sweep_busy   (sweep_busy),
    .perr_flag    (perr_flag),
    .perr_log     (perr_log),
    .perr_count   (perr_count),
    .issue_count  (issue_count),
    .wb_count     (wb_count),
    .opnd_count   (opnd_count)
  );

  // return bus, partition p takes lanes 2p and 2p+1 of every mask
  logic [BANKS-1:0][TAG_W-1:0]          rd_tag;
  logic [BANKS-1:0][LANES-1:0]          rd_mask;
  logic [BANKS-1:0][31:0]               rd_data;
  logic [BANKS-1:0][1:0]                ret_mask [PAIRS];

  for (genvar p = 0; p < PAIRS; p++) begin : g_ret_mask
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign ret_mask[p][b] = rd_mask[b][2*p +: 2];
    end
  end

  // core chains and the hclk chain are stitched after placement
  assign scan_out[20:16] = '0;

  // partitions, bank 2p+j is local bank j of u_pair<p>
  // The eight instances are written out rather than generated, so that they
  // keep the names u_pair0 to u_pair7 that the floorplan and sign-off use.
  bank_pair u_pair0 (
    .clk            (clk),
    .rst_n          (pair_rst_n[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[1:0]),
    .scan_out       (scan_out[1:0]),
    .req_valid      (req_valid[1:0]),
    .req_sram       (req_sram[1:0]),
    .req_row        (req_row[1:0]),
    .req_tag        (req_tag[1:0]),
    .req_mask       (req_mask[1:0]),
    .req_credit     (req_credit[1:0]),
    .rd_valid       (rd_valid[1:0]),
    .rd_tag         (rd_tag[1:0]),
    .rd_mask        (rd_mask[1:0]),
    .rd_data        (rd_data[1:0]),
    .ret_valid      (rd_valid),
    .ret_tag        (rd_tag),
    .ret_mask       (ret_mask[0]),
    .ret_data       (rd_data),
    .wb_valid       (wb_accept),
    .wb_thread      (wb_thread),
    .wb_reg         (wb_reg),
    .wb_lane_en     (wb_lane_en[1:0]),
    .wb_data        (wb_data[63:0]),
    .wb_inject      (inject_banks[1:0]),
    .wb_sweep       (wb_sweep),
    .wb_room        (wb_room[1:0]),
    .wb_empty       (wb_empty[1:0]),
    .wb_urgent      (wb_urgent[1:0]),
    .coll_alloc     (fresh),
    .coll_used      (direct | gather),
    .coll_head_done (coll_head_done[0]),
    .coll_all_done  (coll_all_done),
    .opnd_ready     (opnd_ready),
    .opnd_data0     (opnd_data0[63:0]),
    .opnd_data1     (opnd_data1[63:0]),
    .opnd_data2     (opnd_data2[63:0]),
    .perr_valid     (perr_valid[1:0]),
    .perr_sram      (perr_sram[1:0]),
    .perr_row       (perr_row[1:0])
  );

  bank_pair u_pair1 (
    .clk            (clk),
    .rst_n          (pair_rst_n[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3:2]),
    .scan_out       (scan_out[3:2]),
    .req_valid      (req_valid[3:2]),
    .req_sram       (req_sram[3:2]),
    .req_row        (req_row[3:2]),
    .req_tag        (req_tag[3:2]),
    .req_mask       (req_mask[3:2]),
    .req_credit     (req_credit[3:2]),
    .rd_valid       (rd_valid[3:2]),
    .rd_tag         (rd_tag[3:2]),
    .rd_mask        (rd_mask[3:2]),
    .rd_data        (rd_data[3:2]),
    .ret_valid      (rd_valid),
    .ret_tag        (rd_tag),
    .ret_mask       (ret_mask[1]),
    .ret_data       (rd_data),
    .wb_valid       (wb_accept),
    .wb_thread      (wb_thread),
    .wb_reg         (wb_reg),
    .wb_lane_en     (wb_lane_en[3:2]),
    .wb_data        (wb_data[127:64]),
    .wb_inject      (inject_banks[3:2]),
    .wb_sweep       (wb_sweep),
    .wb_room        (wb_room[3:2]),
    .wb_empty       (wb_empty[3:2]),
    .wb_urgent      (wb_urgent[3:2]),
    .coll_alloc     (fresh),
    .coll_used      (direct | gather),
    .coll_head_done (coll_head_done[1]),
    .coll_all_done  (coll_all_done),
    .opnd_ready     (opnd_ready),
    .opnd_data0     (opnd_data0[127:64]),
    .opnd_data1     (opnd_data1[127:64]),
    .opnd_data2     (opnd_data2[127:64]),
    .perr_valid     (perr_valid[3:2]),
    .perr_sram      (perr_sram[3:2]),
    .perr_row       (perr_row[3:2])
  );

  bank_pair u_pair2 (
    .clk            (clk),
    .rst_n          (pair_rst_n[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[5:4]),
    .scan_out       (scan_out[5:4]),
    .req_valid      (req_valid[5:4]),
    .req_sram       (req_sram[5:4]),
    .req_row        (req_row[5:4]),
    .req_tag        (req_tag[5:4]),
    .req_mask       (req_mask[5:4]),
    .req_credit     (req_credit[5:4]),
    .rd_valid       (rd_valid[5:4]),
    .rd_tag         (rd_tag[5:4]),
    .rd_mask        (rd_mask[5:4]),
    .rd_data        (rd_data[5:4]),
    .ret_valid      (rd_valid),
    .ret_tag        (rd_tag),
    .ret_mask       (ret_mask[2]),
    .ret_data       (rd_data),
    .wb_valid       (wb_accept),
    .wb_thread      (wb_thread),
    .wb_reg         (wb_reg),
    .wb_lane_en     (wb_lane_en[5:4]),
    .wb_data        (wb_data[191:128]),
    .wb_inject      (inject_banks[5:4]),
    .wb_sweep       (wb_sweep),
    .wb_room        (wb_room[5:4]),
    .wb_empty       (wb_empty[5:4]),
    .wb_urgent      (wb_urgent[5:4]),
    .coll_alloc     (fresh),
    .coll_used      (direct | gather),
    .coll_head_done (coll_head_done[2]),
    .coll_all_done  (coll_all_done),
    .opnd_ready     (opnd_ready),
    .opnd_data0     (opnd_data0[191:128]),
    .opnd_data1     (opnd_data1[191:128]),
    .opnd_data2     (opnd_data2[191:128]),
    .perr_valid     (perr_valid[5:4]),
    .perr_sram      (perr_sram[5:4]),
    .perr_row       (perr_row[5:4])
  );

  bank_pair u_pair3 (
    .clk            (clk),
    .rst_n          (pair_rst_n[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:6]),
    .scan_out       (scan_out[7:6]),
    .req_valid      (req_valid[7:6]),
    .req_sram       (req_sram[7:6]),
    .req_row        (req_row[7:6]),
    .req_tag        (req_tag[7:6]),
    .req_mask       (req_mask[7:6]),
    .req_credit     (req_credit[7:6]),
    .rd_valid       (rd_valid[7:6]),
    .rd_tag         (rd_tag[7:6]),
    .rd_mask        (rd_mask[7:6]),
    .rd_data        (rd_data[7:6]),
    .ret_valid      (rd_valid),
    .ret_tag        (rd_tag),
    .ret_mask       (ret_mask[3]),
    .ret_data       (rd_data),
    .wb_valid       (wb_accept),
    .wb_thread      (wb_thread),
    .wb_reg         (wb_reg),
    .wb_lane_en     (wb_lane_en[7:6]),
    .wb_data        (wb_data[255:192]),
    .wb_inject      (inject_banks[7:6]),
    .wb_sweep       (wb_sweep),
    .wb_room        (wb_room[7:6]),
    .wb_empty       (wb_empty[7:6]),
    .wb_urgent      (wb_urgent[7:6]),
    .coll_alloc     (fresh),
    .coll_used      (direct | gather),
    .coll_head_done (coll_head_done[3]),
    .coll_all_done  (coll_all_done),
    .opnd_ready     (opnd_ready),
    .opnd_data0     (opnd_data0[255:192]),
    .opnd_data1     (opnd_data1[255:192]),
    .opnd_data2     (opnd_data2[255:192]),
    .perr_valid     (perr_valid[7:6]),
    .perr_sram      (perr_sram[7:6]),
    .perr_row       (perr_row[7:6])
  );

  bank_pair u_pair4 (
    .clk            (clk),
    .rst_n          (pair_rst_n[4]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[9:8]),
    .scan_out       (scan_out[9:8]),
    .req_valid      (req_valid[9:8]),
    .req_sram       (req_sram[9:8]),
    .req_row        (req_row[9:8]),
    .req_tag        (req_tag[9:8]),
    .req_mask       (req_mask[9:8]),
    .req_credit     (req_credit[9:8]),
    .rd_valid       (rd_valid[9:8]),
    .rd_tag         (rd_tag[9:8]),
    .rd_mask        (rd_mask[9:8]),
    .rd_data        (rd_data[9:8]),
    .ret_valid      (rd_valid),
    .ret_tag        (rd_tag),
    .ret_mask       (ret_mask[4]),
    .ret_data       (rd_data),
    .wb_valid       (wb_accept),
    .wb_thread      (wb_thread),
    .wb_reg         (wb_reg),
    .wb_lane_en     (wb_lane_en[9:8]),
    .wb_data        (wb_data[319:256]),
    .wb_inject      (inject_banks[9:8]),
    .wb_sweep       (wb_sweep),
    .wb_room        (wb_room[9:8]),
    .wb_empty       (wb_empty[9:8]),
    .wb_urgent      (wb_urgent[9:8]),
    .coll_alloc     (fresh),
    .coll_used      (direct | gather),
    .coll_head_done (coll_head_done[4]),
    .coll_all_done  (coll_all_done),
    .opnd_ready     (opnd_ready),
    .opnd_data0     (opnd_data0[319:256]),
    .opnd_data1     (opnd_data1[319:256]),
    .opnd_data2     (opnd_data2[319:256]),
    .perr_valid     (perr_valid[9:8]),
    .perr_sram      (perr_sram[9:8]),
    .perr_row       (perr_row[9:8])
  );

  bank_pair u_pair5 (
    .clk            (clk),
    .rst_n          (pair_rst_n[5]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[11:10]),
    .scan_out       (scan_out[11:10]),
    .req_valid      (req_valid[11:10]),
    .req_sram       (req_sram[11:10]),
    .req_row        (req_row[11:10]),
    .req_tag        (req_tag[11:10]),
    .req_mask       (req_mask[11:10]),
    .req_credit     (req_credit[11:10]),
    .rd_valid       (rd_valid[11:10]),
    .rd_tag         (rd_tag[11:10]),
    .rd_mask        (rd_mask[11:10]),
    .rd_data        (rd_data[11:10]),
    .ret_valid      (rd_valid),
    .ret_tag        (rd_tag),
    .ret_mask       (ret_mask[5]),
    .ret_data       (rd_data),
    .wb_valid       (wb_accept),
    .wb_thread      (wb_thread),
    .wb_reg         (wb_reg),
    .wb_lane_en     (wb_lane_en[11:10]),
    .wb_data        (wb_data[383:320]),
    .wb_inject      (inject_banks[11:10]),
    .wb_sweep       (wb_sweep),
    .wb_room        (wb_room[11:10]),
    .wb_empty       (wb_empty[11:10]),
    .wb_urgent      (wb_urgent[11:10]),
    .coll_alloc     (fresh),
    .coll_used      (direct | gather),
    .coll_head_done (coll_head_done[5]),
    .coll_all_done  (coll_all_done),
    .opnd_ready     (opnd_ready),
    .opnd_data0     (opnd_data0[383:320]),
    .opnd_data1     (opnd_data1[383:320]),
    .opnd_data2     (opnd_data2[383:320]),
    .perr_valid     (perr_valid[11:10]),
    .perr_sram      (perr_sram[11:10]),
    .perr_row       (perr_row[11:10])
  );

  bank_pair u_pair6 (
    .clk            (clk),
    .rst_n          (pair_rst_n[6]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[13:12]),
    .scan_out       (scan_out[13:12]),
    .req_valid      (req_valid[13:12]),
    .req_sram       (req_sram[13:12]),
    .req_row        (req_row[13:12]),
    .req_tag        (req_tag[13:12]),
    .req_mask       (req_mask[13:12]),
    .req_credit     (req_credit[13:12]),
    .rd_valid       (rd_valid[13:12]),
    .rd_tag         (rd_tag[13:12]),
    .rd_mask        (rd_mask[13:12]),
    .rd_data        (rd_data[13:12]),
    .ret_valid      (rd_valid),
    .ret_tag        (rd_tag),
    .ret_mask       (ret_mask[6]),
    .ret_data       (rd_data),
    .wb_valid       (wb_accept),
    .wb_thread      (wb_thread),
    .wb_reg         (wb_reg),
    .wb_lane_en     (wb_lane_en[13:12]),
    .wb_data        (wb_data[447:384]),
    .wb_inject      (inject_banks[13:12]),
    .wb_sweep       (wb_sweep),
    .wb_room        (wb_room[13:12]),
    .wb_empty       (wb_empty[13:12]),
    .wb_urgent      (wb_urgent[13:12]),
    .coll_alloc     (fresh),
    .coll_used      (direct | gather),
    .coll_head_done (coll_head_done[6]),
    .coll_all_done  (coll_all_done),
    .opnd_ready     (opnd_ready),
    .opnd_data0     (opnd_data0[447:384]),
    .opnd_data1     (opnd_data1[447:384]),
    .opnd_data2     (opnd_data2[447:384]),
    .perr_valid     (perr_valid[13:12]),
    .perr_sram      (perr_sram[13:12]),
    .perr_row       (perr_row[13:12])
  );

  bank_pair u_pair7 (
    .clk            (clk),
    .rst_n          (pair_rst_n[7]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:14]),
    .scan_out       (scan_out[15:14]),
    .req_valid      (req_valid[15:14]),
    .req_sram       (req_sram[15:14]),
    .req_row        (req_row[15:14]),
    .req_tag        (req_tag[15:14]),
    .req_mask       (req_mask[15:14]),
    .req_credit     (req_credit[15:14]),
    .rd_valid       (rd_valid[15:14]),
    .rd_tag         (rd_tag[15:14]),
    .rd_mask        (rd_mask[15:14]),
    .rd_data        (rd_data[15:14]),
    .ret_valid      (rd_valid),
    .ret_tag        (rd_tag),
    .ret_mask       (ret_mask[7]),
    .ret_data       (rd_data),
    .wb_valid       (wb_accept),
    .wb_thread      (wb_thread),
    .wb_reg         (wb_reg),
    .wb_lane_en     (wb_lane_en[15:14]),
    .wb_data        (wb_data[511:448]),
    .wb_inject      (inject_banks[15:14]),
    .wb_sweep       (wb_sweep),
    .wb_room        (wb_room[15:14]),
    .wb_empty       (wb_empty[15:14]),
    .wb_urgent      (wb_urgent[15:14]),
    .coll_alloc     (fresh),
    .coll_used      (direct | gather),
    .coll_head_done (coll_head_done[7]),
    .coll_all_done  (coll_all_done),
    .opnd_ready     (opnd_ready),
    .opnd_data0     (opnd_data0[511:448]),
    .opnd_data1     (opnd_data1[511:448]),
    .opnd_data2     (opnd_data2[511:448]),
    .perr_valid     (perr_valid[15:14]),
    .perr_sram      (perr_sram[15:14]),
    .perr_row       (perr_row[15:14])
  );

endmodule
