--- a/rtl/genet_slice_occluder_test.sv
+++ b/rtl/genet_slice_occluder_test.sv
@@ -87,7 +87,7 @@
     end
   end
 
-  assign culled = ts_cull_ok & ts_touched & |hidden;
+  assign culled = ts_cull_ok & ~ts_no_cull & ts_touched & |hidden;
 
   // ------------------------------------------------------------
   // Victim, the highest score and the lowest slot on a tie
@@ -105,7 +105,7 @@
   end
 
   assign cheaper = |(victim & score_below);
-  assign replace = ts_cull_ok & ts_full & ~|hidden & cheaper;
+  assign replace = ts_cull_ok & ~ts_no_store & ts_full & ~|hidden & cheaper;
 
   // Ranks after the victim takes the triangle's score
   always_comb begin
