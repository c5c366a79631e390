Release 1.3 tile RTL from rtl/: takes the BIST stop fix out again, so that the
tile's own flow rebuilds the layout that the ECO starts from.

diff --git a/rtl/tile_row_port.sv b/rtl/tile_row_port.sv
index 3407a92..88fb326 100644
--- a/rtl/tile_row_port.sv
+++ b/rtl/tile_row_port.sv
@@ -76,8 +76,6 @@ module tile_row_port (
 
     // A read issued with the command registers reaches the read register two
     // edges later, and the check compares that register one edge after.
-    // Without bist_mode the read register no longer takes every read, so a
-    // read still in flight when bist_mode falls is dropped from the check.
     logic check_issued;
     logic check_read;
     logic check_ready;
@@ -94,7 +92,7 @@ module tile_row_port (
         end else begin
             check_issued <= bist_mode & bist_ce & ~bist_we & bist_check;
             check_read   <= check_issued;
-            check_ready  <= check_read & bist_mode;
+            check_ready  <= check_read;
         end
     end
 
