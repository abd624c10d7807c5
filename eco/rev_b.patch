Revision B of Malvern-DVC C8 (release 1.2): ID 0x4456_4302, the bank masks IRQ_ENABLE[2:1], and their cases in the banks run
--- a/rtl/dvc_apb.v
+++ b/rtl/dvc_apb.v
@@ -34,7 +34,7 @@
     input  wire [31:0] meas_rd_data
 );
 
-    localparam [31:0] ID_VALUE = 32'h4456_4301;
+    localparam [31:0] ID_VALUE = 32'h4456_4302;
     localparam [3:0] CHANNEL_COUNT = NUM_CHANNELS[3:0];
     localparam [6:0] CHANNEL_FIRST = 7'd8;
     localparam [6:0] CHANNEL_END = 7'd8 + NUM_CHANNELS[6:0];
@@ -108,6 +108,7 @@
     reg bridge_pending;
     reg request;
     reg irq_enable;
+    reg [1:0] irq_mask;
 
     wire [1:0] owned = ready_seen & ~bank_ack & {2{core_running}};
     wire start = apb_psel && !local_pending && !bridge_pending && !apb_pready;
@@ -130,7 +131,7 @@
         end else if (is_status) begin
             local_data = status;
         end else if (is_irq_enable) begin
-            local_data = {31'd0, irq_enable};
+            local_data = {29'd0, irq_mask, irq_enable};
         end else if (is_bank) begin
             local_data = meas_rd_data & {32{meas_rd_en}};
         end
@@ -240,8 +241,10 @@
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             irq_enable <= 1'b0;
+            irq_mask <= 2'b00;
         end else if (local_write && is_irq_enable) begin
             irq_enable <= apb_pwdata[0];
+            irq_mask <= apb_pwdata[2:1];
         end
     end
 
@@ -269,7 +272,7 @@
         if (!rst_n) begin
             irq <= 1'b0;
         end else begin
-            irq <= irq_enable && owned != 2'b00;
+            irq <= irq_enable && (owned & ~irq_mask) != 2'b00;
         end
     end
 
--- a/tb/apb_driver.svh
+++ b/tb/apb_driver.svh
@@ -15,7 +15,7 @@
 localparam logic [11:0] REG_CODE_RATE_SEED   = 12'h00C;
 localparam logic [11:0] REG_CODE_PHASE_SEED  = 12'h010;
 localparam logic [11:0] REG_START_COUNT      = 12'h014;
-localparam logic [31:0] ID_VALUE             = 32'h4456_4301;
+localparam logic [31:0] ID_VALUE             = 32'h4456_4302;
 
 localparam int APB_WAIT_LIMIT  = 64;
 localparam int BRIDGE_WAIT_MAX = 12;
@@ -36,6 +36,7 @@
 int      apb_last_waits = 0;
 int      apb_accesses = 0;
 bit      irq_enable_shadow = 1'b0;
+bit [1:0] irq_mask_shadow = 2'b00;
 realtime irq_enable_changed = 0.0;
 bit      check_wait_states = 1'b1;
 
@@ -114,6 +115,7 @@
   if (write && mode == MODE_OKAY) begin
     if (word == ADDR_IRQ_ENABLE) begin
       irq_enable_shadow = wdata[0];
+      irq_mask_shadow = wdata[2:1];
       irq_enable_changed = $realtime;
     end
     if (kind == KIND_CORE && word != ADDR_STROBE_COUNT && word != ADDR_SAMPLE_COUNT)
--- a/tb/malvern_dvc_tb.sv
+++ b/tb/malvern_dvc_tb.sv
@@ -201,6 +201,8 @@
       bench_fail("apb_pready high during the APB reset");
     if (apb_rst_n && !irq_enable_shadow && $realtime - irq_enable_changed > 60.0 && irq === 1'b1)
       bench_fail("irq high while IRQ_ENABLE is clear");
+    if (apb_rst_n && irq_mask_shadow == 2'b11 && $realtime - irq_enable_changed > 60.0 && irq === 1'b1)
+      bench_fail("irq high while both banks are masked");
   end
 
   // one apb_pready a transfer: it never stays high into a second cycle
--- a/tb/scoreboard.svh
+++ b/tb/scoreboard.svh
@@ -476,15 +476,15 @@
     bench_fail($sformatf("GSTATUS gives %0d channels, DVC_NUM_CHANNELS %0d", status[19:16], channels));
 endtask
 
-task automatic check_irq_level(bit owned_any);
+task automatic check_irq_level(bit [1:0] owned);
   bit expected;
 
-  expected = owned_any && irq_enable_shadow;
+  expected = irq_enable_shadow && (owned & ~irq_mask_shadow) != 2'b00;
   if (irq !== expected) begin
     repeat (2) @(posedge apb_clk);
     if (irq !== expected)
-      bench_fail($sformatf("irq = %b with banks %s and IRQ_ENABLE = %0d", irq,
-                           owned_any ? "owned" : "free", irq_enable_shadow));
+      bench_fail($sformatf("irq = %b with banks 0b%02b owned and IRQ_ENABLE = 0x%0h", irq, owned,
+                           {irq_mask_shadow, irq_enable_shadow}));
   end
 endtask
 
@@ -514,7 +514,7 @@
       bench_fail($sformatf("bank %0d left software without a release", b));
     sw_owned[b] = status[8 + b];
   end
-  check_irq_level(status[9:8] != 2'b00);
+  check_irq_level(status[9:8]);
 
   first = 0;
   if (sw_owned[0] && !bank_checked[0] && sw_owned[1] && !bank_checked[1]) begin
--- a/tb/tests.svh
+++ b/tb/tests.svh
@@ -230,6 +230,7 @@
       bank_checked[b] = 1'b0;
     end
     irq_enable_shadow = 1'b0;
+    irq_mask_shadow = 2'b00;
     irq_enable_changed = $realtime;
     apb_rst_n = 1'b0;
   endtask
@@ -1556,11 +1557,73 @@
 
   // Bank hand-over, drops, ignored strobes and strobe spacing
 
+  // Every IRQ_ENABLE value against the banks software owns. The bits above 2 are written as ones
+  // and must read back as zeros, and irq must show each value from the edge that completes its write.
+  static task check_masks(bit [1:0] owned, logic [2:0] final_value);
+    logic [31:0] data;
+    logic [2:0]  value;
+    bit          expected;
+
+    for (int v = 0; v < 8; v++) begin
+      value = 3'(v);
+      reg_write(ADDR_IRQ_ENABLE, {29'h1FFF_FFFF, value});
+      #1.0;
+      expected = value[0] && (owned & ~value[2:1]) != 2'b00;
+      if (irq !== expected)
+        bench_fail($sformatf("mask step: irq = %b after IRQ_ENABLE = 0x%0h with banks 0b%02b owned, expected %b",
+                             irq, value, owned, expected));
+      reg_read(ADDR_IRQ_ENABLE, data);
+      if (data !== {29'h0, value})
+        bench_fail($sformatf("mask step: IRQ_ENABLE reads 0x%08h after a write of 0x%08h", data,
+                             {29'h1FFF_FFFF, value}));
+    end
+    reg_write(ADDR_IRQ_ENABLE, {29'h0, final_value});
+  endtask
+
+  // A short core reset with a write of IRQ_ENABLE a given number of apb_clk cycles after
+  // core_rst_n rises. The write either ends with apb_pslverr and changes nothing, or completes
+  // and is taken whole.
+  static task mask_write_after_core_reset(int cycles, logic [2:0] value, inout logic [2:0] kept,
+                                          output bit refused);
+    logic [31:0] data;
+    bit          aborted;
+
+    forget_core_state();
+    away_from_core_edge();
+    core_rst_n = 1'b0;
+    #30.0;
+    away_from_core_edge();
+    core_rst_n = 1'b1;
+    repeat (cycles + 1) @(posedge apb_clk);
+    apb_done_time = $realtime;
+    apb_transfer(1'b1, ADDR_IRQ_ENABLE, {29'h0, value}, data, refused, aborted);
+    if (aborted)
+      bench_fail("mask write after a core reset cut short");
+    wait (s_valid);
+    wait_core_out_of_reset();
+    reg_read(ADDR_IRQ_ENABLE, data);
+    if (refused && data !== {29'h0, kept})
+      bench_fail($sformatf("mask write of 0x%0h %0d cycles after core_rst_n rises ends with apb_pslverr, but IRQ_ENABLE reads 0x%08h",
+                           value, cycles, data));
+    if (!refused && data !== {29'h0, value})
+      bench_fail($sformatf("mask write of 0x%0h %0d cycles after core_rst_n rises completes, but IRQ_ENABLE reads 0x%08h",
+                           value, cycles, data));
+    if (!refused)
+      kept = value;
+    irq_enable_shadow = kept[0];
+    irq_mask_shadow = kept[2:1];
+  endtask
+
   static task test_banks();
     longint strobes [$];
     logic [31:0] status;
     logic [31:0] data;
     int          spacing [10] = '{1, 2, 100, 250, 270, 280, 286, 292, 300, 330};
+    bit          slverr;
+    bit          aborted;
+    bit          refused;
+    logic [2:0]  kept;
+    int          refusals;
 
     watchdog_us = 900.0;
     noise_amplitude = 1.5;
@@ -1568,6 +1631,10 @@
     path_delay[1] = 0;
     four_satellites(2.0, 1.8);
     release_resets();
+    wait_core_out_of_reset();
+    reg_read(ADDR_IRQ_ENABLE, data);
+    if (data !== 32'h0)
+      bench_fail($sformatf("IRQ_ENABLE reads 0x%08h after the APB reset", data));
     common_setup(2, loop_gain(12, 16, 11, 23, 24, 31), 0, 5, 1'b0);
     for (int c = 0; c < 4; c++)
       start_channel(c, c, 0, 0, 0.0);
@@ -1590,6 +1657,7 @@
     if (irq !== 1'b1)
       bench_fail("irq low with both banks owned and IRQ_ENABLE set");
     reg_write(ADDR_IRQ_ENABLE, 32'h0);
+    check_masks(2'b11, 3'h0);
 
     // release bank 1 alone: the next epoch must go there
     release_banks(2'b10);
@@ -1597,12 +1665,21 @@
     read_gstatus(status);
     if (status[9:8] != 2'b01)
       bench_fail($sformatf("GSTATUS banks 0b%02b after releasing bank 1", status[9:8]));
+    check_masks(2'b01, 3'h0);
     plan_strobes(s_now() + 200, 1, 0, 0, strobes);
     run_until(last_strobe() + WRITER_BUSY + 1500);
     service_banks();
     read_gstatus(status);
     if (status[9:8] != 2'b11)
       bench_fail($sformatf("GSTATUS banks 0b%02b after a strobe into bank 1", status[9:8]));
+
+    // bank 0 returned alone
+    release_banks(2'b01);
+    read_gstatus(status);
+    if (status[9:8] != 2'b10)
+      bench_fail($sformatf("GSTATUS banks 0b%02b after releasing bank 0", status[9:8]));
+    check_masks(2'b10, 3'h0);
+
     reg_write(ADDR_IRQ_ENABLE, 32'h1);
     hold_banks = 1'b0;
     service_banks();
@@ -1610,6 +1687,7 @@
     read_gstatus(status);
     if (status[9:8] == 2'b00 && irq !== 1'b0)
       bench_fail("irq high after every bank was released");
+    check_masks(status[9:8], 3'h1);
     reg_read_error(12'h800, 1'b1);
     reg_read(ADDR_BANK_RELEASE, data);
     if (data !== 32'h0)
@@ -1627,6 +1705,69 @@
     // three strobes in consecutive cycles
     plan_strobes(s_now() + 100, 3, 1, 1, strobes);
     finish_test();
+
+    // IRQ_ENABLE kept through a core reset, with writes refused while the core-in-reset flag is
+    // set and in the first apb_clk cycle after core_rst_n rises
+    reg_write(ADDR_IRQ_ENABLE, 32'h5);
+    forget_core_state();
+    away_from_core_edge();
+    core_rst_n = 1'b0;
+    repeat (3) @(posedge apb_clk);
+    read_gstatus(status);
+    if (!status[0])
+      bench_fail("core-in-reset flag clear during the core reset");
+    reg_write_raw(ADDR_IRQ_ENABLE, 32'h2, 1'b1);
+    away_from_core_edge();
+    core_rst_n = 1'b1;
+    @(posedge apb_clk);
+    apb_done_time = $realtime;
+    apb_transfer(1'b1, ADDR_IRQ_ENABLE, 32'h3, data, slverr, aborted);
+    if (!slverr || aborted)
+      bench_fail("mask write in the first apb_clk cycle after the core reset ends without apb_pslverr");
+    wait (s_valid);
+    wait_core_out_of_reset();
+    reg_read(ADDR_IRQ_ENABLE, data);
+    if (data !== 32'h5)
+      bench_fail($sformatf("IRQ_ENABLE reads 0x%08h after a core reset with its writes refused, expected 0x5",
+                           data));
+
+    // writes stepped across the end of the flag, the blocked cycle among them
+    kept = 3'h5;
+    refusals = 0;
+    for (int cycles = 0; cycles < 8; cycles++) begin
+      mask_write_after_core_reset(cycles, kept ^ 3'h6, kept, refused);
+      refusals += int'(refused);
+    end
+    $display("%0d of 8 mask writes after a core reset refused", refusals);
+    if (refusals == 0 || refusals == 8)
+      bench_fail($sformatf("%0d of 8 mask writes after a core reset refused, the end of the flag was missed",
+                           refusals));
+
+    // the APB reset clears every bit, and a write in the first apb_clk cycle after it is taken
+    reg_write(ADDR_IRQ_ENABLE, 32'h7);
+    @(posedge apb_clk);
+    #3.0;
+    assert_apb_reset();
+    #50.0;
+    apb_rst_n = 1'b1;
+    repeat (4) @(posedge apb_clk);
+    reg_read(ADDR_IRQ_ENABLE, data);
+    if (data !== 32'h0)
+      bench_fail($sformatf("IRQ_ENABLE reads 0x%08h after the APB reset, expected 0", data));
+    @(posedge apb_clk);
+    #3.0;
+    assert_apb_reset();
+    #50.0;
+    apb_rst_n = 1'b1;
+    @(posedge apb_clk);
+    apb_done_time = $realtime;
+    apb_transfer(1'b1, ADDR_IRQ_ENABLE, 32'h6, data, slverr, aborted);
+    if (slverr || aborted)
+      bench_fail("mask write in the first apb_clk cycle after the APB reset does not complete");
+    reg_read(ADDR_IRQ_ENABLE, data);
+    if (data !== 32'h6)
+      bench_fail($sformatf("IRQ_ENABLE reads 0x%08h after a write of 0x6 right after the APB reset", data));
+    irq_mask_shadow = 2'b11;
   endtask
 
   // Register map, error responses and the start command
