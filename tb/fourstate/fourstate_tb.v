// Four-state reset check
`timescale 1ns/100fs

module fourstate_tb;

  // Clock periods and first rising edges
  localparam real CORE_PERIOD = 11.363;
  localparam real LINK_PERIOD = 20.0;
  localparam real REG_PERIOD = 50.0;
  localparam real CORE_PHASE = 1.3;
  localparam real LINK_PHASE = 4.1;
  localparam real REG_PHASE = 7.9;

  // Reset releases, each at least the 200 ns minimum after assertion at 0
  localparam real CORE_RELEASE = 204.0;
  localparam real LINK_RELEASE = 212.0;
  localparam real REG_RELEASE = 219.0;

  // Checks start three cycles of each clock after its release
  localparam real SYNC_CYCLES = 3.0;

  // Known register values, ID without its lag-unit count
  localparam [31:0] ID_VALUE = 32'h4353_0100;
  localparam [31:0] SUBINT_VALUE = 32'h0000_0011;

  // Engine clear after reset, 2048 cycles, with a margin
  localparam real READY_TIMEOUT = 2400.0 * CORE_PERIOD;

  reg clk_core = 1'b0;
  reg clk_link = 1'b0;
  reg clk_reg = 1'b0;
  reg rst_core_n = 1'b0;
  reg rst_link_n = 1'b0;
  reg rst_reg_n = 1'b0;

  reg        link_valid = 1'b0;
  reg        link_frame = 1'b0;
  reg [15:0] link_data = 16'h0000;
  reg        dump_ready = 1'b1;
  reg        reg_req = 1'b0;
  reg        reg_we = 1'b0;
  reg [7:0]  reg_addr = 8'h00;
  reg [31:0] reg_wdata = 32'h0000_0000;
  reg        scan_enable = 1'b0;
  reg        scan_mode = 1'b0;
  reg [37:0] scan_in = 38'h0;

  wire        dump_valid;
  wire        dump_last;
  wire [31:0] dump_data;
  wire        reg_ack;
  wire [31:0] reg_rdata;
  wire [37:0] scan_out;

  reg     checking_core = 1'b0;
  reg     checking_reg = 1'b0;
  integer problems = 0;
  integer flops = 0;
  real    flop_delay_ns;

  spectrometer dut (
    .clk_core    (clk_core),
    .clk_link    (clk_link),
    .clk_reg     (clk_reg),
    .rst_core_n  (rst_core_n),
    .rst_link_n  (rst_link_n),
    .rst_reg_n   (rst_reg_n),
    .link_valid  (link_valid),
    .link_frame  (link_frame),
    .link_data   (link_data),
    .dump_valid  (dump_valid),
    .dump_last   (dump_last),
    .dump_data   (dump_data),
    .dump_ready  (dump_ready),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_enable (scan_enable),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Top outputs
  fourstate_watch #(.NAME("dump_valid")) w_dump_valid (
    clk_core, clk_link, clk_reg, checking_core, 1'b1, dump_valid);
  fourstate_watch #(.NAME("dump_last")) w_dump_last (
    clk_core, clk_link, clk_reg, checking_core, 1'b1, dump_last);
  fourstate_watch #(.NAME("reg_ack")) w_reg_ack (
    clk_core, clk_link, clk_reg, checking_reg, 1'b1, reg_ack);
  fourstate_watch #(.NAME("dump_data"), .KIND("data, dump_valid"), .WIDTH(32)) w_dump_data (
    clk_core, clk_link, clk_reg, checking_core, dump_valid, dump_data);
  fourstate_watch #(.NAME("reg_rdata"), .KIND("data, reg_ack"), .WIDTH(32)) w_reg_rdata (
    clk_core, clk_link, clk_reg, checking_reg, reg_ack, reg_rdata);
  fourstate_watch #(.NAME("scan_out"), .KIND("data, shift only"), .WIDTH(38)) w_scan_out (
    clk_core, clk_link, clk_reg, checking_core, 1'b0, scan_out);

  // Engine boundaries
  fourstate_engine_watch #(.NAME("u_engine0")) w_engine0 (
    clk_core, clk_link, clk_reg, checking_core,
    dut.u_engine0.status_ready, dut.u_engine0.status_flushing, dut.u_engine0.status_saturated,
    dut.u_engine0.status_overrun, dut.u_engine0.dump_data, dut.u_engine0.sample_write,
    dut.u_engine0.slot_start, dut.u_engine0.slot_clear, dut.u_engine0.phase_strobe,
    dut.u_engine0.dump_read);
  fourstate_engine_watch #(.NAME("u_engine1")) w_engine1 (
    clk_core, clk_link, clk_reg, checking_core,
    dut.u_engine1.status_ready, dut.u_engine1.status_flushing, dut.u_engine1.status_saturated,
    dut.u_engine1.status_overrun, dut.u_engine1.dump_data, dut.u_engine1.sample_write,
    dut.u_engine1.slot_start, dut.u_engine1.slot_clear, dut.u_engine1.phase_strobe,
    dut.u_engine1.dump_read);
  fourstate_engine_watch #(.NAME("u_engine2")) w_engine2 (
    clk_core, clk_link, clk_reg, checking_core,
    dut.u_engine2.status_ready, dut.u_engine2.status_flushing, dut.u_engine2.status_saturated,
    dut.u_engine2.status_overrun, dut.u_engine2.dump_data, dut.u_engine2.sample_write,
    dut.u_engine2.slot_start, dut.u_engine2.slot_clear, dut.u_engine2.phase_strobe,
    dut.u_engine2.dump_read);
  fourstate_engine_watch #(.NAME("u_engine3")) w_engine3 (
    clk_core, clk_link, clk_reg, checking_core,
    dut.u_engine3.status_ready, dut.u_engine3.status_flushing, dut.u_engine3.status_saturated,
    dut.u_engine3.status_overrun, dut.u_engine3.dump_data, dut.u_engine3.sample_write,
    dut.u_engine3.slot_start, dut.u_engine3.slot_clear, dut.u_engine3.phase_strobe,
    dut.u_engine3.dump_read);

  // Clocks with unrelated phases
  initial begin
    #(CORE_PHASE);
    forever begin
      clk_core = 1'b1;
      #(CORE_PERIOD / 2.0);
      clk_core = 1'b0;
      #(CORE_PERIOD / 2.0);
    end
  end

  initial begin
    #(LINK_PHASE);
    forever begin
      clk_link = 1'b1;
      #(LINK_PERIOD / 2.0);
      clk_link = 1'b0;
      #(LINK_PERIOD / 2.0);
    end
  end

  initial begin
    #(REG_PHASE);
    forever begin
      clk_reg = 1'b1;
      #(REG_PERIOD / 2.0);
      clk_reg = 1'b0;
      #(REG_PERIOD / 2.0);
    end
  end

  // Release each reset, then start its checks
  initial begin
    #(CORE_RELEASE) rst_core_n = 1'b1;
    $display("%10.3f ns  clk_core reset released", $realtime);
    #(SYNC_CYCLES * CORE_PERIOD) checking_core = 1'b1;
    $display("%10.3f ns  clk_core checks start", $realtime);
  end

  initial begin
    #(LINK_RELEASE) rst_link_n = 1'b1;
    $display("%10.3f ns  clk_link reset released", $realtime);
  end

  initial begin
    #(REG_RELEASE) rst_reg_n = 1'b1;
    $display("%10.3f ns  clk_reg reset released", $realtime);
    #(SYNC_CYCLES * REG_PERIOD) checking_reg = 1'b1;
    $display("%10.3f ns  clk_reg checks start", $realtime);
  end

  // One register access, four-phase, with time-outs
  task register_access;
    input         write;
    input  [7:0]  address;
    input  [31:0] data;
    output [31:0] read_data;
    integer       cycles;
    begin
      @(negedge clk_reg);
      reg_we = write;
      reg_addr = address;
      reg_wdata = data;
      reg_req = 1'b1;

      cycles = 0;
      while (reg_ack !== 1'b1 && cycles < 40) begin
        @(posedge clk_reg);
        cycles = cycles + 1;
      end
      if (reg_ack !== 1'b1) begin
        $display("FOURSTATE FAIL: no reg_ack for address %h at %.3f ns", address, $realtime);
        problems = problems + 1;
      end
      read_data = reg_rdata;

      @(negedge clk_reg);
      reg_req = 1'b0;

      cycles = 0;
      while (reg_ack !== 1'b0 && cycles < 40) begin
        @(posedge clk_reg);
        cycles = cycles + 1;
      end
      if (reg_ack !== 1'b0) begin
        $display("FOURSTATE FAIL: reg_ack stays high for address %h at %.3f ns", address, $realtime);
        problems = problems + 1;
      end
    end
  endtask

  // Read a register and compare it
  task register_expect;
    input [7:0]  address;
    input [31:0] expected;
    input [31:0] mask;
    reg   [31:0] value;
    begin
      register_access(1'b0, address, 32'h0, value);
      $display("%10.3f ns  read  %h = %h", $realtime, address, value);
      if ((value & mask) !== (expected & mask)) begin
        $display("FOURSTATE FAIL: register %h reads %h, expected %h under mask %h",
                 address, value, expected, mask);
        problems = problems + 1;
      end
    end
  endtask

  // One short link burst that begins with link_frame
  task link_burst;
    input integer samples;
    integer       index;
    begin
      for (index = 0; index < samples; index = index + 1) begin
        @(negedge clk_link);
        link_valid = 1'b1;
        link_frame = (index == 0);
        link_data = 16'h1234 ^ index[15:0];
      end
      @(negedge clk_link);
      link_valid = 1'b0;
      link_frame = 1'b0;
    end
  endtask

  // Wait until every engine reports ready
  task wait_engines_ready;
    real deadline;
    begin
      deadline = CORE_RELEASE + READY_TIMEOUT;
      while (!(dut.u_engine0.status_ready === 1'b1 && dut.u_engine1.status_ready === 1'b1
               && dut.u_engine2.status_ready === 1'b1 && dut.u_engine3.status_ready === 1'b1)
             && $realtime < deadline) begin
        @(posedge clk_core);
      end
      if ($realtime >= deadline) begin
        $display("FOURSTATE FAIL: the engines are not ready %.3f ns after the core reset",
                 READY_TIMEOUT);
        problems = problems + 1;
      end else begin
        $display("%10.3f ns  all engines ready", $realtime);
      end
    end
  endtask

  // Table of every watch
  task report;
    begin
      $display("");
      $display("Resets asserted at 0 ns and released at %.3f (core), %.3f (link), %.3f (reg) ns",
               CORE_RELEASE, LINK_RELEASE, REG_RELEASE);
      $display("%-34s %-18s %14s %10s %10s %14s  %s", "signal", "kind", "first known ns",
               "samples", "unknown", "first unknown", "result");
      w_dump_valid.report;
      w_dump_last.report;
      w_reg_ack.report;
      w_dump_data.report;
      w_reg_rdata.report;
      w_scan_out.report;
      w_engine0.report;
      w_engine1.report;
      w_engine2.report;
      w_engine3.report;
      $display("");
    end
  endtask

  // Failed control watches
  function integer failed_watches;
    input dummy;
    begin
      failed_watches = (w_dump_valid.failures > 0) + (w_dump_last.failures > 0)
        + (w_reg_ack.failures > 0) + (w_dump_data.failures > 0) + (w_reg_rdata.failures > 0)
        + w_engine0.failures(1'b0) + w_engine1.failures(1'b0)
        + w_engine2.failures(1'b0) + w_engine3.failures(1'b0);
    end
  endfunction

  // Main sequence
  reg [31:0] scratch;
  integer    failed;

  initial begin
    if (!$value$plusargs("flop_delay_ns=%f", flop_delay_ns)) begin
      flop_delay_ns = 0.1;
    end
    flops = $flop_delay(dut, flop_delay_ns);
    if (flops == 0) begin
      $display("FOURSTATE FAIL: no flop in the netlist took the clock-to-output delay");
      problems = problems + 1;
    end

    // Register write and reads once clk_reg checks run
    wait (checking_reg === 1'b1);
    fork
      link_burst(256);
      begin
        $display("%10.3f ns  write SUBINT", $realtime);
        register_access(1'b1, 8'h03, SUBINT_VALUE, scratch);
        register_expect(8'h03, SUBINT_VALUE, 32'h00FF_FFFF);
        register_expect(8'h00, ID_VALUE, 32'hFFFF_FFF8);
        register_expect(8'h02, 32'h0, 32'h0000_0F0E);
      end
    join
    $display("%10.3f ns  link burst sent", $realtime);

    // Optionally wait out the engines' clear, after which STATUS reads READY
    if ($test$plusargs("until_ready")) begin
      wait_engines_ready;
      register_expect(8'h02, 32'h1, 32'h0000_0F0F);
    end

    // A last stretch of checks
    #1000.0;

    report;
    failed = failed_watches(1'b0);
    if (failed > 0 || problems > 0) begin
      $display("FOURSTATE FAIL: %0d watched signals unknown after reset, %0d sequence errors",
               failed, problems);
    end else begin
      $display("FOURSTATE PASS");
    end
    $finish;
  end

endmodule
