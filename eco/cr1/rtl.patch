--- a/rtl/vsu_ahb_slave.v
+++ b/rtl/vsu_ahb_slave.v
@@ -83,10 +83,11 @@
     wire hit_block   = ahb_haddr[15:4] == 12'h200;
     wire hit_threads = hit_block & (ahb_haddr[3:2] == 2'd3);
     wire hit_core    = hit_imem | hit_const | (hit_block & ~hit_threads);
-    wire refuse      = ~word | ~(hit_core | hit_threads) | (hit_core & ~core_running);
+    wire user_write  = ahb_hwrite & ~ahb_hprot[1];
+    wire refuse      = ~word | ~(hit_core | hit_threads) | (hit_core & ~core_running) | user_write;
 
     // Ignored by the map
-    wire unused_inputs = &{1'b0, ahb_haddr[31:16], ahb_htrans[0], ahb_hburst, ahb_hprot};
+    wire unused_inputs = &{1'b0, ahb_haddr[31:16], ahb_htrans[0], ahb_hburst, ahb_hprot[3:2], ahb_hprot[0]};
 
     // A request starts only once the previous acknowledge has fallen
     wire launch = (state == STATE_LAUNCH) & core_running & ~ack_seen;
