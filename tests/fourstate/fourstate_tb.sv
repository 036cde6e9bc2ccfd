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
  // its reset falls, and all of its outputs once the reset is released. The
  // hub units take one more registered copy of the core reset, so the core
  // outputs are checked from the first clk_core edge after the release.
  string phase = "power-up";
  int    unknown_outputs = 0;
  int    unknown_flops = 0;
  int    reset_failures = 0;
  int    traffic_failures = 0;
  int    result_beats = 0;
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

  always @(posedge clk_core) begin
    if (result_tvalid === 1'b1 && result_tready === 1'b1) result_beats++;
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
    fork
      begin
        repeat (3) @(posedge clk_core);
        core_ready_checked = 1'b1;
        repeat (RESET_CYCLES - 3) @(posedge clk_core);
        #1 rst_core_n = 1'b1;
        @(posedge clk_core);
        #1 core_checked = 1'b1;
      end
      watch_reset_flops("core");
    join
  endtask

  task automatic apb_reset();
    rst_apb_n = 1'b0;
    fork
      begin
        repeat (3) @(posedge clk_apb);
        apb_ready_checked = 1'b1;
        repeat (RESET_CYCLES - 3) @(posedge clk_apb);
        #1 rst_apb_n = 1'b1;
        apb_checked = 1'b1;
      end
      watch_reset_flops("apb");
    join
  endtask

  // Check a domain's reset flops once every one of its reset nets has been
  // low across a clock edge, which also proves the reset long enough.
  task automatic watch_reset_flops(input string domain);
    bit low_before;
    bit done;
    low_before = 1'b0;
    done = 1'b0;
    for (int cycle = 0; cycle < 20 && !done; cycle++) begin
      if (domain == "core") begin
        @(negedge clk_core);
        if (low_before) check_core_reset_flops();
        done = low_before;
        low_before = core_resets_low();
      end else begin
        @(negedge clk_apb);
        if (low_before) check_apb_reset_flops();
        done = low_before;
        low_before = apb_resets_low();
      end
    end
    if (!done) begin
      reset_failures++;
      $display("  the %s reset nets were never all low across an edge (%s)", domain, phase);
    end
  endtask

  // APB transfer
  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
    @(posedge clk_apb);
    #1;
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge clk_apb);
    #1;
    apb_penable = 1'b1;
    apb_access = 1'b1;
    do begin
      @(posedge clk_apb);
      read_data = apb_prdata;
    end while (apb_pready !== 1'b1);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_access = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  endtask

  task automatic apb_read(input logic [11:0] address);
    logic [31:0] ignored;
    apb_transfer(1'b0, address, '0, ignored);
  endtask

  // Let every row match, commit, and wait for the core to take the settings
  task automatic commit_match_all();
    logic [31:0] status;
    logic [31:0] ignored;
    for (int w = 0; w < dse_pkg::TRUTH_WORDS; w++) begin
      apb_transfer(1'b1, 12'(4 * w + 'h400), 32'hFFFF_FFFF, ignored);
    end
    apb_transfer(1'b1, 12'h010, 32'h1, ignored);
    for (int poll = 0; poll < 200; poll++) begin
      apb_transfer(1'b0, 12'h014, '0, status);
      if (status[1:0] === 2'b10) begin
        $display("  settings committed at %0t ps", $time);
        return;
      end
    end
    traffic_failures++;
    $display("  the commit did not finish: STATUS = %h (%s)", status, phase);
  endtask

  // Page traffic
  // A healthy stripe: the parity page is dropped and the 15 data pages are
  // stored, filtered and sent on the result stream. Traffic stops when the
  // core reset falls, as the back end does.
  task automatic send_stripe(input int stripe);
    int parity;
    int page_sequence;
    parity = stripe % 16;
    for (int die = 0; die < 16 && rst_core_n; die++) begin
      page_sequence = 15 * stripe + (die < parity ? die : die - 1);
      for (int beat = 0; beat < 128 && rst_core_n; beat++) begin
        @(posedge clk_core);
        #1;
        ingest_tvalid = 1'b1;
        ingest_tdata = {16{16'(page_sequence), 8'(die), 8'(beat)}};
        ingest_tuser = {32'h0, 4'(die), 16'(stripe), 16'(page_sequence)};
        ingest_tlast = beat == 127;
        do begin
          @(posedge clk_core);
        end while (ingest_tready !== 1'b1 && rst_core_n);
        #1;
        ingest_tvalid = 1'b0;
        ingest_tlast = 1'b0;
      end
    end
  endtask

  task automatic wait_ingest_ready();
    for (int cycle = 0; cycle < 2000; cycle++) begin
      @(posedge clk_core);
      if (ingest_tready === 1'b1) return;
    end
    traffic_failures++;
    $display("  ingest_tready did not rise after the reset (%s)", phase);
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
    check_output_flops();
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
    commit_match_all();
    wait_ingest_ready();
    send_stripe(0);
    repeat (400) @(posedge clk_core);
    read_registers();
    end_phase();

    // Core reset alone in mid-stripe, then the stripe again
    phase = "core reset alone";
    $display("Phase %s", phase);
    fork
      send_stripe(1);
      begin
        repeat (700) @(posedge clk_core);
        #1 core_reset();
      end
    join
    apb_read(12'h014);
    wait_ingest_ready();
    send_stripe(1);
    repeat (400) @(posedge clk_core);
    read_registers();
    end_phase();

    // APB reset alone in mid-stripe
    phase = "APB reset alone";
    $display("Phase %s", phase);
    fork
      send_stripe(2);
      begin
        repeat (700) @(posedge clk_core);
        @(posedge clk_apb);
        #1 apb_reset();
        apb_read(12'h000);
      end
    join
    repeat (400) @(posedge clk_core);
    read_registers();
    end_phase();
    $display("  %0d result beats taken in all", result_beats);

    if (unknown_outputs == 0 && unknown_flops == 0 && reset_failures == 0 && traffic_failures == 0) begin
      $display("FOURSTATE PASS: no unknown control output or flop after any reset");
    end else begin
      $display("FOURSTATE FAIL: %0d unknown output samples, %0d unknown flop bits, %0d resets that never took hold, %0d traffic stalls",
               unknown_outputs, unknown_flops, reset_failures, traffic_failures);
    end
    $finish;
  end

endmodule
