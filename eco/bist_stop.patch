Release 1.4 ECO: a read in flight when bist_mode falls is not compared,
with the bench's stop runs and their netlist runs.
Applied with patch -p1 to a copy of rtl/, tb/ and checks/ by eco/eco.mk.

--- a/checks/bist_netlist.sh
+++ b/checks/bist_netlist.sh
@@ -71,4 +71,29 @@
 grep -qE "^fakeram_256x128: \S*\b$fault_sram\.u_macro: .* stuck" "$log" || fail "stuck run: $fault_sram has no stuck cell"
 grep -q "^march run 1: 48 of 48 SRAMs, wrong words from $fault_bits, fail bits at the tile pins $fault_bits\$" "$log" \
     || fail "stuck run: fail bits are not exactly $fault_bits ($fault_sram)"
-echo "bist check: pass, March C- in both backgrounds over 48 SRAMs, clean, and $fault_sram alone failing ($fault_bits)"
+
+# ==========================================================================
+# Stop runs
+# ==========================================================================
+# The bench judges STATUS and the fail bits after each stop itself. A stop
+# group holds more whole BISTs than the March monitors count, so these runs
+# take the bench alone as their top. Group 3 stops long after a stuck cell
+# has been read.
+stop_command=${NETLIST_SIM//\{files\}/$work/files.f}
+stop_command=${stop_command//\{top\}/reach_engine_tb}
+for group in 1 2 3 4 5 6; do
+    log=$work/stop_$group.log
+    extra=()
+    [ "$group" -ne 3 ] || extra=(+sram_fault="$fault_sram" +sram_fault_until_ns=2500 +expect_bist_fail="$fault_bits")
+    status=0
+    started=$SECONDS
+    timeout "$limit_s" $stop_command +test=bist_stop +stop_group=$group "${extra[@]}" > "$log" 2>&1 || status=$?
+    grep -E '^(bist_stop:|BENCH)|ERROR' "$log" | tail -3 || true
+    [ "$status" -ne 124 ] || fail "stop group $group stopped after $limit_s s"
+    [ "$status" -eq 0 ] || fail "stop group $group exited with $status, see $log"
+    [ "$(grep -c '^BENCH PASS' "$log")" -eq 1 ] || fail "stop group $group: no BENCH PASS in $log"
+    echo "bist: stop group $group passed in $((SECONDS - started)) s"
+done
+
+echo "bist check: pass, March C- in both backgrounds over 48 SRAMs, clean, and $fault_sram alone failing ($fault_bits),"
+echo "bist check: and six groups of BIST runs stopped by test_mbist"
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
 
--- a/tb/reach_engine_tb.sv
+++ b/tb/reach_engine_tb.sv
@@ -833,6 +833,7 @@
       "min_resets": test_min_resets();
       "ring":       test_ring();
       "bist":       test_bist();
+      "bist_stop":  test_bist_stop();
       default:      fail($sformatf("unknown test %s", test));
     endcase
     finish_bench();
@@ -2208,6 +2209,193 @@
       fail($sformatf("STATUS reads %08h after BIST was stopped", status));
     wait_ready(256 * period + 200);
     wait_cycles(64);
+    if ($test$plusargs("stop_window"))
+      bist_stop_window();
+  endtask
+
+  // ------------------------------------------------------------------------
+  // Memory BIST stopped by test_mbist
+  // ------------------------------------------------------------------------
+
+  // A stop is given as the number of edges from the edge at which the
+  // controller takes the start to the edge at which its mode register takes
+  // test_mbist low. The controller issues one command at each of them, and
+  // sets bist_done 16 edges after the last of the 5,120 commands.
+  localparam int BACKGROUND_COMMANDS = 2560;
+  localparam int BIST_COMMANDS       = 2 * BACKGROUND_COMMANDS;
+  localparam int DONE_EDGES          = BIST_COMMANDS + 16;
+  localparam int STOP_GROUPS         = 6;
+
+  int     element_first [6] = '{0, 256, 768, 1280, 1792, 2304};
+  longint bist_start_edge;
+
+  // Last command issued before a stop
+  function automatic string march_place(int edges);
+    int    command = edges - 1;
+    int    offset = command % BACKGROUND_COMMANDS;
+    string background = command < BACKGROUND_COMMANDS ? "solid" : "checkerboard";
+    int    element;
+    int    position;
+    string operation;
+    if (command >= BIST_COMMANDS)
+      return $sformatf("drain edge %0d of %0d", edges - BIST_COMMANDS, DONE_EDGES - BIST_COMMANDS);
+    if (offset < element_first[1])
+      return $sformatf("%s M0 w0 of address %0d", background, offset);
+    if (offset >= element_first[5])
+      return $sformatf("%s M5 r0 of address %0d", background, offset - element_first[5]);
+    element = (offset - element_first[1]) / 512 + 1;
+    position = (offset - element_first[1]) % 512 / 2;
+    if (offset % 2 == 0)
+      operation = element % 2 == 1 ? "r0" : "r1";
+    else
+      operation = element % 2 == 1 ? "w1" : "w0";
+    return $sformatf("%s M%0d %s of address %0d", background, element, operation,
+                     element >= 3 ? 255 - position : position);
+  endfunction
+
+  // The frame is sent from a ring edge chosen so that the request it raises,
+  // six ring edges later, falls in the middle half of a core cycle. The
+  // core's synchronizer takes it at the next core edge and the controller
+  // starts three edges after that, so the bench knows the start edge from
+  // the ports alone. Core edge p falls at (p - 0.5) periods.
+  task automatic start_bist_at_known_edge();
+    real    request_ns;
+    real    core_edges;
+    real    phase;
+    longint request_edge;
+    do begin
+      @(posedge ring_clk);
+      request_ns = $realtime + 6.0 * ring_period_ns;
+      core_edges = (request_ns - period_ns / 2.0) / period_ns;
+      phase = core_edges - $floor(core_edges);
+    end while (phase < 0.25 || phase > 0.75);
+    request_edge = longint'($floor(core_edges)) + 2;
+    bist_start_edge = request_edge + 3;
+    ring_write(BIST_CONTROL, 32'h1);
+  endtask
+
+  // test_mbist falls half a cycle before the edge at which mode takes it
+  task automatic stop_bist(int edges);
+    longint last_high = bist_start_edge + edges - 1;
+    if (cycle >= last_high)
+      fail($sformatf("a stop at edge %0d of BIST was asked for at edge %0d", edges, cycle - bist_start_edge));
+    while (cycle < last_high)
+      @(negedge clk);
+    test_mbist = 0;
+  endtask
+
+  task automatic check_bist_state(string when, logic [31:0] status_expected, logic [47:0] bits_expected);
+    logic [31:0] status;
+    logic [31:0] low;
+    logic [31:0] high;
+    read_settled(STATUS, status);
+    ring_read(BIST_FAIL_LO, low);
+    ring_read(BIST_FAIL_HI, high);
+    if (status !== status_expected)
+      fail($sformatf("%s: STATUS reads %08h, expected %08h", when, status, status_expected));
+    if ({high[15:0], low} !== bits_expected || high[31:16] !== 16'h0)
+      fail($sformatf("%s: fail bits %012h, expected %012h", when, {high[15:0], low}, bits_expected));
+    $display("bist_stop: %s: STATUS %08h, fail bits %012h", when, status, {high[15:0], low});
+  endtask
+
+  // A stop, its checks, and a whole BIST that must pass after it. The whole
+  // BIST is stopped at the edge that sets bist_done, so it also shows that
+  // the bench's start edge is not early.
+  task automatic bist_stop_case(int edges, logic [47:0] expected);
+    string when = $sformatf("stop after %s", march_place(edges));
+
+    test_mbist = 1;
+    start_bist_at_known_edge();
+    stop_bist(edges);
+    check_bist_state(when, expected != 0 ? 32'h09 : 32'h01, expected);
+    test_mbist = 1;
+
+    // Fail bits hold in BIST mode until the next start
+    if (expected != 0) begin
+      check_bist_state({when, ", back in BIST mode"}, 32'h09, expected);
+      if ($realtime > fault_until_ns)
+        fail($sformatf("the stuck cell recovered at %0.1f ns, before the stopped BIST was read", fault_until_ns));
+      else
+        #(fault_until_ns - $realtime);
+    end
+
+    start_bist_at_known_edge();
+    stop_bist(DONE_EDGES);
+    check_bist_state({"whole BIST following the ", when}, 32'h05, '0);
+  endtask
+
+  // Stops by group: in groups 1 to 3 the solid background, in 4 to 6 the
+  // checkerboard, two elements a group. In each element one stop falls
+  // right after a read and one right after a write, or after two adjacent
+  // writes in M0 and reads in M5. Group 1 adds the stops whose last two
+  // commands hold the first read of M2, and group 2 one in the last drain
+  // edge before bist_done, which shows that the start edge is not late.
+  function automatic void bist_stop_plan(output int edges [$], output int groups [$]);
+    int first;
+    int position;
+    edges.delete();
+    groups.delete();
+    for (int background = 0; background < 2; background++)
+      for (int element = 0; element < 6; element++) begin
+        first = background * BACKGROUND_COMMANDS + element_first[element];
+        position = 40 + 20 * element;
+        if (element == 0 || element == 5)
+          first += position;
+        else
+          first += 2 * position;
+        edges.push_back(first + 1);
+        edges.push_back(first + 2);
+        groups.push_back(1 + 3 * background + element / 2);
+        groups.push_back(1 + 3 * background + element / 2);
+      end
+    edges.push_back(element_first[2] + 1);
+    edges.push_back(element_first[2] + 2);
+    edges.push_back(DONE_EDGES - 1);
+    groups.push_back(1);
+    groups.push_back(1);
+    groups.push_back(2);
+  endfunction
+
+  // The two stops at the change from M1 to M2 of the solid background,
+  // which the BIST run takes with +stop_window
+  task automatic bist_stop_window();
+    bist_stop_case(element_first[2] + 1, '0);
+    bist_stop_case(element_first[2] + 2, '0);
+    $display("bist_stop: 2 stops at the change from M1 to M2, each followed by a whole BIST");
+    wait_ready(256 * period + 200);
+    wait_cycles(64);
+  endtask
+
+  // +stop_group=N runs group N alone, and no group runs them all. With
+  // +expect_bist_fail the run begins with a stop in M2 of the solid
+  // background, long after M1 has read the stuck cell.
+  task automatic test_bist_stop();
+    int group = 0;
+    int edges [$];
+    int groups [$];
+    int stops = 0;
+
+    void'($value$plusargs("stop_group=%d", group));
+    if (group < 0 || group > STOP_GROUPS)
+      fail($sformatf("+stop_group=%0d, expected 1 to %0d", group, STOP_GROUPS));
+    pick_hot_set();
+    random_load = 40;
+    traffic = TRAFFIC_RANDOM;
+
+    if (expect_bist_fail != 0) begin
+      bist_stop_case(element_first[2] + 2 * 100 + 1, expect_bist_fail);
+      stops++;
+    end
+    bist_stop_plan(edges, groups);
+    foreach (edges[index])
+      if (group == 0 || groups[index] == group) begin
+        bist_stop_case(edges[index], '0);
+        stops++;
+      end
+    $display("bist_stop: %0d stops, each followed by a whole BIST", stops);
+
+    wait_ready(256 * period + 200);
+    wait_cycles(64);
   endtask
 
 endmodule
