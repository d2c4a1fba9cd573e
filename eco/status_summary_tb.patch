Release 1.4: the testbench checks STATUS bits 5 and 6 against the flags, on either side of each edge of a flag, and STATUS cycle by cycle through core resets with both flags set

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
@@ -459,6 +460,232 @@
       end
       scoreboard.sat_uncertain = '0;
       check_sticky("after the race sweep");
+      status_summary();
+    endtask
+
+    // STATUS bits 5 and 6 follow the flags: each flag alone, reads on either side of the edges at which each
+    // flag sets and clears, an AXI reset that leaves both flags, and core resets read cycle by cycle
+    static task status_summary();
+      // Timing of the reads before each edge, found with the flag registers: the sampled cycle after the frame's
+      // first atom, the lead on the out-of-range atom, and the AXI cycles from the clear's write to the read. The
+      // reads after each edge sample 2 cycles later.
+      localparam int SAT_SET_BEFORE = 1742;
+      localparam int SAT_CLEAR_BEFORE = 0;
+      localparam int RANGE_SET_BEFORE = 0;
+      localparam int RANGE_CLEAR_BEFORE = 0;
+      localparam int SAT_SET = 0;
+      localparam int SAT_CLEAR = 1;
+      localparam int RANGE_SET = 2;
+      localparam int RANGE_CLEAR = 3;
+      logic [63:0] atoms [$];
+      logic [31:0] data;
+      logic flag_seen [4][2];
+      logic summary_seen [4][2];
+      int reset_reads [5][3];
+      string edge_name [4];
+      longint released;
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
+      foreach (flag_seen[e, side]) begin
+        flag_seen[e][side] = 1'bx;
+        summary_seen[e][side] = 1'bx;
+      end
+
+      // Grids 0 to 3 read SAT_FLAGS and STATUS in turn on either side of the flag's edges. Each frame is read
+      // out alone, so its flag sets at the same distance from its first atom.
+      $display("saturation: STATUS saturated bit with each grid's flag alone, on either side of its edges");
+      for (int g = 0; g < GRIDS; g++) begin
+        frame_record frame;
+        int first;
+        int side;
+        bit flag_register;
+
+        side = g / 2;
+        flag_register = g % 2 == 0;
+        first = scoreboard.done_pulses;
+        atoms.delete();
+        repeat (230) atoms.push_back(atom_at(5, 5, 5, 16 + g, 0, 0, 0));
+        queue_frame(atoms);
+        while (scoreboard.building == null || scoreboard.building.accept_cycles.size() == 0) core_drive_point();
+        frame = scoreboard.building;
+        if (g < 4) begin
+          read_in_cycle(flag_register ? SAT_FLAGS : STATUS, frame.first_accept_cycle + SAT_SET_BEFORE + 2 * side - 2, data);
+          if (flag_register) flag_seen[SAT_SET][side] = |data[6:0];
+          else summary_seen[SAT_SET][side] = data[STATUS_SATURATED];
+        end
+        wait_idle();
+        if (scoreboard.sat_flags != 7'(1 << g)) begin
+          report_error($sformatf("bench fault: frame %0d left SAT_FLAGS %b in the model", g, scoreboard.sat_flags));
+        end
+        check_sticky($sformatf("grid %0d saturated alone", g));
+        if (g < 4) begin
+          clear_beside_read(SAT_FLAGS, 32'(1 << g), flag_register ? STATUS : SAT_FLAGS, SAT_CLEAR_BEFORE + side, data);
+          scoreboard.sat_clear(7'(1 << g));
+          if (flag_register) summary_seen[SAT_CLEAR][side] = data[STATUS_SATURATED];
+          else flag_seen[SAT_CLEAR][side] = |data[6:0];
+        end else begin
+          sat_clear(7'(1 << g));
+        end
+        check_sticky($sformatf("grid %0d cleared", g));
+      end
+
+      // four out-of-range atoms alone in one frame, with the same reads around the range flag's edges
+      $display("saturation: STATUS range error bit on either side of the range flag's edges");
+      quiesce_host();
+      scoreboard.arm(4);
+      reg_write(FRAME_ATOMS, 4);
+      for (int trial = 0; trial < 4; trial++) begin
+        longint handshake;
+        int side;
+        bit flag_register;
+
+        side = trial / 2;
+        flag_register = trial % 2 == 0;
+        read_beside_atom(atom_at(13, 2, 2, 15), flag_register ? RANGE_ERRORS : STATUS, RANGE_SET_BEFORE + 2 * side,
+                         data, handshake);
+        if (flag_register) flag_seen[RANGE_SET][side] = data[31];
+        else summary_seen[RANGE_SET][side] = data[STATUS_RANGE];
+        wait_cycles(24);
+        clear_beside_read(RANGE_ERRORS, 32'h8000_0000, flag_register ? STATUS : RANGE_ERRORS, RANGE_CLEAR_BEFORE + side,
+                          data);
+        if (flag_register) summary_seen[RANGE_CLEAR][side] = data[STATUS_RANGE];
+        else flag_seen[RANGE_CLEAR][side] = data[31];
+      end
+      wait_idle();
+
+      // The model counts the frame's atoms when it ends, after the hardware's last clear.
+      scoreboard.range_clear();
+      check_sticky("range flag cleared after each atom");
+      resume_armer();
+
+      // A set edge reads 0 then 1, a clear edge 1 then 0, and STATUS must agree with the flag in each cycle.
+      edge_name = '{"saturation flag set", "saturation flag cleared", "range flag set", "range flag cleared"};
+      for (int e = 0; e < 4; e++) begin
+        for (int side = 0; side < 2; side++) begin
+          if (flag_seen[e][side] !== 1'((e % 2 == 0) ? side : 1 - side)) begin
+            report_error($sformatf("bench fault: the flag read %b in the cycle %s the edge of the %s", flag_seen[e][side],
+                                   (side == 0) ? "before" : "after", edge_name[e]));
+          end
+          if (summary_seen[e][side] !== flag_seen[e][side]) begin
+            report_error($sformatf("STATUS bit %0d reads %b in the cycle %s the edge of the %s, the flag %b",
+                                   (e < 2) ? STATUS_SATURATED : STATUS_RANGE, summary_seen[e][side],
+                                   (side == 0) ? "before" : "after", edge_name[e], flag_seen[e][side]));
+          end
+        end
+      end
+
+      $display("saturation: AXI reset alone with both flags set");
+      set_both_flags();
+      quiesce_host();
+      axi_reset();
+      reg_expect(STATUS, 32'hFFFF_FFFF, 32'h60, "after an AXI reset alone with both flags set");
+      check_sticky("after an AXI reset alone with both flags set");
+      resume_armer();
+
+      // reset cycles read: the first five, the last and the first after it, the last of the clear and the first after
+      $display("saturation: STATUS cycle by cycle through core resets with both flags set");
+      reset_reads = '{'{1, 25, 285}, '{2, 24, 284}, '{3, 11, 269}, '{4, 12, 268}, '{5, 13, 269}};
+      for (int trial = 0; trial < 5; trial++) begin
+        set_both_flags();
+        status_in_core_reset((trial < 2) ? 24 : CORE_RESET_CYCLES, reset_reads[trial], trial % 2 == 1);
+      end
+
+      $display("saturation: both resets with both flags set");
+      set_both_flags();
+      quiesce_host();
+      both_reset();
+      released = cycle;
+      host_flush();
+      check_after_core_reset("both resets with both flags set", released, 0, 0, 0);
+      reg_expect(STATUS, 32'hFFFF_FFFF, 32'h00, "idle after both resets with both flags set");
+      check_sticky("after both resets with both flags set");
+      resume_armer();
+    endtask
+
+    // Write a clear and read one register delay AXI cycles after the write is offered.
+    static task clear_beside_read(logic [11:0] clear_address, logic [31:0] clear_data, logic [11:0] address, int delay,
+                                  output logic [31:0] data);
+      logic [1:0] write_resp;
+      logic [1:0] read_resp;
+
+      lock_axi();
+      fork
+        u_axi.write(clear_address, clear_data, write_resp, 0, 0, 0);
+        u_axi.read(address, data, read_resp, delay, 0);
+      join
+      unlock_axi();
+      if (write_resp !== OKAY || read_resp !== OKAY) report_error($sformatf("clear of %h beside a read refused", clear_address));
+      if (u_axi.ar_cycle - u_axi.aw_cycle != delay) begin
+        report_error($sformatf("bench fault: read %0d AXI cycles after the clear of %h, planned %0d", u_axi.ar_cycle - u_axi.aw_cycle,
+                               clear_address, delay));
+      end
+    endtask
+
+    // a frame that saturates grid 3 and holds an out-of-range atom
+    static task set_both_flags();
+      logic [63:0] atoms [$];
+
+      repeat (230) atoms.push_back(atom_at(5, 5, 5, 19, 0, 0, 0));
+      atoms.push_back(atom_at(2, 14, 2, 15));
+      queue_frame(atoms);
+      wait_idle();
+      if (scoreboard.sat_flags != 7'h08 || !scoreboard.range_flag) report_error("bench fault: both flags not set");
+      check_sticky("both flags set");
+    endtask
+
+    // Read STATUS in the given cycles of a core reset taken with both flags set. Reset cycle k ends at the k-th
+    // rising edge at which core_rst_n is low, and the cycles after the reset go on counting.
+    static task status_in_core_reset(int length, int reset_cycles [3], bit arm);
+      logic [31:0] previous;
+      logic [31:0] seen [3];
+      logic [31:0] expected;
+      longint start;
+
+      quiesce_host();
+      previous = 32'h60;
+      if (arm) begin
+        scoreboard.arm(5);
+        reg_write(FRAME_ATOMS, 5);
+        previous[STATUS_ARMED] = 1'b1;
+      end
+      reg_expect(STATUS, 32'hFFFF_FFFF, previous, "before a core reset with both flags set");
+
+      // Start the reset so that every read's sampled cycle ends at an AXI edge.
+      start = cycle + 12;
+      start += (start + reset_cycles[0] - 1) % 2;
+      fork
+        begin
+          while (cycle < start) core_drive_point();
+          core_rst_n = 1'b0;
+          repeat (length) core_drive_point();
+          core_rst_n = 1'b1;
+        end
+        for (int i = 0; i < 3; i++) read_in_cycle(STATUS, start + reset_cycles[i] - 3, seen[i]);
+      join
+      host_flush();
+      $display("saturation: core reset of %0d cycles, STATUS %h, %h and %h in its cycles %0d, %0d and %0d", length, seen[0],
+               seen[1], seen[2], reset_cycles[0], reset_cycles[1], reset_cycles[2]);
+
+      for (int i = 0; i < 3; i++) begin
+        if (reset_cycles[i] == 1) expected = previous;
+        else if (reset_cycles[i] <= PORT_CLOSE_EDGES) expected = previous | 32'h11;
+        else if (reset_cycles[i] <= length + OPEN_EDGE) expected = 32'h11;
+        else expected = 32'h00;
+        if (seen[i] !== expected) begin
+          report_error($sformatf("STATUS reads %h in cycle %0d of a core reset of %0d cycles with both flags set, expected %h",
+                                 seen[i], reset_cycles[i], length, expected));
+        end
+      end
+      check_sticky($sformatf("after a core reset of %0d cycles with both flags set", length));
+      resume_armer();
     endtask
 
     // out-of-range atoms, frame lengths and arming
@@ -542,6 +769,7 @@
           end else begin
             report_error($sformatf("RANGE_ERRORS clear %0d cycles from an out-of-range atom left %h", offset, data));
           end
+          check_flag_read(data[31], STATUS_RANGE, $sformatf("RANGE_ERRORS clear %0d cycles from an out-of-range atom", offset));
         end
         $display("range: count kept up to offset %0d, cleared from offset %0d", last_counted, first_cleared);
         if (last_counted >= first_cleared) begin
@@ -556,14 +784,14 @@
 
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
@@ -583,14 +811,14 @@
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
@@ -709,11 +937,11 @@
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
@@ -732,7 +960,7 @@
       reg_write(STATUS, 32'hFFFF_FFFF);
       reg_write(ATOM_COUNT, 32'hFFFF_FFFF);
       reg_write(FIFO_LEVEL, 32'hFFFF_FFFF);
-      reg_expect(STATUS, 32'hFFFF_FFFF, 0, "STATUS after a write");
+      reg_expect(STATUS, 32'hFFFF_FFFF, flag_bits(), "STATUS after a write");
       reg_expect(ATOM_COUNT, 32'hFFFF_FFFF, 0, "ATOM_COUNT after a write");
       reg_expect(FIFO_LEVEL, 32'hFFFF_FFFF, 0, "FIFO_LEVEL after a write");
 
@@ -781,7 +1009,7 @@
       end
       reg_expect(FRAME_ATOMS, 32'hFFFF_FFFF, 0, "FRAME_ATOMS after unmapped writes");
       reg_expect(SAT_FLAGS, 32'hFFFF_FFFF, 0, "SAT_FLAGS after unmapped writes");
-      reg_expect(STATUS, 32'hFFFF_FFFF, 0, "STATUS after unmapped writes");
+      reg_expect(STATUS, 32'hFFFF_FFFF, flag_bits(), "STATUS after unmapped writes");
       table_check('h3C, "table entry after unmapped writes");
 
       $display("axi: random channel delays");
@@ -955,7 +1183,7 @@
         end
       end
       reg_expect(TABLE_INDEX, 32'hFFFF_FFFF, table_index ^ 32'h5A, $sformatf("%s: write held over the clear", what));
-      reg_expect(STATUS, 32'h10, 32'h00, $sformatf("%s: clear ended", what));
+      reg_expect(STATUS, 32'h70, 32'h00, $sformatf("%s: clear ended", what));
     endtask
 
     static task core_reset_in_traffic(string what);
@@ -1233,8 +1461,8 @@
 
       first = frame.first_accept_cycle;
       last_pop = frame.last_pop(parity);
-      value = '0;
-      mask = 32'h1F;
+      value = flag_bits();
+      mask = 32'h7F;
       value[STATUS_ARMED] = t <= first;
       value[STATUS_BUSY] = t > first && t <= frame.last_beat_cycle;
       value[STATUS_SPREADING] = t > first && t < frame.done_cycle;
