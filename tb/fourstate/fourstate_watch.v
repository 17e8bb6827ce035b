// Unknown-value watch
module fourstate_watch #(
  parameter NAME = "signal",
  parameter KIND = "control",
  parameter WIDTH = 1
) (
  input             clk_core,
  input             clk_link,
  input             clk_reg,
  input             checking,
  input             required,
  input [WIDTH-1:0] value
);

  real    first_known;
  real    first_unknown;
  integer samples;
  integer unknown_samples;
  integer failures;

  initial begin
    first_known = -1.0;
    first_unknown = -1.0;
    samples = 0;
    unknown_samples = 0;
    failures = 0;
  end

  // Sample on every edge of every clock
  always @(clk_core or clk_link or clk_reg) begin
    if (^value !== 1'bx && first_known < 0.0) begin
      first_known = $realtime;
    end

    if (checking === 1'b1) begin
      samples = samples + 1;
      if (^value === 1'bx) begin
        unknown_samples = unknown_samples + 1;
        if (first_unknown < 0.0) begin
          first_unknown = $realtime;
        end

        // Fail once, on the first unknown sample that counts
        if (required === 1'b1 && failures == 0) begin
          $display("FOURSTATE FAIL: %0s is %b at %.3f ns", NAME, value, $realtime);
        end
        if (required === 1'b1) begin
          failures = failures + 1;
        end
      end
    end
  end

  // One table row
  task report;
    begin
      if (first_known < 0.0) begin
        $write("%-34s %-18s %14s", NAME, KIND, "never");
      end else begin
        $write("%-34s %-18s %14.3f", NAME, KIND, first_known);
      end
      if (first_unknown < 0.0) begin
        $write(" %10d %10d %14s", samples, unknown_samples, "-");
      end else begin
        $write(" %10d %10d %14.3f", samples, unknown_samples, first_unknown);
      end
      if (failures > 0) begin
        $display("  FAIL");
      end else if (unknown_samples > 0) begin
        $display("  reported");
      end else begin
        $display("  known");
      end
    end
  endtask

endmodule
