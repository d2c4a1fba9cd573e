Release 1.4: the testbench checks STATUS bits 5 and 6 against the flags, through their clears and a core reset

--- a/tb/ljpme_spreader_tb.sv
+++ b/tb/ljpme_spreader_tb.sv
@@ -35,6 +35,8 @@
   localparam int STATUS_SPREADING = 2;
   localparam int STATUS_READING = 3;
   localparam int STATUS_RESET = 4;
+  localparam int STATUS_SATURATED = 5;
+  localparam int STATUS_RANGE = 6;
 
   // clocks, rising edges aligned
   real period_ns = 1.0;
@@ -533,12 +535,23 @@
       if (polls >= 2000) report_error($sformatf("FIFO_LEVEL never reached zero, cycle %0d", cycle));
     endtask
 
-    // sticky flags and range counter against the model
+    // STATUS summary bits that the model's flags give, as a whole STATUS value
+    static function logic [31:0] flag_bits();
+      logic [31:0] value;
+
+      value = '0;
+      value[STATUS_SATURATED] = |scoreboard.sat_flags;
+      value[STATUS_RANGE] = scoreboard.range_flag;
+      return value;
+    endfunction
+
+    // sticky flags, range counter and the STATUS summary bits against the model
     static task check_sticky(string what);
       logic [31:0] data;
       bit [GRIDS-1:0] known;
 
       known = ~scoreboard.sat_uncertain;
+      check_summary(what);
       reg_read(SAT_FLAGS, data);
       if ((data[6:0] & known) !== (scoreboard.sat_flags & known)) begin
         report_error($sformatf("%s: SAT_FLAGS %b at cycle %0d, expected %b", what, data[6:0], cycle, scoreboard.sat_flags));
@@ -550,6 +563,38 @@
       end
     endtask
 
+    // The saturated bit is left unchecked while an unknown flag is all that could set it.
+    static task check_summary(string what);
+      logic [31:0] data;
+      bit [GRIDS-1:0] known;
+      logic [31:0] expected;
+
+      known = ~scoreboard.sat_uncertain;
+      reg_read(STATUS, data);
+      expected = flag_bits();
+      if ((scoreboard.sat_flags & known) != 0 || scoreboard.sat_uncertain == 0) begin
+        if (data[STATUS_SATURATED] !== expected[STATUS_SATURATED]) begin
+          report_error($sformatf("%s: STATUS saturated bit %b at cycle %0d, expected %b with SAT_FLAGS %b", what,
+                                 data[STATUS_SATURATED], cycle, expected[STATUS_SATURATED], scoreboard.sat_flags));
+        end
+      end
+      if (data[STATUS_RANGE] !== expected[STATUS_RANGE]) begin
+        report_error($sformatf("%s: STATUS range error bit %b at cycle %0d, expected %b", what, data[STATUS_RANGE],
+                               cycle, expected[STATUS_RANGE]));
+      end
+    endtask
+
+    // one summary bit of STATUS against a flag just read
+    static task check_flag_read(bit flag, int field, string what);
+      logic [31:0] data;
+
+      reg_read(STATUS, data);
+      if (data[field] !== flag) begin
+        report_error($sformatf("%s: STATUS bit %0d is %b at cycle %0d, the flag read before it %b", what, field,
+                               data[field], cycle, flag));
+      end
+    endtask
+
     // ATOM_COUNT may move while the read crosses, so any value of its window passes
     static task check_atom_count(string what);
       logic [31:0] data;
@@ -627,7 +672,7 @@
       core_rst_n = 1'b1;
       axi_rst_n = 1'b1;
       wait_clear_done("start-up");
-      reg_expect(STATUS, 32'h1F, 32'h0, "idle after reset");
+      reg_expect(STATUS, 32'h7F, 32'h0, "idle after reset");
     endtask
 
     static task load_table(int kinds, bit extremes = 0);
--- a/tb/ljpme_spreader_tests.svh
+++ b/tb/ljpme_spreader_tests.svh
@@ -332,6 +332,7 @@
       wait_idle();
 
       reg_read(SAT_FLAGS, flags);
