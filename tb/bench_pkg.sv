// Testbench model and records
package bench_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // Stream and dump sizes
  localparam int ROTATION_SAMPLES = 1024;
  localparam int BLOCK_SLOTS = 256;
  localparam int STREAM_WORDS = 65536;
  localparam int DUMP_BEATS = 32768;

  // Dump expectations
  localparam int FROM_CASE = 0;
  localparam int FROM_PERIODIC = 1;
  localparam int FROM_MODEL = 2;

  // Configuration of one run
  typedef struct packed {
    logic [63:0]      phase;
    logic [79:0]      frequency;
    logic [31:0]      derivative;
    logic [3:0][31:0] offset;
    logic [2:0]       shift;
    logic [23:0]      subint;
  } configuration_t;

  // Link samples
  // Rotation r of a run is rotation (r mod stream_rotations) of the stream.
  logic [15:0] stream [STREAM_WORDS];

  // Case and design dumps
  logic [31:0] case_dump [3 * DUMP_BEATS];
  logic [31:0] case_full [DUMP_BEATS];
  logic [31:0] case_gap [DUMP_BEATS];
  logic [31:0] dump_beats [DUMP_BEATS];

  // Failed checks and progress lines
  class verdict;
    int failures = 0;
    string first_failure = "";

    function void say(string text);
      $display("%10.2f us  %s", $realtime / 1000.0, text);
    endfunction

    function void check(bit condition, string text);
      if (!condition) begin
        failures++;
        if (failures == 1) begin
          first_failure = text;
        end
        if (failures <= 40) begin
          $display("%10.2f us  check failed: %s", $realtime / 1000.0, text);
        end
      end
    endfunction
  endclass

  // Folded sums of the specification
  class spectrum_model;
    int stream_rotations = 1;

    // Latched configuration and predictor
    configuration_t settings;
    logic [63:0] phase;
    logic [79:0] frequency;

    // Lag windows, newest first
    logic [15:0] window [4][32];
    bit window_valid [4][32];

    // Open group of each channel
    int group_bin [4];
    int group_real [4][32];
    int group_imag [4][32];

    // Accumulator sets
    int acc_real [2][4][32][128];
    int acc_imag [2][4][32][128];
    bit saturated = 0;

    function logic [15:0] sample_at(int rotation, int channel, int index);
      return stream[(rotation % stream_rotations) * ROTATION_SAMPLES + channel * BLOCK_SLOTS + index];
    endfunction

    // Bin of a slot
    function int bin_of(logic [63:0] slot_phase, logic [31:0] offset);
      logic [31:0] turn;
      turn = slot_phase[47:16] + offset;
      return int'(turn[31:25]);
    endfunction

    // Advance the predictor by one slot
    function void step_predictor(inout logic [63:0] step_phase, inout logic [79:0] step_frequency, input logic [31:0] derivative);
      step_phase = step_phase + {16'd0, step_frequency[79:32]};
      step_frequency = step_frequency + {{48{derivative[31]}}, derivative};
    endfunction

    // Step the predictor over a dropped rotation
    // One jump adds the exact sum of the 256 frequencies and truncates once.
    function void jump_predictor(inout logic [63:0] jump_phase, inout logic [79:0] jump_frequency, input logic [31:0] derivative);
      logic [95:0] total;
      total = {8'd0, jump_frequency, 8'd0} + {{64{derivative[31]}}, derivative} * 96'd32640;
      jump_phase = jump_phase + total[95:32];
      jump_frequency = jump_frequency + {{40{derivative[31]}}, derivative, 8'd0};
    endfunction

    // Skip a dropped rotation
    function void drop_rotation();
      jump_predictor(phase, frequency, settings.derivative);
    endfunction

    // Phase of a run slot
    function logic [63:0] phase_at_slot(configuration_t run_settings, int slot);
      logic [63:0] slot_phase;
      logic [79:0] slot_frequency;
      slot_phase = run_settings.phase;
      slot_frequency = run_settings.frequency;
      for (int step = 0; step < slot; step++) begin
        step_predictor(slot_phase, slot_frequency, run_settings.derivative);
      end
      return slot_phase;
    endfunction

    function int saturating_add(int value, int addend);
      longint sum;
      sum = longint'(value) + longint'(addend);
      if (sum > 64'sd2147483647) begin
        saturated = 1;
        return 32'sh7fffffff;
      end
      if (sum < -64'sd2147483648) begin
        saturated = 1;
        return 32'sh80000000;
      end
      return int'(sum);
    endfunction

    // Round and shift
    function int scaled(int value, int shift);
      if (shift == 0) begin
        return value;
      end
      return (value + (1 <<< (shift - 1))) >>> shift;
    endfunction

    function void clear_set(int set);
      for (int engine = 0; engine < 4; engine++) begin
        for (int lag = 0; lag < 32; lag++) begin
          for (int bin = 0; bin < 128; bin++) begin
            acc_real[set][engine][lag][bin] = 0;
            acc_imag[set][engine][lag][bin] = 0;
          end
        end
      end
    endfunction

    // Start a run
    function void start_run(configuration_t run_settings);
      settings = run_settings;
      phase = run_settings.phase;
      frequency = run_settings.frequency;
      saturated = 0;
      clear_set(0);
      clear_set(1);
      for (int channel = 0; channel < 4; channel++) begin
        group_bin[channel] = 0;
        for (int lag = 0; lag < 32; lag++) begin
          window_valid[channel][lag] = 0;
          window[channel][lag] = 0;
          group_real[channel][lag] = 0;
          group_imag[channel][lag] = 0;
        end
      end
    endfunction

    // Close a group
    function void close_group(int channel, int set);
      int bin;
      bin = group_bin[channel];
      for (int lag = 0; lag < 32; lag++) begin
        acc_real[set][channel][lag][bin] = saturating_add(acc_real[set][channel][lag][bin], group_real[channel][lag]);
        acc_imag[set][channel][lag][bin] = saturating_add(acc_imag[set][channel][lag][bin], group_imag[channel][lag]);
        group_real[channel][lag] = 0;
        group_imag[channel][lag] = 0;
      end
    endfunction

    // Fold a rotation
    function void add_rotation(int rotation, bit gap, int set);
      for (int index = 0; index < BLOCK_SLOTS; index++) begin
        for (int channel = 0; channel < 4; channel++) begin
          logic [15:0] newest;
          int bin;
          int newest_i;
          int newest_q;

          // Shift the window
          if (index == 0 && gap) begin
            for (int lag = 0; lag < 32; lag++) begin
              window_valid[channel][lag] = 0;
            end
          end
          for (int lag = 31; lag > 0; lag--) begin
            window[channel][lag] = window[channel][lag - 1];
            window_valid[channel][lag] = window_valid[channel][lag - 1];
          end
          newest = sample_at(rotation, channel, index);
          window[channel][0] = newest;
          window_valid[channel][0] = 1;

          // Close on a bin change
          bin = bin_of(phase, settings.offset[channel]);
          if (index != 0 && bin != group_bin[channel]) begin
            close_group(channel, set);
          end
          group_bin[channel] = bin;

          // Add the lag products
          newest_i = int'($signed(newest[15:8]));
          newest_q = int'($signed(newest[7:0]));
          for (int lag = 0; lag < 32; lag++) begin
            if (window_valid[channel][lag]) begin
              int older_i;
              int older_q;
              older_i = int'($signed(window[channel][lag][15:8]));
              older_q = int'($signed(window[channel][lag][7:0]));
              group_real[channel][lag] += scaled(newest_i * older_i + newest_q * older_q, int'(settings.shift));
              group_imag[channel][lag] += scaled(newest_q * older_i - newest_i * older_q, int'(settings.shift));
            end
          end
        end
        step_predictor(phase, frequency, settings.derivative);
      end

      // Close at the rotation end
      for (int channel = 0; channel < 4; channel++) begin
        close_group(channel, set);
      end
    endfunction

    // Word in dump order
    function logic [31:0] dump_word(int set, int beat);
      int engine;
      int lag;
      int bin;
      engine = beat / 8192;
      lag = (beat / 256) % 32;
      bin = (beat / 2) % 128;
      if (beat % 2 == 0) begin
        return acc_real[set][engine][lag][bin];
      end
      return acc_imag[set][engine][lag][bin];
    endfunction
  endclass

  // Word-by-word comparison of dumps
  class dump_check;
    verdict record;
    spectrum_model model;

    function new(verdict record_handle, spectrum_model model_handle);
      record = record_handle;
      model = model_handle;
    endfunction

    function string place(int beat);
      return $sformatf("engine %0d lag %0d bin %0d %s", beat / 8192, (beat / 256) % 32, (beat / 2) % 128, (beat % 2 == 1) ? "imag" : "real");
    endfunction

    function logic [31:0] expected(int source, int argument, int rotations, int gaps, int beat);
      case (source)
        FROM_CASE: return case_dump[argument * DUMP_BEATS + beat];
        FROM_PERIODIC: return 32'(rotations) * case_full[beat] - 32'(gaps) * case_gap[beat];
        default: return model.dump_word(argument, beat);
      endcase
    endfunction

    // Compare the last dump taken
    function void compare(string label, int source, int argument, int rotations, int gaps);
      int differences;
      string first;
      differences = 0;
      first = "";
      for (int beat = 0; beat < DUMP_BEATS; beat++) begin
        logic [31:0] wanted;
        wanted = expected(source, argument, rotations, gaps, beat);
        if (dump_beats[beat] != wanted) begin
          if (differences < 4) begin
            $display("             %s: %s is %08h, expected %08h", label, place(beat), dump_beats[beat], wanted);
          end
          if (differences == 0) begin
            first = place(beat);
          end
          differences++;
        end
      end
      record.check(differences == 0, $sformatf("%s: %0d of %0d words differ, first at %s", label, differences, DUMP_BEATS, first));
      if (differences == 0) begin
        record.say($sformatf("%s matches in all %0d words", label, DUMP_BEATS));
      end
    endfunction

    // Check the model against a case
    function void model_against_case(int dump, int subint);
      int set;
      int differences;
      set = dump % 2;
      for (int rotation = dump * subint; rotation < (dump + 1) * subint; rotation++) begin
        model.add_rotation(rotation, rotation == 0, set);
      end
      differences = 0;
      for (int beat = 0; beat < DUMP_BEATS; beat++) begin
        if (model.dump_word(set, beat) != case_dump[dump * DUMP_BEATS + beat]) begin
          differences++;
        end
      end
      if (differences == 0) begin
        record.say($sformatf("bench model agrees with case dump %0d", dump));
      end else begin
        record.say($sformatf("note: bench model differs from case dump %0d in %0d words", dump, differences));
      end
      model.clear_set(set);
    endfunction
  endclass

endpackage
