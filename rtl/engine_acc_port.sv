// Engine accumulator port
module engine_acc_port
  import cs_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   clear,
  input  logic [10:0]            clear_addr,
  input  logic                   dump_read,
  input  logic [10:0]            dump_addr,
  input  logic                   issue,
  input  logic [10:0]            issue_addr,
  input  logic                   issue_bank,
  input  logic [PREACC_BITS-1:0] primary_real,
  input  logic [PREACC_BITS-1:0] primary_imaginary,
  input  logic [SPILL_BITS-1:0]  spill_real,
  input  logic [SPILL_BITS-1:0]  spill_imaginary,
  output logic [63:0]            capture,
  output logic                   saturated,
  output logic                   pending
);

  // Add with saturation to the accumulator range
  function automatic logic [ACC_BITS:0] saturate_add(
    input logic [ACC_BITS-1:0]    total,
    input logic [PREACC_BITS-1:0] addend
  );
    logic [ACC_BITS-1:0] sum;
    logic                overflow;
    sum      = total + ACC_BITS'(signed'(addend));
    overflow = total[ACC_BITS-1] == addend[PREACC_BITS-1] && sum[ACC_BITS-1] != total[ACC_BITS-1];
    if (overflow) begin
      sum = {total[ACC_BITS-1], {(ACC_BITS - 1){!total[ACC_BITS-1]}}};
    end
    return {overflow, sum};
  endfunction

  // Command register at the macro pins
  logic        command_enable;
  logic        command_write;
  logic        command_flush;
  logic        command_fetch;
  logic        command_bank;
  logic [10:0] command_addr;
  logic [63:0] command_data;

  // Drive the macro pins
  // A dump read bypasses the command register, because the dump latency leaves no cycle for it.
  logic        macro_enable;
  logic        macro_write;
  logic [10:0] macro_addr;
  logic [63:0] read_data;

  assign macro_enable = dump_read || command_enable;
  assign macro_write  = command_write && !dump_read;
  assign macro_addr   = dump_read ? dump_addr : command_addr;

  acc_ram u_acc_ram (
    .clk    (clk),
    .enable (macro_enable),
    .write  (macro_write),
    .addr   (macro_addr),
    .wdata  (command_data),
    .rdata  (read_data)
  );

  // Check that a dump never meets a flush
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(dump_read && (command_enable || pending || issue)));
    end
  end

  // Capture the macro output with no logic in front
  always_ff @(posedge clk) begin
    capture <= read_data;
  end

  // Follow a flush read to its write-back
  logic        data_valid;
  logic        data_bank;
  logic [10:0] data_addr;
  logic        add_valid;
  logic [10:0] add_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      add_valid  <= 1'b0;
    end else if (clear) begin
      data_valid <= 1'b0;
      add_valid  <= 1'b0;
    end else begin
      data_valid <= command_fetch;
      add_valid  <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_bank <= command_bank;
    data_addr <= command_addr;
    add_addr  <= data_addr;
  end

  // Take the bank head while DOUT settles
  // The register loads every cycle because the bank shifts on the same edge.
  logic [PREACC_BITS-1:0] addend_real;
  logic [PREACC_BITS-1:0] addend_imaginary;

  always_ff @(posedge clk) begin
    addend_real      <= data_bank ? PREACC_BITS'(signed'(spill_real)) : primary_real;
    addend_imaginary <= data_bank ? PREACC_BITS'(signed'(spill_imaginary)) : primary_imaginary;
  end

  // Saturating adder per half
  logic [ACC_BITS:0] result_real;
  logic [ACC_BITS:0] result_imaginary;

  assign result_real      = saturate_add(capture[ACC_BITS-1:0], addend_real);
  assign result_imaginary = saturate_add(capture[2*ACC_BITS-1:ACC_BITS], addend_imaginary);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saturated <= 1'b0;
    end else begin
      saturated <= add_valid && (result_real[ACC_BITS] || result_imaginary[ACC_BITS]);
    end
  end

  // Next command by priority
  logic write_zero;

  assign write_zero = clear || dump_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_enable <= 1'b0;
      command_write  <= 1'b0;
      command_flush  <= 1'b0;
      command_fetch  <= 1'b0;
    end else begin
      command_enable <= write_zero || add_valid || issue;
      command_write  <= write_zero || add_valid;
      command_flush  <= !write_zero && (add_valid || issue);
      command_fetch  <= !write_zero && !add_valid && issue;
    end
  end

  always_ff @(posedge clk) begin
    command_bank <= issue_bank;
    if (clear) begin
      command_addr <= clear_addr;
    end else if (dump_read) begin
      command_addr <= dump_addr;
    end else if (add_valid) begin
      command_addr <= add_addr;
    end else begin
      command_addr <= issue_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (write_zero) begin
      command_data <= '0;
    end else begin
      command_data <= {result_imaginary[ACC_BITS-1:0], result_real[ACC_BITS-1:0]};
    end
  end

  // Flush work still open at this macro
  assign pending = command_flush || data_valid || add_valid;

endmodule
