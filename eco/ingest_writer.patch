Release 1.2.1: count a dropped packet at its tlast

--- a/rtl/ingest_writer.sv
+++ b/rtl/ingest_writer.sv
@@ -414,7 +414,7 @@
             end else if (config_ok) begin
               state <= CONFIG;
             end else begin
-              drop <= 1'b1;
+              drop <= header_last;
               state <= header_last ? IDLE : DISCARD;
             end
           end
@@ -436,7 +436,6 @@
                 state <= IDLE;
               end else if (position_last) begin
                 fill_end <= 1'b1;
-                drop <= 1'b1;
                 state <= DISCARD;
               end
             end
@@ -455,8 +454,10 @@
             end
           end
 
+          // Count a discarded packet at its tlast, so that one cut by an FE reset is never counted
           DISCARD: begin
             if (take && beat_last) begin
+              drop <= 1'b1;
               state <= IDLE;
             end
           end
