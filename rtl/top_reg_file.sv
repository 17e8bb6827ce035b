// Register file
module top_reg_file (
  input  logic             clk_core,
  input  logic             rst_core_n,
  input  logic             scan_enable,
  input  logic             request,
  input  logic             payload_we,
  input  logic [7:0]       payload_addr,
  input  logic [31:0]      payload_wdata,
  output logic             acknowledge,
  output logic [31:0]      read_data,
  output logic             control_write,
  output logic             control_run,
  input  logic             run_end,
  input  logic             run_end_link,
  input  logic             running,
  input  logic             accepting,
  input  logic             rotation_active,
  input  logic             dump_running,
  input  logic             engines_ready,
  input  logic             config_capture,
  input  logic             config_latch,
  input  logic             saturated,
  input  logic             overrun,
  input  logic             swap_late,
  input  logic [31:0]      drops,
  input  logic [31:0]      subints,
  input  logic [31:0]      dump_rotations,
  input  logic [31:0]      dump_gaps,
  input  logic [31:0]      slots,
  input  logic [31:0]      busy_cycles,
  output logic [63:0]      phase_value,
  output logic [79:0]      freq_value,
  output logic [31:0]      fdot_value,
  output logic [23:0]      subint,
  output logic [2:0]       shift,
  output logic [3:0][31:0] offset
);

  import cs_pkg::*;

  localparam logic [31:0] IDENTITY = 32'h4353_0100 + 32'(LAG_UNITS);

  // Register addresses
  localparam logic [7:0] ADDRESS_ID             = 8'h00;
  localparam logic [7:0] ADDRESS_CTRL           = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS         = 8'h02;
  localparam logic [7:0] ADDRESS_SUBINT         = 8'h03;
  localparam logic [7:0] ADDRESS_SHIFT          = 8'h04;
  localparam logic [7:0] ADDRESS_PHASE_LO       = 8'h05;
  localparam logic [7:0] ADDRESS_PHASE_HI       = 8'h06;
  localparam logic [7:0] ADDRESS_FREQ_0         = 8'h07;
  localparam logic [7:0] ADDRESS_FREQ_1         = 8'h08;
  localparam logic [7:0] ADDRESS_FREQ_2         = 8'h09;
  localparam logic [7:0] ADDRESS_FDOT           = 8'h0A;
  localparam logic [7:0] ADDRESS_OFFSET0        = 8'h0B;
  localparam logic [7:0] ADDRESS_DROPS          = 8'h0F;
  localparam logic [7:0] ADDRESS_SUBINTS        = 8'h10;
  localparam logic [7:0] ADDRESS_DUMP_ROTATIONS = 8'h11;
  localparam logic [7:0] ADDRESS_DUMP_GAPS      = 8'h12;
  localparam logic [7:0] ADDRESS_SLOTS          = 8'h13;
  localparam logic [7:0] ADDRESS_BUSY_CYCLES    = 8'h14;

  // Handshake
  logic        request_synced;
  logic        request_taken;
  logic        request_rise;
  logic        access;
  logic        access_we;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic        write_enable;
  logic        clk_access;

  // Written registers
  logic [31:0]      phase_low_written;
  logic [31:0]      phase_high_written;
  logic [31:0]      freq0_written;
  logic [31:0]      freq1_written;
  logic [15:0]      freq2_written;
  logic [23:0]      subint_written;
  logic [2:0]       shift_written;
  logic [31:0]      offset_written [4];
  logic [31:0]      fdot_written;
  logic             run_written;

  // Configuration taken by the write that starts a run
  logic [63:0]      phase_started;
  logic [79:0]      freq_started;
  logic [31:0]      fdot_started;
  logic [23:0]      subint_started;
  logic [2:0]       shift_started;
  logic [3:0][31:0] offset_started;

  // Status
  logic       ready;
  logic [3:0] sticky;
  logic [3:0] sticky_clear;
  logic [3:0] sticky_set;
  logic [31:0] status_word;
  logic [31:0] read_word;

  // Write strobes and gated clocks
  logic [11:0] register_load;
  logic [11:0] clk_register;
  logic        control_load;
  logic        clk_started;
  logic        clk_active;
  logic        clk_read;

  // Synchronize the request
  sync_bit u_request_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (request),
    .q     (request_synced)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      request_taken <= 1'b0;
      access        <= 1'b0;
      acknowledge   <= 1'b0;
    end else begin
      request_taken <= request_synced;
      access        <= request_rise;
      acknowledge   <= request_synced && (acknowledge || access);
    end
  end

  assign request_rise = request_synced && !request_taken;

  // Copy the held payload into this clock
  clock_gate u_gate_access (
    .clk         (clk_core),
    .enable      (request_rise),
    .test_enable (scan_enable),
    .gated_clk   (clk_access)
  );

  always_ff @(posedge clk_access or negedge rst_core_n) begin
    if (!rst_core_n) begin
      access_we    <= 1'b0;
      access_addr  <= '0;
      access_wdata <= '0;
    end else begin
      access_we    <= payload_we;
      access_addr  <= payload_addr;
      access_wdata <= payload_wdata;
    end
  end

  assign write_enable = access && access_we;

  // Decode the configuration writes
  assign register_load[0] = write_enable && (access_addr == ADDRESS_SUBINT);
  assign register_load[1] = write_enable && (access_addr == ADDRESS_SHIFT);
  assign register_load[2] = write_enable && (access_addr == ADDRESS_PHASE_LO);
  assign register_load[3] = write_enable && (access_addr == ADDRESS_PHASE_HI);
  assign register_load[4] = write_enable && (access_addr == ADDRESS_FREQ_0);
  assign register_load[5] = write_enable && (access_addr == ADDRESS_FREQ_1);
  assign register_load[6] = write_enable && (access_addr == ADDRESS_FREQ_2);
  assign register_load[7] = write_enable && (access_addr == ADDRESS_FDOT);
  assign register_load[8] = write_enable && (access_addr == ADDRESS_OFFSET0);
  assign register_load[9] = write_enable && (access_addr == ADDRESS_OFFSET0 + 8'd1);
  assign register_load[10] = write_enable && (access_addr == ADDRESS_OFFSET0 + 8'd2);
  assign register_load[11] = write_enable && (access_addr == ADDRESS_OFFSET0 + 8'd3);
  assign control_load = write_enable && (access_addr == ADDRESS_CTRL);

  for (genvar group = 0; group < 12; group++) begin : gen_register_gate
    clock_gate u_gate (
      .clk         (clk_core),
      .enable      (register_load[group]),
      .test_enable (scan_enable),
      .gated_clk   (clk_register[group])
    );
  end

  // Hold the configuration as written
  always_ff @(posedge clk_register[0] or negedge rst_core_n) begin
    if (!rst_core_n) begin
      subint_written <= 24'd1;
    end else begin
      subint_written <= access_wdata[23:0];
    end
  end

  always_ff @(posedge clk_register[1] or negedge rst_core_n) begin
    if (!rst_core_n) begin
      shift_written <= '0;
    end else begin
      shift_written <= access_wdata[2:0];
    end
  end

  always_ff @(posedge clk_register[2] or negedge rst_core_n) begin
    if (!rst_core_n) begin
      phase_low_written <= '0;
    end else begin
      phase_low_written <= access_wdata;
    end
  end

  always_ff @(posedge clk_register[3] or negedge rst_core_n) begin
    if (!rst_core_n) begin
      phase_high_written <= '0;
    end else begin
      phase_high_written <= access_wdata;
    end
  end

  always_ff @(posedge clk_register[4] or negedge rst_core_n) begin
    if (!rst_core_n) begin
      freq0_written <= '0;
    end else begin
      freq0_written <= access_wdata;
    end
  end

  always_ff @(posedge clk_register[5] or negedge rst_core_n) begin
    if (!rst_core_n) begin
      freq1_written <= '0;
    end else begin
      freq1_written <= access_wdata;
    end
  end

  always_ff @(posedge clk_register[6] or negedge rst_core_n) begin
    if (!rst_core_n) begin
      freq2_written <= '0;
    end else begin
      freq2_written <= access_wdata[15:0];
    end
  end

  always_ff @(posedge clk_register[7] or negedge rst_core_n) begin
    if (!rst_core_n) begin
      fdot_written <= '0;
    end else begin
      fdot_written <= access_wdata;
    end
  end

  for (genvar channel = 0; channel < 4; channel++) begin : gen_offset
    logic [31:0] channel_offset;

    always_ff @(posedge clk_register[8 + channel] or negedge rst_core_n) begin
      if (!rst_core_n) begin
        channel_offset <= '0;
      end else begin
        channel_offset <= access_wdata;
      end
    end

    assign offset_written[channel] = channel_offset;
  end

  // Take the configuration at the write that starts a run. A run may start while the
  // previous one's last rotation or dump still uses the latched values below, and writes
  // after the start belong to the next run.
  clock_gate u_gate_started (
    .clk         (clk_core),
    .enable      (config_capture),
    .test_enable (scan_enable),
    .gated_clk   (clk_started)
  );

  always_ff @(posedge clk_started or negedge rst_core_n) begin
    if (!rst_core_n) begin
      phase_started  <= '0;
      freq_started   <= '0;
      fdot_started   <= '0;
      subint_started <= 24'd1;
      shift_started  <= '0;
      offset_started <= '0;
    end else begin
      phase_started  <= {phase_high_written, phase_low_written};
      freq_started   <= {freq2_written, freq1_written, freq0_written};
      fdot_started   <= fdot_written;
      subint_started <= subint_written;
      shift_started  <= shift_written;
      offset_started <= {offset_written[3], offset_written[2], offset_written[1], offset_written[0]};
    end
  end

  // The predictor loads these at the run's clear
  assign phase_value = phase_started;
  assign freq_value = freq_started;
  assign fdot_value = fdot_started;

  // Latch the engines' configuration at the run's clear
  clock_gate u_gate_active (
    .clk         (clk_core),
    .enable      (config_latch),
    .test_enable (scan_enable),
    .gated_clk   (clk_active)
  );

  always_ff @(posedge clk_active or negedge rst_core_n) begin
    if (!rst_core_n) begin
      subint <= 24'd1;
      shift  <= '0;
      offset <= '0;
    end else begin
      subint <= subint_started;
      shift  <= shift_started;
      offset <= offset_started;
    end
  end

  // Keep the last CTRL write until the run ends
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      run_written   <= 1'b0;
      control_write <= 1'b0;
      control_run   <= 1'b0;
    end else begin
      control_write <= control_load;
      control_run   <= access_wdata[0];
      if (run_end) begin
        run_written <= 1'b0;
      end else if (control_load) begin
        run_written <= access_wdata[0];
      end
    end
  end

  // Set and clear the sticky flags
  assign sticky_clear = (write_enable && (access_addr == ADDRESS_STATUS)) ? access_wdata[11:8] : 4'd0;
  assign sticky_set = {swap_late, overrun, saturated, run_end_link};

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      sticky <= '0;
    end else begin
      sticky <= (sticky & ~sticky_clear) | sticky_set;
    end
  end

  // Assemble the status word
  assign ready = !running && engines_ready && !rotation_active && !dump_running;
  assign status_word = {20'd0, sticky, 4'd0, dump_running, accepting, running, ready};

  // Select the read word
  always_comb begin
    case (access_addr)
      ADDRESS_ID:             read_word = IDENTITY;
      ADDRESS_CTRL:           read_word = {31'd0, run_written};
      ADDRESS_STATUS:         read_word = status_word;
      ADDRESS_SUBINT:         read_word = {8'd0, subint_written};
      ADDRESS_SHIFT:          read_word = {29'd0, shift_written};
      ADDRESS_PHASE_LO:       read_word = phase_low_written;
      ADDRESS_PHASE_HI:       read_word = phase_high_written;
      ADDRESS_FREQ_0:         read_word = freq0_written;
      ADDRESS_FREQ_1:         read_word = freq1_written;
      ADDRESS_FREQ_2:         read_word = {16'd0, freq2_written};
      ADDRESS_FDOT:           read_word = fdot_written;
      ADDRESS_OFFSET0:        read_word = offset_written[0];
      ADDRESS_OFFSET0 + 8'd1: read_word = offset_written[1];
      ADDRESS_OFFSET0 + 8'd2: read_word = offset_written[2];
      ADDRESS_OFFSET0 + 8'd3: read_word = offset_written[3];
      ADDRESS_DROPS:          read_word = drops;
      ADDRESS_SUBINTS:        read_word = subints;
      ADDRESS_DUMP_ROTATIONS: read_word = dump_rotations;
      ADDRESS_DUMP_GAPS:      read_word = dump_gaps;
      ADDRESS_SLOTS:          read_word = slots;
      ADDRESS_BUSY_CYCLES:    read_word = busy_cycles;
      default:                read_word = 32'd0;
    endcase
  end

  // Register the read word at the access
  clock_gate u_gate_read (
    .clk         (clk_core),
    .enable      (access),
    .test_enable (scan_enable),
    .gated_clk   (clk_read)
  );

  // No reset: the register port may copy this word into reg_rdata during a core reset
  // that follows the access, so the reset must not change it
  always_ff @(posedge clk_read) begin
    read_data <= read_word;
  end

endmodule
