// Atom FIFO and frame arming

module atom_fifo
  import ljpme_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        core_held,
  input  logic        axi_resetting,

  // west port
  input  logic        atom_valid,
  output logic        atom_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] atom_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // frame length
  input  logic        arm_write,
  input  logic [23:0] arm_length,
  output logic        armed,
  output logic        frame_start,

  // show-ahead output
  output logic        head_valid,
  output logic [63:0] head_word,
  output logic [41:0] head_fractions,
  input  logic        head_pop,

  // status
  output logic [7:0]  level,
  output logic [23:0] atom_count
);

  // 128 SRAM entries and the show-ahead register
  localparam int CAPACITY = 129;

  logic        accept;
  logic        frame_first;
  logic        last_atom;
  logic [63:0] word;
  logic [23:0] frame_remaining;
  logic [23:0] armed_length;
  logic        open_if_accept;
  logic        open_if_idle;
  logic        arm_next_if_idle;
  logic        arm_next_if_accept;
  logic        room_if_accept;
  logic        room_if_idle;
  logic        ready_if_accept;
  logic        ready_if_idle;
  logic        queue_empty;
  logic        bypass;
  logic [7:0]  level_if_accept;
  logic [7:0]  level_if_idle;
  logic        write_valid;
  logic [63:0] write_word;
  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic        read_now;
  logic        read_pending;
  logic        read_bank;
  logic [63:0] read_data_low;
  logic [63:0] read_data_high;
  logic [63:0] read_data;

  // Accept and mark the frame's last atom
  assign accept = atom_valid & atom_ready;
  assign frame_first = frame_remaining == 24'd0;
  assign last_atom = frame_first ? armed_length == 24'd1 : frame_remaining == 24'd1;
  assign word = {last_atom, 1'b0, atom_data[61:0]};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frame_remaining <= 24'd0;
    end else if (accept) begin
      frame_remaining <= frame_first ? armed_length - 24'd1 : frame_remaining - 24'd1;
    end
  end

  // Count the frame's atoms at the accepting edge
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      atom_count <= 24'd0;
    end else if (accept) begin
      atom_count <= frame_first ? 24'd1 : atom_count + 24'd1;
    end
  end

  assign frame_start = accept & frame_first;

  // Hold one armed frame length. A write that replaces it keeps the arm without a gap, and a write in
  // the cycle of the first atom arms the following frame.
  assign arm_next_if_idle = !axi_resetting & (arm_write ? arm_length != 24'd0 : armed);
  assign arm_next_if_accept = arm_next_if_idle & (arm_write | !frame_first);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      armed <= 1'b0;
    end else begin
      armed <= accept ? arm_next_if_accept : arm_next_if_idle;
    end
  end

  always_ff @(posedge clk) begin
    if (arm_write) begin
      armed_length <= arm_length;
    end
  end

  // Decide next cycle's ready from this cycle's state, with the late accept last
  assign open_if_accept = frame_first ? armed_length != 24'd1 : frame_remaining != 24'd1;
  assign open_if_idle = !frame_first;
  assign room_if_accept = head_pop ? level <= 8'(CAPACITY - 1) : level < 8'(CAPACITY - 1);
  assign room_if_idle = head_pop | level < 8'(CAPACITY);
  assign ready_if_accept = room_if_accept & (open_if_accept | arm_next_if_accept);
  assign ready_if_idle = room_if_idle & (open_if_idle | arm_next_if_idle);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      atom_ready <= 1'b0;
    end else begin
      atom_ready <= !core_held & (accept ? ready_if_accept : ready_if_idle);
    end
  end

  // Count atoms held in the FIFO and the show-ahead register
  assign level_if_accept = head_pop ? level : level + 8'd1;
  assign level_if_idle = head_pop ? level - 8'd1 : level;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      level <= 8'd0;
    end else begin
      level <= accept ? level_if_accept : level_if_idle;
    end
  end

  // Send the atom straight to the show-ahead register when nothing is queued
  assign queue_empty = !head_valid & !write_valid & !read_pending & (write_pointer == read_pointer);
  assign bypass = accept & queue_empty;

  // Register the atom for the SRAM write
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= accept & !bypass;
    end
  end

  always_ff @(posedge clk) begin
    if (atom_valid) begin
      write_word <= word;
    end
  end

  // Write entries 0..63 to the low SRAM and 64..127 to the high one
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 8'd0;
    end else if (write_valid) begin
      write_pointer <= write_pointer + 8'd1;
    end
  end

  // Read the next entry once the show-ahead register is empty
  assign read_now = !head_valid & !read_pending & (write_pointer != read_pointer);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pointer <= 8'd0;
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_now;
      if (read_now) begin
        read_pointer <= read_pointer + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_now) begin
      read_bank <= read_pointer[6];
    end
  end

  sram_64x64_2p u_fifo_low (
    .clk           (clk),
    .test_enable   (scan_en),
    .write         (write_valid & !write_pointer[6]),
    .write_address (write_pointer[5:0]),
    .write_data    (write_word),
    .read          (read_now & !read_pointer[6]),
    .read_address  (read_pointer[5:0]),
    .read_data     (read_data_low)
  );

  sram_64x64_2p u_fifo_high (
    .clk           (clk),
    .test_enable   (scan_en),
    .write         (write_valid & write_pointer[6]),
    .write_address (write_pointer[5:0]),
    .write_data    (write_word),
    .read          (read_now & read_pointer[6]),
    .read_address  (read_pointer[5:0]),
    .read_data     (read_data_high)
  );

  // Load the show-ahead register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
    end else if (read_pending || bypass) begin
      head_valid <= 1'b1;
    end else if (head_pop) begin
      head_valid <= 1'b0;
    end
  end

  // Take the port's word whenever the queue is empty, so that the late accept
  // only sets the valid bit
  assign read_data = read_bank ? read_data_high : read_data_low;

  always_ff @(posedge clk) begin
    if (read_pending) begin
      head_word <= read_data;
    end else if (atom_valid && queue_empty) begin
      head_word <= word;
    end
  end

  // Copy the three fractions for the weight generators. Their first products read each bit some 15
  // times, and from the show-ahead register those loads missed the clock in placement.
  always_ff @(posedge clk) begin
    if (read_pending) begin
      head_fractions <= {read_data[49:36], read_data[31:18], read_data[13:0]};
    end else if (atom_valid && queue_empty) begin
      head_fractions <= {word[49:36], word[31:18], word[13:0]};
    end
  end

endmodule
