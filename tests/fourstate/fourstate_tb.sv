// Four-state reset bench

`timescale 1ps/1ps

module fourstate_tb;

  localparam int CORE_HIGH = 444;
  localparam int CORE_LOW = 445;
  localparam int APB_HALF = 2500;
  localparam int RESET_CYCLES = 4;

  logic         clk_core = 1'b0;
  logic         clk_apb = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_apb_n = 1'b0;

  logic [255:0] ingest_tdata = '0;
  logic [67:0]  ingest_tuser = '0;
  logic         ingest_tlast = 1'b0;
  logic         ingest_tvalid = 1'b0;
  logic         ingest_tready;

  logic [255:0] result_tdata;
  logic [23:0]  result_tuser;
  logic         result_tlast;
  logic         result_tvalid;
  logic         result_tready = 1'b1;

  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic         scan_enable = 1'b0;
  logic         scan_mode = 1'b0;
  logic [5:0]   scan_in = '0;
  logic [5:0]   scan_out;

  dse_top dut (.*);

  always begin
    #CORE_LOW clk_core = 1'b1;
    #CORE_HIGH clk_core = 1'b0;
  end

  always begin
    #APB_HALF clk_apb = ~clk_apb;
  end

  // Check state
  // Each domain's ready is checked from the third edge of its clock after
  // its reset falls, and all of its outputs once the reset is released.
  string phase = "power-up";
  int    unknown_outputs = 0;
  int    unknown_flops = 0;
  bit    core_ready_checked = 1'b0;
  bit    core_checked = 1'b0;
  bit    apb_ready_checked = 1'b0;
  bit    apb_checked = 1'b0;
  bit    apb_access = 1'b0;

  task automatic report_output(input string name, input logic [255:0] value);
    unknown_outputs++;
    if (unknown_outputs <= 40) begin
      $display("  X on %s = %0h at %0t ps (%s)", name, value, $time, phase);
    end
  endtask

  always @(negedge clk_core) begin
    if (core_ready_checked || core_checked) begin
      if ($isunknown(ingest_tready)) report_output("ingest_tready", ingest_tready);
      if ($isunknown(result_tvalid)) report_output("result_tvalid", result_tvalid);
    end
    if (core_checked) begin
      if ($isunknown(result_tlast)) report_output("result_tlast", result_tlast);
      if ($isunknown(result_tuser)) report_output("result_tuser", result_tuser);
      if ($isunknown(scan_out[3:0])) report_output("scan_out[3:0]", scan_out[3:0]);
    end
  end

  always @(negedge clk_apb) begin
    if (apb_ready_checked || apb_checked) begin
      if ($isunknown(apb_pready)) report_output("apb_pready", apb_pready);
    end
    if (apb_checked) begin
      if ($isunknown(scan_out[5:4])) report_output("scan_out[5:4]", scan_out[5:4]);
    end
    if (apb_checked && apb_access) begin
      if ($isunknown(apb_pslverr)) report_output("apb_pslverr", apb_pslverr);
      if ($isunknown(apb_prdata)) begin
        report_output($sformatf("apb_prdata (read of 0x%03h)", apb_paddr), apb_prdata);
      end
    end
  end

  // Flops behind the checked outputs, written by the run script
  `include "cone_checks.svh"

  // Reset pulses of the minimum length
  task automatic core_reset();
    rst_core_n = 1'b0;
    repeat (3) @(posedge clk_core);
    core_ready_checked = 1'b1;
    repeat (RESET_CYCLES - 3) @(posedge clk_core);
    #1 rst_core_n = 1'b1;
    core_checked = 1'b1;
  endtask

  task automatic apb_reset();
    rst_apb_n = 1'b0;
    repeat (3) @(posedge clk_apb);
    apb_ready_checked = 1'b1;
    repeat (RESET_CYCLES - 3) @(posedge clk_apb);
    #1 rst_apb_n = 1'b1;
    apb_checked = 1'b1;
  endtask

  // APB read of one register
  task automatic apb_read(input logic [11:0] address);
    @(posedge clk_apb);
    #1;
    apb_psel = 1'b1;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(posedge clk_apb);
    #1;
    apb_penable = 1'b1;
    apb_access = 1'b1;
    do begin
      @(posedge clk_apb);
    end while (apb_pready !== 1'b1);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_access = 1'b0;
    apb_paddr = '0;
  endtask

  // Read the whole low block, one unmapped word and every filter register
  task automatic read_registers();
    for (int address = 'h000; address <= 'h038; address += 4) begin
      apb_read(12'(address));
    end
    apb_read(12'h0FC);
    for (int p = 0; p < dse_pkg::NUM_PREDICATES; p++) begin
      apb_read(12'(16 * p + 'h100));
      apb_read(12'(16 * p + 'h104));
      apb_read(12'(16 * p + 'h108));
    end
    for (int w = 0; w < dse_pkg::TRUTH_WORDS; w++) begin
      apb_read(12'(4 * w + 'h400));
    end
  endtask

  task automatic end_phase();
    int previous;
    previous = unknown_flops;
    check_flops();
    $display("  %s: %0d unknown output samples so far, %0d unknown flop bits in this phase",
             phase, unknown_outputs, unknown_flops - previous);
  endtask

  // Watchdog
  initial begin
    #5ms;
    $display("FOURSTATE FAIL: watchdog expired in %s", phase);
    $finish;
  end

  initial begin
    $display("Four-state reset run: every flop starts unknown");

    // Both resets from power-up
    $display("Phase %s: both resets low for %0d cycles of their own clock", phase, RESET_CYCLES);
    fork
      core_reset();
      apb_reset();
    join
    apb_read(12'h000);
    repeat (400) @(posedge clk_core);
    read_registers();
    end_phase();

    // Core reset alone, with the first access right after it
    phase = "core reset alone";
    $display("Phase %s", phase);
    @(posedge clk_core);
    #1 core_reset();
    apb_read(12'h014);
    repeat (400) @(posedge clk_core);
    read_registers();
    end_phase();

    // APB reset alone, with the first access right after it
    phase = "APB reset alone";
    $display("Phase %s", phase);
    @(posedge clk_apb);
    #1 apb_reset();
    apb_read(12'h000);
    repeat (400) @(posedge clk_core);
    read_registers();
    end_phase();

    if (unknown_outputs == 0 && unknown_flops == 0) begin
      $display("FOURSTATE PASS: no unknown control output or flop after any reset");
    end else begin
      $display("FOURSTATE FAIL: %0d unknown output samples, %0d unknown flop bits",
               unknown_outputs, unknown_flops);
    end
    $finish;
  end

endmodule
