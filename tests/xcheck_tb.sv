`timescale 1ns/1ps

// Unknown values on the top's control outputs after reset
module xcheck_tb;

  // both resets asserted, functional mode
  localparam logic RESET_START = 1'b0;
  localparam logic OPND_READY_START = 1'b1;
  localparam logic SHIFT_START = 1'b0;
  localparam logic [20:0] SCAN_IN_START = '0;
  `include "eu_regfile_ports.svh"

  eu_regfile dut (.*);

  always #0.588 clk = ~clk;
  always #1.25 hclk = ~hclk;

  // Icarus 13 can return 1 from $isunknown on a known concatenation, so an
  // unknown is found by the reduction XOR instead.
  function automatic bit unknown(input logic [63:0] value);
    return (^value) === 1'bx;
  endfunction

  int errors = 0;
  bit core_checked = 1'b0;
  bit ahb_checked = 1'b0;

  // checks on the falling edges, away from the sampling edges
  always @(negedge clk) begin
    if (core_checked && unknown({issue_ready, wb_ready, opnd_valid, parity_error})) begin
      errors++;
      if (errors <= 10)
        $display("%0.3f ns: unknown core output issue_ready=%b wb_ready=%b opnd_valid=%b parity_error=%b",
                 $realtime, issue_ready, wb_ready, opnd_valid, parity_error);
    end
  end

  always @(negedge hclk) begin
    if (ahb_checked && unknown({hreadyout, hresp, hrdata})) begin
      errors++;
      if (errors <= 10)
        $display("%0.3f ns: unknown AHB output hreadyout=%b hresp=%b hrdata=%h",
                 $realtime, hreadyout, hresp, hrdata);
    end
  end

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge hclk);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1'b0;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    data = hrdata;
  endtask

  logic [31:0] id;
  logic [31:0] status;

  initial begin
`ifdef XCHECK_SKIP_RESET
    // broken run for the negative test, both resets held high from time zero
    rst_n = 1'b1;
    hresetn = 1'b1;
`endif

    // both resets for 8 cycles of the slower clock
    repeat (8) @(negedge hclk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;

    repeat (2) @(negedge clk);
    core_checked = 1'b1;
    repeat (2) @(negedge hclk);
    ahb_checked = 1'b1;

    // STATUS is a snapshot up to 24 hclk cycles old
    repeat (40) @(negedge hclk);
    ahb_read(12'h000, id);
    ahb_read(12'h00c, status);
    $display("ID %h STATUS %h", id, status);
    if (id !== 32'h45524631) begin
      errors++;
      $display("ID read %h, expected 45524631", id);
    end
    if (unknown(status)) begin
      errors++;
      $display("STATUS read %h", status);
    end

    repeat (200) @(negedge clk);
    if (errors == 0)
      $display("XCHECK PASS at %0.3f ns", $realtime);
    else
      $display("XCHECK FAIL with %0d errors", errors);
    $finish;
  end

endmodule
