--- a/tb/pjc_tb.sv
+++ b/tb/pjc_tb.sv
@@ -2661,6 +2661,8 @@
     check_running(0);
   endtask
 
+  bit ready = 0;
+
   initial begin : main
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8889;
@@ -2675,27 +2677,90 @@
     progress($sformatf("run %s on case %s, core_clk period %0d ps", test_name, case_name, core_period_ps));
     load_case(case_name);
     case (test_name)
-      "workload":                                run_data(1);
-      "tone", "trim", "nocorrect":               run_data(0);
-      "lp0": begin
-        run_data(0);
-        check_unreleased(32'h10, 4099);
-        check_next_case("lp1");
-      end
-      "lp5": begin
-        run_data(0);
-        check_lp_six();
-        check_next_case("lp4");
+      "workload", "tone", "trim", "nocorrect", "lp0", "lp5", "idle", "core_reset", "axi_reset", "reset_min",
+      "regs", "deskew": ;
+      default: begin
+        fail({"unknown run ", test_name});
+        finish_run();
       end
-      "idle":                                    run_idle();
-      "core_reset":                              run_core_reset();
-      "axi_reset":                               run_axi_reset();
-      "reset_min":                               run_reset_min();
-      "regs":                                    run_regs();
-      "deskew":                                  run_deskew();
-      default:                                   fail({"unknown run ", test_name});
     endcase
-    finish_run();
+    ready = 1;
+  end
+
+  // Each run is a process of its own, started once the case is loaded
+  initial begin : run_workload
+    wait (ready);
+    if (test_name == "workload") begin
+      run_data(1);
+      finish_run();
+    end
+  end
+  initial begin : run_plain
+    wait (ready);
+    if (test_name inside {"tone", "trim", "nocorrect"}) begin
+      run_data(0);
+      finish_run();
+    end
+  end
+  initial begin : run_lp0
+    wait (ready);
+    if (test_name == "lp0") begin
+      run_data(0);
+      check_unreleased(32'h10, 4099);
+      check_next_case("lp1");
+      finish_run();
+    end
+  end
+  initial begin : run_lp5
+    wait (ready);
+    if (test_name == "lp5") begin
+      run_data(0);
+      check_lp_six();
+      check_next_case("lp4");
+      finish_run();
+    end
+  end
+  initial begin : run_idle_proc
+    wait (ready);
+    if (test_name == "idle") begin
+      run_idle();
+      finish_run();
+    end
+  end
+  initial begin : run_core_reset_proc
+    wait (ready);
+    if (test_name == "core_reset") begin
+      run_core_reset();
+      finish_run();
+    end
+  end
+  initial begin : run_axi_reset_proc
+    wait (ready);
+    if (test_name == "axi_reset") begin
+      run_axi_reset();
+      finish_run();
+    end
+  end
+  initial begin : run_reset_min_proc
+    wait (ready);
+    if (test_name == "reset_min") begin
+      run_reset_min();
+      finish_run();
+    end
+  end
+  initial begin : run_regs_proc
+    wait (ready);
+    if (test_name == "regs") begin
+      run_regs();
+      finish_run();
+    end
+  end
+  initial begin : run_deskew_proc
+    wait (ready);
+    if (test_name == "deskew") begin
+      run_deskew();
+      finish_run();
+    end
   end
 
 endmodule
