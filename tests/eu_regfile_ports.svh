// Ports of eu_regfile as bench signals, for a dut connected with .*
//
// The bench sets RESET_START, OPND_READY_START, SHIFT_START and SCAN_IN_START
// ahead of the include. Every other input starts idle.

  logic          clk = 1'b0;
  logic          hclk = 1'b0;
  logic          rst_n = RESET_START;
  logic          hresetn = RESET_START;

  logic          issue_valid = 1'b0;
  logic          issue_ready;
  logic [2:0]    issue_thread = '0;
  logic [1:0]    issue_src0_kind = '0;
  logic [1:0]    issue_src1_kind = '0;
  logic [1:0]    issue_src2_kind = '0;
  logic [9:0]    issue_src0_index = '0;
  logic [9:0]    issue_src1_index = '0;
  logic [9:0]    issue_src2_index = '0;
  logic [159:0]  issue_lane_addr = '0;

  logic          opnd_valid;
  logic          opnd_ready = OPND_READY_START;
  logic [511:0]  opnd_data0;
  logic [511:0]  opnd_data1;
  logic [511:0]  opnd_data2;

  logic          wb_valid = 1'b0;
  logic          wb_ready;
  logic [2:0]    wb_thread = '0;
  logic [5:0]    wb_reg = '0;
  logic [15:0]   wb_lane_en = '0;
  logic [511:0]  wb_data = '0;

  logic          parity_error;

  logic          hsel = 1'b0;
  logic [11:0]   haddr = '0;
  logic [1:0]    htrans = '0;
  logic          hwrite = 1'b0;
  logic [2:0]    hsize = 3'd2;
  logic [2:0]    hburst = '0;
  logic [3:0]    hprot = '0;
  logic          hready = 1'b1;
  logic [31:0]   hwdata = '0;
  logic [31:0]   hrdata;
  logic          hreadyout;
  logic          hresp;

  logic          scan_en = SHIFT_START;
  logic          test_mode = SHIFT_START;
  logic [20:0]   scan_in = SCAN_IN_START;
  logic [20:0]   scan_out;
