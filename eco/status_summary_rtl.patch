Release 1.4: STATUS bit 5 (saturated) and bit 6 (range error) in the slave's read of STATUS

--- a/rtl/top/axi_slave.sv
+++ b/rtl/top/axi_slave.sv
@@ -224,7 +224,7 @@
     read_mapped = 1'b1;
     read_value = 32'd0;
     case (read_word)
-      STATUS: read_value = {27'd0, status};
+      STATUS: read_value = {25'd0, range_flag, |sat_flags, status};
       FRAME_ATOMS: read_value = {8'd0, frame_atoms};
       ATOM_COUNT: read_value = {8'd0, atom_count};
       FIFO_LEVEL: read_value = {24'd0, fifo_level};
