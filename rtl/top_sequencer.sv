// Run and slot sequencer
module top_sequencer (
  input  logic            clk_core,
  input  logic            rst_core_n,
  input  logic            control_write,
  input  logic            control_run,
  input  logic [23:0]     subint,
  input  logic            link_in_reset,
  input  logic            link_lost,
  input  logic [1:0]      pending,
  input  logic [1:0]      pending_gap,
  input  logic [1:0][7:0] pending_drops,
  input  logic            predictor_idle,
  input  logic            dump_running,
  input  logic            engines_ready,
  output logic            running,
  output logic            accepting,
  output logic            rotation_active,
  output logic            run_start,
  output logic            run_clear,
  output logic            run_end,
  output logic            run_end_link,
  output logic            launch,
  output logic            jump,
  output logic            rotation_start,
  output logic            start_half,
  output logic            slot_start,
  output logic [7:0]      slot_index,
  output logic            slot_half,
  output logic            slot_gap,
  output logic            slot_set,
  output logic            slot_clear,
  output logic            swap,
  output logic            swap_set,
  output logic            swap_late,
  output logic [31:0]     slots,
  output logic [31:0]     busy_cycles,
  output logic [31:0]     subints,
  output logic [31:0]     dump_rotations,
  output logic [31:0]     dump_gaps
);

  import cs_pkg::*;

  localparam int CLEAR_GUARD = 32;
  localparam int ELAPSED_BITS = 25;

  // An engine's flush bank takes a new transfer at most 35 cycles after its own: up to two
  // cycles to the flush controller's first read issue, 16 issues every other cycle, then the
  // read and the capture (engine_flush_ctrl).
  localparam int FLUSH_BANK_CYCLES = 35;

  // Wait after the previous rotation's last slot before a rotation that follows a predictor
  // jump. The last bin change of the previous rotation comes at the latest at the start of its
  // slot 255, and after the jump the first bin change of the new rotation can come one slot
  // after its start. Starting the rotation JUMP_GAP cycles late keeps those two transfers
  // FLUSH_BANK_CYCLES apart, as bins of the shortest length keep them within a rotation, so
  // the transfer at the first bin change finds a free bank.
  localparam int JUMP_GAP = (FLUSH_BANK_CYCLES > 2 * SLOT_CYCLES) ? FLUSH_BANK_CYCLES - 2 * SLOT_CYCLES : 0;

  typedef enum logic [1:0] {
    RUN_IDLE,
    RUN_WAIT,
    RUN_CLEAR,
    RUN_ACTIVE
  } run_state_t;

  // Run state
  run_state_t run_state;
  logic       start_request;
  logic       stop_request;
  logic       link_failure;
  logic       end_now;
  logic       clear_now;
  logic       accepting_now;
  logic [5:0] clear_timer;
  logic       engines_ready_q;

  // Slot timing
  logic       in_progress;
  logic [4:0] slot_timer;
  logic       slot_due;
  logic       slot_next;
  logic       rotation_over;
  logic       last_launched;
  logic [5:0] rest_cycles;
  logic       jump_gap_met;

  // Next rotation
  logic       next_half;
  logic       pending_seen;
  logic [7:0] drops_needed;
  logic [7:0] jumps_done;
  logic       jumps_left;
  logic       gap_needed;

  // Sub-integration
  logic                    first_rotation;
  logic [ELAPSED_BITS-1:0] elapsed;
  logic [ELAPSED_BITS:0]   elapsed_sum;
  logic [ELAPSED_BITS-1:0] elapsed_candidate;
  logic [ELAPSED_BITS-1:0] elapsed_candidate_q;
  logic [ELAPSED_BITS-1:0] subint_effective;
  logic                    swap_due_q;
  logic                    swap_now;
  logic                    late_now;
  logic [31:0]             accepted_count;
  logic [31:0]             gap_count;

  // Counted events
  logic rotation_counted;
  logic restart_counted;
  logic gap_counted;
  logic swap_counted;
  logic busy_counted;

  // Decode run requests
  assign start_request = control_write && control_run && (run_state == RUN_IDLE);
  assign stop_request = control_write && !control_run && (run_state != RUN_IDLE);
  assign link_failure = (run_state != RUN_IDLE) && (link_in_reset || link_lost);
  assign end_now = stop_request || link_failure;
  assign clear_now = (run_state == RUN_WAIT) && !end_now && !in_progress && predictor_idle && !dump_running;
  assign accepting_now = (run_state == RUN_ACTIVE) && !end_now;

  assign running = (run_state != RUN_IDLE);
  assign accepting = (run_state == RUN_ACTIVE);
  assign rotation_active = in_progress;
  assign run_start = start_request;
  assign run_clear = clear_now;

  // Register the engines' readiness
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      engines_ready_q <= 1'b0;
    end else begin
      engines_ready_q <= engines_ready;
    end
  end

  // Step the run state
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      run_state   <= RUN_IDLE;
      clear_timer <= '0;
    end else begin
      case (run_state)
        RUN_IDLE: begin
          if (start_request) begin
            run_state <= RUN_WAIT;
          end
        end
        RUN_WAIT: begin
          if (end_now) begin
            run_state <= RUN_IDLE;
          end else if (clear_now) begin
            run_state   <= RUN_CLEAR;
            clear_timer <= '0;
          end
        end
        RUN_CLEAR: begin
          if (end_now) begin
            run_state <= RUN_IDLE;
          end else if (clear_timer != 6'(CLEAR_GUARD)) begin
            clear_timer <= clear_timer + 6'd1;
          end else if (engines_ready_q) begin
            run_state <= RUN_ACTIVE;
          end
        end
        default: begin
          if (end_now) begin
            run_state <= RUN_IDLE;
          end
        end
      endcase
    end
  end

  // Report the run's end
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      run_end      <= 1'b0;
      run_end_link <= 1'b0;
    end else begin
      run_end      <= end_now;
      run_end_link <= link_failure;
    end
  end

  // Find slot boundaries
  assign slot_due = in_progress && (slot_timer == 5'(SLOT_CYCLES));
  assign slot_next = slot_due && (slot_index != 8'd255);
  assign rotation_over = slot_due && (slot_index == 8'd255);
  assign last_launched = !in_progress || (slot_index == 8'd255);

  // Look at the next complete block
  assign start_half = next_half;
  assign drops_needed = pending_drops[next_half];
  assign gap_needed = pending_gap[next_half];
  assign jumps_left = (jumps_done != drops_needed);

  // Jump the predictor once for each dropped rotation
  assign jump = accepting_now && pending_seen && jumps_left && last_launched && predictor_idle;

  // Count the cycles since the previous rotation's last slot ended, from 1 in the cycle after
  // it, saturating; a run's first rotation has no previous one
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rest_cycles <= '1;
    end else if (clear_now) begin
      rest_cycles <= '1;
    end else if (rotation_over) begin
      rest_cycles <= 6'd1;
    end else if (!in_progress && (rest_cycles != '1)) begin
      rest_cycles <= rest_cycles + 6'd1;
    end
  end

  assign jump_gap_met = (JUMP_GAP == 0) || (!in_progress && (rest_cycles >= 6'(JUMP_GAP)));

  // Start the next rotation after the last slot's full period, and after a jump JUMP_GAP
  // cycles later
  assign rotation_start = accepting_now && pending_seen && !jumps_left && predictor_idle
                          && (!in_progress || rotation_over)
                          && ((drops_needed == 8'd0) || jump_gap_met);

  assign launch = rotation_start || slot_next;

  // Wait one cycle after a block arrives so the swap decision is settled
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pending_seen <= 1'b0;
    end else begin
      pending_seen <= pending[next_half] && !rotation_start && !clear_now;
    end
  end

  // Count jumps before the rotation
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      jumps_done <= '0;
    end else if (clear_now || rotation_start) begin
      jumps_done <= '0;
    end else if (jump) begin
      jumps_done <= jumps_done + 8'd1;
    end
  end

  // Time the slots
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      in_progress <= 1'b0;
      slot_timer  <= '0;
      slot_index  <= '0;
      slot_half   <= 1'b0;
      next_half   <= 1'b0;
    end else begin
      if (launch) begin
        in_progress <= 1'b1;
        slot_timer  <= 5'd1;
      end else if (rotation_over) begin
        in_progress <= 1'b0;
      end else if (in_progress && !slot_due) begin
        slot_timer <= slot_timer + 5'd1;
      end
      if (rotation_start) begin
        slot_index <= 8'd0;
        slot_half  <= next_half;
      end else if (slot_next) begin
        slot_index <= slot_index + 8'd1;
      end
      if (clear_now) begin
        next_half <= 1'b0;
      end else if (rotation_start) begin
        next_half <= !next_half;
      end
    end
  end

  // Register the slot strobes
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      slot_start <= 1'b0;
      slot_gap   <= 1'b0;
      slot_clear <= 1'b0;
    end else begin
      slot_start <= launch;
      slot_clear <= clear_now;
      if (launch) begin
        slot_gap <= rotation_start && gap_needed;
      end
    end
  end

  // Precompute the swap decision
  assign subint_effective = (subint == 24'd0) ? 25'd1 : {1'b0, subint};
  assign elapsed_sum = {1'b0, elapsed} + {18'd0, drops_needed} + 26'd1;
  assign elapsed_candidate = elapsed_sum[ELAPSED_BITS] ? '1 : elapsed_sum[ELAPSED_BITS-1:0];

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      elapsed_candidate_q <= '0;
      swap_due_q          <= 1'b0;
    end else begin
      elapsed_candidate_q <= elapsed_candidate;
      swap_due_q          <= !first_rotation && (elapsed_candidate >= subint_effective);
    end
  end

  // Swap unless a dump still holds the other set
  assign swap_now = rotation_start && swap_due_q && !dump_running;
  assign late_now = rotation_start && swap_due_q && dump_running;
  assign swap = swap_now;
  assign swap_set = slot_set;

  // Track the sub-integration
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      first_rotation <= 1'b1;
      elapsed        <= '0;
      slot_set       <= 1'b0;
    end else if (clear_now) begin
      first_rotation <= 1'b1;
      elapsed        <= '0;
      slot_set       <= 1'b0;
    end else if (rotation_start) begin
      first_rotation <= 1'b0;
      if (first_rotation || swap_now) begin
        elapsed <= '0;
      end else begin
        elapsed <= elapsed_candidate_q;
      end
      if (swap_now) begin
        slot_set <= !slot_set;
      end
    end
  end

  // Register the counted events, so that no wide counter follows the start logic
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rotation_counted <= 1'b0;
      restart_counted  <= 1'b0;
      gap_counted      <= 1'b0;
      swap_counted     <= 1'b0;
      busy_counted     <= 1'b0;
      swap_late        <= 1'b0;
    end else begin
      rotation_counted <= rotation_start;
      restart_counted  <= rotation_start && (first_rotation || swap_now);
      gap_counted      <= rotation_start && gap_needed;
      swap_counted     <= swap_now;
      busy_counted     <= rotation_start || (in_progress && !rotation_over);
      swap_late        <= late_now;
    end
  end

  // Count the rotations of the sub-integration
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      accepted_count <= '0;
      gap_count      <= '0;
    end else if (clear_now) begin
      accepted_count <= '0;
      gap_count      <= '0;
    end else if (restart_counted) begin
      accepted_count <= 32'd1;
      gap_count      <= {31'd0, gap_counted};
    end else if (rotation_counted) begin
      accepted_count <= accepted_count + 32'd1;
      if (gap_counted) begin
        gap_count <= gap_count + 32'd1;
      end
    end
  end

  // Latch the figures of the set swapped out
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      subints        <= '0;
      dump_rotations <= '0;
      dump_gaps      <= '0;
    end else if (clear_now) begin
      subints <= '0;
    end else if (swap_counted) begin
      subints        <= subints + 32'd1;
      dump_rotations <= accepted_count;
      dump_gaps      <= gap_count;
    end
  end

  // Count slots and busy cycles
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      slots       <= '0;
      busy_cycles <= '0;
    end else if (clear_now) begin
      slots       <= '0;
      busy_cycles <= '0;
    end else begin
      if (slot_start) begin
        slots <= slots + 32'd1;
      end
      if (busy_counted) begin
        busy_cycles <= busy_cycles + 32'd1;
      end
    end
  end

endmodule
