// Control outputs after reset, in four states

`timescale 1ns/1ps

module reset_unknown_tb;

  localparam int RESET_AXI_CYCLES = 10;
  localparam int ATOMS = 2;
  localparam int BEATS = 2048;
  localparam logic [7:0] ATOM_TYPE = 8'd5;

  logic         core_clk = 1'b0;
  logic         axi_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic         atom_valid = 1'b0;
  logic         atom_ready;
  logic [63:0]  atom_data = '0;
  logic         grid_valid;
  logic         grid_ready = 1'b0;
  logic [447:0] grid_data;
  logic         grid_spread_done;
  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [11:0]  axi_awaddr = '0;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [31:0]  axi_wdata = '0;
  logic         axi_bvalid;
  logic         axi_bready = 1'b0;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [11:0]  axi_araddr = '0;
  logic         axi_rvalid;
  logic         axi_rready = 1'b0;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         scan_en = 1'b0;
  logic [35:0]  scan_in = '0;
  logic [35:0]  scan_out;

  ljpme_spreader dut (.*);

  // Clocks: core at 1 GHz, AXI at 500 MHz rising with every other core edge
  always #0.5 core_clk = ~core_clk;
  initial begin
    #0.5;
    forever begin
      axi_clk = 1'b1;
      #1.0 axi_clk = 1'b0;
      #1.0;
    end
  end

  // Check every control output at each falling core edge once the resets have acted
  string control_names[] = '{"atom_ready", "grid_valid", "grid_spread_done", "axi_awready", "axi_wready",
                             "axi_arready", "axi_bvalid", "axi_rvalid", "axi_bresp[1]", "axi_bresp[0]",
                             "axi_rresp[1]", "axi_rresp[0]"};

  function automatic logic [11:0] control_values();
    return {atom_ready, grid_valid, grid_spread_done, axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid,
            axi_bresp[1], axi_bresp[0], axi_rresp[1], axi_rresp[0]};
  endfunction

  logic checking = 1'b0;
  int checked = 0;
  int unknown = 0;
  int errors = 0;
  int core_cycle = 0;

  task automatic complain(string text);
    errors++;
    $display("reset_unknown: cycle %0d: %s", core_cycle, text);
  endtask

  always @(negedge core_clk) begin
    core_cycle++;
    if (checking) begin
      checked++;
      foreach (control_names[i]) begin
        if ($isunknown(control_values() >> (11 - i) & 12'd1)) begin
          unknown++;
          if (unknown <= 10) begin
            complain($sformatf("%s is unknown", control_names[i]));
          end
        end
      end
    end
  end

  // AXI4-Lite host, driving after the falling AXI edge and sampling at the rising one
  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [1:0] expected);
    int waited = 0;
    @(negedge axi_clk);
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    while (axi_awvalid || axi_wvalid) begin
      @(posedge axi_clk);
      if (axi_awready === 1'b1) axi_awvalid <= 1'b0;
      if (axi_wready === 1'b1) axi_wvalid <= 1'b0;
      if (++waited > 1000) begin
        complain($sformatf("write to 0x%03h not taken", address));
        return;
      end
      @(negedge axi_clk);
    end
    axi_bready = 1'b1;
    do begin
      @(posedge axi_clk);
      if (++waited > 2000) begin
        complain($sformatf("no response to the write to 0x%03h", address));
        break;
      end
    end while (axi_bvalid !== 1'b1);
    if (axi_bvalid === 1'b1 && axi_bresp !== expected) begin
      complain($sformatf("write to 0x%03h answered %b", address, axi_bresp));
    end
    @(negedge axi_clk);
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(logic [11:0] address, logic [1:0] expected, output logic [31:0] data);
    int waited = 0;
    @(negedge axi_clk);
    axi_arvalid = 1'b1;
    axi_araddr = address;
    do begin
      @(posedge axi_clk);
      if (++waited > 1000) begin
        complain($sformatf("read of 0x%03h not taken", address));
        return;
      end
    end while (axi_arready !== 1'b1);
    @(negedge axi_clk);
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    do begin
      @(posedge axi_clk);
      if (++waited > 2000) begin
        complain($sformatf("no data for the read of 0x%03h", address));
        break;
      end
    end while (axi_rvalid !== 1'b1);
    data = axi_rdata;
    if ($isunknown(axi_rdata) || axi_rresp !== expected) begin
      complain($sformatf("read of 0x%03h gave %h, response %b", address, axi_rdata, axi_rresp));
    end
    @(negedge axi_clk);
    axi_rready = 1'b0;
  endtask

  // Readout: count the beats and the spread-done pulses, and look for unknown grid data
  int beats = 0;
  int done_pulses = 0;
  logic grid_nonzero = 1'b0;
  always @(posedge core_clk) begin
    if (checking && grid_valid === 1'b1 && grid_ready === 1'b1) begin
      beats++;
      if ($isunknown(grid_data)) begin
        complain($sformatf("grid data unknown in beat %0d", beats - 1));
      end else if (grid_data != '0) begin
        grid_nonzero = 1'b1;
      end
    end
    if (checking && grid_spread_done === 1'b1) begin
      done_pulses++;
    end
  end

  initial begin
    logic [31:0] data;
    int waited;

    // hold both resets from the start, longer than either minimum
    $display("reset_unknown: resets held for %0d AXI cycles from an unknown state", RESET_AXI_CYCLES);
    repeat (RESET_AXI_CYCLES) @(posedge axi_clk);
    checking = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    grid_ready = 1'b1;

    // wait for the bank clear, then load one table entry and arm a frame
    waited = 0;
    do begin
      axi_read(12'h000, 2'b00, data);
      waited++;
    end while (data[4] !== 1'b0 && waited < 100);
    $display("reset_unknown: bank clear over at cycle %0d, status %h", core_cycle, data);
    axi_write(12'h020, {24'd0, ATOM_TYPE}, 2'b00);
    axi_write(12'h024, {4'd0, 12'h100, 4'd0, 12'h0c0}, 2'b00);
    axi_write(12'h028, {4'd0, 12'hf80, 4'd0, 12'h040}, 2'b00);
    axi_write(12'h02c, {4'd0, 12'h7ff, 4'd0, 12'h800}, 2'b00);
    axi_write(12'h030, {20'd0, 12'h123}, 2'b00);
    axi_write(12'h034, 32'd1, 2'b00);
    axi_write(12'h004, ATOMS, 2'b00);
    axi_write(12'hff0, 32'd0, 2'b11);

    // send the frame's atoms at the west port
    for (int atom = 0; atom < ATOMS; atom++) begin
      @(negedge core_clk);
      atom_valid = 1'b1;
      atom_data = {2'b00, ATOM_TYPE, 4'd6, 14'(1000 * atom + 300), 4'd5, 14'h1000, 4'd4 + 4'(atom), 14'h2abc};
      waited = 0;
      do begin
        @(posedge core_clk);
        waited++;
      end while (atom_ready !== 1'b1 && waited < 1000);
      if (waited >= 1000) complain($sformatf("atom %0d not taken", atom));
      @(negedge core_clk);
      atom_valid = 1'b0;
    end

    // take the readout, then check the counts over AXI
    waited = 0;
    while (beats < BEATS && waited < 6000) begin
      @(posedge core_clk);
      waited++;
    end
    repeat (20) @(posedge core_clk);
    axi_read(12'h008, 2'b00, data);
    if (data !== ATOMS) complain($sformatf("ATOM_COUNT reads %h", data));
    axi_read(12'h000, 2'b00, data);
    if (data !== 32'h0) complain($sformatf("STATUS reads %h after the readout", data));
    axi_read(12'hff0, 2'b11, data);
    if (done_pulses != 1) complain($sformatf("%0d spread-done pulses", done_pulses));
    if (beats != BEATS) complain($sformatf("%0d of %0d readout beats", beats, BEATS));
    if (!grid_nonzero) complain("every grid word read zero");

    $display("reset_unknown: %0d cycles checked, %0d unknown control outputs, %0d beats, %0d spread-done, %0d errors",
             checked, unknown, beats, done_pulses, errors);
    if (errors == 0) begin
      $display("reset_unknown: PASS");
    end else begin
      $error("reset_unknown: FAIL");
    end
    $finish;
  end

endmodule
