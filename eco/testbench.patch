Release 1.2.1: faulty packets cut by an FE reset

--- a/tb/griffon_tb.sv
+++ b/tb/griffon_tb.sv
@@ -835,6 +835,75 @@
     wait_outputs();
   endtask
 
+  // Place a packet after the case's beats
+  // Its data beats are zero writes to addresses 0 to 6, so a configuration of them that
+  // was committed would turn the carrier's searches off.
+  function automatic int place_packet(logic [63:0] header, int beats);
+    stimulus[stimulus_count] = {beats == 0, header};
+    for (int i = 1; i <= beats; i++) stimulus[stimulus_count + i] = {i == beats, 29'd0, 3'(i % 7), 32'd0};
+    return beats + 1;
+  endfunction
+
+  // Send a packet and cut it with an FE reset after a number of its beats
+  task automatic cut_packet(logic [63:0] header, int beats, int cut_after);
+    int start;
+    int count;
+    count = place_packet(header, beats);
+    $display("packet with header %h and %0d beats, cut after %0d at cycle %0d", header, beats, cut_after, core_cycle);
+    start = phase_accepted;
+    fork
+      send_beats(stimulus_count, count);
+    join_none
+    while (!(phase_accepted >= start + cut_after)) @(posedge clk_core);
+    #0.3;
+    pulse_reset(1'b0, 1'b1, 20);
+    while (!(!driver_busy)) @(posedge clk_core);
+    if (phase_accepted >= start + count) rule_error("the packet reached its tlast before the FE reset");
+  endtask
+
+  // Faulty packets of one kind, each cut by an FE reset before its tlast
+  // Two one-beat packets go first and are counted at their header, so every trailer
+  // must show exactly two drops. The subframe then follows twice, which needs both banks.
+  task automatic run_fe_cut();
+    int header_at;
+    int count;
+
+    // Configure carrier 0 and send the counted packets
+    load_case("smoke");
+    header_at = subframe_end(0) - GRID_PACKET_BEATS;
+    power_up(20);
+    start_phase(2);
+    send_beats(0, header_at);
+    count = place_packet({16'h6C5D, 2'b01, 3'd0, 10'd1, 4'd3, 1'b0, 28'd0}, 0);
+    send_beats(stimulus_count, count);
+    count = place_packet({16'h6C5C, 2'b10, 3'd0, 35'd0, 8'd1}, 0);
+    send_beats(stimulus_count, count);
+
+    // Cut the faulty packets
+    case (test_name)
+      "fe_cut_header": begin
+        cut_packet({16'h6C5D, 2'b01, 3'd0, 10'd1, 4'd12, 1'b0, 28'd0}, 40, 21);
+        cut_packet({16'h6C5C, 2'b01, 3'd0, 10'd1, 4'd3, 1'b0, 28'd0}, 40, 21);
+        cut_packet({16'h6C5D, 2'b00, 3'd0, 10'd1, 4'd3, 1'b0, 28'd0}, 40, 21);
+      end
+      "fe_cut_overlong": begin
+        cut_packet({16'h6C5D, 2'b01, 3'd0, 10'd2, 4'd3, 1'b0, 28'd0}, GRID_PACKET_BEATS + 20, GRID_PACKET_BEATS + 5);
+      end
+      "fe_cut_config": begin
+        cut_packet({16'h6C5D, 2'b10, 3'd0, 35'd0, 8'd2}, 20, 11);
+        cut_packet({16'h6C5D, 2'b10, 3'd0, 35'd0, 8'd16}, 12, 7);
+      end
+      default: abort_run({"no faulty packets for ", test_name});
+    endcase
+
+    // Search the subframe in both banks
+    case_repeats = 2;
+    $display("subframe of case %s sent twice from cycle %0d", case_name, core_cycle);
+    send_beats(header_at, GRID_PACKET_BEATS + 1);
+    send_beats(header_at, GRID_PACKET_BEATS + 1);
+    wait_outputs();
+  endtask
+
   // MBSFN history, then a core reset that must clear it
   task automatic run_mbsfn();
     run_case("mbsfn");
@@ -1277,6 +1346,13 @@
         run_fe_reset();
       end
 
+      "fe_cut_header", "fe_cut_overlong", "fe_cut_config": begin
+        grid_ready_mode = READY_RARE;
+        report_ready_mode = READY_RARE;
+        gap_rate = 64;
+        run_fe_cut();
+      end
+
       "reset_min": begin
         grid_ready_mode = READY_RARE;
         report_ready_mode = READY_RARE;
