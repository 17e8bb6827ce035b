// Engine boundary watches
module fourstate_engine_watch #(
  parameter NAME = "u_engine0"
) (
  input        clk_core,
  input        clk_link,
  input        clk_reg,
  input        checking,
  input        status_ready,
  input [1:0]  status_flushing,
  input        status_saturated,
  input        status_overrun,
  input [63:0] dump_data,
  input        sample_write,
  input        slot_start,
  input        slot_clear,
  input        phase_strobe,
  input        dump_read
);

  // Engine outputs
  fourstate_watch #(.NAME({NAME, ".status_ready"})) w_status_ready (
    clk_core, clk_link, clk_reg, checking, 1'b1, status_ready);
  fourstate_watch #(.NAME({NAME, ".status_flushing"}), .WIDTH(2)) w_status_flushing (
    clk_core, clk_link, clk_reg, checking, 1'b1, status_flushing);
  fourstate_watch #(.NAME({NAME, ".status_saturated"})) w_status_saturated (
    clk_core, clk_link, clk_reg, checking, 1'b1, status_saturated);
  fourstate_watch #(.NAME({NAME, ".status_overrun"})) w_status_overrun (
    clk_core, clk_link, clk_reg, checking, 1'b1, status_overrun);
  fourstate_watch #(.NAME({NAME, ".dump_data"}), .KIND("data"), .WIDTH(64)) w_dump_data (
    clk_core, clk_link, clk_reg, checking, 1'b0, dump_data);

  // Engine inputs driven by the top
  fourstate_watch #(.NAME({NAME, ".sample_write"}), .KIND("control in")) w_sample_write (
    clk_core, clk_link, clk_reg, checking, 1'b1, sample_write);
  fourstate_watch #(.NAME({NAME, ".slot_start"}), .KIND("control in")) w_slot_start (
    clk_core, clk_link, clk_reg, checking, 1'b1, slot_start);
  fourstate_watch #(.NAME({NAME, ".slot_clear"}), .KIND("control in")) w_slot_clear (
    clk_core, clk_link, clk_reg, checking, 1'b1, slot_clear);
  fourstate_watch #(.NAME({NAME, ".phase_strobe"}), .KIND("control in")) w_phase_strobe (
    clk_core, clk_link, clk_reg, checking, 1'b1, phase_strobe);
  fourstate_watch #(.NAME({NAME, ".dump_read"}), .KIND("control in")) w_dump_read (
    clk_core, clk_link, clk_reg, checking, 1'b1, dump_read);

  // Rows in port order
  task report;
    begin
      w_status_ready.report;
      w_status_flushing.report;
      w_status_saturated.report;
      w_status_overrun.report;
      w_dump_data.report;
      w_sample_write.report;
      w_slot_start.report;
      w_slot_clear.report;
      w_phase_strobe.report;
      w_dump_read.report;
    end
  endtask

  // Failed control watches
  function integer failures;
    input dummy;
    begin
      failures = (w_status_ready.failures > 0) + (w_status_flushing.failures > 0)
        + (w_status_saturated.failures > 0) + (w_status_overrun.failures > 0)
        + (w_sample_write.failures > 0) + (w_slot_start.failures > 0)
        + (w_slot_clear.failures > 0) + (w_phase_strobe.failures > 0)
        + (w_dump_read.failures > 0);
    end
  endfunction

endmodule
