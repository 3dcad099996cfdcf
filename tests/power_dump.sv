`timescale 1ns/1ps

// VCD of the top over a window of core edges, bound into the bench
module power_dump (
  input logic clk,
  input int edge_count,
  input logic issue_valid,
  input logic issue_ready,
  input logic wb_valid,
  input logic wb_ready,
  input logic [1:0] htrans,
  input logic hsel
);

  string vcd_file;
  int from_edge = 0;
  int window = 0;
  int issued = 0;
  int written = 0;
  int transfers = 0;
  bit window_closed = 0;

  initial begin
    if ($value$plusargs("power_vcd=%s", vcd_file)) begin
      if (!$value$plusargs("power_from=%d", from_edge) || !$value$plusargs("power_edges=%d", window)) begin
        $display("ERROR power_from and power_edges are needed with power_vcd");
        $finish;
      end
    end
  end

  // $dumpoff has no effect in Verilator, so the dump starts with the
  // window and the run ends with it. Both happen 50 ps after an edge, so
  // the dump holds exactly the edges from_edge to from_edge + window - 1.
  // The last change, window_closed, marks the end time for the power tool.
  always @(posedge clk) begin
    bit issue_taken;
    bit wb_taken;
    issue_taken = issue_valid && issue_ready;
    wb_taken = wb_valid && wb_ready;
    #0.05;
    if (vcd_file != "") begin
      if (edge_count == from_edge - 1) begin
        $dumpfile(vcd_file);
        $dumpvars(0, eu_regfile_tb.dut);
        $display("POWER WINDOW open after edge %0d at %0.3f ns", edge_count, $realtime);
      end else if (edge_count >= from_edge && edge_count < from_edge + window) begin
        issued += int'(issue_taken);
        written += int'(wb_taken);
        if (edge_count == from_edge + window - 1) begin
          window_closed = 1;
          $display("POWER WINDOW closed after edge %0d at %0.3f ns", edge_count, $realtime);
          $display("POWER WINDOW edges %0d issued %0d written %0d ahb %0d", window, issued, written, transfers);
          #0.01;
          $finish;
        end
      end
    end
  end

  always @(posedge eu_regfile_tb.hclk) begin
    if (vcd_file != "" && edge_count >= from_edge && edge_count < from_edge + window) begin
      transfers += int'(hsel && htrans[1]);
    end
  end

endmodule

bind eu_regfile_tb power_dump dump (.*);
