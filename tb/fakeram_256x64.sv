// SRAM macro model with write probe

`timescale 1ns/1ps

// Slot writes recorded for the bench
package dse_tb_probe_pkg;

  typedef struct {
    realtime     time_ns;
    int          lane;
    logic [7:0]  address;
    logic [63:0] data;
  } write_t;

  bit     enable = 1'b0;
  write_t writes[$];

  // Find the lane number in an instance path (u_lane0 to u_lane3)
  function automatic int lane_of_path(string path);
    for (int i = 0; i + 6 < path.len(); i++) begin
      if (path.substr(i, i + 5) == "u_lane" && path[i + 6] >= "0" && path[i + 6] <= "9")
        return path[i + 6] - "0";
    end
    return -1;
  endfunction

  function automatic void record(int lane, logic [7:0] address, logic [63:0] data, realtime time_ns);
    write_t entry;
    entry.time_ns = time_ns;
    entry.lane = lane;
    entry.address = address;
    entry.data = data;
    writes.push_back(entry);
  endfunction

endpackage

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] mem [0:255];
  int lane;

  initial lane = dse_tb_probe_pkg::lane_of_path($sformatf("%m"));

  // Write replaces the word, and a read during a write returns the old word.
  // Read data is unknown after a cycle without ce_in, as in the kit model.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        if (dse_tb_probe_pkg::enable && lane >= 0)
          dse_tb_probe_pkg::record(lane, addr_in, wd_in, $realtime);
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
