// Address add and lane address table. In the cycle after acceptance the 48
// adders add each gather immediate to the sixteen lane addresses, and the sums
// are written to the table entry of that source. The intake accepts an
// instruction only once every earlier source has been picked, so the table
// needs one entry per source, not per collector source. Every entry has its
// own clock gate, which opens only for that write.

module eu_addr_table
  import eu_regfile_pkg::*;
(
  input  logic                          clk,
  input  logic                          core_rst_n,
  input  logic                          test_enable,

  input  logic                          fresh,
  input  logic [SOURCES-1:0]            gather,
  input  logic [SOURCES-1:0][9:0]       index,
  input  logic [LANES-1:0][9:0]         lane_addr,

  input  logic [SRC_W-1:0]              read_source,
  output logic [LANES-1:0][9:0]         read_entry
);

  // address add, modulo 1024
  logic [LANES-1:0][9:0] sum [SOURCES];

  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      for (int l = 0; l < LANES; l++) begin
        sum[s][l] = lane_addr[l] + index[s];
      end
    end
  end

  // table entries
  logic [LANES-1:0][9:0] entry [SOURCES];

  for (genvar s = 0; s < SOURCES; s++) begin : g_source
    logic                  write;
    logic                  entry_clk;
    logic [LANES-1:0][9:0] entry_word;

    assign write = fresh & gather[s];

    eu_clock_gate u_gate (
      .clk         (clk),
      .enable      (write | ~core_rst_n),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= sum[s];
    end

    assign entry[s] = entry_word;
  end

  // read port
  always_comb begin
    read_entry = '0;
    for (int s = 0; s < SOURCES; s++) begin
      if (read_source == SRC_W'(s)) begin
        read_entry = entry[s];
      end
    end
  end

endmodule
