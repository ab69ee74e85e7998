diff --git a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -545,7 +545,7 @@ def run_smoke(streams):
         signal.add(sc.rng.uniform(0.5, 1.5) * model.HALF, 1, sc.rng)
     halves = 16
     sc.render(halves)
-    sc.event(0, EVENT_READ_CHECK, REG_ID, 0x42530100)
+    sc.event(0, EVENT_READ_CHECK, REG_ID, 0x42530101)
     sc.write(REG_CH_ENABLE, 0xFFFFFFFF, 0)
     sc.start()
     sc.advance(halves)
diff --git a/rtl/ahb_regs.v b/rtl/ahb_regs.v
--- a/rtl/ahb_regs.v
+++ b/rtl/ahb_regs.v
@@ -26,7 +26,7 @@ module ahb_regs (
     input  wire        config_busy
 );
 
-    localparam [31:0] IDENTITY = 32'h42530100;
+    localparam [31:0] IDENTITY = 32'h42530101;
 
     // ------------------------------------------------------------------
     // Address phase
diff --git a/tb/bintan_tb.sv b/tb/bintan_tb.sv
--- a/tb/bintan_tb.sv
+++ b/tb/bintan_tb.sv
@@ -55,7 +55,7 @@ module bintan_tb;
     localparam logic [11:0] REG_ABORTS      = 12'h024;
     localparam logic [11:0] REG_OVERRUN_MAP = 12'h028;
 
-    localparam logic [31:0] ID_VALUE   = 32'h4253_0100;
+    localparam logic [31:0] ID_VALUE   = 32'h4253_0101;
     localparam logic [31:0] LOOP_RESET = 32'h000F_040C;
 
     // ------------------------------------------------------------------
@@ -809,7 +809,7 @@ module bintan_tb;
         string path;
 
         test_name = name;
-        path = $sformatf("tests/cases/%s.hex", name);
+        path = $sformatf("build/bintan_eco/src/tests/cases/%s.hex", name);
         $readmemh(path, control);
         if (control[0] !== MAGIC) begin
             $display("ERROR cannot read %s", path);
@@ -822,7 +822,7 @@ module bintan_tb;
         expect_base     = control[5];
         figure_halves   = control[6];
         watchdog_cycles = control[7];
-        $readmemh($sformatf("tests/cases/stream_%0d.hex", control[1]), stream);
+        $readmemh($sformatf("build/bintan_eco/src/tests/cases/stream_%0d.hex", control[1]), stream);
         for (int channel = 0; channel < CHANNELS; channel++) begin
             pointer[channel]  = control[expect_base + channel];
             limit[channel]    = pointer[channel] + control[expect_base + CHANNELS + channel];
