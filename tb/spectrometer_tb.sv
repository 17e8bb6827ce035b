// Spectrometer testbench
module spectrometer_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import bench_pkg::*;

  // Register map
  localparam logic [7:0] REGISTER_ID = 8'h00;
  localparam logic [7:0] REGISTER_CTRL = 8'h01;
  localparam logic [7:0] REGISTER_STATUS = 8'h02;
  localparam logic [7:0] REGISTER_SUBINT = 8'h03;
  localparam logic [7:0] REGISTER_SHIFT = 8'h04;
  localparam logic [7:0] REGISTER_PHASE_LO = 8'h05;
  localparam logic [7:0] REGISTER_PHASE_HI = 8'h06;
  localparam logic [7:0] REGISTER_FREQ_0 = 8'h07;
  localparam logic [7:0] REGISTER_FREQ_1 = 8'h08;
  localparam logic [7:0] REGISTER_FREQ_2 = 8'h09;
  localparam logic [7:0] REGISTER_FDOT = 8'h0A;
  localparam logic [7:0] REGISTER_OFFSET0 = 8'h0B;
  localparam logic [7:0] REGISTER_DROPS = 8'h0F;
  localparam logic [7:0] REGISTER_SUBINTS = 8'h10;
  localparam logic [7:0] REGISTER_DUMP_ROTATIONS = 8'h11;
  localparam logic [7:0] REGISTER_DUMP_GAPS = 8'h12;
  localparam logic [7:0] REGISTER_SLOTS = 8'h13;
  localparam logic [7:0] REGISTER_BUSY_CYCLES = 8'h14;
  localparam logic [7:0] REGISTER_LAST = 8'h14;

  // STATUS bits
  localparam int STATUS_READY = 0;
  localparam int STATUS_RUNNING = 1;
  localparam int STATUS_ACCEPTING = 2;
  localparam int STATUS_DUMPING = 3;
  localparam int STATUS_LINK_LOST = 8;
  localparam int STATUS_SATURATED = 9;
  localparam int STATUS_OVERRUN = 10;
  localparam int STATUS_SWAP_LATE = 11;

  // Case kinds in info.hex
  localparam int CASE_EXACT = 0;
  localparam int CASE_PERIODIC = 1;
  localparam int CASE_FILL = 2;

  // Identity and slot timing
  localparam logic [31:0] IDENTITY = 32'h4353_0100 + cs_pkg::LAG_UNITS;
  localparam int BLOCK_CYCLES = 256 * cs_pkg::SLOT_CYCLES;

  // Core cycles of a dump at full ready, of the clear at a run start, and of the reset, the clear and the
  // register writes that begin every run
  localparam int DUMP_CYCLES = 32768;
  localparam int CLEAR_CYCLES = 2048;
  localparam int SETUP_CYCLES = 12000;

  // Reset delay into a flush
  localparam int SATURATING_FLUSH_RESET_CYCLES = 25;

  // Link patterns, valid cycles of clk_link
  // The nominal link carries 22 Msps at every lag unit count, which keeps pace with the engines at two lag units.
  // The fast link runs 100 ppm above the rate at which the engines take samples, four every slot.
  localparam int LINK_NUMERATOR = 11;
  localparam int LINK_DENOMINATOR = 25;
  localparam int FAST_LINK_DENOMINATOR = 1 << 24;
  localparam real FAST_LINK_EXCESS = 100.0e-6;

  // Lead of the fast link's burst, in samples
  localparam int FAST_LINK_LEAD = 368;

  // Core cycles from a rotation's last link sample to its start in idle engines (an estimate), and of a flush
  localparam int ROTATION_START_DELAY = 20;
  localparam int FLUSH_CYCLES = 34;

  // Design ports
  logic        clk_core;
  logic        clk_link;
  logic        clk_reg;
  logic        rst_core_n;
  logic        rst_link_n;
  logic        rst_reg_n;
  logic        link_valid;
  logic        link_frame;
  logic [15:0] link_data;
  logic        dump_valid;
  logic        dump_last;
  logic [31:0] dump_data;
  logic        dump_ready;
  logic        reg_req;
  logic        reg_we;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_enable;
  logic        scan_mode;
  logic [37:0] scan_in;
  logic [37:0] scan_out;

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

  // Run settings
  string test_name = "workload";
  int seed = 1;
  real core_period_ns = 11.363;
  real link_period_ns = 20.0;
  real register_period_ns = 50.0;
  int rotation_cycles = BLOCK_CYCLES;
  int budget_cycles = 100000;
  int fast_link_numerator = 0;
  string step_name = "start";

  // Verdict, model and dump comparison
  verdict record = new;
  spectrum_model model = new;
  dump_check dumps = new(record, model);
  bit monitors_on = 0;

  // Case vectors
  logic [39:0] case_registers [256];
  logic [31:0] case_info [5];
  int case_rotations = 0;
  int case_dumps = 0;
  int case_kind = 0;
  int case_subint = 1;
  int case_clamp_rotation = 0;
  configuration_t case_configuration;

  // Pseudo-random numbers
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % unsigned'(high - low + 1));
  endfunction

  // Progress and checks
  function automatic void say(string text);
    record.say(text);
  endfunction

  function automatic void check(bit condition, string text);
    record.check(condition, text);
  endfunction

  task automatic stop_now(string text);
    $display("%10.2f us  stopped: %s", $realtime / 1000.0, text);
    $display("BENCH FAIL %s", text);
    $finish;
  endtask

  function automatic int core_cycles();
    return int'($realtime / core_period_ns);
  endfunction

  // Set the run's length in core cycles, which the watchdog holds it to
  task automatic budget(int cycles);
    budget_cycles = cycles;
    say($sformatf("budget %0d core cycles, %0.0f us", cycles, real'(cycles) * core_period_ns / 1000.0));
  endtask

  task automatic finish_bench();
    say($sformatf("run took %0d of %0d budgeted core cycles", core_cycles(), budget_cycles));
    if (record.failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s (%0d failed checks)", record.first_failure, record.failures);
    end
    $finish;
  endtask

  task automatic wait_core(int cycles);
    #(real'(cycles) * core_period_ns);
  endtask

  // Watchdog and wait deadline
  real deadline_ns = 0;
  string deadline_text = "";

  function automatic void watch_deadline(real time_ns, string text);
    deadline_ns = time_ns;
    deadline_text = text;
  endfunction

  initial begin
    forever begin
      #1000;
      if (core_cycles() > budget_cycles) begin
        stop_now($sformatf("watchdog at the budget of %0d core cycles, waiting at: %s", budget_cycles, step_name));
      end
      if (deadline_ns > 0 && $realtime > deadline_ns) begin
        stop_now(deadline_text);
      end
    end
  end

  // Link driver

  bit link_enabled = 0;
  bit link_garbage = 0;
  int link_numerator = LINK_NUMERATOR;
  int link_denominator = LINK_DENOMINATOR;
  int link_credit = 0;
  int link_burst_cycles = 0;
  int link_rotation = 0;
  int link_index = 0;
  int link_stop_rotation = -1;
  int link_realign_index = -1;
  bit link_stray_frame = 0;
  bit link_release_request = 0;
  int link_rotations_sent = 0;

  always @(negedge clk_link) begin : link_driver
    bit send;
    bit restart;
    send = 0;
    restart = 0;
    link_valid = 0;
    link_frame = 0;

    // Release reset, frame at once
    if (link_release_request) begin
      rst_link_n = 1;
      link_release_request = 0;
      restart = link_enabled;
      send = link_enabled;
    end

    // Stop at a rotation boundary
    if (link_enabled && !send && link_index == 0 && link_rotation == link_stop_rotation) begin
      link_enabled = 0;
    end

    // Misaligned traffic
    if (link_enabled && link_garbage) begin
      link_valid = (random_range(0, 99) < 70);
      link_frame = (random_range(0, 99) < 4);
      link_data = 16'(random_word());
    end else if (link_enabled && !send) begin
      link_credit += link_numerator;
      if (link_credit >= link_denominator) begin
        link_credit -= link_denominator;
        send = 1;
      end
      if (link_burst_cycles > 0) begin
        link_burst_cycles--;
        send = 1;
      end
    end

    // Next sample of the stream
    if (send && !link_garbage) begin
      if (link_index == link_realign_index) begin
        restart = 1;
        link_realign_index = -1;
      end
      if (restart && link_index != 0) begin
        link_index = 0;
        link_rotation++;
      end
      link_valid = 1;
      link_frame = (link_index == 0);
      link_data = model.sample_at(link_rotation, link_index / 256, link_index % 256);
      link_index++;
      if (link_index == 1024) begin
        link_index = 0;
        link_rotation++;
        link_rotations_sent++;
      end
    end else if (!link_garbage && link_stray_frame) begin
      link_frame = 1;
      link_data = 16'(random_word());
      link_stray_frame = 0;
    end
  end

  // Start at rotation 0
  task automatic start_link(int stop_rotation, bit fast = 0);
    @(posedge clk_link);
    link_numerator = fast ? fast_link_numerator : LINK_NUMERATOR;
    link_denominator = fast ? FAST_LINK_DENOMINATOR : LINK_DENOMINATOR;
    link_credit = 0;
    link_rotation = 0;
    link_index = 0;
    link_rotations_sent = 0;
    link_stop_rotation = stop_rotation;
    link_realign_index = -1;
    link_garbage = 0;
    link_enabled = 1;
  endtask

  // Go on from the current rotation at another rate
  task automatic resume_link(int stop_rotation, int numerator, int denominator);
    @(posedge clk_link);
    link_numerator = numerator;
    link_denominator = denominator;
    link_credit = 0;
    link_stop_rotation = stop_rotation;
    link_enabled = 1;
  endtask

  // Stop at the next boundary
  task automatic stop_link_at_boundary();
    @(posedge clk_link);
    if (!link_enabled) begin
      return;
    end
    link_stop_rotation = (link_index == 0) ? link_rotation : link_rotation + 1;
    step_name = "link stop";
    wait (!link_enabled);
  endtask

  // Set the stop, do not wait
  task automatic end_link_rotation();
    @(posedge clk_link);
    link_stop_rotation = (link_index == 0) ? link_rotation : link_rotation + 1;
  endtask

  task automatic wait_link_stopped();
    step_name = "link stop";
    wait (!link_enabled);
  endtask

  task automatic wait_link_position(int rotation, int index);
    step_name = $sformatf("link rotation %0d sample %0d", rotation, index);
    wait (link_rotation > rotation || (link_rotation == rotation && link_index >= index));
    @(posedge clk_link);
  endtask

  // Let the engines issue the blocks they hold
  task automatic drain(int blocks);
    step_name = "drain";
    wait_core(blocks * BLOCK_CYCLES + 400);
  endtask

  // Register port host

  bit register_lock = 0;
  bit background_registers = 0;

  // Host request
  bit host_go = 0;
  bit host_done = 0;
  bit host_write = 0;
  bit host_at_once = 0;
  logic [7:0] host_address = 0;
  logic [31:0] host_data = 0;
  logic [31:0] host_read_data = 0;
  bit host_completed = 0;
  real host_request_ns = 0;

  // Four-phase host
  // A reset of the host side abandons the access in hand, as the host's own logic would.
  initial begin : register_host
    int waited;
    forever begin
      wait (host_go);
      host_go = 0;
      host_completed = 0;
      host_read_data = 0;
      if (!host_at_once) begin
        @(negedge clk_reg);
      end
      while (!rst_reg_n) begin
        @(negedge clk_reg);
      end

      // Request
      reg_we = host_write;
      reg_addr = host_address;
      reg_wdata = host_data;
      reg_req = 1;
      host_request_ns = $realtime;
      waited = 0;
      forever begin
        @(negedge clk_reg);
        if (!rst_reg_n) begin
          break;
        end
        if (reg_ack) begin
          host_read_data = reg_rdata;
          host_completed = 1;
          break;
        end
        waited++;
        if (waited > 1000) begin
          stop_now($sformatf("no reg_ack for the %s of address %02h", host_write ? "write" : "read", host_address));
        end
      end

      // Release
      reg_req = 0;
      waited = 0;
      while (host_completed && reg_ack && rst_reg_n) begin
        @(negedge clk_reg);
        waited++;
        if (waited > 1000) begin
          stop_now($sformatf("reg_ack stayed high after the access to %02h", host_address));
        end
      end
      host_done = 1;
    end
  end

  task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                                 input bit at_once, output logic [31:0] read_data, output bit completed);
    while (register_lock) begin
      @(negedge clk_reg);
    end
    register_lock = 1;
    host_write = write;
    host_address = address;
    host_data = data;
    host_at_once = at_once;
    host_done = 0;
    host_go = 1;
    wait (host_done);
    read_data = host_read_data;
    completed = host_completed;
    register_lock = 0;
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit completed;
    register_access(1, address, data, 0, unused, completed);
    check(completed, $sformatf("write of %02h was cut short", address));
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    bit completed;
    register_access(0, address, 0, 0, data, completed);
    check(completed, $sformatf("read of %02h was cut short", address));
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    read_register(address, value);
    check(value == expected, $sformatf("%s: address %02h reads %08h, expected %08h", what, address, value, expected));
  endtask

  // Random reads while resets strike
  initial begin : register_traffic
    logic [31:0] value;
    bit completed;
    forever begin
      wait (background_registers);
      register_access(0, 8'(random_range(0, 20)), 0, 0, value, completed);
      repeat (random_range(0, 3)) @(negedge clk_reg);
    end
  end

  task automatic quiet_registers();
    background_registers = 0;
    step_name = "register port idle";
    @(negedge clk_reg);
    wait (!register_lock);
  endtask

  function automatic string status_name(int index);
    case (index)
      STATUS_READY: return "READY";
      STATUS_RUNNING: return "RUNNING";
      STATUS_ACCEPTING: return "ACCEPTING";
      STATUS_DUMPING: return "DUMPING";
      STATUS_LINK_LOST: return "LINK_LOST";
      STATUS_SATURATED: return "SATURATED";
      STATUS_OVERRUN: return "OVERRUN";
      default: return "SWAP_LATE";
    endcase
  endfunction

  task automatic wait_status(int index, bit value, int timeout_cycles);
    logic [31:0] status;
    int deadline;
    deadline = core_cycles() + timeout_cycles;
    step_name = $sformatf("STATUS.%s = %0d", status_name(index), value);
    forever begin
      read_register(REGISTER_STATUS, status);
      if (status[index] == value) begin
        break;
      end
      if (core_cycles() > deadline) begin
        stop_now($sformatf("STATUS.%s did not become %0d within %0d core cycles (STATUS %08h)", status_name(index), value,
                           timeout_cycles, status));
      end
      #500;
    end
  endtask

  task automatic expect_status(int index, bit value, string what);
    logic [31:0] status;
    read_register(REGISTER_STATUS, status);
    check(status[index] == value, $sformatf("%s: STATUS.%s is %0d (STATUS %08h)", what, status_name(index), status[index], status));
  endtask

  // Check write-one-to-clear
  task automatic clear_sticky(int index);
    logic [31:0] status;
    write_register(REGISTER_STATUS, 0);
    read_register(REGISTER_STATUS, status);
    check(status[index], $sformatf("STATUS.%s fell on a write of 0", status_name(index)));
    write_register(REGISTER_STATUS, 32'd1 << index);
    read_register(REGISTER_STATUS, status);
    check(!status[index], $sformatf("STATUS.%s stayed set after a write of 1", status_name(index)));
  endtask

  task automatic check_identity();
    expect_register(REGISTER_ID, IDENTITY, "ID");
  endtask

  task automatic write_configuration(configuration_t settings);
    write_register(REGISTER_SUBINT, {8'd0, settings.subint});
    write_register(REGISTER_SHIFT, {29'd0, settings.shift});
    write_register(REGISTER_PHASE_LO, settings.phase[31:0]);
    write_register(REGISTER_PHASE_HI, settings.phase[63:32]);
    write_register(REGISTER_FREQ_0, settings.frequency[31:0]);
    write_register(REGISTER_FREQ_1, settings.frequency[63:32]);
    write_register(REGISTER_FREQ_2, {16'd0, settings.frequency[79:64]});
    write_register(REGISTER_FDOT, settings.derivative);
    for (int channel = 0; channel < 4; channel++) begin
      write_register(REGISTER_OFFSET0 + 8'(channel), settings.offset[channel]);
    end
  endtask

  task automatic expect_configuration(configuration_t settings, string what);
    expect_register(REGISTER_SUBINT, {8'd0, settings.subint}, what);
    expect_register(REGISTER_SHIFT, {29'd0, settings.shift}, what);
    expect_register(REGISTER_PHASE_LO, settings.phase[31:0], what);
    expect_register(REGISTER_PHASE_HI, settings.phase[63:32], what);
    expect_register(REGISTER_FREQ_0, settings.frequency[31:0], what);
    expect_register(REGISTER_FREQ_1, settings.frequency[63:32], what);
    expect_register(REGISTER_FREQ_2, {16'd0, settings.frequency[79:64]}, what);
    expect_register(REGISTER_FDOT, settings.derivative, what);
    for (int channel = 0; channel < 4; channel++) begin
      expect_register(REGISTER_OFFSET0 + 8'(channel), settings.offset[channel], what);
    end
  endtask

  // Start a run
  // A dump in progress and a rotation being issued finish before the clear.
  task automatic start_run();
    write_register(REGISTER_CTRL, 1);
    wait_status(STATUS_ACCEPTING, 1, DUMP_CYCLES + BLOCK_CYCLES + 2 * CLEAR_CYCLES);
  endtask

  task automatic stop_run();
    write_register(REGISTER_CTRL, 0);
    wait_status(STATUS_RUNNING, 0, 2 * BLOCK_CYCLES);
  endtask

  // Register port monitor

  logic previous_ack = 0;
  logic previous_request = 0;
  logic [31:0] held_read_data = 0;

  always @(posedge clk_reg) begin : register_monitor
    if (monitors_on) begin
      if (!rst_reg_n) begin
        check(!reg_ack, "reg_ack high during a register port reset");
      end else begin
        if (reg_ack && !previous_ack) begin
          check(previous_request, "reg_ack rose without a request");
        end
        if (reg_ack && previous_ack) begin
          check(reg_rdata == held_read_data, "reg_rdata changed while reg_ack was high");
        end
      end
    end
    previous_ack = reg_ack;
    previous_request = reg_req;
    held_read_data = reg_rdata;
  end

  // Dump sink

  int dump_count = 0;
  int dump_sequence = 0;
  int dumps_completed = 0;
  int dumps_aborted = 0;
  bit dump_in_progress = 0;
  bit dump_allowed = 1;
  int ready_percent = 100;
  int ready_stall_beat = -1;
  int ready_stall_cycles = 0;
  bit stalled = 0;
  logic [31:0] stalled_data = 0;
  logic stalled_last = 0;
  int sink_complaints = 0;
  int dump_first_cycle = 0;
  int dump_last_cycle = 0;

  function automatic void sink_check(bit condition, string text);
    if (!condition) begin
      sink_complaints++;
      if (sink_complaints <= 8) begin
        check(0, text);
      end else begin
        record.failures++;
      end
    end
  endfunction

  always @(negedge clk_core) begin : dump_sink
    bit ready;
    if (monitors_on && !rst_core_n) begin
      sink_check(!dump_valid, "dump_valid high during a core reset");
      if (dump_in_progress) begin
        dump_in_progress = 0;
        dump_count = 0;
        dumps_aborted++;
      end
      stalled = 0;
    end else if (monitors_on) begin

      // Check a stalled beat
      if (stalled && !(dump_valid && dump_data == stalled_data && dump_last == stalled_last)) begin
        sink_check(0, $sformatf("dump beat %0d changed while dump_ready was low", dump_count));
      end

      // Choose dump_ready
      if (dump_valid && dump_count == ready_stall_beat && ready_stall_cycles > 0) begin
        ready = 0;
        ready_stall_cycles--;
      end else if (ready_percent >= 100) begin
        ready = 1;
      end else begin
        ready = (random_range(0, 99) < ready_percent);
      end
      dump_ready = ready;

      // Take the beat
      if (dump_valid && ready) begin
        if (!dump_allowed) begin
          sink_check(0, $sformatf("dump beat %0d while no dump may run", dump_count));
        end
        if (dump_count == 0) begin
          dump_sequence++;
          dump_in_progress = 1;
          dump_first_cycle = core_cycles();
        end
        dump_beats[dump_count] = dump_data;
        if (dump_last != (dump_count == DUMP_BEATS - 1)) begin
          sink_check(0, $sformatf("dump_last is %0d on beat %0d", dump_last, dump_count));
        end
        dump_count++;
        if (dump_count == DUMP_BEATS) begin
          dump_count = 0;
          dump_in_progress = 0;
          dump_last_cycle = core_cycles();
          dumps_completed = dump_sequence;
        end
      end
      stalled = dump_valid && !ready;
      stalled_data = dump_data;
      stalled_last = dump_last;
    end
  end

  // Await a dump
  task automatic await_dump_start(input int timeout_cycles, output int rotations, output int gaps);
    logic [31:0] value;
    step_name = "dump start";
    watch_deadline($realtime + real'(timeout_cycles) * core_period_ns, $sformatf("no dump began within %0d core cycles", timeout_cycles));
    wait (dump_in_progress);
    watch_deadline(0, "");
    read_register(REGISTER_DUMP_ROTATIONS, value);
    rotations = int'(value);
    read_register(REGISTER_DUMP_GAPS, value);
    gaps = int'(value);
    expect_status(STATUS_DUMPING, 1, "during a dump");
    say($sformatf("dump %0d began, DUMP_ROTATIONS %0d, DUMP_GAPS %0d", dump_sequence, rotations, gaps));
  endtask

  task automatic await_dump_end();
    int sequence_number;
    int aborted;
    sequence_number = dump_sequence;
    aborted = dumps_aborted;
    step_name = $sformatf("end of dump %0d", sequence_number);
    wait (dumps_completed == sequence_number || dumps_aborted != aborted);
    if (dumps_aborted != aborted) begin
      stop_now($sformatf("dump %0d stopped early", sequence_number));
    end
    say($sformatf("dump %0d ended, %0d core cycles from its first beat to its last", sequence_number, dump_last_cycle - dump_first_cycle));
  endtask

  task automatic reset_all();
    step_name = "reset";
    monitors_on = 0;
    link_enabled = 0;
    background_registers = 0;
    reg_req = 0;

    // Pulse the resets twice
    // The second pulse gives a falling edge even to a reset synchronizer that starts at zero. Without one,
    // flops behind a closed clock gate would keep their initial value in simulation.
    rst_core_n = 0;
    rst_link_n = 0;
    rst_reg_n = 0;
    #1000;
    rst_core_n = 1;
    rst_link_n = 1;
    rst_reg_n = 1;
    #200;
    rst_core_n = 0;
    rst_link_n = 0;
    rst_reg_n = 0;
    #1000;
    // Every synchronizer has seen a falling edge and its clock by now
    $asserton;
    @(negedge clk_reg);
    rst_core_n = 1;
    rst_link_n = 1;
    rst_reg_n = 1;
    monitors_on = 1;
    wait_status(STATUS_READY, 1, 4 * CLEAR_CYCLES);
    say("out of reset, engines cleared");
  endtask

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 0;
    end
    $fclose(handle);
    return 1;
  endfunction

  task automatic load_file(string path);
    if (!file_exists(path)) begin
      stop_now($sformatf("missing vector file %s", path));
    end
  endtask

  task automatic load_case(string name);
    string folder;
    string kind;
    folder = {"tests/cases/", name, "/"};
    for (int line = 0; line < 256; line++) begin
      case_registers[line] = 40'hFF_0000_0000;
    end
    load_file({folder, "info.hex"});
    load_file({folder, "regs.hex"});
    load_file({folder, "link.hex"});
    $readmemh({folder, "info.hex"}, case_info);
    $readmemh({folder, "regs.hex"}, case_registers);
    $readmemh({folder, "link.hex"}, stream);
    case_rotations = int'(case_info[0]);
    case_dumps = int'(case_info[1]);
    case_kind = int'(case_info[2]);
    case_subint = int'(case_info[3]);
    case_clamp_rotation = int'(case_info[4]);
    model.stream_rotations = case_rotations;
    if (case_kind == CASE_EXACT || case_kind == CASE_FILL) begin
      load_file({folder, "dump.hex"});
      $readmemh({folder, "dump.hex"}, case_dump);
    end else if (case_kind == CASE_PERIODIC) begin
      load_file({folder, "full.hex"});
      load_file({folder, "gap.hex"});
      $readmemh({folder, "full.hex"}, case_full);
      $readmemh({folder, "gap.hex"}, case_gap);
    end

    // Configuration from the list
    case_configuration = '0;
    case_configuration.subint = 24'd1;
    for (int line = 0; line < 256 && case_registers[line][39:32] != 8'hFF; line++) begin
      logic [31:0] value;
      value = case_registers[line][31:0];
      case (case_registers[line][39:32])
        REGISTER_SUBINT: case_configuration.subint = value[23:0];
        REGISTER_SHIFT: case_configuration.shift = value[2:0];
        REGISTER_PHASE_LO: case_configuration.phase[31:0] = value;
        REGISTER_PHASE_HI: case_configuration.phase[63:32] = value;
        REGISTER_FREQ_0: case_configuration.frequency[31:0] = value;
        REGISTER_FREQ_1: case_configuration.frequency[63:32] = value;
        REGISTER_FREQ_2: case_configuration.frequency[79:64] = value[15:0];
        REGISTER_FDOT: case_configuration.derivative = value;
        REGISTER_OFFSET0: case_configuration.offset[0] = value;
        REGISTER_OFFSET0 + 8'd1: case_configuration.offset[1] = value;
        REGISTER_OFFSET0 + 8'd2: case_configuration.offset[2] = value;
        REGISTER_OFFSET0 + 8'd3: case_configuration.offset[3] = value;
        default: ;
      endcase
    end
    kind = "fill";
    if (case_kind == CASE_EXACT) begin
      kind = "exact";
    end else if (case_kind == CASE_PERIODIC) begin
      kind = "periodic";
    end
    say($sformatf("case %s: %0d rotations, %0d dumps, SUBINT %0d, %s", name, case_rotations, case_dumps, case_subint, kind));
  endtask

  task automatic require_kind(int kind);
    if (case_kind != kind) begin
      stop_now($sformatf("the case is of kind %0d, this run needs kind %0d", case_kind, kind));
    end
  endtask

  task automatic write_case_registers();
    for (int line = 0; line < 256 && case_registers[line][39:32] != 8'hFF; line++) begin
      write_register(case_registers[line][39:32], case_registers[line][31:0]);
    end
  endtask

  function automatic int effective_subint(int subint);
    return (subint == 0) ? 1 : subint;
  endfunction

  // Exact case run
  // Each dump must end before the next swap falls due, so DUMP_ROTATIONS equals SUBINT in every dump.
  task automatic run_exact_case(string name, int kind, int extra_cycles);
    int rotations;
    int gaps;
    int subint;
    int previous_start;
    load_case(name);
    require_kind(kind);
    subint = effective_subint(case_subint);
    budget(SETUP_CYCLES + (case_dumps * subint + 1) * rotation_cycles + DUMP_CYCLES + extra_cycles);
    reset_all();
    check_identity();
    write_case_registers();
    expect_configuration(case_configuration, "case configuration");
    start_run();
    model.start_run(case_configuration);

    // Stop after the last swap
    start_link(case_dumps * subint + 1);
    previous_start = 0;
    for (int dump = 0; dump < case_dumps; dump++) begin
      await_dump_start((subint + 2) * rotation_cycles, rotations, gaps);
      if (dump > 0) begin
        say($sformatf("dump %0d began %0d core cycles after dump %0d", dump_sequence, dump_first_cycle - previous_start, dump_sequence - 1));
      end
      previous_start = dump_first_cycle;
      check(rotations == subint, $sformatf("%s dump %0d: DUMP_ROTATIONS %0d, expected %0d", name, dump, rotations, subint));
      check(gaps == ((dump == 0) ? 1 : 0), $sformatf("%s dump %0d: DUMP_GAPS %0d", name, dump, gaps));
      await_dump_end();
      dumps.compare($sformatf("%s dump %0d", name, dump), FROM_CASE, dump, 0, 0);
      dumps.model_against_case(dump, subint);
    end
  endtask

  // Random link samples
  function automatic void random_stream(int rotations);
    model.stream_rotations = rotations;
    for (int word = 0; word < rotations * 1024; word++) begin
      stream[word] = 16'(random_word());
    end
  endfunction

  function automatic configuration_t random_configuration(int slots_per_bin);
    configuration_t settings;
    logic [47:0] step;
    settings = '0;
    settings.phase = {random_word(), random_word()};
    step = (slots_per_bin == 0) ? 48'd0 : 48'((64'd1 << 41) / 64'(slots_per_bin));
    settings.frequency = {step, random_word()};
    settings.derivative = 32'(random_range(-1000000, 1000000));
    for (int channel = 0; channel < 4; channel++) begin
      settings.offset[channel] = random_word();
    end
    settings.shift = 3'(random_range(0, 7));
    settings.subint = 24'd1;
    return settings;
  endfunction

  // Check error flags clear
  task automatic expect_clean_status(string what);
    logic [31:0] status;
    read_register(REGISTER_STATUS, status);
    check(!status[STATUS_LINK_LOST], $sformatf("%s: LINK_LOST set (STATUS %08h)", what, status));
    check(!status[STATUS_OVERRUN], $sformatf("%s: OVERRUN set (STATUS %08h)", what, status));
    check(!status[STATUS_SWAP_LATE], $sformatf("%s: SWAP_LATE set (STATUS %08h)", what, status));
  endtask

  // Runs

  // Sustained run
  task automatic test_workload();
    logic [31:0] slots;
    logic [31:0] busy;
    logic [31:0] drops;
    logic [31:0] subints;
    logic [31:0] status;
    real rate;
    run_exact_case("workload", CASE_EXACT, 2 * BLOCK_CYCLES);

    // Read the counters
    stop_link_at_boundary();
    drain(1);
    read_register(REGISTER_SLOTS, slots);
    read_register(REGISTER_BUSY_CYCLES, busy);
    read_register(REGISTER_DROPS, drops);
    read_register(REGISTER_SUBINTS, subints);
    read_register(REGISTER_STATUS, status);
    say($sformatf("%0d rotations sent, SLOTS %0d, BUSY_CYCLES %0d, DROPS %0d, SUBINTS %0d", link_rotations_sent, slots, busy, drops, subints));
    check(drops == 0, $sformatf("workload: DROPS %0d at the nominal rate", drops));
    check(slots == 32'(256 * link_rotations_sent), $sformatf("workload: SLOTS %0d for %0d rotations", slots, link_rotations_sent));
    check(subints == 32'((link_rotations_sent - 1) / effective_subint(case_subint)), $sformatf("workload: SUBINTS %0d", subints));
    check(status[STATUS_SATURATED] == model.saturated, $sformatf("workload: SATURATED %0d", status[STATUS_SATURATED]));
    expect_clean_status("workload");
    check(busy > 0, "workload: BUSY_CYCLES is 0");
    if (busy > 0) begin
      rate = real'(slots) / (real'(busy) * core_period_ns / 1000.0);
      $display("FIGURE channel_msps %0.4f", rate);
    end
    stop_run();
  endtask

  // Fast link
  task automatic test_fastlink();
    int rotations;
    int gaps;
    int taken;
    logic [31:0] drops;
    logic [31:0] slots;
    real share;
    budget(SETUP_CYCLES + 10 * rotation_cycles + DUMP_CYCLES);
    load_case("periodic");
    require_kind(CASE_PERIODIC);
    reset_all();
    check_identity();
    write_case_registers();
    write_register(REGISTER_SUBINT, 6);
    start_run();

    // At 100 ppm the writer gains a tenth of a sample on the reader in every rotation, so it would take about
    // 2500 rotations to use up the store's slack of about a quarter rotation. A burst at the full link rate,
    // rotation 0 and then enough to run FAST_LINK_LEAD samples ahead of the pace, stands in for that lead, so the
    // first drop comes in the first sub-integration. The link then keeps to its evenly spread 100 ppm.
    share = real'(fast_link_numerator) / real'(FAST_LINK_DENOMINATOR);
    say($sformatf("link at %0.4f Msps, %0.5f of clk_link cycles, after a burst %0d samples ahead", share * 1000.0 / link_period_ns,
                  share, FAST_LINK_LEAD));
    start_link(-1, 1);
    link_burst_cycles = ROTATION_SAMPLES + int'($ceil(real'(FAST_LINK_LEAD) / (1.0 - share)));
    taken = 0;
    for (int dump = 0; dump < 3; dump++) begin
      await_dump_start(12 * rotation_cycles, rotations, gaps);
      check(rotations >= 1 && (dump > 0 || rotations <= 6), $sformatf("fastlink dump %0d: DUMP_ROTATIONS %0d", dump, rotations));
      check(gaps <= rotations, $sformatf("fastlink dump %0d: DUMP_GAPS %0d of %0d", dump, gaps, rotations));
      check(dump > 0 || gaps >= 1, "fastlink dump 0: the run start is not counted as a gap");
      taken += rotations;
      if (gaps > ((dump == 0) ? 1 : 0)) begin
        end_link_rotation();
      end
      await_dump_end();
      dumps.compare($sformatf("fastlink dump %0d (A %0d, G %0d)", dump, rotations, gaps), FROM_PERIODIC, 0, rotations, gaps);
      if (gaps > ((dump == 0) ? 1 : 0)) begin
        break;
      end
    end

    // Account for every rotation
    stop_link_at_boundary();
    drain(2);
    read_register(REGISTER_DROPS, drops);
    read_register(REGISTER_SLOTS, slots);
    say($sformatf("%0d rotations sent, SLOTS %0d, DROPS %0d", link_rotations_sent, slots, drops));
    check(drops > 0, "fastlink: DROPS is 0 with the link 100 ppm fast");
    check(slots % 256 == 0, $sformatf("fastlink: SLOTS %0d is not whole rotations", slots));
    check(32'(link_rotations_sent) == slots / 256 + drops,
          $sformatf("fastlink: %0d rotations sent, %0d taken and %0d dropped", link_rotations_sent, slots / 256, drops));
    check(slots / 256 >= 32'(taken), $sformatf("fastlink: SLOTS %0d below the %0d rotations dumped", slots, taken));
    expect_status(STATUS_LINK_LOST, 0, "fastlink");
    expect_status(STATUS_OVERRUN, 0, "fastlink");
  endtask

  // Flush pile-up
  task automatic flush_pileup();
    configuration_t settings;
    logic [63:0] slot_phase;
    logic [79:0] slot_frequency;
    int rotations;
    int gaps;
    int previous_bin [4];
    int run_length [4];
    int shortest [4];
    string changes;
    say($sformatf("bins of 5 slots: bin change, rotation start and bin change within %0d cycles", 5 * cs_pkg::SLOT_CYCLES));

    // Place bin edges
    // Bins of 5 slots, with the bin edge of engine e at slot 255 - e of rotation 0.
    settings = random_configuration(5);
    settings.frequency[31:0] = 0;
    settings.derivative = 0;
    settings.phase[15:0] = 16'hFFFF;
    settings.shift = 3'd2;
    settings.subint = 24'd2;
    for (int engine = 0; engine < 4; engine++) begin
      slot_phase = model.phase_at_slot(settings, 255 - engine);
      settings.offset[engine] = (32'd64 << 25) - slot_phase[47:16];
    end

    // Report the bin edges
    slot_phase = settings.phase;
    slot_frequency = settings.frequency;
    for (int engine = 0; engine < 4; engine++) begin
      shortest[engine] = 1000;
      run_length[engine] = 0;
      previous_bin[engine] = -1;
    end
    for (int slot = 0; slot < 768; slot++) begin
      for (int engine = 0; engine < 4; engine++) begin
        int bin;
        bin = model.bin_of(slot_phase, settings.offset[engine]);
        if (bin != previous_bin[engine]) begin
          if (previous_bin[engine] >= 0 && run_length[engine] < shortest[engine] && slot > run_length[engine]) begin
            shortest[engine] = run_length[engine];
          end
          run_length[engine] = 0;
        end
        run_length[engine]++;
        previous_bin[engine] = bin;
      end
      model.step_predictor(slot_phase, slot_frequency, settings.derivative);
    end
    for (int engine = 0; engine < 4; engine++) begin
      changes = "";
      slot_phase = model.phase_at_slot(settings, 248);
      slot_frequency = settings.frequency;
      for (int slot = 249; slot < 264; slot++) begin
        int previous;
        previous = model.bin_of(slot_phase, settings.offset[engine]);
        model.step_predictor(slot_phase, slot_frequency, settings.derivative);
        if (model.bin_of(slot_phase, settings.offset[engine]) != previous) begin
          changes = {changes, $sformatf(" %0d", slot - 256)};
        end
      end
      say($sformatf("engine %0d: bin changes at slots%s from rotation 1, shortest bin %0d slots", engine, changes, shortest[engine]));
      check(shortest[engine] >= 5, "flush pile-up: a bin shorter than 5 slots");
    end

    // Fold three rotations
    // Rotations 0 and 1 go into set A, and rotation 2 swaps 2 to 5 slots after a bin change.
    random_stream(3);
    write_configuration(settings);
    start_run();
    model.start_run(settings);
    start_link(3);
    await_dump_start(4 * rotation_cycles, rotations, gaps);
    check(rotations == 2 && gaps == 1, $sformatf("flush pile-up: DUMP_ROTATIONS %0d, DUMP_GAPS %0d", rotations, gaps));
    await_dump_end();
    model.add_rotation(0, 1, 0);
    model.add_rotation(1, 0, 0);
    dumps.compare("flush pile-up", FROM_MODEL, 0, 0, 0);
    expect_clean_status("flush pile-up");
  endtask

  task automatic test_flush();
    run_exact_case("flush", CASE_EXACT, 0);
    expect_clean_status("flush");
    expect_status(STATUS_SATURATED, 0, "flush");
  endtask

  task automatic test_derivative();
    run_exact_case("derivative", CASE_EXACT, 0);
    expect_clean_status("derivative");
    expect_status(STATUS_SATURATED, 0, "derivative");
  endtask

  task automatic test_saturation();
    configuration_t later;
    logic [31:0] slots;
    int clamp;

    // Short full-scale run
    // Its groups would pass the 25 bits of a pre-accumulator if they ran on across rotation starts.
    run_exact_case("saturation", CASE_FILL, 2 * BLOCK_CYCLES);
    expect_clean_status("short full-scale run");
    expect_status(STATUS_SATURATED, 0, "short full-scale run");
    stop_link_at_boundary();
    stop_run();

    // Fill set A up to its clamp
    // A SUBINT of twice the clamp rotation keeps set A from swapping.
    clamp = case_clamp_rotation;
    budget(core_cycles() + SETUP_CYCLES + (clamp + 2) * rotation_cycles + 4 * (rotation_cycles + BLOCK_CYCLES + 400));
    write_register(REGISTER_SUBINT, 32'(2 * clamp));
    start_run();
    model.start_run(case_configuration);
    say($sformatf("%0d full-scale rotations into set A, whose sums stay below the clamp", clamp));
    start_link(clamp);
    say("configuration written during the run, for the next one");
    later = random_configuration(7);
    later.subint = 24'd3;
    wait_link_position(0, 500);
    write_configuration(later);
    expect_configuration(later, "configuration written during a run");
    wait_link_stopped();
    drain(1);
    read_register(REGISTER_SLOTS, slots);
    check(slots == 32'(256 * clamp), $sformatf("saturation: SLOTS %0d after the fill, expected %0d", slots, 256 * clamp));
    expect_clean_status("set A before its clamp");
    expect_status(STATUS_SATURATED, 0, "set A before its clamp");

    // Fold the bench model over the fill, whose last rotation clamps
    for (int rotation = 0; rotation < clamp - 1; rotation++) begin
      model.add_rotation(rotation, rotation == 0, 0);
    end
    check(!model.saturated, $sformatf("saturation: the bench model clamped within %0d rotations", clamp - 1));
    model.add_rotation(clamp - 1, 0, 0);
    check(model.saturated, $sformatf("saturation: the bench model saw no clamp in %0d rotations", clamp));

    // Lag 0 clamps first, since the other lags lost products to the empty window of rotation 0
    send_rotation($sformatf("rotation %0d, whose first transfer clamps lag 0", clamp));
    expect_status(STATUS_SATURATED, 1, "transfer that clamps lag 0");
    clear_sticky(STATUS_SATURATED);
    send_rotation($sformatf("rotation %0d, whose first transfer clamps the other lags", clamp + 1));
    expect_status(STATUS_SATURATED, 1, "transfer that clamps lags 1 to 31");
    clear_sticky(STATUS_SATURATED);

    // Clamped sums stay at the top
    send_rotation($sformatf("rotation %0d, whose first transfer finds every lag at the clamp", clamp + 2));
    expect_status(STATUS_SATURATED, 1, "transfer onto clamped sums");
    clear_sticky(STATUS_SATURATED);
    expect_clean_status("saturation");
    core_reset_in_saturating_flush(clamp + 3);
  endtask

  // Clamped set
  // This run is kept out of tb/runs.txt and the sign-off's twelve runs, whose time it would push past their
  // budget. make bench-clamp runs it in make ci.
  task automatic test_clamp();
    int subint;
    int clamp;
    int rotations;
    int gaps;
    int top;
    int bottom;
    int expected_top;
    int expected_bottom;
    load_case("clamp");
    require_kind(CASE_EXACT);
    subint = effective_subint(case_subint);
    clamp = case_clamp_rotation;
    if (clamp == 0 || clamp >= subint) begin
      stop_now($sformatf("the clamp case's first clamp, at rotation %0d, is not inside its %0d rotations", clamp, subint));
    end
    budget(SETUP_CYCLES + (subint + 1) * rotation_cycles + DUMP_CYCLES + 2 * BLOCK_CYCLES);
    reset_all();
    check_identity();
    write_case_registers();
    expect_configuration(case_configuration, "case configuration");
    start_run();
    model.start_run(case_configuration);

    // Fill set A, SATURATED clear until the first clamping transfer
    say($sformatf("%0d full-scale rotations into set A, the first clamping transfer at rotation %0d", subint, clamp));
    start_link(subint + 1);
    for (int rotation = 32; rotation < clamp; rotation += 32) begin
      wait_link_position(rotation, 0);
      say($sformatf("%0d rotations sent", rotation));
      expect_status(STATUS_SATURATED, 0, $sformatf("%0d rotations into set A", rotation));
    end
    wait_link_position(clamp - 1, 0);
    expect_status(STATUS_SATURATED, 0, $sformatf("%0d rotations into set A, before the first clamping transfer", clamp - 1));
    wait_link_position(clamp + 2, 0);
    say($sformatf("%0d rotations sent", clamp + 2));
    expect_status(STATUS_SATURATED, 1, $sformatf("%0d rotations into set A, after the first clamping transfer", clamp + 2));

    // Dump of the clamped set
    await_dump_start((subint + 2 - clamp) * rotation_cycles, rotations, gaps);
    check(rotations == subint && gaps == 1, $sformatf("clamp dump: DUMP_ROTATIONS %0d, DUMP_GAPS %0d", rotations, gaps));
    expect_status(STATUS_SATURATED, 1, "clamp dump");
    await_dump_end();
    dumps.compare("clamp dump", FROM_CASE, 0, 0, 0);

    // Count the clamped words
    top = 0;
    bottom = 0;
    expected_top = 0;
    expected_bottom = 0;
    for (int beat = 0; beat < DUMP_BEATS; beat++) begin
      top += int'(dump_beats[beat] == 32'h7FFF_FFFF);
      bottom += int'(dump_beats[beat] == 32'h8000_0000);
      expected_top += int'(case_dump[beat] == 32'h7FFF_FFFF);
      expected_bottom += int'(case_dump[beat] == 32'h8000_0000);
    end
    say($sformatf("clamp dump: %0d words at 7fffffff and %0d at 80000000, the model %0d and %0d", top, bottom, expected_top,
                  expected_bottom));
    check(expected_top > 0 && expected_bottom > 0, "clamp: the case dump lacks a word at one of the clamps");

    // Fold the bench model
    say($sformatf("folding the bench model over %0d rotations", subint));
    dumps.model_against_case(0, subint);
    check(model.saturated, "clamp: the bench model saw no clamp");

    // Set B after the swap
    wait_link_stopped();
    drain(1);
    expect_register(REGISTER_SLOTS, 32'(256 * (subint + 1)), "SLOTS after the clamp run");
    expect_clean_status("clamp");
    clear_sticky(STATUS_SATURATED);
  endtask

  // One rotation, issued before the next is sent
  task automatic send_rotation(string what);
    say(what);
    start_link(1);
    wait_link_stopped();
    drain(1);
  endtask

  // Core reset in a saturating flush
  // Every full-scale rotation adds 2^23 to each lag, so the transfer at the start of this rotation clamps every lag
  // again. The rotation is held back until the one before it has been issued, so that it starts about 20 cycles
  // after its last link sample and transfers at its slot 0. Its flush then adds for about 34 cycles, so a 200 ns
  // reset from 25 cycles after the last sample ends before the last adds.
  task automatic core_reset_in_saturating_flush(int rotation);
    logic [31:0] slots;
    logic [31:0] status;
    read_register(REGISTER_SLOTS, slots);
    check(slots == 32'(256 * rotation), $sformatf("saturating flush: SLOTS %0d before rotation %0d, expected %0d", slots, rotation,
                                                  256 * rotation));

    // Reset in the flush
    say($sformatf("rotation %0d, core reset %0d cycles after its last sample", rotation, SATURATING_FLUSH_RESET_CYCLES));
    dump_allowed = 0;
    start_link(1);
    step_name = $sformatf("last sample of rotation %0d", rotation);
    wait (link_rotations_sent == 1);
    @(posedge clk_link);
    wait_core(SATURATING_FLUSH_RESET_CYCLES);
    rst_core_n = 0;
    #200;
    rst_core_n = 1;
    say("core reset ended, registers read back");

    // Registers at their reset values
    wait_status(STATUS_READY, 1, 4 * CLEAR_CYCLES);
    read_register(REGISTER_STATUS, status);
    check(status == (32'd1 << STATUS_READY), $sformatf("core reset in a saturating flush: STATUS %08h, expected READY alone", status));
    expect_register(REGISTER_CTRL, 0, "CTRL after a core reset in a saturating flush");
    expect_register(REGISTER_SLOTS, 0, "SLOTS after a core reset in a saturating flush");
  endtask

  // Burst, then link reset
  task automatic link_reset_in_traffic(real length_ns);
    @(posedge clk_link);
    link_burst_cycles = 12;
    repeat (10) @(posedge clk_link);
    #(real'(random_range(1, 19)));
    rst_link_n = 0;
    #(length_ns);
    @(posedge clk_link);
    link_release_request = 1;
    @(posedge clk_link);
  endtask

  // Register reset during a write
  task automatic register_reset_during_write(logic [7:0] address, logic [7:0] next_address);
    logic [31:0] previous;
    logic [31:0] written;
    logic [31:0] value;
    logic [31:0] unused;
    bit completed;
    bit next_completed;
    int delay;
    read_register(address, previous);
    written = ~previous;
    delay = random_range(0, 9);
    say($sformatf("register reset %0d cycles into a write", delay));
    fork
      register_access(1, address, written, 0, unused, completed);
      begin
        wait (reg_req);
        repeat (delay) @(posedge clk_reg);
        #(real'(random_range(1, 49)));
        rst_reg_n = 0;
        #300;
        @(negedge clk_reg);
        rst_reg_n = 1;

        // Access at once
        register_access(1, next_address, 32'h5A5A_0F0F, 1, unused, next_completed);
        check(next_completed, "write in the first cycle after a register reset was cut short");
      end
    join
    read_register(address, value);
    check(value == previous || value == written, $sformatf("register reset: %02h reads %08h, neither %08h nor %08h", address, value, previous, written));
    expect_register(next_address, 32'h5A5A_0F0F, "write in the first cycle after a register reset");
  endtask

  // Core reset as a read is acknowledged
  // The core raises its acknowledge about 170 ns after reg_req rises. Resets that start 25 to 100 ns later meet the
  // acknowledge of the read made before the reset on its way to reg_ack, which then rises during the reset. An
  // earlier reset clears the acknowledge first, and the read is made after the reset.
  task automatic core_reset_during_read(logic [7:0] address, logic [31:0] written, logic [31:0] reset_value, string name);
    int during;
    during = 0;
    for (int delay = 130; delay <= 310; delay += 20) begin
      logic [31:0] value;
      logic [31:0] expected;
      bit completed;
      real reset_start_ns;
      real reset_end_ns;
      real acknowledge_ns;
      string when;
      if (written != reset_value) begin
        write_register(address, written);
      end
      fork
        register_access(0, address, 0, 0, value, completed);
        begin
          wait (reg_req);
          #(real'(delay));
          rst_core_n = 0;
          reset_start_ns = $realtime;
          #200;
          rst_core_n = 1;
          reset_end_ns = $realtime;
        end
        begin
          wait (reg_req);
          @(posedge reg_ack);
          acknowledge_ns = $realtime;
        end
      join

      // Classify the acknowledge
      // A read acknowledged before the reset ends was made before it, and one acknowledged later after it.
      expected = written;
      if (acknowledge_ns < reset_start_ns) begin
        when = "before the reset";
      end else if (acknowledge_ns < reset_end_ns) begin
        when = "during the reset";
        during++;
      end else begin
        when = "after the reset";
        expected = reset_value;
      end
      say($sformatf("read of %s, core reset %0d ns after reg_req: reg_ack %s, reads %08h", name, delay, when, value));
      check(completed, $sformatf("read of %s with a core reset %0d ns after reg_req was cut short", name, delay));
      check(value == expected, $sformatf("read of %s acknowledged %s: %08h, expected %08h", name, when, value, expected));
    end
    check(during > 0, $sformatf("no read of %s was acknowledged during a core reset", name));
  endtask

  // Each reset alone in mid-traffic
  task automatic test_resets();
    int rotations;
    int gaps;
    logic [31:0] value;
    logic [31:0] unused;
    bit completed;
    budget(SETUP_CYCLES + 12 * rotation_cycles + DUMP_CYCLES + CLEAR_CYCLES);
    load_case("periodic");
    require_kind(CASE_PERIODIC);
    reset_all();
    check_identity();

    // Reset the core in reads
    say("core resets of 200 ns as reads are acknowledged");
    core_reset_during_read(REGISTER_ID, IDENTITY, IDENTITY, "ID");
    core_reset_during_read(REGISTER_SUBINT, 32'h00A5_C396, 1, "SUBINT");
    wait_status(STATUS_READY, 1, 4 * CLEAR_CYCLES);
    write_case_registers();
    start_run();
    start_link(-1);

    // Reset the link
    say("link reset in mid-rotation, before the first swap");
    wait_link_position(1, 500);
    dump_allowed = 0;
    link_reset_in_traffic(300.0);
    wait_status(STATUS_LINK_LOST, 1, 2000);
    wait_status(STATUS_RUNNING, 0, 3 * rotation_cycles);
    expect_register(REGISTER_CTRL, 0, "CTRL after a link reset ended the run");
    clear_sticky(STATUS_LINK_LOST);

    // Restart the run
    say("restart after the link reset");
    write_register(REGISTER_SUBINT, 1);
    dump_allowed = 1;
    start_run();
    await_dump_start(8 * rotation_cycles, rotations, gaps);
    check(rotations == 1 && gaps == 1, $sformatf("restarted run: DUMP_ROTATIONS %0d, DUMP_GAPS %0d", rotations, gaps));

    // Reset during the dump
    wait_core(2000);
    register_reset_during_write(REGISTER_OFFSET0 + 8'd1, REGISTER_OFFSET0 + 8'd2);
    wait_core(6000);
    say("link reset during the dump");
    link_reset_in_traffic(250.0);
    wait_status(STATUS_LINK_LOST, 1, 2000);
    await_dump_end();
    dumps.compare("first dump after a restart, through a register and a link reset", FROM_PERIODIC, 0, rotations, gaps);
    dump_allowed = 0;
    wait_status(STATUS_RUNNING, 0, 3 * rotation_cycles);
    clear_sticky(STATUS_LINK_LOST);

    // Reset the core
    dump_allowed = 1;
    start_run();
    await_dump_start(8 * rotation_cycles, rotations, gaps);
    wait_core(300);
    say("core reset during a dump, a register write waiting");
    fork
      begin
        #(real'(random_range(1, 11)));
        rst_core_n = 0;
        dump_allowed = 0;
        #300;
        @(negedge clk_reg);
        rst_core_n = 1;
      end
      begin
        #100;
        register_access(1, REGISTER_SUBINT, 5, 0, unused, completed);
        check(completed, "register write pending through a core reset was cut short");
      end
    join
    check(dumps_aborted == 1, "the dump did not stop at the core reset");
    expect_register(REGISTER_SUBINT, 5, "write pending through a core reset");
    expect_register(REGISTER_CTRL, 0, "CTRL after a core reset");
    expect_register(REGISTER_SHIFT, 0, "SHIFT after a core reset");
    expect_register(REGISTER_OFFSET0, 0, "OFFSET0 after a core reset");
    expect_register(REGISTER_SLOTS, 0, "SLOTS after a core reset");
    read_register(REGISTER_STATUS, value);
    check(value[11:8] == 0 && !value[STATUS_RUNNING], $sformatf("STATUS %08h after a core reset", value));
    wait_status(STATUS_READY, 1, 4 * CLEAR_CYCLES);

    // Run again
    short_run("run after a core reset", 1);
  endtask

  // Short run
  task automatic short_run(string what, int rotations);
    logic [31:0] slots;
    logic [31:0] drops;
    stop_link_at_boundary();
    write_register(REGISTER_STATUS, 32'hFFFF_FFFF);
    write_case_registers();
    write_register(REGISTER_SUBINT, 100);
    start_run();
    start_link(rotations);
    wait_link_stopped();
    wait_core(BLOCK_CYCLES + 200);
    read_register(REGISTER_SLOTS, slots);
    read_register(REGISTER_DROPS, drops);
    check(slots == 32'(256 * rotations), $sformatf("%s: SLOTS %0d after %0d rotations", what, slots, rotations));
    check(drops == 0, $sformatf("%s: DROPS %0d", what, drops));
    expect_clean_status(what);
    stop_run();
  endtask

  // Minimum-length resets
  task automatic test_reset_min();
    string names [4];
    logic [31:0] previous;
    logic [31:0] written;
    logic [31:0] value;
    logic [31:0] unused;
    bit completed;
    budget(SETUP_CYCLES + 16 * rotation_cycles);
    names = '{"register reset", "link reset", "core reset", "all three resets"};
    load_case("periodic");
    require_kind(CASE_PERIODIC);
    reset_all();
    check_identity();

    // Sweep the register handshake
    say("register reset at each cycle of a register write");
    read_register(REGISTER_PHASE_LO, previous);
    for (int delay = 0; delay < 14; delay++) begin
      written = ~previous;
      fork
        register_access(1, REGISTER_PHASE_LO, written, 0, unused, completed);
        begin
          wait (reg_req);
          repeat (delay) @(posedge clk_reg);
          #(real'(random_range(1, 49)));
          rst_reg_n = 0;
          #200;
          rst_reg_n = 1;
        end
      join
      read_register(REGISTER_PHASE_LO, value);
      check(value == previous || value == written, $sformatf("register reset %0d cycles into a write: PHASE_LO %08h, neither %08h nor %08h",
                                                           delay, value, previous, written));
      previous = value;
    end

    // Sweep from the core side
    say("core reset at each cycle of a register write");
    for (int delay = 0; delay < 56; delay++) begin
      written = {random_word() | 32'h0001_0001};
      fork
        register_access(1, REGISTER_PHASE_HI, written, 0, unused, completed);
        begin
          wait (reg_req);
          repeat (delay) @(posedge clk_core);
          #(real'(random_range(1, 10)));
          rst_core_n = 0;
          #200;
          rst_core_n = 1;
        end
      join
      check(completed, $sformatf("register write with a core reset %0d cycles in was cut short", delay));
      read_register(REGISTER_PHASE_HI, value);
      check(value == 0 || value == written, $sformatf("core reset %0d cycles into a write: PHASE_HI %08h, neither 0 nor %08h",
                                                      delay, value, written));
    end

    // Sweep the FIFO write
    say("link and core resets at each cycle of a FIFO write");
    start_link(-1);
    for (int delay = 0; delay < 6; delay++) begin
      @(posedge clk_link);
      link_realign_index = link_index + 3;
      wait_core(40);
      @(posedge clk_link iff link_valid);
      repeat (delay) @(posedge clk_link);
      #(real'(random_range(1, 19)));
      rst_link_n = 0;
      #200;
      @(posedge clk_link);
      link_release_request = 1;
      wait_core(60);
    end
    for (int delay = 0; delay < 16; delay++) begin
      @(posedge clk_link);
      link_realign_index = link_index + 3;
      wait_core(40);
      @(posedge clk_link iff link_valid);
      repeat (delay) @(posedge clk_core);
      #(real'(random_range(1, 10)));
      rst_core_n = 0;
      #200;
      rst_core_n = 1;
      wait_core(60);
    end
    wait_status(STATUS_READY, 1, 4 * CLEAR_CYCLES);

    // Resets alone and together
    for (int which = 0; which < 4; which++) begin

      // Run to a random point
      // The first rotation of this run also shows that the block works after the previous resets.
      stop_link_at_boundary();
      write_register(REGISTER_STATUS, 32'hFFFF_FFFF);
      write_case_registers();
      write_register(REGISTER_SUBINT, 100);
      start_run();
      start_link(-1);
      wait_link_position(1, 40);
      read_register(REGISTER_SLOTS, value);
      check(value > 0, $sformatf("run before the %s: no slot counted after a whole rotation", names[which]));
      expect_register(REGISTER_DROPS, 0, $sformatf("run before the %s", names[which]));
      expect_clean_status($sformatf("run before the %s", names[which]));
      background_registers = 1;
      wait_core(random_range(0, 1500));

      // Reset of the minimum length
      say($sformatf("%s of 200 ns", names[which]));
      #(real'(random_range(0, 50)));
      if (which == 2 || which == 3) rst_core_n = 0;
      if (which == 1 || which == 3) rst_link_n = 0;
      if (which == 0 || which == 3) rst_reg_n = 0;
      #200;
      rst_core_n = 1;
      rst_link_n = 1;
      rst_reg_n = 1;
      quiet_registers();
      if (which == 2 || which == 3) begin
        wait_status(STATUS_READY, 1, 4 * CLEAR_CYCLES);
      end
      if (which == 1) begin
        expect_status(STATUS_LINK_LOST, 1, "link reset during a run");
      end
      if (which == 0) begin
        expect_status(STATUS_RUNNING, 1, "register reset alone");
        expect_status(STATUS_LINK_LOST, 0, "register reset alone");
      end

      // Register read-back
      written = random_word() & 32'h00FF_FFFF;
      write_register(REGISTER_SUBINT, written);
      expect_register(REGISTER_SUBINT, written, $sformatf("read-back after a %s", names[which]));
      check_identity();
      write_register(REGISTER_CTRL, 0);
      wait_status(STATUS_RUNNING, 0, 3 * rotation_cycles);
    end
    short_run("short run after all three resets", 1);
  endtask

  // Frames in the wrong places
  task automatic test_link_errors();
    logic [31:0] slots;
    logic [31:0] later;
    budget(SETUP_CYCLES + 13 * rotation_cycles);
    load_case("periodic");
    require_kind(CASE_PERIODIC);
    reset_all();
    check_identity();
    write_case_registers();
    write_register(REGISTER_SUBINT, 100);

    // Misaligned frames before a run
    say("misaligned frames before a run");
    @(posedge clk_link);
    link_garbage = 1;
    link_enabled = 1;
    repeat (1500) @(posedge clk_link);
    link_garbage = 0;
    link_index = 0;
    link_stop_rotation = link_rotation + 2;
    wait_link_stopped();
    expect_status(STATUS_LINK_LOST, 0, "misaligned frames before a run");
    expect_status(STATUS_RUNNING, 0, "misaligned frames before a run");
    expect_register(REGISTER_DROPS, 0, "misaligned frames before a run");

    // Frames without link_valid
    start_run();
    start_link(-1);
    say("frames without link_valid during a run");
    for (int stray = 0; stray < 10; stray++) begin
      repeat (random_range(50, 200)) @(posedge clk_link);
      link_stray_frame = 1;
    end
    wait_link_position(2, 10);
    expect_status(STATUS_LINK_LOST, 0, "frames without link_valid");
    expect_status(STATUS_RUNNING, 1, "frames without link_valid");

    // Realign after 1000 samples
    say("link_frame after 1000 samples of rotation 2");
    @(posedge clk_link);
    link_realign_index = 1000;
    wait_status(STATUS_LINK_LOST, 1, 2 * rotation_cycles);
    wait_status(STATUS_RUNNING, 0, 3 * rotation_cycles);
    expect_register(REGISTER_CTRL, 0, "CTRL after a realignment ended the run");
    read_register(REGISTER_SLOTS, slots);
    check(slots == 512, $sformatf("realignment: SLOTS %0d, expected the 2 whole rotations before it", slots));
    expect_register(REGISTER_DROPS, 0, "DROPS after the realignment");
    wait_core(BLOCK_CYCLES);
    read_register(REGISTER_SLOTS, later);
    check(later == slots, $sformatf("realignment: SLOTS went on from %0d to %0d after the run ended", slots, later));
    stop_link_at_boundary();
    clear_sticky(STATUS_LINK_LOST);

    // Frame at sample 300
    say("link_frame at sample 300 of rotation 0");
    start_run();
    start_link(-1);
    link_realign_index = 300;
    wait_status(STATUS_LINK_LOST, 1, 2 * rotation_cycles);
    wait_status(STATUS_RUNNING, 0, 3 * rotation_cycles);
    expect_register(REGISTER_SLOTS, 0, "frame at sample 300 of rotation 0");
    stop_link_at_boundary();
    clear_sticky(STATUS_LINK_LOST);

    // Frame on sample 1023
    say("link_frame on the last sample of rotation 1");
    start_run();
    start_link(-1);
    wait_link_position(1, 10);
    @(posedge clk_link);
    link_realign_index = 1023;
    wait_status(STATUS_LINK_LOST, 1, 3 * rotation_cycles);
    wait_status(STATUS_RUNNING, 0, 3 * rotation_cycles);
    expect_register(REGISTER_SLOTS, 256, "frame on the last sample of rotation 1");
    stop_link_at_boundary();
    clear_sticky(STATUS_LINK_LOST);
    expect_register(REGISTER_DROPS, 0, "DROPS after the frame errors");
  endtask

  // Dump stalls
  task automatic test_dump_stall();
    int rotations;
    int gaps;
    int late_rotations;
    logic [31:0] status;
    logic [31:0] slots;
    configuration_t run_settings;
    configuration_t later_settings;
    budget(SETUP_CYCLES + 14 * rotation_cycles + 3 * DUMP_CYCLES);
    load_case("periodic");
    require_kind(CASE_PERIODIC);
    reset_all();
    check_identity();

    // Restart in a rotation
    // The run is stopped while its only rotation is issued and started again at once, with the case's
    // configuration written before the start and another one after it. The run must use the case's.
    later_settings = random_configuration(9);
    later_settings.subint = 24'd3;
    write_register(REGISTER_SUBINT, 100);
    start_run();
    say("run stopped and started again while its rotation is issued, configuration written on both sides of the start");
    start_link(1);
    wait_link_stopped();
    wait_core(100);
    write_register(REGISTER_CTRL, 0);
    write_case_registers();
    write_register(REGISTER_SUBINT, 2);
    write_register(REGISTER_CTRL, 1);
    write_configuration(later_settings);
    read_register(REGISTER_SLOTS, slots);
    say($sformatf("SLOTS %0d after the writes", slots));
    check(slots > 0 && slots < 256, $sformatf("restart in a rotation: SLOTS %0d after the writes, the rotation is no longer issued", slots));
    expect_configuration(later_settings, "configuration written after a start");
    wait_status(STATUS_ACCEPTING, 1, BLOCK_CYCLES + 2 * CLEAR_CYCLES);
    start_link(-1);

    // Stall and toggle dump_ready
    say("dump_ready held low, then toggling");
    ready_stall_beat = 0;
    ready_stall_cycles = 2000;
    ready_percent = 50;
    await_dump_start(8 * rotation_cycles, rotations, gaps);
    check(rotations == 2 && gaps == 1, $sformatf("first dump: DUMP_ROTATIONS %0d, DUMP_GAPS %0d", rotations, gaps));
    check(ready_stall_cycles == 0, "the first beat was taken while dump_ready was held low");
    wait (dump_count >= 2048);
    ready_percent = 100;
    ready_stall_beat = 20000;
    ready_stall_cycles = 1000;
    await_dump_end();
    check(ready_stall_cycles == 0, "beat 20000 was taken while dump_ready was held low");
    dumps.compare("dump under a stalling host", FROM_PERIODIC, 0, rotations, gaps);

    // Await the postponed swap
    await_dump_start(4 * rotation_cycles, late_rotations, gaps);
    say($sformatf("postponed sub-integration of %0d rotations", late_rotations));
    check(late_rotations > 2 && gaps == 0, $sformatf("postponed sub-integration: DUMP_ROTATIONS %0d, DUMP_GAPS %0d", late_rotations, gaps));
    expect_status(STATUS_SWAP_LATE, 1, "swap postponed by a dump");
    end_link_rotation();

    // Restart during a held dump
    // The host holds the dump while the run is stopped, configured, started and configured again, so the start
    // clear waits for the dump. The run must use the configuration written before its start.
    say("run stopped, configured and started during a held dump, then configured again");
    run_settings = random_configuration(7);
    run_settings.subint = 24'd2;
    later_settings = random_configuration(11);
    later_settings.shift = ~run_settings.shift;
    later_settings.subint = 24'd3;
    ready_stall_beat = dump_count + 2;
    ready_stall_cycles = 1 << 30;
    stop_run();
    write_configuration(run_settings);
    write_register(REGISTER_CTRL, 1);
    expect_status(STATUS_RUNNING, 1, "start written during a held dump");
    write_configuration(later_settings);
    expect_configuration(later_settings, "configuration written after a start");
    read_register(REGISTER_STATUS, status);
    check(status[STATUS_DUMPING] && !status[STATUS_ACCEPTING] && dump_count == ready_stall_beat,
          $sformatf("the dump was not held through the restart (STATUS %08h, beat %0d)", status, dump_count));
    ready_stall_cycles = 0;
    for (int poll = 0; poll < 4; poll++) begin
      read_register(REGISTER_STATUS, status);
      if (dump_in_progress) begin
        check(!status[STATUS_ACCEPTING], $sformatf("ACCEPTING before the dump ended (STATUS %08h)", status));
      end
      wait_core(2000);
    end
    await_dump_end();
    dumps.compare("postponed sub-integration", FROM_PERIODIC, 0, late_rotations, 0);
    wait_status(STATUS_ACCEPTING, 1, 4 * CLEAR_CYCLES);
    clear_sticky(STATUS_SWAP_LATE);

    // Run with the configuration written before its start
    say("run with the configuration written before its start, SUBINT 2");
    model.start_run(run_settings);
    start_link(4);
    await_dump_start(5 * rotation_cycles, rotations, gaps);
    check(rotations == 2 && gaps == 1, $sformatf("run started during a dump: DUMP_ROTATIONS %0d, DUMP_GAPS %0d", rotations, gaps));
    await_dump_end();
    model.add_rotation(0, 1, 0);
    model.add_rotation(1, 0, 0);
    dumps.compare("run started during a dump", FROM_MODEL, 0, 0, 0);
    expect_clean_status("run started during a dump");
  endtask

  // Register file
  task automatic test_registers();
    logic [7:0] writable [12];
    logic [31:0] masks [12];
    logic [7:0] read_only [7];
    logic [7:0] unmapped [10];
    logic [31:0] value;
    logic [31:0] pattern;
    int rotations;
    int gaps;
    budget(SETUP_CYCLES + 9 * rotation_cycles);
    writable = '{REGISTER_SUBINT, REGISTER_SHIFT, REGISTER_PHASE_LO, REGISTER_PHASE_HI, REGISTER_FREQ_0, REGISTER_FREQ_1,
                 REGISTER_FREQ_2, REGISTER_FDOT, 8'h0B, 8'h0C, 8'h0D, 8'h0E};
    masks = '{32'h00FF_FFFF, 32'h0000_0007, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
              32'h0000_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
    read_only = '{REGISTER_ID, REGISTER_DROPS, REGISTER_SUBINTS, REGISTER_DUMP_ROTATIONS, REGISTER_DUMP_GAPS, REGISTER_SLOTS,
                  REGISTER_BUSY_CYCLES};
    unmapped = '{8'h15, 8'h16, 8'h1F, 8'h21, 8'h23, 8'h44, 8'h81, 8'h8B, 8'hC2, 8'hFF};
    reset_all();

    // Reset values
    say("reset values");
    for (int address = 0; address <= int'(REGISTER_LAST); address++) begin
      logic [31:0] expected;
      case (8'(address))
        REGISTER_ID: expected = IDENTITY;
        REGISTER_STATUS: expected = 32'd1 << STATUS_READY;
        REGISTER_SUBINT: expected = 1;
        default: expected = 0;
      endcase
      expect_register(8'(address), expected, "reset value");
    end
    for (int index = 0; index < 10; index++) begin
      expect_register(unmapped[index], 0, "unmapped address");
    end

    // Read-back of every configuration bit
    say("read-back of the configuration registers");
    for (int index = 0; index < 12; index++) begin
      write_register(writable[index], 32'hFFFF_FFFF);
      expect_register(writable[index], masks[index], "all ones");
      pattern = random_word();
      write_register(writable[index], pattern);
      expect_register(writable[index], pattern & masks[index], "random value");
      write_register(writable[index], 0);
      expect_register(writable[index], 0, "zero");
    end

    // Write read-only addresses
    say("writes to read-only and unmapped addresses");
    for (int index = 0; index < 7; index++) begin
      write_register(read_only[index], 32'hFFFF_FFFF);
    end
    for (int index = 0; index < 10; index++) begin
      write_register(unmapped[index], 32'hFFFF_FFFF);
      expect_register(unmapped[index], 0, "unmapped address after a write");
    end
    for (int address = 0; address <= int'(REGISTER_LAST); address++) begin
      logic [31:0] expected;
      case (8'(address))
        REGISTER_ID: expected = IDENTITY;
        REGISTER_STATUS: expected = 32'd1 << STATUS_READY;
        default: expected = 0;
      endcase
      expect_register(8'(address), expected, "after writes elsewhere");
    end

    // Write STATUS
    write_register(REGISTER_STATUS, 32'hFFFF_FFFF);
    expect_register(REGISTER_STATUS, 32'd1 << STATUS_READY, "STATUS after a write of ones");

    // Write SUBINT while running
    say("SUBINT written during a run takes effect at the next start");
    write_register(REGISTER_SUBINT, 3);
    write_register(REGISTER_CTRL, 1);
    expect_register(REGISTER_CTRL, 1, "CTRL read-back");
    expect_status(STATUS_RUNNING, 1, "run requested");
    expect_status(STATUS_READY, 0, "run requested");
    wait_status(STATUS_ACCEPTING, 1, 4 * CLEAR_CYCLES);
    start_link(3);
    wait_link_position(0, 300);
    write_register(REGISTER_SUBINT, 0);
    expect_register(REGISTER_SUBINT, 0, "SUBINT written during a run");
    wait_link_stopped();
    drain(1);
    expect_register(REGISTER_SUBINTS, 0, "SUBINTS when the new SUBINT must wait");
    expect_status(STATUS_DUMPING, 0, "SUBINT written during a run");

    // Check the counters
    write_register(REGISTER_CTRL, 0);
    expect_register(REGISTER_CTRL, 0, "CTRL after a stop");
    wait_status(STATUS_RUNNING, 0, 3 * rotation_cycles);
    wait_status(STATUS_READY, 1, 2000);
    expect_register(REGISTER_SLOTS, 768, "SLOTS after the first run");
    expect_register(REGISTER_DROPS, 0, "DROPS after the first run");
    read_register(REGISTER_BUSY_CYCLES, value);
    check(value >= 32'(3 * BLOCK_CYCLES) && value < 32'(3 * BLOCK_CYCLES + 300), $sformatf("BUSY_CYCLES %0d for three rotations", value));
    expect_clean_status("first run");

    // Run with SUBINT 0
    start_run();
    expect_register(REGISTER_SLOTS, 0, "SLOTS at a run start");
    expect_register(REGISTER_SUBINTS, 0, "SUBINTS at a run start");
    expect_register(REGISTER_BUSY_CYCLES, 0, "BUSY_CYCLES at a run start");
    start_link(2);
    await_dump_start(6 * rotation_cycles, rotations, gaps);
    check(rotations == 1 && gaps == 1, $sformatf("second run with SUBINT 0: DUMP_ROTATIONS %0d, DUMP_GAPS %0d", rotations, gaps));
    expect_register(REGISTER_SUBINTS, 1, "SUBINTS after the first swap");

    // Clear LINK_LOST
    say("LINK_LOST and its write-one-to-clear");
    wait_link_stopped();
    @(posedge clk_link);
    link_stop_rotation = -1;
    link_realign_index = 200;
    link_enabled = 1;
    wait_status(STATUS_LINK_LOST, 1, 2 * rotation_cycles);
    expect_register(REGISTER_CTRL, 0, "CTRL after LINK_LOST");
    write_register(REGISTER_STATUS, 32'hFFFF_FFFF & ~(32'd1 << STATUS_LINK_LOST));
    expect_status(STATUS_LINK_LOST, 1, "writes of 1 to the other bits");
    clear_sticky(STATUS_LINK_LOST);
    stop_link_at_boundary();
  endtask

  // Bin changes among slots first to last from a phase, numbered from base
  function automatic string bin_changes(configuration_t settings, int engine, logic [63:0] start_phase, logic [79:0] start_frequency,
                                        int base, int first, int last);
    logic [63:0] slot_phase;
    logic [79:0] slot_frequency;
    int previous;
    string changes;
    slot_phase = start_phase;
    slot_frequency = start_frequency;
    changes = "";
    previous = -1;
    for (int slot = 0; slot <= last; slot++) begin
      int bin;
      bin = model.bin_of(slot_phase, settings.offset[engine]);
      if (slot >= first && slot > 0 && bin != previous) begin
        changes = {changes, $sformatf(" %0d", base + slot)};
      end
      previous = bin;
      model.step_predictor(slot_phase, slot_frequency, settings.derivative);
    end
    return (changes == "") ? " none" : changes;
  endfunction

  // Wait for a time
  task automatic wait_until(real time_ns);
    if ($realtime < time_ns) begin
      #(time_ns - $realtime);
    end
  endtask

  // Rotation after a drop
  // Rotations 1 and 2 come at the full link rate right behind rotation 0, so rotation 2 overtakes the reader of
  // rotation 0 and is dropped. Rotation 3 comes once rotation 0 has been read and is complete before rotation 1
  // ends, so it starts right behind it after one predictor jump. Bins of 6 slots repeat every three rotations, so a
  // bin change at rotation 1's slot 255 comes back at rotation 3's slot 1, and the transfers of that change, of
  // rotation 3's start and of its first change fall within a flush time unless the start waits.
  task automatic drop_before_bin_change();
    configuration_t settings;
    logic [63:0] slot_phase;
    logic [79:0] slot_frequency;
    logic [63:0] next_phase;
    logic [63:0] jump_phase;
    logic [79:0] jump_frequency;
    logic [31:0] step;
    logic [31:0] offset;
    logic [31:0] busy_before;
    logic [31:0] busy_after;
    logic [31:0] drops;
    int shifts [4];
    real sample_cycles;
    real full_rate_cycles;
    real nominal_cycles;
    real accepting_ns;
    real rotation_0_end_ns;
    real rotation_3_end_ns;
    real request_before;
    real request_after;
    real rotation_end;
    real gap;
    real rate;
    int rotations;
    int gaps;

    // Link timing in core cycles
    sample_cycles = link_period_ns / core_period_ns;
    full_rate_cycles = real'(ROTATION_SAMPLES) * sample_cycles;
    nominal_cycles = sample_cycles * real'(LINK_DENOMINATOR) / real'(LINK_NUMERATOR);

    // Check that the link can overtake the reader
    // Rotation 2 reaches its last word one full-rate rotation and 254 samples after rotation 0's last sample. At
    // 4 lag units rotation 0 has been read by then, and a rotation that follows a drop can never be complete
    // when the rotation before the drop ends.
    if (full_rate_cycles + 254.0 * sample_cycles + 200.0 > real'(ROTATION_START_DELAY + BLOCK_CYCLES)) begin
      say($sformatf("rotation after a drop: in a block of %0d cycles the link at its full rate cannot overtake the reader, case skipped",
                    BLOCK_CYCLES));
      return;
    end
    budget(core_cycles() + SETUP_CYCLES + 8192 + 3 * BLOCK_CYCLES + 5 * rotation_cycles + DUMP_CYCLES);

    // Place the bin edges
    // Bins of 6 slots, with a bin change at rotation 1's slot 255 in engine 0. The other engines have their
    // changes one and two slots later and one slot earlier.
    settings = '0;
    settings.phase = {random_word(), random_word()};
    settings.frequency = 80'((81'd1 << 80) / 81'd768);
    settings.subint = 24'd7;
    slot_phase = model.phase_at_slot(settings, 510);
    next_phase = model.phase_at_slot(settings, 511);
    step = next_phase[47:16] - slot_phase[47:16];
    offset = (32'd64 << 25) - slot_phase[47:16] - step / 2;
    shifts = '{0, 1, 2, -1};
    for (int engine = 0; engine < 4; engine++) begin
      settings.offset[engine] = offset - 32'(shifts[engine]) * step;
    end

    // Find rotation 3's phase after the jump
    jump_phase = settings.phase;
    jump_frequency = settings.frequency;
    for (int slot = 0; slot < 2 * BLOCK_SLOTS; slot++) begin
      model.step_predictor(jump_phase, jump_frequency, settings.derivative);
    end
    model.jump_predictor(jump_phase, jump_frequency, settings.derivative);

    // Report the bin changes
    slot_phase = settings.phase;
    slot_frequency = settings.frequency;
    for (int slot = 0; slot < BLOCK_SLOTS + 240; slot++) begin
      model.step_predictor(slot_phase, slot_frequency, settings.derivative);
    end
    for (int engine = 0; engine < 4; engine++) begin
      say($sformatf("engine %0d: bin changes at rotation 1 slots%s, at rotation 3 slots%s", engine,
                    bin_changes(settings, engine, slot_phase, slot_frequency, 240, 10, 15),
                    bin_changes(settings, engine, jump_phase, jump_frequency, 0, 0, 7)));
    end
    check(bin_changes(settings, 0, slot_phase, slot_frequency, 240, 10, 15) == " 255",
          "rotation after a drop: engine 0 has no lone bin change at rotation 1's slot 255");
    check(bin_changes(settings, 0, jump_phase, jump_frequency, 0, 0, 7) == " 1 7",
          "rotation after a drop: engine 0 has no bin change at rotation 3's slot 1");

    // Start the run
    random_stream(8);
    write_configuration(settings);
    start_run();
    accepting_ns = $realtime;
    model.start_run(settings);
    say("link idle for 8192 cycles, then rotation 0 at 22 Msps and rotations 1 and 2 at the full rate");
    wait_core(8192);
    start_link(1);
    wait_link_stopped();
    rotation_0_end_ns = $realtime - link_period_ns;
    resume_link(3, 1, 1);
    wait_link_stopped();

    // Read the busy count in rotation 1
    wait_until(rotation_0_end_ns + real'(ROTATION_START_DELAY + BLOCK_CYCLES + 100) * core_period_ns);
    read_register(REGISTER_BUSY_CYCLES, busy_before);
    request_before = host_request_ns;
    rotation_end = request_before / core_period_ns + real'(2 * BLOCK_CYCLES) - real'(busy_before);
    check(busy_before > 32'(BLOCK_CYCLES) && busy_before < 32'(2 * BLOCK_CYCLES),
          $sformatf("rotation after a drop: BUSY_CYCLES %0d is not within rotation 1", busy_before));

    // Send rotation 3 once rotation 0 has been read
    wait_until(rotation_0_end_ns + real'(BLOCK_CYCLES + 300) * core_period_ns);
    say($sformatf("rotation 3 at the full rate, %0.0f cycles after rotation 0's last sample", ($realtime - rotation_0_end_ns) / core_period_ns));
    resume_link(4, 1, 1);
    wait_link_stopped();
    rotation_3_end_ns = $realtime - link_period_ns;
    rate = real'(4 * ROTATION_SAMPLES) / ((rotation_3_end_ns - accepting_ns) / 1000.0);
    say($sformatf("link average %0.2f Msps from ACCEPTING to rotation 3's last sample", rate));
    check(rate <= 22.0, $sformatf("rotation after a drop: the link averaged %0.2f Msps, above 22", rate));
    say($sformatf("rotation 3 complete %0.0f cycles before rotation 1 ends", rotation_end - rotation_3_end_ns / core_period_ns));
    check(rotation_3_end_ns / core_period_ns + 100.0 < rotation_end, "rotation after a drop: rotation 3 was not complete before rotation 1 ended");

    // Send rotations 4 to 7 at 22 Msps
    // Rotation 4 waits until it cannot overtake the reader of rotation 1.
    wait_until(rotation_0_end_ns + (real'(ROTATION_START_DELAY + 2 * BLOCK_CYCLES + 200) - 254.0 * nominal_cycles) * core_period_ns);
    resume_link(8, LINK_NUMERATOR, LINK_DENOMINATOR);

    // Read the busy count in rotation 3
    wait_until(rotation_0_end_ns + real'(ROTATION_START_DELAY + 2 * BLOCK_CYCLES + BLOCK_CYCLES / 4) * core_period_ns);
    read_register(REGISTER_BUSY_CYCLES, busy_after);
    request_after = host_request_ns;
    check(busy_after > 32'(2 * BLOCK_CYCLES) && busy_after < 32'(3 * BLOCK_CYCLES),
          $sformatf("rotation after a drop: BUSY_CYCLES %0d is not within rotation 3", busy_after));
    gap = (request_after - request_before) / core_period_ns - real'(busy_after - busy_before);
    say($sformatf("rotation 3 began about %0.0f cycles after rotation 1's last slot", gap));
    check(gap < real'(FLUSH_CYCLES), $sformatf("rotation after a drop: rotation 3 began %0.0f cycles after rotation 1", gap));

    // Dump rotations 0 to 6
    await_dump_start(6 * rotation_cycles, rotations, gaps);
    check(rotations == 6 && gaps == 2, $sformatf("rotation after a drop: DUMP_ROTATIONS %0d, DUMP_GAPS %0d", rotations, gaps));
    read_register(REGISTER_DROPS, drops);
    check(drops == 1, $sformatf("rotation after a drop: DROPS %0d", drops));
    await_dump_end();
    for (int rotation = 0; rotation < 7; rotation++) begin
      if (rotation == 2) begin
        model.drop_rotation();
      end else begin
        model.add_rotation(rotation, rotation == 0 || rotation == 3, 0);
      end
    end
    dumps.compare("rotation after a drop", FROM_MODEL, 0, 0, 0);
    expect_clean_status("rotation after a drop");
  endtask

  // Short bins
  task automatic test_overrun();
    configuration_t settings;
    int bin_slots;
    budget(SETUP_CYCLES + 6 * rotation_cycles + DUMP_CYCLES);
    reset_all();
    check_identity();

    // Bins of at most 24 cycles
    // Transfers then come faster than the flush writes them at every slot length. That is one slot at two lag units.
    bin_slots = 24 / cs_pkg::SLOT_CYCLES;
    say($sformatf("bins of %0d slots", bin_slots));
    settings = random_configuration(bin_slots);
    settings.derivative = 0;
    settings.subint = 100;
    random_stream(1);
    write_configuration(settings);
    start_run();
    start_link(1);
    wait_link_stopped();
    drain(1);
    expect_status(STATUS_OVERRUN, 1, $sformatf("bins of %0d slots", bin_slots));
    expect_register(REGISTER_SLOTS, 256, $sformatf("SLOTS with bins of %0d slots", bin_slots));
    clear_sticky(STATUS_OVERRUN);
    stop_run();

    // Run with 5-slot bins
    flush_pileup();

    // Rotation after a drop
    stop_run();
    drop_before_bin_change();
  endtask

  // Clocks and the run

  initial begin : main
    real core_start;
    real link_start;
    real register_start;

    // The design's own checks judge nothing until the resets have reached every synchronizer: from a
    // random start, an engine's synchronized reset can stand high over random state until then
    $assertoff;

    // Quiet inputs, resets asserted
    rst_core_n = 0;
    rst_link_n = 0;
    rst_reg_n = 0;
    clk_core = 0;
    clk_link = 0;
    clk_reg = 0;
    link_valid = 0;
    link_frame = 0;
    link_data = 0;
    dump_ready = 1;
    reg_req = 0;
    reg_we = 0;
    reg_addr = 0;
    reg_wdata = 0;
    scan_enable = 0;
    scan_mode = 0;
    scan_in = 0;

    // Plusargs
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B);
    if (random_state == 0) begin
      random_state = 1;
    end

    // Rotation at the nominal link rate and the fast link's share of clk_link cycles
    rotation_cycles = int'($ceil(real'(ROTATION_SAMPLES * LINK_DENOMINATOR) * link_period_ns / (real'(LINK_NUMERATOR) * core_period_ns)));
    if (rotation_cycles < BLOCK_CYCLES) begin
      rotation_cycles = BLOCK_CYCLES;
    end
    fast_link_numerator = int'(4.0 * link_period_ns / (real'(cs_pkg::SLOT_CYCLES) * core_period_ns) * (1.0 + FAST_LINK_EXCESS)
                               * real'(FAST_LINK_DENOMINATOR));
    say($sformatf("run %s, seed %0d, clk_core %0.3f ns, %0d lag units", test_name, seed, core_period_ns, cs_pkg::LAG_UNITS));

    // Clocks from random phases
    core_start = core_period_ns * real'(random_range(0, 999)) / 1000.0;
    link_start = link_period_ns * real'(random_range(0, 999)) / 1000.0;
    register_start = register_period_ns * real'(random_range(0, 999)) / 1000.0;
    fork
      begin
        #(core_start);
        forever begin
          #(core_period_ns / 2.0);
          clk_core = ~clk_core;
        end
      end
      begin
        #(link_start);
        forever begin
          #(link_period_ns / 2.0);
          clk_link = ~clk_link;
        end
      end
      begin
        #(register_start);
        forever begin
          #(register_period_ns / 2.0);
          clk_reg = ~clk_reg;
        end
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "fastlink": test_fastlink();
      "flush": test_flush();
      "derivative": test_derivative();
      "saturation": test_saturation();
      "clamp": test_clamp();
      "resets": test_resets();
      "reset_min": test_reset_min();
      "link_errors": test_link_errors();
      "dump_stall": test_dump_stall();
      "registers": test_registers();
      "overrun": test_overrun();
      default: stop_now($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