+      check_flag_read(flags[GRIDS-1:0] != 0, STATUS_SATURATED, "after a clear racing the last events");
       frame = scoreboard.finished[serial];
       for (int g = 0; g < GRIDS; g++) begin
         offsets.push_back(int'(write_cycle - frame.accept_cycles[219 + g]));
@@ -459,6 +460,95 @@
       end
       scoreboard.sat_uncertain = '0;
       check_sticky("after the race sweep");
+      status_summary();
+    endtask
+
+    // STATUS bits 5 and 6 follow the flags: each grid's flag alone, the range flag alone, their clears, and a
+    // core reset with both set, during which STATUS reads 0x11
+    static task status_summary();
+      logic [63:0] atoms [$];
+      logic [31:0] data;
+      logic [31:0] frame_atoms;
+      logic [31:0] table_index;
+      logic [31:0] table_data;
+      longint released;
+      bit in_reset;
+      int first;
+
+      frame_checks_on = 0;
+      sat_clear(7'h7F);
+      range_clear();
+      for (int g = 0; g < GRIDS; g++) begin
+        coef_set_t single;
+
+        foreach (single[k]) single[k] = (k == g) ? 12'sh7FF : 12'sd0;
+        table_store(16 + g, single);
+      end
+
+      // Each frame saturates one grid only, some 1,800 cycles after its first atom, so that the clear of the
+      // flag before it always lands first.
+      $display("saturation: STATUS saturated bit with each grid's flag alone");
+      first = scoreboard.done_pulses;
+      for (int g = 0; g < GRIDS; g++) begin
+        atoms.delete();
+        repeat (230) atoms.push_back(atom_at(5, 5, 5, 16 + g, 0, 0, 0));
+        queue_frame(atoms);
+      end
+      for (int g = 0; g < GRIDS; g++) begin
+        while (scoreboard.done_pulses < first + g + 1) core_drive_point();
+        if (scoreboard.sat_flags != 7'(1 << g)) begin
+          report_error($sformatf("bench fault: frame %0d left SAT_FLAGS %b in the model", g, scoreboard.sat_flags));
+        end
+        check_sticky($sformatf("grid %0d saturated alone", g));
+        sat_clear(7'(1 << g));
+        check_sticky($sformatf("grid %0d cleared", g));
+      end
+      wait_idle();
+
+      $display("saturation: STATUS range error bit with the range flag alone");
+      atoms.delete();
+      atoms.push_back(atom_at(4, 4, 4, 15));
+      atoms.push_back(atom_at(13, 2, 2, 15));
+      atoms.push_back(atom_at(6, 6, 6, 15));
+      queue_frame(atoms);
+      wait_idle();
+      if (!scoreboard.range_flag || scoreboard.sat_flags != 0) report_error("bench fault: range frame left other flags");
+      check_sticky("range flag alone");
+      range_clear();
+      check_sticky("range flag cleared");
+
+      $display("saturation: core reset with both flags set");
+      atoms.delete();
+      repeat (230) atoms.push_back(atom_at(5, 5, 5, 19, 0, 0, 0));
+      atoms.push_back(atom_at(2, 14, 2, 15));
+      queue_frame(atoms);
+      wait_idle();
+      if (scoreboard.sat_flags != 7'h08 || !scoreboard.range_flag) report_error("bench fault: both flags not set");
+      check_sticky("both flags set");
+      reg_expect(STATUS, 32'hFFFF_FFFF, 32'h60, "idle with both flags set");
+      quiesce_host();
+      reg_read(FRAME_ATOMS, frame_atoms);
+      reg_read(TABLE_INDEX, table_index);
+      reg_read(TABLE_DATA0, table_data);
+      fork
+        begin
+          core_reset(24);
+          released = cycle;
+        end
+        begin
+          while (core_rst_n !== 1'b0) core_drive_point();
+          wait_cycles(4);
+          reg_read(STATUS, data);
+          in_reset = core_rst_n === 1'b0;
+        end
+      join
+      if (!in_reset) report_error("bench fault: STATUS read in the core reset ended after it");
+      if (data !== 32'h11) report_error($sformatf("STATUS reads %h in a core reset with both flags set before it", data));
+      host_flush();
+      check_after_core_reset("core reset with both flags set", released, frame_atoms, table_index, table_data);
+      reg_expect(STATUS, 32'hFFFF_FFFF, 32'h00, "idle after a core reset with both flags set");
+      check_sticky("after a core reset with both flags set");
+      resume_armer();
     endtask
 
     // out-of-range atoms, frame lengths and arming
@@ -542,6 +632,7 @@
           end else begin
             report_error($sformatf("RANGE_ERRORS clear %0d cycles from an out-of-range atom left %h", offset, data));
           end
+          check_flag_read(data[31], STATUS_RANGE, $sformatf("RANGE_ERRORS clear %0d cycles from an out-of-range atom", offset));
         end
         $display("range: count kept up to offset %0d, cleared from offset %0d", last_counted, first_cleared);
         if (last_counted >= first_cleared) begin
@@ -556,14 +647,14 @@
 
       $display("range: FRAME_ATOMS rewritten during a frame");
       quiesce_host();
-      reg_expect(STATUS, 32'h1F, 32'h00, "idle");
+      reg_expect(STATUS, 32'h7F, flag_bits(), "idle");
       scoreboard.arm(200);
       reg_write(FRAME_ATOMS, 200);
-      reg_expect(STATUS, 32'h1F, 32'h02, "armed and idle");
+      reg_expect(STATUS, 32'h7F, 32'h02 | flag_bits(), "armed and idle");
       atoms = random_frame(200, 8);
       foreach (atoms[i]) u_atoms.push(atoms[i], 1);
       while (scoreboard.accepted_in_frame < 150) core_drive_point();
-      reg_expect(STATUS, 32'h1F, 32'h05, "spreading");
+      reg_expect(STATUS, 32'h7F, 32'h05 | flag_bits(), "spreading");
       scoreboard.arm(30);
       reg_write(FRAME_ATOMS, 30);
       scoreboard.arm(17);
@@ -583,14 +674,14 @@
       foreach (atoms[i]) u_atoms.push(atoms[i], 1);
       wait_cycles(400);
       if (u_atoms.outstanding() != 20) report_error("atoms accepted with FRAME_ATOMS disarmed");
-      reg_expect(STATUS, 32'h02, 32'h00, "disarmed");
+      reg_expect(STATUS, 32'h62, flag_bits(), "disarmed");
       check_atom_count("disarmed boundary");
       scoreboard.arm(20);
       reg_write(FRAME_ATOMS, 20);
       wait_accepted();
       while (scoreboard.done_pulses < scoreboard.frame_serial) core_drive_point();
       wait_cycles(20);
-      reg_expect(STATUS, 32'h1D, 32'h09, "reading out");
+      reg_expect(STATUS, 32'h7D, 32'h09 | flag_bits(), "reading out");
       resume_armer();
       wait_idle();
       reg_expect(FIFO_LEVEL, 32'hFF, 32'h00, "FIFO empty at idle");
@@ -709,11 +800,11 @@
       scoreboard.arm(24'hABCDEF);
       reg_write(FRAME_ATOMS, 32'hFFAB_CDEF);
       reg_expect(FRAME_ATOMS, 32'hFFFF_FFFF, 32'hAB_CDEF, "FRAME_ATOMS");
-      reg_expect(STATUS, 32'hFFFF_FFFF, 32'h02, "armed");
+      reg_expect(STATUS, 32'hFFFF_FFFF, 32'h02 | flag_bits(), "armed");
       scoreboard.arm(0);
       reg_write(FRAME_ATOMS, 0);
       reg_expect(FRAME_ATOMS, 32'hFFFF_FFFF, 0, "FRAME_ATOMS disarmed");
-      reg_expect(STATUS, 32'hFFFF_FFFF, 32'h00, "disarmed");
+      reg_expect(STATUS, 32'hFFFF_FFFF, flag_bits(), "disarmed");
       reg_write(TABLE_INDEX, 32'hFFFF_FFA5);
       reg_expect(TABLE_INDEX, 32'hFFFF_FFFF, 32'hA5, "TABLE_INDEX");
       reg_expect(TABLE_INDEX + 3, 32'hFFFF_FFFF, 32'hA5, "TABLE_INDEX with address bits 1:0 set");
@@ -732,7 +823,7 @@
       reg_write(STATUS, 32'hFFFF_FFFF);
       reg_write(ATOM_COUNT, 32'hFFFF_FFFF);
       reg_write(FIFO_LEVEL, 32'hFFFF_FFFF);
-      reg_expect(STATUS, 32'hFFFF_FFFF, 0, "STATUS after a write");
+      reg_expect(STATUS, 32'hFFFF_FFFF, flag_bits(), "STATUS after a write");
       reg_expect(ATOM_COUNT, 32'hFFFF_FFFF, 0, "ATOM_COUNT after a write");
       reg_expect(FIFO_LEVEL, 32'hFFFF_FFFF, 0, "FIFO_LEVEL after a write");
 
@@ -781,7 +872,7 @@
       end
       reg_expect(FRAME_ATOMS, 32'hFFFF_FFFF, 0, "FRAME_ATOMS after unmapped writes");
       reg_expect(SAT_FLAGS, 32'hFFFF_FFFF, 0, "SAT_FLAGS after unmapped writes");
-      reg_expect(STATUS, 32'hFFFF_FFFF, 0, "STATUS after unmapped writes");
+      reg_expect(STATUS, 32'hFFFF_FFFF, flag_bits(), "STATUS after unmapped writes");
       table_check('h3C, "table entry after unmapped writes");
 
       $display("axi: random channel delays");
@@ -955,7 +1046,7 @@
         end
       end
       reg_expect(TABLE_INDEX, 32'hFFFF_FFFF, table_index ^ 32'h5A, $sformatf("%s: write held over the clear", what));
-      reg_expect(STATUS, 32'h10, 32'h00, $sformatf("%s: clear ended", what));
+      reg_expect(STATUS, 32'h70, 32'h00, $sformatf("%s: clear ended", what));
     endtask
 
     static task core_reset_in_traffic(string what);
@@ -1233,8 +1324,8 @@
 
       first = frame.first_accept_cycle;
       last_pop = frame.last_pop(parity);
-      value = '0;
-      mask = 32'h1F;
+      value = flag_bits();
+      mask = 32'h7F;
       value[STATUS_ARMED] = t <= first;
       value[STATUS_BUSY] = t > first && t <= frame.last_beat_cycle;
       value[STATUS_SPREADING] = t > first && t < frame.done_cycle;
