// Slot write probe

`timescale 1ns/1ps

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
