// Cyclic spectrometer top
module spectrometer (
  input  logic        clk_core,
  input  logic        clk_link,
  input  logic        clk_reg,
  input  logic        rst_core_n,
  input  logic        rst_link_n,
  input  logic        rst_reg_n,
  input  logic        link_valid,
  input  logic        link_frame,
  input  logic [15:0] link_data,
  output logic        dump_valid,
  output logic        dump_last,
  output logic [31:0] dump_data,
  input  logic        dump_ready,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        scan_enable,
  input  logic        scan_mode,
  input  logic [37:0] scan_in,
  output logic [37:0] scan_out
);

  import cs_pkg::*;

  localparam int WORD_BITS = 27;
  // Cover the round trip to the far engine at one read every two cycles
  localparam int DUMP_CREDITS = 10;

  // Domain resets
  logic core_reset_n;
  logic link_reset_n;
  logic reg_reset_n;

  // Link words
  logic                 rx_valid;
  logic [15:0]          rx_data;
  logic [9:0]           rx_position;
  logic                 rx_lost;
  logic                 core_in_reset;
  logic                 fifo_valid;
  logic [WORD_BITS-1:0] fifo_word;
  logic                 link_in_reset;

  // Distributor
  logic [1:0]      pending;
  logic [1:0]      pending_gap;
  logic [1:0][7:0] pending_drops;
  logic [3:0]      sample_write;
  logic [7:0]      sample_addr;
  logic            sample_lane;
  logic [15:0]     sample_data;
  logic [31:0]     drops;
  logic            link_lost;

  // Sequencer
  logic        running;
  logic        accepting;
  logic        rotation_active;
  logic        run_start;
  logic        run_clear;
  logic        run_end;
  logic        run_end_link;
  logic        launch;
  logic        jump;
  logic        rotation_start;
  logic        start_half;
  logic        slot_start;
  logic [7:0]  slot_index;
  logic        slot_half;
  logic        slot_gap;
  logic        slot_set;
  logic        slot_clear;
  logic        swap;
  logic        swap_set;
  logic        swap_late;
  logic [31:0] slots;
  logic [31:0] busy_cycles;
  logic [31:0] subints;
  logic [31:0] dump_rotations;
  logic [31:0] dump_gaps;

  // Predictor
  logic        predictor_idle;
  logic [31:0] phase_frac;

  // Broadcast stage
  logic        broadcast_slot_start;
  logic [7:0]  broadcast_slot_index;
  logic        broadcast_slot_half;
  logic        broadcast_slot_gap;
  logic        broadcast_slot_set;
  logic        broadcast_slot_clear;
  logic [31:0] broadcast_phase_frac;
  logic [3:0]  broadcast_sample_write;
  logic [7:0]  broadcast_sample_addr;
  logic        broadcast_sample_lane;
  logic [15:0] broadcast_sample_data;

  // Engine inputs
  logic [3:0]        engine_sample_write;
  logic [3:0][7:0]   engine_sample_addr;
  logic [3:0]        engine_sample_lane;
  logic [3:0][15:0]  engine_sample_data;
  logic [3:0]        engine_slot_start;
  logic [3:0][7:0]   engine_slot_index;
  logic [3:0]        engine_slot_half;
  logic [3:0]        engine_slot_gap;
  logic [3:0]        engine_slot_set;
  logic [3:0]        engine_slot_clear;
  logic [3:0]        engine_phase_strobe;
  logic [3:0][31:0]  engine_phase_frac;
  logic [3:0]        engine_dump_read;
  logic [3:0]        engine_dump_set;
  logic [3:0][11:0]  engine_dump_addr;

  // Engine outputs
  logic [3:0][63:0]  engine_dump_data;
  logic [3:0]        engine_status_ready;
  logic [3:0][1:0]   engine_status_flushing;
  logic [3:0]        engine_status_saturated;
  logic [3:0]        engine_status_overrun;

  // Registered engine status
  logic [3:0]        status_ready;
  logic [3:0][1:0]   status_flushing;
  logic [3:0]        status_saturated;
  logic [3:0]        status_overrun;
  logic              engines_ready;

  // Dump request chain, west end first
  logic [4:0]        chain_read;
  logic [4:0][1:0]   chain_engine;
  logic [4:0]        chain_set;
  logic [4:0][11:0]  chain_addr;

  // Dump return chain, east end last
  logic [4:0]        return_valid;
  logic [4:0][63:0]  return_data;

  // Dump control
  logic dump_running;
  logic credit_return;
  logic dump_done;

  // Register port
  logic        port_request;
  logic        port_we;
  logic [7:0]  port_addr;
  logic [31:0] port_wdata;
  logic        core_acknowledge;
  logic [31:0] core_read_data;
  logic        control_write;
  logic        control_run;

  // Configuration
  logic [63:0]      phase_value;
  logic [79:0]      freq_value;
  logic [31:0]      fdot_value;
  logic [23:0]      subint;
  logic [2:0]       shift;
  logic [3:0][31:0] offset;

  // Synchronize each domain's reset
  reset_sync u_reset_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_reset_n)
  );

  reset_sync u_reset_link (
    .clk       (clk_link),
    .rst_in_n  (rst_link_n),
    .scan_mode (scan_mode),
    .rst_out_n (link_reset_n)
  );

  reset_sync u_reset_reg (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .scan_mode (scan_mode),
    .rst_out_n (reg_reset_n)
  );

  // Receive the link
  top_link_rx u_link_rx (
    .clk_link      (clk_link),
    .rst_link_n    (link_reset_n),
    .link_valid    (link_valid),
    .link_frame    (link_frame),
    .link_data     (link_data),
    .core_in_reset (core_in_reset),
    .word_valid    (rx_valid),
    .word_data     (rx_data),
    .word_position (rx_position),
    .word_lost     (rx_lost)
  );

  // Cross into the core clock
  async_fifo #(
    .WIDTH (WORD_BITS)
  ) u_sample_fifo (
    .scan_enable   (scan_enable),
    .write_clk     (clk_link),
    .write_rst_n   (link_reset_n),
    .write_valid   (rx_valid),
    .write_data    ({rx_lost, rx_position, rx_data}),
    .write_blocked (core_in_reset),
    .read_clk      (clk_core),
    .read_rst_n    (core_reset_n),
    .read_valid    (fifo_valid),
    .read_data     (fifo_word),
    .read_blocked  (link_in_reset)
  );

  // Write samples into the stores
  top_distributor u_distributor (
    .clk_core       (clk_core),
    .rst_core_n     (core_reset_n),
    .word_valid     (fifo_valid),
    .word_data      (fifo_word[15:0]),
    .word_position  (fifo_word[25:16]),
    .word_lost      (fifo_word[26]),
    .run_clear      (run_clear),
    .accepting      (accepting),
    .reading        (rotation_active),
    .read_half      (slot_half),
    .slot_index     (slot_index),
    .rotation_start (rotation_start),
    .start_half     (start_half),
    .pending        (pending),
    .pending_gap    (pending_gap),
    .pending_drops  (pending_drops),
    .sample_write   (sample_write),
    .sample_addr    (sample_addr),
    .sample_lane    (sample_lane),
    .sample_data    (sample_data),
    .drops          (drops),
    .link_lost      (link_lost)
  );

  // Sequence runs, rotations and slots
  top_sequencer u_sequencer (
    .clk_core        (clk_core),
    .rst_core_n      (core_reset_n),
    .control_write   (control_write),
    .control_run     (control_run),
    .subint          (subint),
    .link_in_reset   (link_in_reset),
    .link_lost       (link_lost),
    .pending         (pending),
    .pending_gap     (pending_gap),
    .pending_drops   (pending_drops),
    .predictor_idle  (predictor_idle),
    .dump_running    (dump_running),
    .engines_ready   (engines_ready),
    .running         (running),
    .accepting       (accepting),
    .rotation_active (rotation_active),
    .run_start       (run_start),
    .run_clear       (run_clear),
    .run_end         (run_end),
    .run_end_link    (run_end_link),
    .launch          (launch),
    .jump            (jump),
    .rotation_start  (rotation_start),
    .start_half      (start_half),
    .slot_start      (slot_start),
    .slot_index      (slot_index),
    .slot_half       (slot_half),
    .slot_gap        (slot_gap),
    .slot_set        (slot_set),
    .slot_clear      (slot_clear),
    .swap            (swap),
    .swap_set        (swap_set),
    .swap_late       (swap_late),
    .slots           (slots),
    .busy_cycles     (busy_cycles),
    .subints         (subints),
    .dump_rotations  (dump_rotations),
    .dump_gaps       (dump_gaps)
  );

  // Predict the phase
  top_phase_predictor u_predictor (
    .clk_core    (clk_core),
    .rst_core_n  (core_reset_n),
    .scan_enable (scan_enable),
    .load        (run_clear),
    .phase_value (phase_value),
    .freq_value  (freq_value),
    .fdot_value  (fdot_value),
    .launch      (launch),
    .jump        (jump),
    .phase_frac  (phase_frac),
    .idle        (predictor_idle)
  );

  // Drive the south band
  top_phase_broadcast u_broadcast (
    .clk_core        (clk_core),
    .rst_core_n      (core_reset_n),
    .slot_start_in   (slot_start),
    .slot_index_in   (slot_index),
    .slot_half_in    (slot_half),
    .slot_gap_in     (slot_gap),
    .slot_set_in     (slot_set),
    .slot_clear_in   (slot_clear),
    .phase_frac_in   (phase_frac),
    .sample_write_in (sample_write),
    .sample_addr_in  (sample_addr),
    .sample_lane_in  (sample_lane),
    .sample_data_in  (sample_data),
    .slot_start      (broadcast_slot_start),
    .slot_index      (broadcast_slot_index),
    .slot_half       (broadcast_slot_half),
    .slot_gap        (broadcast_slot_gap),
    .slot_set        (broadcast_slot_set),
    .slot_clear      (broadcast_slot_clear),
    .phase_frac      (broadcast_phase_frac),
    .sample_write    (broadcast_sample_write),
    .sample_addr     (broadcast_sample_addr),
    .sample_lane     (broadcast_sample_lane),
    .sample_data     (broadcast_sample_data)
  );
  // Feed engine 0
  top_south_stage u_south0 (
    .clk_core        (clk_core),
    .rst_core_n      (core_reset_n),
    .slot_start_in   (broadcast_slot_start),
    .slot_index_in   (broadcast_slot_index),
    .slot_half_in    (broadcast_slot_half),
    .slot_gap_in     (broadcast_slot_gap),
    .slot_set_in     (broadcast_slot_set),
    .slot_clear_in   (broadcast_slot_clear),
    .phase_frac_in   (broadcast_phase_frac),
    .sample_write_in (broadcast_sample_write[0]),
    .sample_addr_in  (broadcast_sample_addr),
    .sample_lane_in  (broadcast_sample_lane),
    .sample_data_in  (broadcast_sample_data),
    .slot_start      (engine_slot_start[0]),
    .slot_index      (engine_slot_index[0]),
    .slot_half       (engine_slot_half[0]),
    .slot_gap        (engine_slot_gap[0]),
    .slot_set        (engine_slot_set[0]),
    .slot_clear      (engine_slot_clear[0]),
    .phase_strobe    (engine_phase_strobe[0]),
    .phase_frac      (engine_phase_frac[0]),
    .sample_write    (engine_sample_write[0]),
    .sample_addr     (engine_sample_addr[0]),
    .sample_lane     (engine_sample_lane[0]),
    .sample_data     (engine_sample_data[0])
  );

  engine u_engine0 (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .scan_enable      (scan_enable),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[7:0]),
    .scan_out         (scan_out[7:0]),
    .sample_write     (engine_sample_write[0]),
    .sample_addr      (engine_sample_addr[0]),
    .sample_lane      (engine_sample_lane[0]),
    .sample_data      (engine_sample_data[0]),
    .slot_start       (engine_slot_start[0]),
    .slot_index       (engine_slot_index[0]),
    .slot_half        (engine_slot_half[0]),
    .slot_gap         (engine_slot_gap[0]),
    .slot_set         (engine_slot_set[0]),
    .slot_clear       (engine_slot_clear[0]),
    .phase_strobe     (engine_phase_strobe[0]),
    .phase_frac       (engine_phase_frac[0]),
    .cfg_offset       (offset[0]),
    .cfg_shift        (shift),
    .dump_read        (engine_dump_read[0]),
    .dump_set         (engine_dump_set[0]),
    .dump_addr        (engine_dump_addr[0]),
    .dump_data        (engine_dump_data[0]),
    .status_ready     (engine_status_ready[0]),
    .status_flushing  (engine_status_flushing[0]),
    .status_saturated (engine_status_saturated[0]),
    .status_overrun   (engine_status_overrun[0])
  );

  top_north_stage #(
    .ENGINE (0)
  ) u_north0 (
    .clk_core            (clk_core),
    .rst_core_n          (core_reset_n),
    .scan_enable         (scan_enable),
    .request_read_in     (chain_read[0]),
    .request_engine_in   (chain_engine[0]),
    .request_set_in      (chain_set[0]),
    .request_addr_in     (chain_addr[0]),
    .request_read        (chain_read[1]),
    .request_engine      (chain_engine[1]),
    .request_set         (chain_set[1]),
    .request_addr        (chain_addr[1]),
    .dump_read           (engine_dump_read[0]),
    .dump_set            (engine_dump_set[0]),
    .dump_addr           (engine_dump_addr[0]),
    .dump_data           (engine_dump_data[0]),
    .east_valid          (return_valid[1]),
    .east_data           (return_data[1]),
    .return_valid        (return_valid[0]),
    .return_data         (return_data[0]),
    .status_ready_in     (engine_status_ready[0]),
    .status_flushing_in  (engine_status_flushing[0]),
    .status_saturated_in (engine_status_saturated[0]),
    .status_overrun_in   (engine_status_overrun[0]),
    .status_ready        (status_ready[0]),
    .status_flushing     (status_flushing[0]),
    .status_saturated    (status_saturated[0]),
    .status_overrun      (status_overrun[0])
  );
  // Feed engine 1
  top_south_stage u_south1 (
    .clk_core        (clk_core),
    .rst_core_n      (core_reset_n),
    .slot_start_in   (broadcast_slot_start),
    .slot_index_in   (broadcast_slot_index),
    .slot_half_in    (broadcast_slot_half),
    .slot_gap_in     (broadcast_slot_gap),
    .slot_set_in     (broadcast_slot_set),
    .slot_clear_in   (broadcast_slot_clear),
    .phase_frac_in   (broadcast_phase_frac),
    .sample_write_in (broadcast_sample_write[1]),
    .sample_addr_in  (broadcast_sample_addr),
    .sample_lane_in  (broadcast_sample_lane),
    .sample_data_in  (broadcast_sample_data),
    .slot_start      (engine_slot_start[1]),
    .slot_index      (engine_slot_index[1]),
    .slot_half       (engine_slot_half[1]),
    .slot_gap        (engine_slot_gap[1]),
    .slot_set        (engine_slot_set[1]),
    .slot_clear      (engine_slot_clear[1]),
    .phase_strobe    (engine_phase_strobe[1]),
    .phase_frac      (engine_phase_frac[1]),
    .sample_write    (engine_sample_write[1]),
    .sample_addr     (engine_sample_addr[1]),
    .sample_lane     (engine_sample_lane[1]),
    .sample_data     (engine_sample_data[1])
  );

  engine u_engine1 (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .scan_enable      (scan_enable),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[15:8]),
    .scan_out         (scan_out[15:8]),
    .sample_write     (engine_sample_write[1]),
    .sample_addr      (engine_sample_addr[1]),
    .sample_lane      (engine_sample_lane[1]),
    .sample_data      (engine_sample_data[1]),
    .slot_start       (engine_slot_start[1]),
    .slot_index       (engine_slot_index[1]),
    .slot_half        (engine_slot_half[1]),
    .slot_gap         (engine_slot_gap[1]),
    .slot_set         (engine_slot_set[1]),
    .slot_clear       (engine_slot_clear[1]),
    .phase_strobe     (engine_phase_strobe[1]),
    .phase_frac       (engine_phase_frac[1]),
    .cfg_offset       (offset[1]),
    .cfg_shift        (shift),
    .dump_read        (engine_dump_read[1]),
    .dump_set         (engine_dump_set[1]),
    .dump_addr        (engine_dump_addr[1]),
    .dump_data        (engine_dump_data[1]),
    .status_ready     (engine_status_ready[1]),
    .status_flushing  (engine_status_flushing[1]),
    .status_saturated (engine_status_saturated[1]),
    .status_overrun   (engine_status_overrun[1])
  );

  top_north_stage #(
    .ENGINE (1)
  ) u_north1 (
    .clk_core            (clk_core),
    .rst_core_n          (core_reset_n),
    .scan_enable         (scan_enable),
    .request_read_in     (chain_read[1]),
    .request_engine_in   (chain_engine[1]),
    .request_set_in      (chain_set[1]),
    .request_addr_in     (chain_addr[1]),
    .request_read        (chain_read[2]),
    .request_engine      (chain_engine[2]),
    .request_set         (chain_set[2]),
    .request_addr        (chain_addr[2]),
    .dump_read           (engine_dump_read[1]),
    .dump_set            (engine_dump_set[1]),
    .dump_addr           (engine_dump_addr[1]),
    .dump_data           (engine_dump_data[1]),
    .east_valid          (return_valid[2]),
    .east_data           (return_data[2]),
    .return_valid        (return_valid[1]),
    .return_data         (return_data[1]),
    .status_ready_in     (engine_status_ready[1]),
    .status_flushing_in  (engine_status_flushing[1]),
    .status_saturated_in (engine_status_saturated[1]),
    .status_overrun_in   (engine_status_overrun[1]),
    .status_ready        (status_ready[1]),
    .status_flushing     (status_flushing[1]),
    .status_saturated    (status_saturated[1]),
    .status_overrun      (status_overrun[1])
  );
  // Feed engine 2
  top_south_stage u_south2 (
    .clk_core        (clk_core),
    .rst_core_n      (core_reset_n),
    .slot_start_in   (broadcast_slot_start),
    .slot_index_in   (broadcast_slot_index),
    .slot_half_in    (broadcast_slot_half),
    .slot_gap_in     (broadcast_slot_gap),
    .slot_set_in     (broadcast_slot_set),
    .slot_clear_in   (broadcast_slot_clear),
    .phase_frac_in   (broadcast_phase_frac),
    .sample_write_in (broadcast_sample_write[2]),
    .sample_addr_in  (broadcast_sample_addr),
    .sample_lane_in  (broadcast_sample_lane),
    .sample_data_in  (broadcast_sample_data),
    .slot_start      (engine_slot_start[2]),
    .slot_index      (engine_slot_index[2]),
    .slot_half       (engine_slot_half[2]),
    .slot_gap        (engine_slot_gap[2]),
    .slot_set        (engine_slot_set[2]),
    .slot_clear      (engine_slot_clear[2]),
    .phase_strobe    (engine_phase_strobe[2]),
    .phase_frac      (engine_phase_frac[2]),
    .sample_write    (engine_sample_write[2]),
    .sample_addr     (engine_sample_addr[2]),
    .sample_lane     (engine_sample_lane[2]),
    .sample_data     (engine_sample_data[2])
  );

  engine u_engine2 (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .scan_enable      (scan_enable),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[23:16]),
    .scan_out         (scan_out[23:16]),
    .sample_write     (engine_sample_write[2]),
    .sample_addr      (engine_sample_addr[2]),
    .sample_lane      (engine_sample_lane[2]),
    .sample_data      (engine_sample_data[2]),
    .slot_start       (engine_slot_start[2]),
    .slot_index       (engine_slot_index[2]),
    .slot_half        (engine_slot_half[2]),
    .slot_gap         (engine_slot_gap[2]),
    .slot_set         (engine_slot_set[2]),
    .slot_clear       (engine_slot_clear[2]),
    .phase_strobe     (engine_phase_strobe[2]),
    .phase_frac       (engine_phase_frac[2]),
    .cfg_offset       (offset[2]),
    .cfg_shift        (shift),
    .dump_read        (engine_dump_read[2]),
    .dump_set         (engine_dump_set[2]),
    .dump_addr        (engine_dump_addr[2]),
    .dump_data        (engine_dump_data[2]),
    .status_ready     (engine_status_ready[2]),
    .status_flushing  (engine_status_flushing[2]),
    .status_saturated (engine_status_saturated[2]),
    .status_overrun   (engine_status_overrun[2])
  );

  top_north_stage #(
    .ENGINE (2)
  ) u_north2 (
    .clk_core            (clk_core),
    .rst_core_n          (core_reset_n),
    .scan_enable         (scan_enable),
    .request_read_in     (chain_read[2]),
    .request_engine_in   (chain_engine[2]),
    .request_set_in      (chain_set[2]),
    .request_addr_in     (chain_addr[2]),
    .request_read        (chain_read[3]),
    .request_engine      (chain_engine[3]),
    .request_set         (chain_set[3]),
    .request_addr        (chain_addr[3]),
    .dump_read           (engine_dump_read[2]),
    .dump_set            (engine_dump_set[2]),
    .dump_addr           (engine_dump_addr[2]),
    .dump_data           (engine_dump_data[2]),
    .east_valid          (return_valid[3]),
    .east_data           (return_data[3]),
    .return_valid        (return_valid[2]),
    .return_data         (return_data[2]),
    .status_ready_in     (engine_status_ready[2]),
    .status_flushing_in  (engine_status_flushing[2]),
    .status_saturated_in (engine_status_saturated[2]),
    .status_overrun_in   (engine_status_overrun[2]),
    .status_ready        (status_ready[2]),
    .status_flushing     (status_flushing[2]),
    .status_saturated    (status_saturated[2]),
    .status_overrun      (status_overrun[2])
  );
  // Feed engine 3
  top_south_stage u_south3 (
    .clk_core        (clk_core),
    .rst_core_n      (core_reset_n),
    .slot_start_in   (broadcast_slot_start),
    .slot_index_in   (broadcast_slot_index),
    .slot_half_in    (broadcast_slot_half),
    .slot_gap_in     (broadcast_slot_gap),
    .slot_set_in     (broadcast_slot_set),
    .slot_clear_in   (broadcast_slot_clear),
    .phase_frac_in   (broadcast_phase_frac),
    .sample_write_in (broadcast_sample_write[3]),
    .sample_addr_in  (broadcast_sample_addr),
    .sample_lane_in  (broadcast_sample_lane),
    .sample_data_in  (broadcast_sample_data),
    .slot_start      (engine_slot_start[3]),
    .slot_index      (engine_slot_index[3]),
    .slot_half       (engine_slot_half[3]),
    .slot_gap        (engine_slot_gap[3]),
    .slot_set        (engine_slot_set[3]),
    .slot_clear      (engine_slot_clear[3]),
    .phase_strobe    (engine_phase_strobe[3]),
    .phase_frac      (engine_phase_frac[3]),
    .sample_write    (engine_sample_write[3]),
    .sample_addr     (engine_sample_addr[3]),
    .sample_lane     (engine_sample_lane[3]),
    .sample_data     (engine_sample_data[3])
  );

  engine u_engine3 (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .scan_enable      (scan_enable),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[31:24]),
    .scan_out         (scan_out[31:24]),
    .sample_write     (engine_sample_write[3]),
    .sample_addr      (engine_sample_addr[3]),
    .sample_lane      (engine_sample_lane[3]),
    .sample_data      (engine_sample_data[3]),
    .slot_start       (engine_slot_start[3]),
    .slot_index       (engine_slot_index[3]),
    .slot_half        (engine_slot_half[3]),
    .slot_gap         (engine_slot_gap[3]),
    .slot_set         (engine_slot_set[3]),
    .slot_clear       (engine_slot_clear[3]),
    .phase_strobe     (engine_phase_strobe[3]),
    .phase_frac       (engine_phase_frac[3]),
    .cfg_offset       (offset[3]),
    .cfg_shift        (shift),
    .dump_read        (engine_dump_read[3]),
    .dump_set         (engine_dump_set[3]),
    .dump_addr        (engine_dump_addr[3]),
    .dump_data        (engine_dump_data[3]),
    .status_ready     (engine_status_ready[3]),
    .status_flushing  (engine_status_flushing[3]),
    .status_saturated (engine_status_saturated[3]),
    .status_overrun   (engine_status_overrun[3])
  );

  top_north_stage #(
    .ENGINE (3)
  ) u_north3 (
    .clk_core            (clk_core),
    .rst_core_n          (core_reset_n),
    .scan_enable         (scan_enable),
    .request_read_in     (chain_read[3]),
    .request_engine_in   (chain_engine[3]),
    .request_set_in      (chain_set[3]),
    .request_addr_in     (chain_addr[3]),
    .request_read        (chain_read[4]),
    .request_engine      (chain_engine[4]),
    .request_set         (chain_set[4]),
    .request_addr        (chain_addr[4]),
    .dump_read           (engine_dump_read[3]),
    .dump_set            (engine_dump_set[3]),
    .dump_addr           (engine_dump_addr[3]),
    .dump_data           (engine_dump_data[3]),
    .east_valid          (return_valid[4]),
    .east_data           (return_data[4]),
    .return_valid        (return_valid[3]),
    .return_data         (return_data[3]),
    .status_ready_in     (engine_status_ready[3]),
    .status_flushing_in  (engine_status_flushing[3]),
    .status_saturated_in (engine_status_saturated[3]),
    .status_overrun_in   (engine_status_overrun[3]),
    .status_ready        (status_ready[3]),
    .status_flushing     (status_flushing[3]),
    .status_saturated    (status_saturated[3]),
    .status_overrun      (status_overrun[3])
  );
  // Close the east end of the return chain
  assign return_valid[4] = 1'b0;
  assign return_data[4] = '0;

  // Tie off the top's own chains until they are stitched
  assign scan_out[37:32] = '0;

  // Combine the engines' status
  assign engines_ready = &status_ready;

  // Sequence the dumps
  top_dump_seq #(
    .CREDITS (DUMP_CREDITS)
  ) u_dump_seq (
    .clk_core       (clk_core),
    .rst_core_n     (core_reset_n),
    .swap           (swap),
    .swap_set       (swap_set),
    .flushing       (status_flushing),
    .credit_return  (credit_return),
    .dump_done      (dump_done),
    .request_read   (chain_read[0]),
    .request_engine (chain_engine[0]),
    .request_set    (chain_set[0]),
    .request_addr   (chain_addr[0]),
    .dump_running   (dump_running)
  );

  // Buffer the dump stream at the pins
  top_dump_output #(
    .DEPTH (DUMP_CREDITS)
  ) u_dump_output (
    .clk_core      (clk_core),
    .rst_core_n    (core_reset_n),
    .scan_enable   (scan_enable),
    .return_valid  (return_valid[0]),
    .return_data   (return_data[0]),
    .dump_ready    (dump_ready),
    .dump_valid    (dump_valid),
    .dump_last     (dump_last),
    .dump_data     (dump_data),
    .credit_return (credit_return),
    .dump_done     (dump_done)
  );

  // Take register requests in their own clock
  top_reg_port u_reg_port (
    .clk_reg       (clk_reg),
    .rst_reg_n     (reg_reset_n),
    .scan_enable   (scan_enable),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .request       (port_request),
    .payload_we    (port_we),
    .payload_addr  (port_addr),
    .payload_wdata (port_wdata),
    .acknowledge   (core_acknowledge),
    .read_data     (core_read_data)
  );

  // Make the accesses in the core clock
  top_reg_file u_reg_file (
    .clk_core        (clk_core),
    .rst_core_n      (core_reset_n),
    .scan_enable     (scan_enable),
    .request         (port_request),
    .payload_we      (port_we),
    .payload_addr    (port_addr),
    .payload_wdata   (port_wdata),
    .acknowledge     (core_acknowledge),
    .read_data       (core_read_data),
    .control_write   (control_write),
    .control_run     (control_run),
    .run_end         (run_end),
    .run_end_link    (run_end_link),
    .running         (running),
    .accepting       (accepting),
    .rotation_active (rotation_active),
    .dump_running    (dump_running),
    .engines_ready   (engines_ready),
    .config_capture  (run_start),
    .config_latch    (run_clear),
    .saturated       (|status_saturated),
    .overrun         (|status_overrun),
    .swap_late       (swap_late),
    .drops           (drops),
    .subints         (subints),
    .dump_rotations  (dump_rotations),
    .dump_gaps       (dump_gaps),
    .slots           (slots),
    .busy_cycles     (busy_cycles),
    .phase_value     (phase_value),
    .freq_value      (freq_value),
    .fdot_value      (fdot_value),
    .subint          (subint),
    .shift           (shift),
    .offset          (offset)
  );

endmodule
