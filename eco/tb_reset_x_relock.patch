--- a/tb/pjc_reset_x_tb.sv
+++ b/tb/pjc_reset_x_tb.sv
@@ -320,12 +320,12 @@
     if (valid_cycles != 0)
       fail("eq_valid rose with the canceller disabled");
     axi_read(ADDR_ID, data);
-    if (data !== 32'h504A4311)
+    if (data !== 32'h504A4302)
       fail($sformatf("ID reads %h", data));
     axi_read(ADDR_CTRL, data);
     if (data !== 32'h00000002)
       fail($sformatf("CTRL reads %h after reset", data));
-    $display("[%s] outputs known and idle, ID %h", phase, 32'h504A4311);
+    $display("[%s] outputs known and idle, ID %h", phase, 32'h504A4302);
 
     // core_rst_n alone with the canceller disabled
     phase = "core reset, disabled";
