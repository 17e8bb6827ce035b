// Engine sample reader
module engine_sample_reader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sample_write,
  input  logic [7:0]  sample_addr,
  input  logic        sample_lane,
  input  logic [15:0] sample_data,
  input  logic        slot_start,
  input  logic [7:0]  slot_index,
  input  logic        slot_half,
  input  logic        slot_gap,
  input  logic        slot_set,
  output logic        slot_valid,
  output logic        slot_first,
  output logic        slot_target,
  output logic        fetch_valid,
  output logic [15:0] fetch_sample,
  output logic        fetch_gap,
  output logic [1:0]  pending
);

  // Pin registers
  logic        write_pin;
  logic [7:0]  write_addr_pin;
  logic        write_lane_pin;
  logic [15:0] write_data_pin;
  logic        start_pin;
  logic [7:0]  index_pin;
  logic        half_pin;
  logic        gap_pin;
  logic        set_pin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pin <= 1'b0;
      start_pin <= 1'b0;
    end else begin
      write_pin <= sample_write;
      start_pin <= slot_start;
    end
  end

  always_ff @(posedge clk) begin
    write_addr_pin <= sample_addr;
    write_lane_pin <= sample_lane;
    write_data_pin <= sample_data;
    index_pin      <= slot_index;
    half_pin       <= slot_half;
    gap_pin        <= slot_gap;
    set_pin        <= slot_set;
  end

  // Sample store
  logic [7:0]  read_addr;
  logic [31:0] read_data;

  assign read_addr = {half_pin, index_pin[7:1]};

  sample_ram u_sample_ram (
    .clk        (clk),
    .write      (write_pin),
    .write_addr (write_addr_pin),
    .write_lane (write_lane_pin),
    .write_data (write_data_pin),
    .read       (start_pin),
    .read_addr  (read_addr),
    .read_data  (read_data)
  );

  // Check store port collision
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(write_pin && start_pin && write_addr_pin == read_addr));
    end
  end

  // Slot towards the binner
  assign slot_valid  = start_pin;
  assign slot_first  = index_pin == 8'd0;
  assign slot_target = set_pin;

  // Read data stage
  logic read_valid;
  logic read_lane;
  logic read_gap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid  <= 1'b0;
      fetch_valid <= 1'b0;
    end else begin
      read_valid  <= start_pin;
      fetch_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_lane <= index_pin[0];
    read_gap  <= gap_pin;
  end

  // Pick the lane of the slot
  always_ff @(posedge clk) begin
    if (read_valid) begin
      fetch_sample <= read_lane ? read_data[31:16] : read_data[15:0];
      fetch_gap    <= read_gap;
    end
  end

  // Set of a slot at the pins
  assign pending[0] = start_pin && !set_pin;
  assign pending[1] = start_pin && set_pin;

endmodule
