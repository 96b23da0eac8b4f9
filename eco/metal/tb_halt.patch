Release 2.1 bench: the ring access run writes CTRL bit 2 (HALT_ON_EXHAUST) and then every other configuration register with bit 2 of the other polarity, reading CTRL back after each write

diff -ruN a/tb/ofdm_acq_tb.sv b/tb/ofdm_acq_tb.sv
--- a/tb/ofdm_acq_tb.sv	2026-12-22 05:25:50.905612579 +0000
+++ b/tb/ofdm_acq_tb.sv	2026-12-22 05:25:54.425946410 +0000
@@ -2032,6 +2032,42 @@
     read_status(status);
     compare_final_status(status);
     sample_overflow();
+    halt_bit_writes();
+  endtask
+
+  // CTRL bit 2 (HALT_ON_EXHAUST) changes with a write of CTRL alone. The frames above write the same bit 2 to CTRL
+  // and to the registers after it, so a bit that took its value from any configuration write would read back the
+  // same. Here CTRL bit 2 is written, then each other configuration register with bit 2 of the other polarity, and
+  // CTRL is read back after every write; then the same with both polarities swapped.
+  localparam int CONFIG_OTHERS = 15;
+
+  task automatic halt_bit_writes();
+    logic [7:0]  others [CONFIG_OTHERS];
+    logic [15:0] ctrl;
+    logic [15:0] other;
+    logic [15:0] value;
+    for (int index = 0; index < 7; index++)
+      others[index] = REG_CP_LEN + 8'(index);
+    for (int row = 0; row < 8; row++)
+      others[7 + row] = REG_PREAMBLE_1 + 8'(row);
+    for (int polarity = 1; polarity >= 0; polarity--) begin
+      ctrl = polarity == 1 ? 16'h0004 : 16'h0002;
+      other = polarity == 1 ? 16'h5a5a : 16'ha5a5;
+      reg_write(REG_CTRL, ctrl);
+      reg_read(REG_CTRL, value);
+      if (value !== ctrl)
+        fail($sformatf("CTRL reads %h after a write of %h", value, ctrl));
+      foreach (others[index]) begin
+        reg_write(others[index], other);
+        reg_read(REG_CTRL, value);
+        if (value !== ctrl)
+          fail($sformatf("CTRL reads %h after %h was written to register %h, expected %h (HALT_ON_EXHAUST %0d)",
+                         value, other, others[index], ctrl, polarity));
+      end
+    end
+    reg_write(REG_CTRL, 16'h0000);
+    note($sformatf("CTRL bit 2 set and cleared by CTRL writes, kept through writes of the other polarity to the %0d %s",
+                   CONFIG_OTHERS, "other configuration registers"));
   endtask
 
   // Fill the sample FIFO with clk_core stopped, check and clear SMP_DROP, then check that a short sample-domain
