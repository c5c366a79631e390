Release 1.4 ECO: a read in flight when bist_mode falls is not compared.
Applied with patch -p1 to a copy of rtl/ and tb/ by eco/eco.mk.

--- a/rtl/tile_row_port.sv
+++ b/rtl/tile_row_port.sv
@@ -76,6 +76,8 @@
 
     // A read issued with the command registers reaches the read register two
     // edges later, and the check compares that register one edge after.
+    // Without bist_mode the read register no longer takes every read, so a
+    // read still in flight when bist_mode falls is dropped from the check.
     logic check_issued;
     logic check_read;
     logic check_ready;
@@ -92,7 +94,7 @@
         end else begin
             check_issued <= bist_mode & bist_ce & ~bist_we & bist_check;
             check_read   <= check_issued;
-            check_ready  <= check_read;
+            check_ready  <= check_read & bist_mode;
         end
     end
 
