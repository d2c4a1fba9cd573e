// Rounding tie testbench

`timescale 1ns/1ps

module ljpme_ties_tb;

  import ljpme_model_pkg::*;
  import ljpme_scoreboard_pkg::*;
  import ljpme_stimulus_pkg::*;

  localparam logic [11:0] STATUS = 12'h000;
  localparam logic [11:0] FRAME_ATOMS = 12'h004;
  localparam logic [11:0] TABLE_INDEX = 12'h020;
  localparam logic [11:0] TABLE_DATA0 = 12'h024;
  localparam logic [11:0] TABLE_CMD = 12'h034;
  localparam int STATUS_RESET = 4;

  // Cases from tests/cases/ties/make_ties.py. An all-ones record (reserved bits set, so never
  // an atom of the cases) closes a frame, and the unread tail of the array reads as closes too.
  localparam string TABLE_FILE = "tests/cases/ties/table.hex";
  localparam string ATOM_FILE = "tests/cases/ties/atoms.hex";
  localparam int MAX_TYPES = 256;
  localparam int MAX_RECORDS = 1024;
  localparam logic [63:0] FRAME_END = '1;

  localparam longint WATCHDOG_CYCLES = 60000;

  // clocks, rising edges aligned
  real period_ns = 1.0;
  real drive_delay = 0.25;
  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    drive_delay = period_ns / 4.0;
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      axi_clk = 1'b1;
      #(period_ns / 2.0);
      core_clk = 1'b0;
      #(period_ns / 2.0);
      core_clk = 1'b1;
      axi_clk = 1'b0;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  // design under test
  logic         atom_valid;
  logic         atom_ready;
  logic [63:0]  atom_data;
  logic         grid_valid;
  logic         grid_ready;
  logic [447:0] grid_data;
  logic         grid_spread_done;
  logic         axi_awvalid;
  logic [11:0]  axi_awaddr;
  logic         axi_awready;
  logic         axi_wvalid;
  logic [31:0]  axi_wdata;
  logic         axi_wready;
  logic         axi_bvalid;
  logic [1:0]   axi_bresp;
  logic         axi_bready;
  logic         axi_arvalid;
  logic [11:0]  axi_araddr;
  logic         axi_arready;
  logic         axi_rvalid;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rready;
  logic [35:0]  scan_out;

  ljpme_spreader dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .axi_clk          (axi_clk),
    .axi_rst_n        (axi_rst_n),
    .atom_valid       (atom_valid),
    .atom_ready       (atom_ready),
    .atom_data        (atom_data),
    .grid_valid       (grid_valid),
    .grid_ready       (grid_ready),
    .grid_data        (grid_data),
    .grid_spread_done (grid_spread_done),
    .axi_awvalid      (axi_awvalid),
    .axi_awaddr       (axi_awaddr),
    .axi_awready      (axi_awready),
    .axi_wvalid       (axi_wvalid),
    .axi_wdata        (axi_wdata),
    .axi_wready       (axi_wready),
    .axi_bvalid       (axi_bvalid),
    .axi_bresp        (axi_bresp),
    .axi_bready       (axi_bready),
    .axi_arvalid      (axi_arvalid),
    .axi_araddr       (axi_araddr),
    .axi_arready      (axi_arready),
    .axi_rvalid       (axi_rvalid),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_rready       (axi_rready),
    .scan_en          (1'b0),
    .scan_in          (36'd0),
    .scan_out         (scan_out)
  );

  atom_driver u_atoms (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .atom_valid (atom_valid),
    .atom_ready (atom_ready),
    .atom_data  (atom_data)
  );

  axi_lite_master u_axi (
    .core_clk    (core_clk),
    .axi_clk     (axi_clk),
    .axi_rst_n   (axi_rst_n),
    .axi_awvalid (axi_awvalid),
    .axi_awaddr  (axi_awaddr),
    .axi_awready (axi_awready),
    .axi_wvalid  (axi_wvalid),
    .axi_wdata   (axi_wdata),
    .axi_wready  (axi_wready),
    .axi_bvalid  (axi_bvalid),
    .axi_bresp   (axi_bresp),
    .axi_bready  (axi_bready),
    .axi_arvalid (axi_arvalid),
    .axi_araddr  (axi_araddr),
    .axi_arready (axi_arready),
    .axi_rvalid  (axi_rvalid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rready  (axi_rready)
  );

  grid_monitor u_grid (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .grid_valid (grid_valid),
    .grid_ready (grid_ready),
    .grid_data  (grid_data)
  );

  spreader_scoreboard scoreboard;
  longint cycle = 0;

  initial scoreboard = new();

  always @(posedge core_clk) cycle <= cycle + 1;

  // follow both ports in the half cycle before the edge that takes them
  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      scoreboard.core_reset();
    end else begin
      if (atom_valid && atom_ready === 1'b1) scoreboard.atom_accepted(atom_data, cycle);
      if (grid_spread_done === 1'b1) scoreboard.spread_done(cycle);
      scoreboard.readout_ready(grid_ready);
      if (grid_valid === 1'b1) scoreboard.beat_offered(grid_ready, cycle);
      if (grid_valid === 1'b1 && grid_ready) scoreboard.beat(grid_data, cycle);
    end
  end

  // register access, just after an AXI edge
  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] resp;

    @(posedge axi_clk);
    #(drive_delay);
    u_axi.write(address, data, resp);
    if (resp !== 2'b00) report_error($sformatf("write to %h at cycle %0d: response %0d", address, cycle, resp));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] resp;

    @(posedge axi_clk);
    #(drive_delay);
    u_axi.read(address, data, resp);
    if (resp !== 2'b00) report_error($sformatf("read of %h at cycle %0d: response %0d", address, cycle, resp));
  endtask

  task automatic start_up();
    logic [31:0] status;
    int polls;

    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (16) @(posedge axi_clk);
    #(drive_delay);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;

    // wait for the bank clear
    polls = 0;
    do begin
      reg_read(STATUS, status);
      polls++;
    end while (status[STATUS_RESET] !== 1'b0 && polls < 1000);
    if (polls >= 1000) report_error("STATUS still shows the core in reset");
  endtask

  task automatic table_store(int kind, logic [83:0] word);
    coef_set_t coef;

    foreach (coef[g]) coef[g] = word[12 * g +: 12];
    reg_write(TABLE_INDEX, 32'(kind));
    reg_write(TABLE_DATA0, coef_pair(coef[0], coef[1]));
    reg_write(TABLE_DATA0 + 4, coef_pair(coef[2], coef[3]));
    reg_write(TABLE_DATA0 + 8, coef_pair(coef[4], coef[5]));
    reg_write(TABLE_DATA0 + 12, coef_pair(coef[6], 12'sd0));
    reg_write(TABLE_CMD, 1);
    scoreboard.table_write(kind, coef);
  endtask

  logic [83:0] table_words [MAX_TYPES];
  logic [63:0] atom_words [MAX_RECORDS];

  initial begin
    int kinds;
    int frames;
    int next;
    int limit;

    foreach (table_words[i]) table_words[i] = '0;
    foreach (atom_words[i]) atom_words[i] = FRAME_END;
    $readmemh(TABLE_FILE, table_words);
    $readmemh(ATOM_FILE, atom_words);

    // load the entries that the atoms use
    kinds = 0;
    frames = 0;
    foreach (atom_words[i]) begin
      if (atom_words[i] == FRAME_END) begin
        if (i > 0 && atom_words[i - 1] != FRAME_END) frames++;
      end else if (int'(atom_type(atom_words[i])) >= kinds) begin
        kinds = int'(atom_type(atom_words[i])) + 1;
      end
    end
    if (frames == 0) report_error($sformatf("no atoms read from %s", ATOM_FILE));

    start_up();
    $display("ties: %0d coefficient table entries", kinds);
    for (int kind = 0; kind < kinds; kind++) table_store(kind, table_words[kind]);

    // one frame at a time, each read out and checked before the next is armed
    next = 0;
    for (int frame = 0; frame < frames; frame++) begin
      logic [63:0] atoms [$];

      atoms.delete();
      while (atom_words[next] != FRAME_END) atoms.push_back(atom_words[next++]);
      next++;
      $display("ties: frame %0d of %0d, %0d atoms, from cycle %0d", frame + 1, frames, atoms.size(), cycle);
      scoreboard.arm(atoms.size());
      reg_write(FRAME_ATOMS, 32'(atoms.size()));
      foreach (atoms[i]) u_atoms.push(atoms[i]);

      limit = 0;
      while (scoreboard.frames_checked <= frame && limit < 20000) begin
        @(posedge core_clk);
        limit++;
      end
      if (limit >= 20000) report_error($sformatf("frame %0d not read out by cycle %0d", frame + 1, cycle));
    end

    $display("ties: checked %0d frames, %0d beats in %0d cycles", scoreboard.frames_checked,
             scoreboard.beats_checked, cycle);
    if (scoreboard.frames_checked != frames) report_error($sformatf("%0d of %0d frames checked",
                                                                    scoreboard.frames_checked, frames));
    if (error_count() > 0) begin
      $display("%0d errors", error_count());
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin
    wait (cycle >= WATCHDOG_CYCLES);
    report_error($sformatf("watchdog: still running at cycle %0d", cycle));
    $display("BENCH FAIL");
    $finish;
  end

endmodule
