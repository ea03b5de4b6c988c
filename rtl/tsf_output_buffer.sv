// Output buffer: a ring of 256 records in two memories, the release queue and the east-edge output registers
// Records are written in the order they come, and each event's end marker queues its close edge, first address,
// record count and flags. Record i of an event is read at C + 69 + i, captured at the memory pins at C + 71 + i and
// driven from the output registers at C + 72 + i. The event flags take the same path with record 0, or alone.
module tsf_output_buffer
  import tsf_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic [STAMP_BITS-1:0] now,
  input  logic                  record_valid,
  input  logic [63:1]           record_data,
  input  logic                  record_end,
  input  logic [STAMP_BITS-1:0] record_stamp,
  input  logic [4:0]            record_flags,
  input  logic [7:0]            word_flags,
  input  logic [7:0]            err_mask,
  output logic                  seg_valid,
  output logic [63:0]           seg_data,
  output logic [7:0]            err_flags,
  output logic [7:0]            port_flags
);

  localparam int QUEUE_BITS = $clog2(RELEASE_QUEUE_DEPTH);
  localparam logic [STAMP_BITS-1:0] RELEASE_LEAD = STAMP_BITS'(LATENCY - 4);

  // write side
  logic        write_enable;
  logic [7:0]  write_address;
  logic [63:1] write_data;
  logic [7:0]  write_pointer;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_enable <= 1'b0;
      write_address <= '0;
      write_data <= '0;
      write_pointer <= '0;
    end else begin
      write_enable <= record_valid;
      write_address <= write_pointer;
      write_data <= record_data;
      write_pointer <= write_pointer + 8'(record_valid);
    end
  end

  // records of the event being written
  logic [7:0] open_first;
  logic [4:0] open_count;
  logic [4:0] event_count;

  assign event_count = open_count + 5'(record_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      open_first <= '0;
      open_count <= '0;
    end else if (record_end) begin
      open_first <= write_pointer + 8'(record_valid);
      open_count <= '0;
    end else begin
      open_count <= event_count;
    end
  end

  // release queue
  logic [RELEASE_QUEUE_DEPTH-1:0][STAMP_BITS-1:0] queue_time;
  logic [RELEASE_QUEUE_DEPTH-1:0][7:0]            queue_first;
  logic [RELEASE_QUEUE_DEPTH-1:0][4:0]            queue_count;
  logic [RELEASE_QUEUE_DEPTH-1:0][4:0]            queue_flags;
  logic [QUEUE_BITS-1:0]                          queue_head;
  logic [QUEUE_BITS-1:0]                          queue_tail;
  logic [QUEUE_BITS:0]                            queue_used;
  logic [STAMP_BITS-1:0]                          time_to_release;
  logic                                           due;
  logic [7:0]                                     head_first;
  logic [4:0]                                     head_count;

  // The head is released at C + 68, or at once should its edge have passed
  assign time_to_release = now - queue_time[queue_head];
  assign due = (queue_used != '0) & ~time_to_release[STAMP_BITS-1];
  assign head_first = queue_first[queue_head];
  assign head_count = queue_count[queue_head];

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_time <= '0;
      queue_first <= '0;
      queue_count <= '0;
      queue_flags <= '0;
      queue_head <= '0;
      queue_tail <= '0;
      queue_used <= '0;
    end else begin
      if (record_end) begin
        queue_time[queue_tail] <= record_stamp + RELEASE_LEAD;
        queue_first[queue_tail] <= open_first;
        queue_count[queue_tail] <= event_count;
        queue_flags[queue_tail] <= record_flags;
        queue_tail <= queue_tail + 1'b1;
      end
      if (due) begin
        queue_head <= queue_head + 1'b1;
      end
      queue_used <= queue_used + (QUEUE_BITS + 1)'(record_end) - (QUEUE_BITS + 1)'(due);
    end
  end

  // read side
  logic       read_enable;
  logic [7:0] read_address;
  logic [4:0] read_left;
  logic       read_last;
  logic [4:0] release_flags;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_enable <= 1'b0;
      read_address <= '0;
      read_left <= '0;
      read_last <= 1'b0;
      release_flags <= '0;
    end else if (due) begin
      read_enable <= (head_count != '0);
      read_address <= head_first;
      read_left <= head_count - 5'(head_count != '0);
      read_last <= (head_count == 5'd1);
      release_flags <= queue_flags[queue_head];
    end else begin
      read_enable <= (read_left != '0);
      read_left <= read_left - 5'(read_left != '0);
      read_last <= (read_left == 5'd1);
      release_flags <= '0;
      if (read_left != '0) begin
        read_address <= read_address + 1'b1;
      end
    end
  end

  // memories, bits 63:32 and 31:0
  logic [31:0] high_data;
  logic [31:0] low_data;

  tsf_record_ram u_ram_high (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[63:32]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (high_data)
  );

  tsf_record_ram u_ram_low (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    ({write_data[31:1], 1'b0}),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (low_data)
  );

  // release pipeline
  logic        macro_valid;
  logic        macro_last;
  logic [4:0]  macro_flags;
  logic        capture_valid;
  logic        capture_last;
  logic [4:0]  capture_flags;
  logic [63:1] capture_data;
  logic [7:0]  event_flags;

  always_ff @(posedge clk) begin
    if (reset) begin
      macro_valid <= 1'b0;
      macro_last <= 1'b0;
      macro_flags <= '0;
      capture_valid <= 1'b0;
      capture_last <= 1'b0;
      capture_flags <= '0;
    end else begin
      macro_valid <= read_enable;
      macro_last <= read_last;
      macro_flags <= release_flags;
      capture_valid <= macro_valid;
      capture_last <= macro_last;
      capture_flags <= macro_flags;
    end
  end

  // The memory outputs go straight into these flops, with no reset gate in front: the read path is 5.3 ns long
  always_ff @(posedge clk) begin
    capture_data <= {high_data, low_data[31:1]};
  end

  // flags 7, 5, 4, 3 and 2
  assign event_flags = {capture_flags[4], 1'b0, capture_flags[3:0], 2'b00};
  assign port_flags = word_flags | event_flags;

  always_ff @(posedge clk) begin
    if (reset) begin
      seg_valid <= 1'b0;
      seg_data <= '0;
      err_flags <= '0;
    end else begin
      seg_valid <= capture_valid;
      seg_data <= capture_valid ? {capture_data, capture_last} : '0;
      err_flags <= port_flags & ~err_mask;
    end
  end

endmodule
